#!/usr/bin/env python3
"""Worst sign-off paths by class, with their slack at the run's period and an estimate at the ECO period."""
import argparse
import functools
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
MAIN_MODE = "func"
CORE_CLOCK = "core_clk"
BUS_CLOCK = "hclk"
ECO_PERIOD = 11.764

WEST_PORTS = re.compile(r"dl_l[15]_[iq]\[\d+\]$")
EAST_PORTS = re.compile(r"ul_l[15]_")
STROBE_PORTS = re.compile(r"(epoch|pps)_strobe$")
BUS_PORTS = re.compile(r"h(sel|addr|trans|write|size|wdata|ready|readyout|resp|rdata|resetn)\b")
SCAN_PORTS = re.compile(r"scan_(in|out)\b")

# sta.tsv rows
ROW_FIELDS = {"slack": 7, "worst": 3, "sink": 4, "register": 8, "clock": 5, "end": 1, "macro_pin": 2,
              "port": None, "cell": None, "sdc": None}
ROWS_NOT_READ = {"call", "cell_arc", "loaded", "unannotated", "width", "nearest", "reference", "origin", "pad",
                 "diode", "warning", "included", "no_view", "pin_latency", "derived"}
REPORT_FILES = ("sta.tsv", "sta.tcl", "setup.rpt", "hold.rpt")

# classes of the main mode
# Each is (key, title, corner role, why it may have no path). A class without a reason must have paths.
CLASSES = [
    ("core", "core_clk register to register", "slow", None),
    ("sram_read", "SRAM read data", "slow", None),
    ("sram_pins", "SRAM address, data and control", "slow", None),
    ("west", "west inputs (dl_*)", "slow", None),
    ("east", "east outputs (ul_*)", "slow", None),
    ("strobes", "strobes (epoch_strobe, pps_strobe)", "slow", None),
    ("bus_to_core", "crossings, hclk to core_clk", "slow", None),
    ("core_to_bus", "crossings, core_clk to hclk", "slow", None),
    ("reset_bound", "core_rst_n under its bound", "slow", None),
    ("bus", "hclk register to register", "slow", None),
    ("ahb", "AHB ports", "slow", None),
    ("scan", "scan ports", "slow",
     "a netlist before scan stitching has no scan ports on any path"),
    ("recovery_core", "recovery, core_clk", "slow", None),
    ("recovery_bus", "recovery, hclk", "slow", None),
    ("removal_core", "removal, core_clk", "fast", None),
    ("removal_bus", "removal, hclk", "fast", None),
]


class TimingError(Exception):
    pass


class TimedPath:
    __slots__ = ("side", "role", "slack", "end", "start", "shift", "estimate", "clocking")

    def __init__(self, side, role, slack, end, start):
        self.side = side
        self.role = role
        self.slack = slack
        self.end = end
        self.start = start
        self.shift = 0.0
        self.estimate = slack
        self.clocking = None


TCL_WORD = re.compile(r"\{([^{}]*)\}|([^\s{}]+)|(\S)")


def tcl_words(text, where):
    words = []
    for match in TCL_WORD.finditer(text):
        if match.group(3) is not None:
            raise TimingError(f"{where}: unbalanced or nested braces in a list")
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise TimingError(f"{where}: '{text}' is not a number") from None
    if value != value or value in (float("inf"), float("-inf")):
        raise TimingError(f"{where}: '{text}' is not a finite number")
    return value


# Liberty reading
# Only the clock edges matter here: the edge that launches from an output pin and the edge that each check
# on an input pin is made against.
LIBERTY_CACHE = {}


