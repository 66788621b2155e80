from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def case_folder(*parts):
    folder = ROOT.joinpath("tests", "cases", *parts)
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def write_rows(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(str(int(value)) for value in row) + "\n")


def bank_rows(bank):
    return [(i, q) for i, q in bank]
