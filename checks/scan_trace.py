import random
import re
import sys

from scan_netlist import CONSTANT, Netlist, plain

CHAIN_CLOCKS = {0: "adc_clk", 1: "clk", 2: "clk"}
# Ports held in shift: test mode and scan enable on, both resets released.
SHIFT_PORTS = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "trst_n": 1}
WIDTH = 128
SPARE = "spare_"
STATE = re.compile(r"\bIQN?\b")


# CELL FUNCTIONS
# Liberty's operators on Python integers, each bit one random pattern.
def compile_function(text: str, inputs: list):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"values['{pin}']", expression)
    return eval(f"lambda values: {expression}")  # noqa: S307 - Liberty text of the kit's cells


class ShiftModel:
    """The netlist in scan shift, evaluated on WIDTH random patterns at once: every register's Q,
    every scan input and every other free input is a random word, and the held ports are constants."""

    def __init__(self, netlist: Netlist, seed: int = 1):
        self.netlist = netlist
        self.mask = (1 << WIDTH) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.state = {}
        self.functions = {}
        self.sources = {}
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 200000))

    def word(self) -> int:
        return self.random.getrandbits(WIDTH)

    def constant(self, text: str) -> int:
        bit = text.strip()[-1]
        return self.mask if bit == "1" else 0

    def source(self, net: str) -> int:
        """A net that no cell drives: a held port, another input port or a macro output."""
        if net not in self.sources:
            held = SHIFT_PORTS.get(net)
            self.sources[net] = self.word() if held is None else (self.mask if held else 0)
        return self.sources[net]

    def register_state(self, instance: str) -> int:
        if instance not in self.state:
            self.state[instance] = self.word()
        return self.state[instance]

    def pin(self, instance: str, pin: str) -> int:
        raw = self.netlist.instances[instance].pins.get(pin)
        if raw is None or not raw.strip():
            return self.word()
        if CONSTANT.match(raw.strip()):
            return self.constant(raw)
        return self.net(plain(raw))

    def net(self, net: str) -> int:
        if net in self.values:
            return self.values[net]
        driver = self.netlist.drivers.get(net)
        if driver is None:
            value = self.source(net)
        else:
            instance, pin = driver
            master = self.netlist.instances[instance].master
            cell = self.netlist.cells.get(master)
            function = cell.functions.get(pin) if cell else None
            if master == "sg13g2_IOPadIn":
                value = self.pin(instance, "pad")
            elif function is None or cell.clock_gate:
                value = self.register_state(f"{instance}/{pin}")
            elif STATE.search(function):
                value = self.register_state(instance)
                if function.replace(" ", "") in ("IQN", "!IQ", "!(IQ)"):
                    value = ~value & self.mask
            else:
                key = (master, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(function, cell.inputs)
                inputs = {name: self.pin(instance, name) for name in cell.inputs}
                value = self.functions[key](inputs) & self.mask
        self.values[net] = value
        return value

    def output(self, port: str):
        """The value at an output port, through its output pad; None where no pad drives it."""
        for instance, pin in self.netlist.readers.get(port, []):
            if pin == "pad" and self.netlist.instances[instance].master.startswith("sg13g2_IOPadOut"):
                return self.pin(instance, "c2p")
        if port in self.netlist.drivers:
            return self.net(port)
        return None

    def next_state(self, instance: str) -> int:
        """The value that a register takes at the next shift clock."""
        pins = self.netlist.instances[instance].pins
        data = self.pin(instance, "D")
        if "SCE" in pins and "SCD" in pins:
            enable = self.pin(instance, "SCE")
            data = (enable & self.pin(instance, "SCD")) | (~enable & data & self.mask)
        return data


# CHAINS
def trace(netlist: Netlist, seed: int = 1):
    """The chains as the netlist shifts them, from scan_in[i] to scan_out[i], and the problems found."""
    model = ShiftModel(netlist, seed)
    problems = []
    domains = {}
    for name in netlist.registers():
        clock, inverted = netlist.clock_of(name)
        domains[name] = (clock, inverted)
    # Spare flops may stay off the chains until an ECO uses one.
    scanned = [name for name, (clock, _) in domains.items() if clock in ("clk", "adc_clk")]

    origin = {}
    for name in domains:
        origin[model.register_state(name)] = ("register", name)
    for chain in CHAIN_CLOCKS:
        origin[model.source(f"scan_in[{chain}]")] = ("head", chain)

    # A register that synthesis keeps inverted, such as one that resets to 1 on a flop with a clear
    # alone, takes its neighbour's inverse, and the one after it inverts back.
    following = {}
    inverted = set()
    for name in scanned:
        value = model.next_state(name)
        found = origin.get(value)
        if found is None and (~value & model.mask) in origin:
            found = origin[~value & model.mask]
            inverted.add(name)
        if found is None and name.startswith(SPARE):
            continue
        if found is None:
            problems.append(f"{name} takes no single register or scan input in shift")
            continue
        following.setdefault(found, []).append(name)

    chains = {}
    placed = set()
    for chain, clock in CHAIN_CLOCKS.items():
        flops = []
        link = ("head", chain)
        while link in following:
            nexts = following[link]
            if len(nexts) > 1:
                problems.append(f"chain {chain} forks after {link[1]} into {nexts[:3]}")
            flop = nexts[0]
            if flop in placed:
                problems.append(f"chain {chain} loops at {flop}")
                break
            placed.add(flop)
            flops.append(flop)
            link = ("register", flop)
        chains[chain] = (clock, flops)

        tail = model.output(f"scan_out[{chain}]")
        if tail is None:
            problems.append(f"chain {chain}: no cell drives scan_out[{chain}]")
        elif not flops:
            problems.append(f"chain {chain}: scan_in[{chain}] reaches no register")
        elif tail not in (model.register_state(flops[-1]), ~model.register_state(flops[-1]) & model.mask):
            problems.append(f"chain {chain}: scan_out[{chain}] does not follow the last register, {flops[-1]}")
        wrong = [flop for flop in flops if domains[flop] != (clock, False)]
        if wrong:
            problems.append(f"chain {chain}: {len(wrong)} registers not on the rising {clock}, such as {wrong[:3]}")
        if flops and ".meta" in flops[-1]:
            problems.append(f"chain {chain} ends on a synchronizer's first stage, {flops[-1]}")

    missing = [name for name in scanned if name not in placed and not name.startswith(SPARE)]
    if missing:
        problems.append(f"{len(missing)} clk and adc_clk registers are in no chain, such as {missing[:3]}")
    return chains, problems


def write_chains(path, chains: dict) -> None:
    with open(path, "w") as out:
        for chain, (clock, flops) in sorted(chains.items()):
            out.write(f"chain {chain} {clock} {len(flops)}\n")
            out.writelines(f"{flop}\n" for flop in flops)