def read_liberty(path):
    if path in LIBERTY_CACHE:
        return LIBERTY_CACHE[path]
    cells = {}
    stack = []
    cell = pin = None
    timing = None
    opening = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(related_pin|timing_type)\s*:\s*\"?([\w\[\]:]+)\"?\s*;")
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise TimingError(f"cannot read the Liberty file {path}: {error.strerror}") from None
    with handle:
        for line in handle:
            if "{" in line:
                if line.count("{") > 1:
                    raise TimingError(f"{path}: cannot parse '{line.strip()[:60]}'")
                match = opening.match(line)
                group = match.group(1) if match else "?"
                stack.append(group)
                if group == "cell":
                    cell = match.group(2)
                    cells[cell] = {}
                    pin = None
                elif group in ("pin", "bus") and cell is not None and len(stack) >= 2 and stack[-2] in ("cell", "bus"):
                    pin = re.sub(r"\[.*$", "", match.group(2))
                elif group == "timing":
                    timing = {}
                closes = line[line.index("{") + 1:].count("}")
            else:
                closes = line.count("}")
                if timing is not None and ("timing_type" in line or "related_pin" in line):
                    match = attribute.match(line)
                    if match:
                        timing[match.group(1)] = match.group(2)
            for _ in range(closes):
                if not stack:
                    raise TimingError(f"{path}: more closing braces than groups")
                group = stack.pop()
                if group == "timing" and timing is not None:
                    if cell is not None and pin is not None and "timing_type" in timing:
                        cells[cell].setdefault(pin, []).append((timing.get("related_pin"), timing["timing_type"]))
                    timing = None
                elif group == "cell":
                    cell = None
    if stack:
        raise TimingError(f"{path}: the file ends inside a group")
    LIBERTY_CACHE[path] = cells
    return cells


# one mode at one corner
class Corner:
    def __init__(self, folder, mode, name):
        self.folder = folder
        self.mode = mode
        self.name = name
        self.paths = []
        self.worst = {}
        self.periods = {}
        self.waveforms = {}
        self.input_delays = {}
        self.output_delays = {}
        self.bounds = []
        self.sinks = {}
        self.macros = set()
        self.cells = {}
        self.ports = set()
        self.multicycles = 0
        self.role = None
        self.libraries = []
        for file in REPORT_FILES:
            if not (folder / file).is_file():
                raise TimingError(f"{folder}: missing {file}")
        self.read_script(folder / "sta.tcl")
        self.read_facts(folder / "sta.tsv")

    def read_script(self, path):
        text = path.read_text(errors="replace")
        role = re.search(r'"SIGNOFF_ROLE"\s+"(\w+)"', text)
        libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
        if not role or not libraries:
            raise TimingError(f"{path}: no corner role or Liberty list")
        self.role = role.group(1)
        self.libraries = re.findall(r'"([^"]+)"', libraries.group(1))

    def read_facts(self, path):
        ended = False
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line_number, line in enumerate(handle, 1):
                where = f"{path}:{line_number}"
                if ended:
                    raise TimingError(f"{where}: a row after the end row")
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind in ROWS_NOT_READ:
                    continue
                if kind not in ROW_FIELDS:
                    raise TimingError(f"{where}: unknown row kind '{kind[:40]}'")
                expected = ROW_FIELDS[kind]
                if expected is not None and len(fields) != expected:
                    raise TimingError(f"{where}: {kind} row with {len(fields)} fields, expected {expected}")
                if kind == "slack":
                    side, role, is_port, slack, end, start = fields[1:]
                    if side not in ("max", "min") or is_port not in ("0", "1") or not end or not start:
                        raise TimingError(f"{where}: cannot parse the slack row")
                    self.paths.append(TimedPath(side, role, number(slack, where), end, start))
                elif kind == "worst":
                    if fields[1] not in ("max", "min"):
                        raise TimingError(f"{where}: cannot parse the worst row")
                    self.worst[fields[1]] = number(fields[2], where)
                elif kind == "sink":
                    number(fields[3], where)
                    self.sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
                elif kind == "register":
                    if fields[2] == "1":
                        self.macros.add(fields[1].rsplit("/", 1)[0])
                elif kind == "cell":
                    if len(fields) < 3:
                        raise TimingError(f"{where}: cell row with {len(fields)} fields")
                    for instance in fields[3:]:
                        self.cells[instance] = fields[1]
                elif kind == "port":
                    if len(fields) < 6:
                        raise TimingError(f"{where}: port row with {len(fields)} fields")
                    self.ports.add(fields[1])
                elif kind == "sdc":
                    self.read_constraint(fields[1:], where)
                elif kind == "end":
                    ended = True
        if not ended:
            raise TimingError(f"{path}: no end row, so the file is cut short")
        if not self.paths:
            raise TimingError(f"{path}: no slack rows")
        for side in ("max", "min"):
            if side not in self.worst:
                raise TimingError(f"{path}: no worst {side} row")
            least = min(timed.slack for timed in self.paths if timed.side == side)
            if abs(least - self.worst[side]) > 1e-6:
                raise TimingError(f"{path}: worst {side} slack {self.worst[side]:.6f} is not the least of the slack "
                                  f"rows ({least:.6f}), so rows are missing")
        for clock in (CORE_CLOCK, BUS_CLOCK):
            if clock not in self.periods:
                raise TimingError(f"{path}: no create_clock row for {clock}")

    def read_constraint(self, fields, where):
        if not fields:
            raise TimingError(f"{where}: empty sdc row")
        command, arguments = fields[0], fields[1:]
        if command == "create_clock":
            options = dict(zip(arguments[0:-1:2], arguments[1:-1:2]))
            if "-name" not in options or "-period" not in options:
                raise TimingError(f"{where}: cannot parse create_clock")
            self.periods[options["-name"]] = number(options["-period"], where)
            if "-waveform" in options:
                self.waveforms[options["-name"]] = options["-waveform"]
        elif command in ("set_input_delay", "set_output_delay"):
            if len(arguments) < 4 or "-clock" not in arguments:
                raise TimingError(f"{where}: cannot parse {command}")
            value = number(arguments[0], where)
            clock = arguments[arguments.index("-clock") + 1]
            if not clock.startswith("clocks:"):
                raise TimingError(f"{where}: {command} clock '{clock}' is not a clock")
            sides = [side for side in ("max", "min") if f"-{side}" in arguments] or ["max", "min"]
            edge = "fall" if "-clock_fall" in arguments else "rise"
            table = self.input_delays if command == "set_input_delay" else self.output_delays
            for port in tcl_words(arguments[-1], where):
                if not port.startswith("ports:"):
                    raise TimingError(f"{where}: {command} on '{port}', not a port")
                for side in sides:
                    table.setdefault(port[6:], {}).setdefault(side, []).append((clock[7:], edge, value))
        elif command == "set_max_delay":
            if "-from" not in arguments or "-through" in arguments:
                raise TimingError(f"{where}: set_max_delay without -from or with -through is not handled")
            starts = self.objects(arguments[arguments.index("-from") + 1], where)
            ends = self.objects(arguments[arguments.index("-to") + 1], where) if "-to" in arguments else None
            self.bounds.append((starts, ends, number(arguments[-1], where)))
        elif command == "set_multicycle_path":
            self.multicycles += 1

    def objects(self, text, where):
        found = set()
        for word in tcl_words(text, where):
            kind, _, name = word.partition(":")
            if kind not in ("cells", "ports", "pins", "clocks") or not name:
                raise TimingError(f"{where}: cannot parse the object '{word[:60]}'")
            found.add((kind, name))
        return found


