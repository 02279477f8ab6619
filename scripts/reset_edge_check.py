#!/usr/bin/env python3
"""Reset edge check: no register of one clock takes another domain's asynchronous reset edge on a data pin.

A register is cleared by the reset when the cone of its clear or preset pins, through combinational
cells, reaches the reset port or the output of a register that the reset clears. Such a register's
output changes at the reset's edge, whatever the clock. The check fails on every register of the given
clock (a clock pin whose cone reaches the clock port) whose data pins reach, through combinational
cells, the reset port or a register that the reset clears, unless

- the register is itself cleared by the reset, so that it is held clear when that edge comes, or
- it is the first stage of a synchronizer: each of its data pins comes through buffers and inverters
  from one register, and its output goes through buffers and inverters only to scan pins and to data
  pins of registers on the same clock.

Scan data and scan enable pins (SCD, SCE) are left out, since they act only in shift. Pin directions and the clock, clear and
preset pins of each cell come from the Liberty files, and a connected cell that they do not describe fails
the check, as does a netlist in which the clock, the reset or a register of either is not found. Cells
with no connection (fill and tap cells) are counted and left out.

    reset_edge_check.py --netlist sbas_uplink.v --liberty cells.lib --liberty sram.lib \
        --clock hclk --reset core_rst_n
"""

import argparse
import re
import sys
from pathlib import Path

VERDICT = "RESET EDGE"
# scan data and scan enable of the kit's scan flops, which act only in shift
SCAN_PINS = ("SCD", "SCE")
SHOWN = 12

CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\b", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
SINGLE_INPUT = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+|inv|clkinv|clkinvlp|bufinv)_\d+$")


def fail(message):
    print(f"{VERDICT} FAIL: {message}")
    sys.exit(1)


# Liberty
# Only the cell groups' own pins, bus pins and their ff, latch, statetable and clock gate attributes are
# read; groups inside pins (timing, power) and test_cell groups are skipped by depth.
def liberty_cells(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\{|\}|;|"[^"]*"|[^\s{};"]+(?:\s*\([^)]*\))?|\S')
    cells = {}
    stack = []
    pending = []
    for match in token.finditer(text):
        item = match.group(0)
        if item == "{":
            header = " ".join(pending)
            pending = []
            head = re.match(r"(\w+)\s*(?:\(\s*\"?([^\",)]*))?", header)
            kind, name = (head.group(1), (head.group(2) or "").strip()) if head else (header, "")
            stack.append((kind, name))
            kinds = [entry[0] for entry in stack]
            if kind == "cell" and kinds.count("cell") == 1:
                cells[name] = {"pins": {}, "sequential": False, "clock": set(), "async": set()}
            elif len(stack) >= 2 and stack[-2][0] == "cell" and kind in ("ff", "latch", "statetable", "ff_bank"):
                cells[stack[-2][1]]["sequential"] = True
            continue
        if item == "}":
            if stack:
                stack.pop()
            pending = []
            continue
        if item != ";":
            pending.append(item)
            continue
        statement = " ".join(pending)
        pending = []
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\"]*)\"?\s*$", statement)
        if not attribute or not stack:
            continue
        key, value = attribute.group(1), attribute.group(2).strip()
        kinds = [entry[0] for entry in stack]
        if "cell" not in kinds or "test_cell" in kinds:
            continue
        cell = cells[stack[kinds.index("cell")][1]]
        owner = stack[-1]
        if owner[0] == "cell" and key == "clock_gating_integrated_cell":
            cell["sequential"] = True
        elif owner[0] in ("ff", "latch", "ff_bank") and stack[-2][0] == "cell":
            names = set(re.findall(r"[A-Za-z_]\w*", value))
            if key in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
                cell["clock"] |= names
            elif key in ("clear", "preset"):
                cell["async"] |= names
        elif owner[0] in ("pin", "bus") and stack[-2][0] in ("cell", "bus"):
            base = re.sub(r"\[.*$", "", owner[1])
            pin = cell["pins"].setdefault(base, {"direction": None, "clock": False})
            if key == "direction":
                pin["direction"] = value
            elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                pin["clock"] = True
    for cell in cells.values():
        cell["clock"] |= {name for name, pin in cell["pins"].items() if pin["clock"]}
        if cell["clock"] and any(pin["direction"] == "output" for pin in cell["pins"].values()):
            cell["sequential"] = cell["sequential"] or any(pin["clock"] for pin in cell["pins"].values())
    return cells


