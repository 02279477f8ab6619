#!/usr/bin/env python3
"""SRAM macro clocks in scan shift: stopped while the chains shift, back on the first selected cycle."""

import argparse
import csv
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 32
MACROS = 6
LONGEST = 400
DOMAINS = {"core_clk", "hclk"}
VERDICT = "MACRO CLOCK SHIFT"

CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
MACRO = re.compile(r"sky130_sram_\w+$")
FLOP_OUTPUTS = {"Q": 0, "Q_N": 1}


def fail(message):
    print(f"{VERDICT} FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_table(path):
    if not Path(path).is_file():
        fail(f"no chain table {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"chain", "domain", "flops", "head", "tail"}:
        fail(f"{path} does not have the columns chain, domain, flops, head, tail")
    chains = {}
    for row in rows:
        try:
            chain = int(row["chain"])
            flops = int(row["flops"])
        except (TypeError, ValueError):
            fail(f"{path}: unreadable row {row}")
        if chain in chains or not 0 <= chain < CHAINS:
            fail(f"{path}: chain {chain} is out of range or listed twice")
        if not 1 <= flops <= LONGEST:
            fail(f"{path}: chain {chain} has {flops} flops, outside 1 to {LONGEST}")
        if row["domain"] not in DOMAINS:
            fail(f"{path}: chain {chain} is on {row['domain']}, which is no scan clock")
        chains[chain] = {"flops": flops, "head": plain(row["head"]), "tail": plain(row["tail"])}
    if len(chains) != CHAINS:
        fail(f"{path} lists {len(chains)} chains, not {CHAINS}")
    return chains


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.loads = {}
        self.driver = {}
        for match in CELL.finditer(Path(path).read_text()):
            master, name = match.group(1), match.group(2).strip()
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3)) if net.strip()}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def is_output(master, pin):
        if SCAN_FLOP.match(master):
            return pin in FLOP_OUTPUTS
        if BUFFER.match(master):
            return pin == "X"
        if INVERTER.match(master):
            return pin == "Y"
        return False

    def scan_loads(self, net, parity):
        """Scan inputs reached from a net through buffers and inverters, with the inversion on the way."""
        reached = []
        seen = set()
        pending = [(net, parity)]
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if pin == "SCD" and SCAN_FLOP.match(master):
                    reached.append((name, parity))
                elif pin == "A" and BUFFER.match(master) and pins.get("X"):
                    pending.append((pins["X"], parity))
                elif pin == "A" and INVERTER.match(master) and pins.get("Y"):
                    pending.append((pins["Y"], parity ^ 1))
        return reached

    def flop_behind(self, net):
        """Scan flop that drives a net through buffers and inverters, with the inversion on the way."""
        parity = 0
        for _ in range(64):
            if net not in self.driver:
                return None, parity
            name, pin = self.driver[net]
            master = self.cells[name][0]
            if SCAN_FLOP.match(master):
                return name, parity ^ FLOP_OUTPUTS[pin]
            if INVERTER.match(master):
                parity ^= 1
            net = self.cells[name][1].get("A", "")
        return None, parity


def trace_chains(netlist, chains):
    """Flops of each chain from scan_in to its tail, with the inversion from scan_in to each flop."""
    position = {}
    for chain in range(CHAINS):
        net, parity, order = f"scan_in[{chain}]", 0, []
        while True:
            reached = netlist.scan_loads(net, parity)
            if len(reached) > 1:
                names = ", ".join(plain(name) for name, _ in reached[:3])
                fail(f"chain {chain} forks after {len(order)} flops into {names}")
            if not reached:
                break
            name, parity = reached[0]
            if name in position:
                fail(f"chain {chain} reaches {plain(name)} a second time")
            position[name] = (chain, len(order) + 1, parity)
            order.append(name)
            qs = [pin for pin in FLOP_OUTPUTS if netlist.cells[name][1].get(pin)]
            if len(qs) != 1:
                fail(f"{plain(name)} has {len(qs)} connected outputs, so its chain is not traced")
            parity ^= FLOP_OUTPUTS[qs[0]]
            net = netlist.cells[name][1][qs[0]]
        row = chains[chain]
        if not order:
            fail(f"scan_in[{chain}] reaches no scan flop")
        if len(order) != row["flops"] or plain(order[0]) != row["head"] or plain(order[-1]) != row["tail"]:
            fail(f"chain {chain} traces to {len(order)} flops from {plain(order[0])} to {plain(order[-1])}, "
                 f"the table has {row['flops']} from {row['head']} to {row['tail']}")
    return position


def find_macros(netlist, position):
    macros = []
    for name, (master, pins) in netlist.cells.items():
        if not MACRO.match(master):
            continue
        if not plain(name).endswith(".u_macro"):
            fail(f"SRAM {plain(name)} ({master}) is not a wrapper's u_macro")
        for pin in ("clk0", "csb0"):
            if not pins.get(pin) or pins[pin].startswith(("1'b", "{")):
                fail(f"{plain(name)} has no net on {pin}")
        flop, parity = netlist.flop_behind(pins["csb0"])
        if flop is None:
            fail(f"csb0 of {plain(name)} is not driven by a scan flop through buffers")
        if flop not in position:
            fail(f"{plain(flop)}, which drives csb0 of {plain(name)}, is in no traced chain")
        macros.append({"name": plain(name), "instance": name, "flop": flop, "parity": parity})
    if len(macros) != MACROS:
        fail(f"the netlist has {len(macros)} SRAM macros, not {MACROS}")
    return sorted(macros, key=lambda macro: macro["name"])