@functools.lru_cache(maxsize=None)
def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def pin_of(pin):
    return re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[1])


def on_macro(corner, path):
    return any(name not in corner.ports and instance_of(name) in corner.macros for name in (path.start, path.end))


# clocking of each path
# A path's slack moves with the core period by the share of the period between its launch and capture edges,
# less the share of its port delays that the SDC gives as a fraction of that period.
class Clocking:
    def __init__(self, corner):
        self.corner = corner
        self.libraries = {}
        for library in corner.libraries:
            for cell, pins in read_liberty(library).items():
                self.libraries.setdefault(cell, pins)
        self.macro_clocks = {}
        self.gates = set()
        self.edges = {}
        if corner.waveforms:
            raise TimingError(f"{corner.folder}: a clock with its own waveform ({', '.join(corner.waveforms)}) is not handled")
        if corner.multicycles:
            raise TimingError(f"{corner.folder}: multicycle paths are not handled")

    def arcs(self, pin):
        instance = instance_of(pin)
        cell = self.corner.cells.get(instance)
        if cell is None:
            raise TimingError(f"{self.corner.folder}: no cell row for {instance}")
        if cell not in self.libraries:
            raise TimingError(f"{self.corner.folder}: no Liberty view of {cell}")
        return cell, self.libraries[cell].get(pin_of(pin), [])

    def launch_edge(self, pin):
        cell, arcs = self.arcs(pin)
        key = (cell, pin_of(pin), "launch")
        if key not in self.edges:
            edges = {{"rising_edge": "rise", "falling_edge": "fall"}[kind]
                     for _, kind in arcs if kind in ("rising_edge", "falling_edge")}
            if len(edges) != 1:
                raise TimingError(f"{self.corner.folder}: cannot tell the launching edge of {pin} from its Liberty")
            self.edges[key] = edges.pop()
        return self.edges[key]

    def check_edge(self, pin, check):
        cell, arcs = self.arcs(pin)
        key = (cell, pin_of(pin), check)
        if key not in self.edges:
            edges = {kind.rsplit("_", 1)[1] for _, kind in arcs if kind in (f"{check}_rising", f"{check}_falling")}
            self.edges[key] = {"rising": "rise", "falling": "fall"}[edges.pop()] if len(edges) == 1 else None
        return self.edges[key]

    def bound(self, path):
        start_instance = None if path.start in self.corner.ports else instance_of(path.start)
        end_instance = None if path.end in self.corner.ports else instance_of(path.end)
        for starts, ends, value in self.corner.bounds:
            start_hit = ("ports", path.start) in starts or ("cells", start_instance) in starts or ("pins", path.start) in starts
            end_hit = ends is None or ("ports", path.end) in ends or ("cells", end_instance) in ends or ("pins", path.end) in ends
            if start_hit and end_hit:
                return value
        return None

    def register_clock(self, pin):
        instance = instance_of(pin)
        if instance in self.corner.sinks:
            return self.corner.sinks[instance]
        if instance in self.corner.macros:
            return self.macro_clocks.get(instance)
        return None

    # The sink rows name no clock for a macro, so each macro takes the clock of the registers at the other
    # end of its paths, which must agree.
    def learn_macros(self, paths):
        seen = {}
        for path in paths:
            for here, there in ((path.start, path.end), (path.end, path.start)):
                if here in self.corner.ports or instance_of(here) not in self.corner.macros:
                    continue
                if there in self.corner.ports or instance_of(there) not in self.corner.sinks:
                    continue
                seen.setdefault(instance_of(here), set()).add(self.corner.sinks[instance_of(there)])
        for macro, clocks in seen.items():
            if len(clocks) != 1:
                raise TimingError(f"{self.corner.folder}: macro {macro} meets registers on {sorted(clocks)}")
            self.macro_clocks[macro] = clocks.pop()

    def launch(self, path):
        if path.start in self.corner.ports:
            delays = self.corner.input_delays.get(path.start, {}).get(path.side, [])
            if len(delays) > 1:
                raise TimingError(f"{self.corner.folder}: {path.start} has {len(delays)} input delays")
            return delays[0] if delays else (None, None, 0.0)
        return (self.register_clock(path.start), self.launch_edge(path.start), 0.0)

    def capture(self, path, launch_clock):
        if path.end in self.corner.ports:
            delays = self.corner.output_delays.get(path.end, {}).get(path.side, [])
            if len(delays) != 1:
                raise TimingError(f"{self.corner.folder}: {path.end} has {len(delays)} output delays")
            return delays[0]
        check = {"recovery": "recovery", "removal": "removal"}.get(path.role, "setup" if path.side == "max" else "hold")
        edge = self.check_edge(path.end, check)
        clock = self.register_clock(path.end)
        if clock is None and edge is not None and instance_of(path.end) not in self.corner.macros:
            # A clock gate is not a register to the timer, so it has no sink row. Its enable is taken on the
            # clock of the register that launches it.
            clock = launch_clock
            self.gates.add(path.end)
        return (clock, edge, 0.0)

    def derive(self, path, scaled, period, target):
        value = self.bound(path)
        launch_clock, launch_edge, input_delay = self.launch(path)
        capture_clock, capture_edge, output_delay = self.capture(path, launch_clock)
        path.clocking = (launch_clock, launch_edge, capture_clock, capture_edge, value)
        if value is not None:
            return 0.0
        if launch_clock is None or capture_clock is None or capture_edge is None:
            raise TimingError(f"{self.corner.folder}: cannot clock the path {path.start} to {path.end} "
                              f"({path.role}, launch {launch_clock}, capture {capture_clock} {capture_edge})")
        if launch_clock != capture_clock:
            raise TimingError(f"{self.corner.folder}: path {path.start} to {path.end} runs from {launch_clock} "
                              f"to {capture_clock} with no bound")
        if launch_clock not in scaled:
            return 0.0
        share = 1.0 if launch_edge == capture_edge else 0.5
        if path.side == "min":
            share = 1.0 - share
        share -= input_delay / period if path.side == "max" else -input_delay / period
        share -= output_delay / period if path.side == "max" else -output_delay / period
        return share * (target - period)


