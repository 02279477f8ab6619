#!/usr/bin/env python3
"""Scan shift check of the stitched netlist, and the broken netlists that show it can fail."""

import argparse
import csv
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 32
LONGEST = 400
DOMAINS = {"core_clk", "hclk"}
PASS_LINE = "SCAN SHIFT PASS"

FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__sdf\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
TIE = re.compile(r"^\s*sky130_fd_sc_hd__conb_1\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
SPARE_COLUMNS = ["name", "master", "group", "region", "x", "y"]
SPARE_TIED_PINS = ("CLK", "RESET_B", "SCE")


def fail(message):
    print(f"scan shift check: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not Path(path).is_file():
        fail(f"no chain table {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"chain", "domain", "flops", "head", "tail"}:
        fail(f"{path} does not have the columns chain, domain, flops, head, tail")
    lengths = {}
    for row in rows:
        try:
            chain = int(row["chain"])
            flops = int(row["flops"])
        except (TypeError, ValueError):
            fail(f"{path}: unreadable row {row}")
        if chain in lengths or not 0 <= chain < CHAINS:
            fail(f"{path}: chain {chain} is out of range or listed twice")
        if not 1 <= flops <= LONGEST:
            fail(f"{path}: chain {chain} has {flops} flops, outside 1 to {LONGEST}")
        if row["domain"] not in DOMAINS:
            fail(f"{path}: chain {chain} is on {row['domain']}, which is no scan clock")
        lengths[chain] = flops
    if len(lengths) != CHAINS:
        fail(f"{path} lists {len(lengths)} chains, not {CHAINS}")
    return [lengths[chain] for chain in range(CHAINS)]


def read_flops(text):
    flops = {}
    for match in FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        flops[match.group(2)] = (match, pins)
    return flops


def read_spares(path):
    if not Path(path).is_file():
        fail(f"no spare table {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0]) != SPARE_COLUMNS:
        fail(f"{path} does not have the columns {', '.join(SPARE_COLUMNS)}")
    masters = {}
    for row in rows:
        if None in row or any(value is None or not value.strip() for value in row.values()):
            fail(f"{path}: unreadable row {row}")
        name = row["name"].replace("\\", "")
        if name in masters:
            fail(f"{path}: {name} is listed twice")
        masters[name] = row["master"]
    return masters


# spare flops
# A spare flop is set aside only when the table names it with its master and its clock, reset and scan
# enable sit on a conb_1 LO net or a constant 0, so that it can neither shift nor stand in for a chain flop.
def loose_pins(pins, low_nets):
    return [f"{pin} on {pins.get(pin, 'nothing')}" for pin in SPARE_TIED_PINS
            if not (re.fullmatch(r"1'[bh]0", pins.get(pin, "")) or pins.get(pin) in low_nets)]


def set_aside_spares(path, text, flops):
    masters = read_spares(path)
    low_nets = {dict(PIN.findall(body)).get("LO") for _, body in TIE.findall(text)} - {None}
    by_name = {name.lstrip("\\"): (match.group(1), pins) for name, (match, pins) in flops.items()}

    spares = set()
    problems = []
    for name, master in masters.items():
        if name in by_name:
            netlist_master, pins = by_name[name]
        elif master.startswith("sky130_fd_sc_hd__sdf"):
            other = re.search(rf"^\s*(\S+)\s+\\?{re.escape(name)}\s*\(", text, re.M)
            netlist_master, pins = (other.group(1) if other else None), {}
        else:
            continue
        if netlist_master is None:
            problems.append(f"spare flop {name}: not in the netlist")
        elif netlist_master != master:
            problems.append(f"spare flop {name}: {netlist_master} in the netlist, {master} in the table")
        elif loose_pins(pins, low_nets):
            problems.append(f"spare flop {name}: {', '.join(loose_pins(pins, low_nets))}, "
                            "neither a conb_1 LO net nor a constant 0")
        else:
            spares.add(name)
    for problem in problems:
        print(f"scan shift check: {problem}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} rows of {path} are no tied spare flop of the netlist")
    stray = sorted(name for name, (master, pins) in by_name.items()
                   if name not in spares and not loose_pins(pins, low_nets))
    return spares, stray


def run_check(arguments):
    lengths = read_table(arguments.chains)
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    text = netlist.read_text()
    flops = read_flops(text)
    spares = set()
    if arguments.spares:
        spares, stray = set_aside_spares(arguments.spares, text, flops)
        if sum(lengths) != len(flops) - len(spares):
            fail(f"the chains hold {sum(lengths)} flops but {netlist} has {len(flops)} scan flops less "
                 f"{len(spares)} tied spares of {arguments.spares}; tied but not in the table: "
                 f"{len(stray)} {' '.join(stray[:5])}")
    elif sum(lengths) != len(flops):
        fail(f"the chains hold {sum(lengths)} flops but {netlist} has {len(flops)} scan flops")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths_file = out / "lengths.hex"
    lengths_file.write_text("".join(f"{length:x}\n" for length in lengths))

    # The simulator's SRAM models print every access that scan data happens to make, so the log is
    # kept in full and only the bench's own lines are echoed.
    command = shlex.split(arguments.simulator) + [str(netlist), arguments.bench, f"+lengths={lengths_file}"]
    log_path = out / "log.txt"
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the simulation did not end within {arguments.timeout} s (log in {log_path})")
        except OSError as error:
            fail(f"the simulator did not start: {error}")

    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if re.match(r"(scan shift:|chain +\d+:|SCAN SHIFT|ERROR|FATAL)", line) or "Error" in line:
            print(line)
    passed = [line for line in lines if line.startswith(PASS_LINE)]
    failed = [line for line in lines if line.startswith(("ERROR", "FATAL", "SCAN SHIFT FAIL"))]
    if status != 0 or len(passed) != 1 or failed:
        fail(f"failed (simulator exit {status}, log in {log_path})")
    print(f"scan shift check passed: {CHAINS} chains, {sum(lengths)} flops"
          + (f", {len(spares)} tied spare flops outside the chains" if arguments.spares else ""))


def write_ungated(arguments, text):
    gates = list(re.finditer(r"scan_out_gate_\d+\s*\((.*?)\);", text, re.S))
    if not gates:
        fail(f"{arguments.netlist} has no scan_out_gate_* cells")
    gate = gates[arguments.index % len(gates)]
    enable = re.search(r"\.B\(\s*(.*?)\s*\)", gate.group(1), re.S)
    if not enable:
        fail(f"{gate.group(0).split()[0]} has no B pin")
    start = gate.start(1) + enable.start()
    end = gate.start(1) + enable.end()
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text[:start] + ".B(1'b1)" + text[end:])
    print(f"ungate: {gate.group(0).split()[0]} B {enable.group(1)} -> 1'b1")


def write_broken(arguments):
    netlist = Path(arguments.netlist)
    text = netlist.read_text()
    if arguments.mode == "ungate":
        return write_ungated(arguments, text)
    flops = read_flops(text)
    driver = {pins.get("Q"): name for name, (match, pins) in flops.items() if pins.get("Q")}

    # candidates
    # Only links from one flop straight to the next are cut, so the change stays inside one chain.
    linked = [name for name, (match, pins) in flops.items() if pins.get("SCD") in driver]
    if not linked:
        fail(f"{netlist} has no flop fed by another flop's Q on its scan input")
    victim = linked[arguments.index % len(linked)]
    match, pins = flops[victim]
    if arguments.mode == "cut":
        new_net = "1'b0"
    else:
        new_net = flops[driver[pins["SCD"]]][1]["SCD"]

    body = match.group(3)
    scan_pin = re.search(r"\.SCD\(\s*(.*?)\s*\)", body, re.S)
    start = match.start(3) + scan_pin.start()
    end = match.start(3) + scan_pin.end()
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text[:start] + f".SCD({new_net} )" + text[end:])
    print(f"{arguments.mode}: {victim.strip()} SCD {pins['SCD']} -> {new_net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="shift a pattern through every chain in the simulator")
    check.add_argument("--netlist", required=True)
    check.add_argument("--chains", required=True, help="chain table written by global placement")
    check.add_argument("--bench", default="tb/scan_shift_tb.sv")
    check.add_argument("--simulator", required=True, help="simulator command with the cell models")
    check.add_argument("--out", required=True)
    check.add_argument("--timeout", type=int, default=600)
    check.add_argument("--spares", help="spare cell table; its tied flops may stay outside the chains")
    check.set_defaults(action=run_check)

    broken = commands.add_parser("break", help="write a netlist copy with one chain link broken")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--output", required=True)
    broken.add_argument("--mode", choices=["cut", "skip", "ungate"], default="cut",
                        help="cut: tie a scan input low; skip: bypass the flop before it; "
                             "ungate: tie a tail gate's test_mode input high")
    broken.add_argument("--index", type=int, default=4000,
                        help="which linked flop or tail gate, in netlist order (modulo their count)")
    broken.set_defaults(action=write_broken)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