# netlist
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def connections(value):
    value = value.strip()
    if not value:
        return []
    if value.startswith("{"):
        if not value.endswith("}"):
            fail(f"unparsed connection {value[:60]}")
        parts = value[1:-1].split(",")
    else:
        parts = [value]
    nets = []
    for part in parts:
        name = net_name(part)
        if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+|\d+", name):
            nets.append(None)
        else:
            nets.append(name)
    return nets


class Netlist:
    def __init__(self, path, library):
        text = Path(path).read_text()
        if ASSIGN.search(text):
            fail(f"{path} has assign statements, which the check does not read")
        body = text[text.find(";") + 1:] if text.lstrip().startswith("module") else text
        self.inputs = set()
        for kind, _, names in PORT.findall(body):
            if kind == "input":
                self.inputs |= {net_name(name) for name in names.split(",")}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        unknown = set()
        self.pinless = 0
        for match in CELL.finditer(body):
            master, name = match.group(1), net_name(match.group(2))
            if master in KEYWORDS:
                continue
            if master not in library:
                # Fill and tap cells have no pins and no Liberty; a cell with a connection must be described.
                if match.group(3).strip():
                    unknown.add(master)
                else:
                    self.pinless += 1
                continue
            cell = library[master]
            pins = {}
            for pin, value in PIN.findall(match.group(3)):
                if pin not in cell["pins"]:
                    fail(f"{name}: pin {pin} is not in the Liberty cell {master}")
                pins[pin] = [net for net in connections(value) if net is not None]
            self.cells[name] = (master, pins)
            for pin, nets in pins.items():
                direction = cell["pins"][pin]["direction"]
                for net in nets:
                    if direction == "output":
                        if net in self.driver:
                            fail(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, pin)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin))
                    else:
                        fail(f"{master}/{pin} has direction {direction}")
        if unknown:
            fail(f"{len(unknown)} cell masters are in no Liberty file: {' '.join(sorted(unknown)[:SHOWN])}")
        if not self.cells:
            fail(f"no cells read from {path}")
        self.library = library

    def master(self, name):
        return self.library[self.cells[name][0]]

    def is_register(self, name):
        return self.master(name)["sequential"]

    def pin_nets(self, name, kind):
        master, pins = self.cells[name]
        cell = self.library[master]
        chosen = []
        for pin, nets in pins.items():
            if cell["pins"][pin]["direction"] != "input":
                continue
            role = "clock" if pin in cell["clock"] else "async" if pin in cell["async"] else \
                "scan" if pin in SCAN_PINS else "data"
            if role == kind:
                chosen += nets
        return chosen

    def sources(self, nets, clock_path=False):
        """Registers and input ports that reach the nets through combinational cells."""
        found = set()
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                base = re.sub(r"\[\d+\]$", "", net)
                if net in self.inputs or base in self.inputs:
                    found.add(("port", base))
                continue
            name, _ = self.driver[net]
            if self.is_register(name):
                if clock_path and self.master(name)["clock"] and not self.pin_nets(name, "async") \
                        and "GCLK" in self.cells[name][1]:
                    pending += self.pin_nets(name, "clock")
                else:
                    found.add(("register", name))
                continue
            for pin, pin_nets in self.cells[name][1].items():
                if self.master(name)["pins"][pin]["direction"] == "input":
                    pending += pin_nets
        return found

    def through_repeaters(self, net):
        """Register driving a net through single-input cells, or None."""
        for _ in range(64):
            if net not in self.driver:
                return None
            name, _ = self.driver[net]
            if self.is_register(name):
                return name
            master, pins = self.cells[name]
            if not SINGLE_INPUT.search(master):
                return None
            inputs = [nets for pin, nets in pins.items() if self.library[master]["pins"][pin]["direction"] == "input"]
            if len(inputs) != 1 or len(inputs[0]) != 1:
                return None
            net = inputs[0][0]
        return None

    def repeater_loads(self, name):
        """Pins that a register's outputs reach through single-input cells."""
        master, pins = self.cells[name]
        pending = [net for pin, nets in pins.items() if self.library[master]["pins"][pin]["direction"] == "output"
                   for net in nets]
        seen = set()
        reached = []
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                load_master, load_pins = self.cells[load]
                if not self.is_register(load) and SINGLE_INPUT.search(load_master):
                    pending += [out for pin_name, nets in load_pins.items()
                                if self.library[load_master]["pins"][pin_name]["direction"] == "output" for out in nets]
                else:
                    reached.append((load, pin))
        return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", required=True, help="port of the clock whose registers are checked")
    parser.add_argument("--reset", required=True, help="port of the other domain's asynchronous reset")
    args = parser.parse_args()

    for path in [args.netlist] + args.liberty:
        if not Path(path).is_file():
            fail(f"no file {path}")
    library = {}
    for path in args.liberty:
        library.update(liberty_cells(path))
    netlist = Netlist(args.netlist, library)
    if args.clock not in netlist.inputs or args.reset not in netlist.inputs:
        fail(f"{args.clock} or {args.reset} is no input port of the netlist")

    registers = [name for name in netlist.cells if netlist.is_register(name)]
    reset = ("port", args.reset)
    clock = ("port", args.clock)
    async_sources = {name: netlist.sources(netlist.pin_nets(name, "async")) for name in registers}
    cleared = set()
    changed = True
    while changed:
        changed = False
        for name in registers:
            if name in cleared:
                continue
            if reset in async_sources[name] or any(kind == "register" and source in cleared
                                                   for kind, source in async_sources[name]):
                cleared.add(name)
                changed = True
    domain = {name for name in registers if clock in netlist.sources(netlist.pin_nets(name, "clock"), clock_path=True)}
    if not domain:
        fail(f"no register is clocked by {args.clock}")
    if not cleared:
        fail(f"no register is cleared by {args.reset}")
    roots = {name: frozenset(netlist.sources(netlist.pin_nets(name, "clock"), clock_path=True)) for name in domain}

    def synchronizer_first_stage(name):
        data = netlist.pin_nets(name, "data")
        if not data or any(netlist.through_repeaters(net) is None for net in data):
            return False
        loads = netlist.repeater_loads(name)
        targets = [(load, pin) for load, pin in loads if pin not in SCAN_PINS]
        if not targets:
            return False
        for load, pin in targets:
            if load not in domain or roots[load] != roots[name]:
                return False
            cell = netlist.master(load)
            if pin in cell["clock"] or pin in cell["async"]:
                return False
        return True

    offenders = []
    first_stages = []
    held = []
    for name in sorted(domain):
        reached = netlist.sources(netlist.pin_nets(name, "data"))
        edges = sorted(source for kind, source in reached if (kind == "register" and source in cleared)
                       or (kind, source) == reset)
        if not edges:
            continue
        if name in cleared:
            held.append(name)
        elif synchronizer_first_stage(name):
            first_stages.append(name)
        else:
            offenders.append((name, edges))

    print(f"{len(netlist.cells)} cells read, {netlist.pinless} cells with no pins and no Liberty (fill, taps) left out")
    print(f"{len(registers)} registers, {len(domain)} on {args.clock}, {len(cleared)} cleared by {args.reset} "
          f"({len(cleared & domain)} of them on {args.clock})")
    print(f"{args.clock} registers whose data pins reach the {args.reset} edge: "
          f"{len(first_stages)} synchronizer first stages, {len(held)} cleared by {args.reset} themselves, "
          f"{len(offenders)} others")
    for name in first_stages:
        print(f"  synchronizer: {name}")
    for name in held:
        print(f"  cleared: {name}")
    for name, edges in offenders[:SHOWN]:
        print(f"  data pin on the edge: {name} from {' '.join(edges[:4])}{' ...' if len(edges) > 4 else ''}")
    if offenders:
        fail(f"{len(offenders)} {args.clock} registers take the {args.reset} edge on a data pin, "
             f"such as {offenders[0][0]}")
    print(f"{VERDICT} PASS: no {args.clock} register takes the {args.reset} edge on a data pin "
          f"except {len(first_stages)} synchronizer first stages")


if __name__ == "__main__":
    main()