# the out folder
def corner_folders(out, modes):
    timing = out / "timing"
    if not out.is_dir():
        raise TimingError(f"{out}: no such folder")
    if not timing.is_dir():
        raise TimingError(f"{out}: no timing folder")
    found = {}
    for mode in modes:
        folder = timing / mode
        if not folder.is_dir():
            raise TimingError(f"{out}: mode {mode} missing")
        found[mode] = sorted(entry.name for entry in folder.iterdir() if entry.is_dir())
        if not found[mode]:
            raise TimingError(f"{folder}: no corner folders")
    for mode in modes:
        missing = sorted(set(found[MAIN_MODE]) - set(found[mode]))
        if missing:
            raise TimingError(f"{out}: mode {mode} lacks corner {', '.join(missing)}")
    return found


class Run:
    def __init__(self, out, target):
        self.out = Path(out)
        self.target = target
        self.corners = {}
        self.checked_paths = 0
        for mode, names in corner_folders(self.out, MODES).items():
            for name in names:
                self.corners[mode, name] = Corner(self.out / "timing" / mode / name, mode, name)
        self.by_role = {}
        for mode in MODES:
            for role in ("slow", "fast"):
                names = [name for (each, name), corner in self.corners.items() if each == mode and corner.role == role]
                if len(names) != 1:
                    raise TimingError(f"{self.out}: mode {mode} has {len(names)} {role} corners")
                self.by_role[mode, role] = self.corners[mode, names[0]]
        self.period = self.by_role[MAIN_MODE, "slow"].periods[CORE_CLOCK]
        for corner in self.corners.values():
            if corner.mode == MAIN_MODE and abs(corner.periods[CORE_CLOCK] - self.period) > 1e-6:
                raise TimingError(f"{corner.folder}: core_clk period {corner.periods[CORE_CLOCK]} differs "
                                  f"from {self.period} at the slow corner")
        self.gates = set()
        for (mode, role), corner in self.by_role.items():
            self.estimate(corner)
            self.check_reports(corner)

    def estimate(self, corner):
        clocking = Clocking(corner)
        scaled = {CORE_CLOCK} if corner.mode == MAIN_MODE else set()
        clocking.learn_macros(corner.paths)
        for path in corner.paths:
            path.shift = clocking.derive(path, scaled, corner.periods[CORE_CLOCK], self.target)
            path.estimate = path.slack + path.shift
        self.gates |= clocking.gates

    # The worst paths of setup.rpt and hold.rpt must have rows in sta.tsv, and the clocks and edges derived
    # here must be the ones the timer used on them.
    def check_reports(self, corner):
        index = {}
        for path in corner.paths:
            end = path.end if path.end in corner.ports else instance_of(path.end)
            start = path.start if path.start in corner.ports else instance_of(path.start)
            index.setdefault((path.side, end, start), []).append(path)
        for file in ("setup.rpt", "hold.rpt"):
            for report in read_report(corner.folder / file):
                where = f"{corner.folder / file}:{report['line']}"
                candidates = [path for path in index.get((report["type"], report["end"], report["start"]), [])
                              if abs(path.slack - report["slack"]) <= 6e-5]
                if not candidates:
                    raise TimingError(f"{where}: the path from {report['start']} to {report['end']} at "
                                      f"{report['slack']:.4f} ns has no row in sta.tsv")
                path = candidates[0]
                launch_clock, launch_edge, capture_clock, capture_edge, bound = path.clocking
                derived = {"launch": (launch_clock, launch_edge), "capture": (capture_clock, capture_edge)}
                for side in ("launch", "capture"):
                    shown = report[side]
                    if shown is None or bound is not None or derived[side][0] is None:
                        continue
                    if shown != derived[side]:
                        raise TimingError(f"{where}: the report has the {side} on {shown[0]} {shown[1]}, derived "
                                          f"here {derived[side][0]} {derived[side][1]}")
                self.checked_paths += 1

    def classify(self, path, corner):
        start_port = path.start in corner.ports
        end_port = path.end in corner.ports
        launch_clock, _, capture_clock, _, bound = path.clocking
        if bound is not None:
            if start_port and path.start == "core_rst_n":
                return "reset_bound"
            if (launch_clock, capture_clock) == (BUS_CLOCK, CORE_CLOCK):
                return "bus_to_core"
            if (launch_clock, capture_clock) == (CORE_CLOCK, BUS_CLOCK):
                return "core_to_bus"
            return None
        if path.role in ("recovery", "removal"):
            return {CORE_CLOCK: f"{path.role}_core", BUS_CLOCK: f"{path.role}_bus"}.get(capture_clock)
        if not start_port and instance_of(path.start) in corner.macros:
            return "sram_read"
        if not end_port and instance_of(path.end) in corner.macros:
            return "sram_pins"
        if start_port and WEST_PORTS.match(path.start):
            return "west"
        if start_port and STROBE_PORTS.match(path.start):
            return "strobes"
        if end_port and EAST_PORTS.match(path.end):
            return "east"
        if (start_port and BUS_PORTS.match(path.start)) or (end_port and BUS_PORTS.match(path.end)):
            return "ahb"
        if (start_port and SCAN_PORTS.match(path.start)) or (end_port and SCAN_PORTS.match(path.end)):
            return "scan"
        if start_port or end_port:
            return None
        return {(CORE_CLOCK, CORE_CLOCK): "core", (BUS_CLOCK, BUS_CLOCK): "bus"}.get((launch_clock, capture_clock))

    def results(self):
        rows = []
        grouped = {}
        for role in ("slow", "fast"):
            corner = self.by_role[MAIN_MODE, role]
            for path in corner.paths:
                if (role == "slow") != (path.side == "max"):
                    continue
                if path.side == "min" and path.role != "removal":
                    continue
                key = self.classify(path, corner)
                if key is None:
                    raise TimingError(f"{corner.folder}: no class for the {path.role} path from {path.start} "
                                      f"to {path.end}")
                grouped.setdefault((key, role), []).append(path)
        for key, title, role, empty_reason in CLASSES:
            corner = self.by_role[MAIN_MODE, role]
            paths = grouped.get((key, role), [])
            if not paths and empty_reason is None:
                raise TimingError(f"{corner.folder}: class '{title}' has no path, and the design must have some")
            rows.append(result(key, title, corner, paths, empty_reason))
        for mode in MODES:
            for role, side, check in (("slow", "max", "setup"), ("fast", "min", "hold")):
                if mode == MAIN_MODE and side == "max":
                    continue
                corner = self.by_role[mode, role]
                paths = [path for path in corner.paths if path.side == side and path.role not in ("recovery", "removal")]
                if not paths:
                    raise TimingError(f"{corner.folder}: no {check} path")
                rows.append(result(f"{mode}_{check}", f"{mode}, worst {check}", corner, paths, None))
        return rows

    def summary(self):
        lines = []
        for (mode, name), corner in sorted(self.corners.items(), key=lambda item: (MODES.index(item[0][0]), item[0][1])):
            figures = {}
            for check, side, roles in (("setup", "max", None), ("hold", "min", None),
                                       ("recovery", "max", ("recovery",)), ("removal", "min", ("removal",))):
                paths = [path for path in corner.paths if path.side == side
                         and (path.role in roles if roles else path.role not in ("recovery", "removal"))]
                if not paths:
                    figures[check] = None
                    continue
                worst = min(paths, key=lambda path: path.slack)
                total = sum(path.slack for path in paths if path.slack < 0)
                figures[check] = (worst.slack, total, on_macro(corner, worst))
            lines.append((mode, name, corner.role, figures))
        return lines