def write_inputs(out, netlist_path, macros, position, shift, seed):
    # load pattern
    # Random scan data makes every chip select flop go low for many shift cycles, which a gate that
    # missed scan_en would pass on to the macro. Each chip select flop ends the shift at the value that
    # puts csb0 low, so every macro is selected on the first cycle after scan_en falls.
    generator = random.Random(seed)
    words = [generator.getrandbits(CHAINS) for _ in range(shift)]
    for macro in macros:
        chain, place, parity_in = position[macro["flop"]]
        edge = shift - place + 1
        bit = macro["parity"] ^ parity_in
        words[edge - 1] = words[edge - 1] & ~(1 << chain) | bit << chain
        macro.update(chain=chain, place=place, edge=edge, bit=bit)
    (out / "pattern.hex").write_text("".join(f"{word:08x}\n" for word in words))

    # macro probes
    lines = [f"// Macro pins of {netlist_path}", "", "module macro_shift_probes (",
             f"  output wire [{MACROS - 1}:0] clock,", f"  output wire [{MACROS - 1}:0] select_n", ");", ""]
    for index, macro in enumerate(macros):
        path = f"macro_shift_tb.dut.{macro['instance']} "
        lines.append(f"  assign clock[{index}] = {path}.clk0;")
        lines.append(f"  assign select_n[{index}] = {path}.csb0;")
    lines += ["", "  function automatic string name(int index);", "    case (index)"]
    lines += [f'      {index}: return "{macro["name"]}";' for index, macro in enumerate(macros)]
    lines += ['      default: return "?";', "    endcase", "  endfunction", "", "endmodule", ""]
    (out / "probes.sv").write_text("\n".join(lines))

    with open(out / "macros.tsv", "w") as table:
        table.write("macro\tchip_select_flop\tchain\tposition\tshift_edge\tscan_in\n")
        for macro in macros:
            table.write(f"{macro['name']}\t{plain(macro['flop'])}\t{macro['chain']}\t{macro['place']}\t"
                        f"{macro['edge']}\t{macro['bit']}\n")


def run(arguments):
    chains = read_table(arguments.chains)
    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        fail(f"no netlist {netlist_path}")
    if not shlex.split(arguments.simulator):
        fail("no simulator command given")
    netlist = Netlist(netlist_path)
    position = trace_chains(netlist, chains)
    macros = find_macros(netlist, position)
    outside = [plain(name) for name, (master, _) in netlist.cells.items()
               if SCAN_FLOP.match(master) and name not in position]
    spares = sum(1 for name in outside if name.startswith("spare_"))
    longest = max(row["flops"] for row in chains.values())
    shift = 2 * longest

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_inputs(out, netlist_path, macros, position, shift, arguments.seed)
    print(f"macro shift: {len(position)} flops traced in {CHAINS} chains, longest {longest}; "
          f"{len(outside)} scan flops outside the chains ({spares} spare_*)")
    for macro in macros:
        print(f"macro shift: {macro['name']}: csb0 from {plain(macro['flop'])}, chain {macro['chain']} "
              f"flop {macro['place']}, scan_in {macro['bit']} before shift edge {macro['edge']}")

    # simulation
    # The SRAM models print each access they clock, so the log is kept in full and only the bench's
    # own lines are echoed.
    command = shlex.split(arguments.simulator) + [
        str(netlist_path), str(out / "probes.sv"), arguments.bench,
        f"+pattern={out / 'pattern.hex'}", f"+shift={shift}"]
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

    # verdict
    lines = log_path.read_text(errors="replace").splitlines()[1:]
    problems = [line for line in lines if re.search(r"\b(error|fatal)\b", line, re.I)]
    reports = [line for line in lines if re.match(r"macro +\d+ ", line)]
    verdicts = [line for line in lines if line.startswith(VERDICT)]
    for line in lines:
        if line in reports or line in problems:
            print(line)
    if len(verdicts) != 1:
        fail(f"the bench wrote {len(verdicts)} verdict lines, not one (simulator exit {status}, log in {log_path})")
    verdict = verdicts[0]
    names = sorted(re.match(r"macro +\d+ +(\S+):", line).group(1) for line in reports
                   if re.match(r"macro +\d+ +(\S+):", line))
    if names != [macro["name"] for macro in macros]:
        fail(f"the bench reported {len(reports)} macros, not the netlist's {MACROS} (log in {log_path})")
    if verdict.startswith(f"{VERDICT} FAIL"):
        print(verdict)
        sys.exit(1)
    if not verdict.startswith(f"{VERDICT} PASS") or status != 0 or problems:
        fail(f"the bench passed, but with simulator exit {status} and {len(problems)} error lines "
             f"(log in {log_path})")
    print(verdict)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist with scan chains")
    parser.add_argument("--chains", required=True, help="chain table written by global placement")
    parser.add_argument("--bench", default="tb/macro_shift_tb.sv")
    parser.add_argument("--simulator", required=True, help="simulator command with the cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1, help="seed of the random scan data")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    run(parser.parse_args())


if __name__ == "__main__":
    main()
