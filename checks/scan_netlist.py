import os
import re
from dataclasses import dataclass, field
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
]

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ]+$")


def plain(name: str) -> str:
    """A name as the chain file and the reports give it: no escape backslashes, no spaces."""
    return name.strip().lstrip("\\").replace("\\", "")


@dataclass
class Cell:
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    functions: dict = field(default_factory=dict)
    clock_gate: bool = False


# LIBERTY
# Pin directions and output functions; enough to find drivers and to walk buffers and inverters.
def read_cells(paths=LIBERTY) -> dict:
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), Cell())
                pin = None
                continue
            if cell is None:
                continue
            if line.startswith("test_cell"):
                pin = None
                cell = Cell()
                continue
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if line.startswith("clock_gating_integrated_cell"):
                cell.clock_gate = True
            if pin is None:
                continue
            match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
            if match:
                direction = match.group(1)
                if direction == "output" and pin not in cell.outputs:
                    cell.outputs.append(pin)
                elif direction == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', line)
            if match:
                cell.functions[pin] = match.group(1).replace(" ", "")
    return cells


def kind_of(cells: dict, master: str) -> str:
    """buffer, inverter, clock_gate, pad_in or other."""
    if master == "sg13g2_IOPadIn":
        return "pad_in"
    cell = cells.get(master)
    if cell is None:
        return "other"
    if cell.clock_gate:
        return "clock_gate"
    if len(cell.outputs) == 1 and len(cell.inputs) == 1:
        function = cell.functions.get(cell.outputs[0], "")
        source = cell.inputs[0]
        if function in (source, f"({source})"):
            return "buffer"
        if function in (f"!{source}", f"!({source})", f"{source}'", f"({source})'"):
            return "inverter"
    return "other"


# NETLIST
@dataclass
class Instance:
    master: str
    name: str
    raw_name: str
    pins: dict
    start: int
    end: int


class Netlist:
    def __init__(self, path: Path, cells: dict | None = None):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.cells = cells if cells is not None else read_cells()
        self.instances = {}
        self.drivers = {}
        self.readers = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            instance = Instance(master, plain(name), name, pins, match.start(), match.end())
            self.instances[instance.name] = instance
            cell = self.cells.get(master)
            outputs = set(cell.outputs) if cell else set()
            if master.startswith("sg13g2_IOPad"):
                outputs = {"p2c"}
            for pin, net in pins.items():
                if not net or net.startswith("{") or CONSTANT.match(net):
                    continue
                net = plain(net)
                if pin in outputs:
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.readers.setdefault(net, []).append((instance.name, pin))
        if not self.instances:
            raise SystemExit(f"{self.path}: no cell instances found")

    def net(self, instance: str, pin: str) -> str | None:
        net = self.instances[instance].pins.get(pin)
        if not net or CONSTANT.match(net):
            return None
        return plain(net)

    def kind(self, instance: str) -> str:
        return kind_of(self.cells, self.instances[instance].master)

    def through_buffers(self, net: str | None, limit: int = 64):
        """The first driver behind buffers and inverter pairs, with the count of inversions."""
        inversions = 0
        for _ in range(limit):
            if net is None or net not in self.drivers:
                return None, None, inversions, net
            instance, pin = self.drivers[net]
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                cell = self.cells[self.instances[instance].master]
                inversions += kind == "inverter"
                net = self.net(instance, cell.inputs[0])
                continue
            return instance, pin, inversions, net
        return None, None, inversions, net

    def port_of_pad(self, instance: str) -> str | None:
        net = self.instances[instance].pins.get("pad")
        return plain(net) if net else None

    def clock_of(self, instance: str):
        """The clock port behind a register's CLK pin, and whether the edge is inverted."""
        net = self.net(instance, "CLK")
        inversions = 0
        for _ in range(64):
            driver, pin, steps, net = self.through_buffers(net)
            inversions += steps
            if driver is None:
                return None, False
            kind = self.kind(driver)
            if kind == "clock_gate":
                net = self.net(driver, "CLK")
                continue
            if kind == "pad_in":
                return self.port_of_pad(driver), bool(inversions % 2)
            return None, False
        return None, False

    def registers(self):
        for name, instance in self.instances.items():
            cell = self.cells.get(instance.master)
            if cell and "CLK" in cell.inputs and not cell.clock_gate and "Q" in cell.outputs:
                yield name