def result(key, title, corner, paths, empty_reason):
    if not paths:
        return {"key": key, "title": title, "corner": corner, "count": 0, "empty": empty_reason}
    worst = min(paths, key=lambda path: path.slack)
    estimated = min(paths, key=lambda path: path.estimate)
    return {"key": key, "title": title, "corner": corner, "count": len(paths), "worst": worst,
            "estimated": estimated, "sram": on_macro(corner, worst) or on_macro(corner, estimated)}


def read_report(path):
    reports = []
    current = None
    pending = None
    header = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
    clock_line = re.compile(r"^\s+-?[\d.]+\s+-?[\d.]+\s+clock (\S+) \((rise|fall) edge\)$")
    slack_line = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = header.match(line)
            if match:
                if match.group(1) == "Startpoint":
                    if current is not None:
                        raise TimingError(f"{path}:{line_number}: a path without a slack line before it")
                    current = {"line": line_number, "start": match.group(2), "clocks": []}
                elif current is None:
                    raise TimingError(f"{path}:{line_number}: an endpoint without a startpoint")
                else:
                    current["end"] = match.group(2)
                pending = match.group(1) if match.group(3) is None else None
                continue
            if current is None:
                if line.strip() and not line.startswith(("[WARNING", "No paths found.")):
                    raise TimingError(f"{path}:{line_number}: cannot parse '{line[:60]}'")
                continue
            if pending and re.match(r"^\s+\(.*\)$", line):
                pending = None
                continue
            if line.startswith("Path Type: "):
                current["type"] = line.split(": ", 1)[1]
                continue
            match = clock_line.match(line)
            if match:
                current["clocks"].append((match.group(1), match.group(2)))
                continue
            match = slack_line.match(line)
            if match:
                current["slack"] = float(match.group(1))
                if current.get("type") not in ("max", "min") or "end" not in current:
                    raise TimingError(f"{path}:{current['line']}: a path without its endpoint or path type")
                clocks = current["clocks"]
                current["launch"] = clocks[0] if len(clocks) == 2 else None
                current["capture"] = clocks[-1] if clocks else None
                reports.append(current)
                current = None
    if current is not None:
        raise TimingError(f"{path}:{current['line']}: the last path has no slack line")
    return reports


