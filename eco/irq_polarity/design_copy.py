#!/usr/bin/env python3
import argparse
import json
import shutil
import sys
from pathlib import Path

FOLDERS = ("rtl", "tb", "model", "tests/proofs")
SKIPPED = ("__pycache__",)


def named_paths(design):
    """Paths that design.json names, less the bench data, which is read where it stands."""
    bench = design["bench"]
    flow = design.get("flow") or {}
    paths = list(design["files"]) + list(design["inc"] or []) + list(bench["files"]) + list(bench["inc"] or [])
    paths += [design.get("spec"), design.get("model"), flow.get("config")] + list(flow.get("sdc") or [])
    return [path for path in paths if path]


def folder_files(root):
    files = []
    for folder in FOLDERS:
        for path in sorted((root / folder).rglob("*")):
            if path.is_file() and not any(part in SKIPPED for part in path.parts) and path.suffix != ".pyc":
                files.append(path.relative_to(root).as_posix())
    return files


def sources(root, design):
    """Every file that the copy takes, relative to the root."""
    listed = folder_files(root)
    for path in named_paths(design):
        if (root / path).is_dir():
            listed += [item.relative_to(root).as_posix() for item in sorted((root / path).rglob("*")) if item.is_file()]
        elif path not in listed:
            listed.append(path)
    return listed + ["design.json"]


def copy(root, design, target):
    for path in sources(root, design):
        if path == "design.json":
            continue
        source = root / path
        if not source.is_file():
            sys.exit(f"design copy: FAIL, design.json names {path}, which does not exist")
        (target / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target / path)


def write_design(root, design, target):
    """design.json of the copy, with its paths relative to the root, as sign-off reads them."""
    def moved(path):
        return (target / path).as_posix() if path else path

    copied = json.loads(json.dumps(design))
    copied["files"] = [moved(path) for path in design["files"]]
    copied["inc"] = [moved(path) for path in design["inc"] or []]
    copied["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    copied["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"] or []]
    for key in ("spec", "model"):
        copied[key] = moved(design.get(key))
    if design.get("flow"):
        copied["flow"]["config"] = moved(design["flow"].get("config"))
        copied["flow"]["sdc"] = [moved(path) for path in design["flow"].get("sdc") or []]
    (root / target / "design.json").write_text(json.dumps(copied, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Copy of the design's sources, with a design.json that points into it.")
    parser.add_argument("action", choices=["list", "copy", "design"])
    parser.add_argument("target", nargs="?", type=Path, help="folder of the copy, relative to the root")
    parser.add_argument("--root", type=Path, default=Path("."))
    arguments = parser.parse_args()
    root = arguments.root
    design = json.loads((root / "design.json").read_text())

    if arguments.action == "list":
        print(" ".join(sources(root, design)))
        return
    if arguments.target is None or arguments.target.is_absolute():
        sys.exit(f"design copy: FAIL, {arguments.action} needs the copy's folder relative to the root")
    if arguments.action == "copy":
        copy(root, design, root / arguments.target)
    else:
        write_design(root, design, arguments.target)


if __name__ == "__main__":
    main()