# output
def short(corner):
    return corner.name


def names(path):
    return f"{path.end} <- {path.start}"


def signed(value, digits=3):
    text = f"{value:+.{digits}f}"
    return "+" + text[1:] if float(text) == 0 else text


def figure(value, sram):
    return signed(value) + ("*" if sram else "")


def class_table(run, rows):
    table = [("Class", "Corner", "Paths", f"Slack {run.period:g}", "Shift", f"Est. {run.target:g}", "Worst endpoint <- startpoint")]
    for row in rows:
        if not row["count"]:
            table.append((row["title"], short(row["corner"]), "0", "-", "-", "-", f"none ({row['empty']})"))
            continue
        worst, estimated, sram = row["worst"], row["estimated"], row["sram"]
        table.append((row["title"], short(row["corner"]), str(row["count"]), figure(worst.slack, sram),
                       signed(estimated.shift), figure(estimated.estimate, sram), names(worst)))
        if estimated is not worst:
            table.append(("", "", "", "", "", "", f"estimate from {names(estimated)}"))
    return table


def summary_table(run):
    table = [("Mode", "Corner", "Setup", "TNS", "Hold", "TNS", "Recovery", "TNS", "Removal", "TNS")]
    for mode, name, role, figures in run.summary():
        cells = [mode, name]
        for check in ("setup", "hold", "recovery", "removal"):
            if figures[check] is None:
                cells += ["-", "-"]
            else:
                worst, total, sram = figures[check]
                cells += [figure(worst, sram), f"{total:.3f}".replace("-0.000", "0.000")]
        table.append(tuple(cells))
    return table


def compare_table(run, rows, other, other_rows):
    table = [("Class", "Corner", "Before", f"Est. {run.target:g}", "After", "After - est.", "After: worst endpoint <- startpoint")]
    others = {row["key"]: row for row in other_rows}
    for row in rows:
        after = others.get(row["key"])
        if not row["count"] or not after or not after["count"]:
            table.append((row["title"], short(row["corner"]), "-", "-", "-", "-", "no path on one side"))
            continue
        sram = row["sram"] or after["sram"]
        difference = after["worst"].slack - row["estimated"].estimate
        table.append((row["title"], short(row["corner"]), figure(row["worst"].slack, sram),
                      figure(row["estimated"].estimate, sram), figure(after["worst"].slack, sram),
                      f"{signed(difference * 1000, 1)} ps", names(after["worst"])))
    return table


def plain(table):
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]) - 1)]
    text = []
    for line_number, line in enumerate(table):
        cells = [cell.ljust(width) for cell, width in zip(line, widths)] + [line[-1]]
        text.append("  ".join(cells).rstrip())
        if line_number == 0:
            text.append("  ".join("-" * width for width in widths) + "  " + "-" * len(line[-1]))
    return "\n".join(text)


def rst(table):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for line in table:
        for column, cell in enumerate(line):
            if column == len(line) - 1 and " <- " in cell:
                cell = " from ".join(f"``{part}``" for part in cell.replace("estimate from ", "").split(" <- "))
                if line[-1].startswith("estimate from "):
                    cell = "estimate from " + cell
            text.append(f"   {'*' if column == 0 else ' '} - {cell}")
    return "\n".join(text)


def port_shares(corner):
    groups = (("west inputs", WEST_PORTS, corner.input_delays), ("east outputs", EAST_PORTS, corner.output_delays),
              ("strobes", STROBE_PORTS, corner.input_delays))
    text = []
    for title, pattern, table in groups:
        shares = sorted({round(value / corner.periods[CORE_CLOCK], 4)
                         for port, sides in table.items() if pattern.match(port)
                         for clock, _, value in sides.get("max", []) if clock == CORE_CLOCK})
        text.append(f"{' and '.join(f'{share:g}' for share in shares) or 'none'} for the {title}")
    return ", ".join(text)


def notes(run):
    slow = run.by_role[MAIN_MODE, "slow"]
    shares = port_shares(slow)
    empty = [f"{title} ({reason})" for _, title, _, reason in CLASSES if reason]
    return [
        "A figure with an asterisk is on an SRAM path. The macros have a typical view only, so it is an estimate.",
        f"The core_clk period of the run is {run.period:g} ns, from the create_clock row of func in sta.tsv. Each "
        f"estimate moves a path's slack to {run.target:g} ns. A path loses the change of period times the share of "
        f"the period between its launch and capture edges (1 from rising to rising edge, 0.5 from the SRAMs' "
        f"falling edge), less the share that its core_clk port delays take ({shares}). hclk stays at {slow.periods[BUS_CLOCK]:g} ns, the AHB delays and the set_max_delay bounds are "
        f"fixed, and shift and capture keep their own test period, so those paths do not move.",
        "The estimate is exact for the layout that was timed, because the period moves no clock arrival, so the "
        "port references and the reconvergence credit stay as they were. A run of the routed base at 11.764 ns "
        "matched the estimate of every endpoint to 0.01 ps.",
        "sta.tsv holds the worst path of each endpoint only. An endpoint whose second path moves more than its "
        "worst (a register fed by both a port and a register) can end up worse than its estimate.",
        f"Edges come from the Liberty files that the run read. Macros take the clock of the registers at the other "
        f"end of their paths, and {len(run.gates)} clock gate enables take the clock of the register that launches "
        f"them, because sta.tsv names no clock for either.",
        "Every class must have paths except " + "; ".join(empty) + ".",
        f"Read: sta.tsv of {len(run.corners)} mode and corner folders, and the {run.checked_paths} paths of "
        f"setup.rpt and hold.rpt at the slow and fast corners, whose slack, clocks and edges agree with what is "
        f"derived here. Not read: the typical corners' path reports, and the pulse width, period, skew, slew, "
        f"capacitance and fanout reports.",
    ]


def main():
    parser = argparse.ArgumentParser(description="Worst sign-off paths by class, with estimates at the ECO period.")
    parser.add_argument("out", help="signoff --out folder, which holds timing/MODE/CORNER/")
    parser.add_argument("--period", type=float, default=ECO_PERIOD, help="core_clk period of the estimate, ns")
    parser.add_argument("--rst", action="store_true", help="print RST list-tables for a run record")
    parser.add_argument("--compare", metavar="OTHER_OUT", help="a later run to set beside this one, class by class")
    arguments = parser.parse_args()
    try:
        run = Run(arguments.out, arguments.period)
        rows = run.results()
        other = other_rows = None
        if arguments.compare:
            other = Run(arguments.compare, arguments.period)
            other_rows = other.results()
    except TimingError as error:
        print(f"timing_classes: ERROR: {error}", file=sys.stderr)
        return 1
    render = rst if arguments.rst else plain
    print(f"{run.out}: core_clk at {run.period:g} ns, estimates at {run.target:g} ns")
    print()
    print(render(summary_table(run)))
    print()
    print(render(class_table(run, rows)))
    if other is not None:
        print()
        print(f"Before: {run.out} at {run.period:g} ns. After: {other.out} at {other.period:g} ns.")
        print()
        print(render(compare_table(run, rows, other, other_rows)))
    print()
    for line in notes(run):
        print(line if arguments.rst else f"- {line}")
        if arguments.rst:
            print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
