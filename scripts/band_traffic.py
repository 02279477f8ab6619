"""Vertical wires of a global route across the middle band, by where their nets start and end."""
import argparse
import collections
import os
import re
import sys


def fail(text):
    sys.exit("FAIL: " + text)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/route/global_route.def")
parser.add_argument("--segments", default="build/route/global_route.segments")
parser.add_argument("--cut", type=float, help="row to break down by source, in um (default: the band's middle)")
parser.add_argument("--span", help="x range of the breakdown, x1,x2 in um (default: between the message SRAMs)")
arguments = parser.parse_args()

# pin directions
# Cells not in these LEFs are taken as loads on every pin, which would hide a driver, so the
# netlist's masters must all be found.
lefs = [os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]
lefs += [os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_sram_macros/lef/" + name + ".lef"
         for name in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8")]
outputs = collections.defaultdict(set)
sizes = {}
for path in lefs:
    master = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            outputs.setdefault(master, set())
        elif words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[master].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

# netlist and places
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = lambda name: text[text.index("\n" + name + " "):text.index("END " + name)]
cells = {}
for found in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                         section("COMPONENTS"), re.M):
    cells[found.group(1)] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
ports = {}
for found in re.finditer(r"- (\S+) \+ NET \S+ \+ DIRECTION (\w+).*?PLACED \( (-?\d+) (-?\d+) \)", section("PINS"), re.S):
    ports[found.group(1)] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
unknown = {master for master, _, _ in cells.values() if master not in outputs}
if unknown:
    fail("masters missing from the LEFs: " + " ".join(sorted(unknown)[:5]))

driver = {}
loads = collections.defaultdict(list)
inputs_of = collections.defaultdict(list)
outputs_of = collections.defaultdict(list)
terminals = {}
for found in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", section("NETS"), re.M):
    net = found.group(1)
    terminals[net] = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
    for cell, pin in terminals[net]:
        if cell == "PIN":
            if ports[pin][0] == "INPUT":
                driver[net] = (cell, pin)
            else:
                loads[net].append((cell, pin))
        elif pin in outputs[cells[cell][0]]:
            driver[net] = (cell, pin)
            outputs_of[cell].append(net)
        else:
            loads[net].append((cell, pin))
            inputs_of[cell].append(net)


# Synthesis names registers after the RTL and leaves gates anonymous, so each net is traced through
# gates to the registers, ports and SRAMs that start and end its paths.
def is_endpoint(cell):
    return cell == "PIN" or re.search(r"__s?df|__s?dlclkp|sky130_sram", cells[cell][0]) is not None


def owner(cell, pin):
    if cell == "PIN":
        return "port " + re.sub(r"\[\d+\]", "", pin)
    name = re.sub(r"\$.*", "", cell.replace("\\", ""))
    return re.sub(r"\[\d+\]", "[]", name)


def trace(net, backward):
    found = set()
    seen = set()
    pending = [net]
    while pending and len(seen) < 5000:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if backward:
            ends = [driver[net]] if net in driver else []
        else:
            ends = loads[net]
        for cell, pin in ends:
            if is_endpoint(cell):
                found.add(owner(cell, pin))
            else:
                pending.extend(inputs_of[cell] if backward else outputs_of[cell])
    return found


def module(name):
    return name.split(".")[0]


def group(net, sources, sinks):
    source_modules = {module(name) for name in sources}
    sink_modules = {module(name) for name in sinks}
    modules = source_modules | sink_modules
    if net.startswith("clknet") or net in ("core_clk", "hclk"):
        return "clock trees"
    if source_modules & {"port scan_en", "port test_mode", "port core_rst_n", "port hresetn"}:
        return "scan enable, test mode, resets"
    if modules == {"u_loop"}:
        return "loop processor, inside"
    if "u_loop" in sink_modules and source_modules - {"u_loop"}:
        return "into the loop processor"
    if "u_loop" in source_modules:
        return "out of the loop processor"
    if modules & {"u_ahb", "port hrdata", "port hwdata", "port haddr"} or modules <= {"u_bridge", "u_registers"}:
        return "bus side (AHB slave, register bank, bridge)"
    if "u_iono" in modules:
        return "ionosphere estimator"
    if modules & {"u_history", "u_message"}:
        return "history and message stores"
    if modules & {"u_tracker_l1", "u_tracker_l5"}:
        return "trackers"
    if modules & {"u_modulator_l1", "u_modulator_l5"}:
        return "modulators"
    return "other"


# vertical wires of the global route
uprights = collections.defaultdict(list)
net = None
for line in open(arguments.segments):
    words = line.split()
    if len(words) == 1 and words[0] not in "()":
        net = words[0]
    elif len(words) == 6:
        x1, y1, layer, x2, y2, other = words
        if layer == other and x1 == x2 and y1 != y2:
            low, high = sorted((int(y1) / units, int(y2) / units))
            uprights[net].append((int(x1) / units, low, high, layer))
if not uprights:
    fail("no vertical wires read from " + arguments.segments)
missing = [name for name in uprights if name not in terminals]
if missing:
    fail("%d routed nets are not in %s, such as %s" % (len(missing), arguments.def_file, missing[0]))

# band and span from the message SRAMs
messages = [(x, y, x + sizes[master][0], y + sizes[master][1])
            for master, x, y in cells.values() if master == "sky130_sram_1kbyte_1rw1r_8x1024_8"]
if len(messages) != 2:
    fail("found %d message SRAMs, not 2" % len(messages))
band_low, band_high = messages[0][1], messages[0][3]
span_low = min(box[2] for box in messages)
span_high = max(box[0] for box in messages)
if arguments.span:
    span_low, span_high = (float(value) for value in arguments.span.split(","))
cut = arguments.cut if arguments.cut is not None else (band_low + band_high) / 2


def pin_heights(net):
    return [ports[pin][2] if cell == "PIN" else cells[cell][2] for cell, pin in terminals[net]]


def crossing(net, y, x_low, x_high):
    return [layer for x, low, high, layer in uprights[net] if low < y < high and x_low <= x <= x_high]


def tracks(layer, x_low, x_high):
    count = 0
    for found in re.finditer(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        if found.group(4) == layer:
            start, number, step = int(found.group(1)) / units, int(found.group(2)), int(found.group(3)) / units
            count += sum(1 for index in range(number) if x_low <= start + index * step <= x_high)
    return count


print("middle band y %.2f to %.2f um, x %.2f to %.2f um, %s" % (band_low, band_high, span_low, span_high,
                                                                   arguments.segments))
print("tracks across the band: met2 %d, met4 %d (grid straps not taken off)"
      % (tracks("met2", span_low, span_high), tracks("met4", span_low, span_high)))
print()
print("%8s %7s %6s %6s %8s %11s %11s %7s" % ("row (um)", "wires", "met2", "met4", "through", "from north",
                                             "from south", "inside"))
step = 8 * 6.9
rows = [cut + index * step for index in range(-10, 11) if band_low < cut + index * step < band_high]
for row in rows:
    kinds = collections.Counter()
    layers = collections.Counter()
    for name in uprights:
        found = crossing(name, row, span_low, span_high)
        if not found:
            continue
        heights = pin_heights(name)
        north, south = max(heights) > band_high, min(heights) < band_low
        kind = "through" if north and south else "north" if north else "south" if south else "inside"
        kinds[kind] += len(found)
        layers.update(found)
    print("%8.1f %7d %6d %6d %8d %11d %11d %7d" % (row, sum(kinds.values()), layers["met2"], layers["met4"],
                                                  kinds["through"], kinds["north"], kinds["south"], kinds["inside"]))

print()
print("row %.1f um, x %.1f to %.1f um, by the registers and ports that start and end each net" % (cut, span_low, span_high))
totals = collections.Counter()
layers = collections.defaultdict(collections.Counter)
buses = collections.defaultdict(collections.Counter)
for name in uprights:
    found = crossing(name, cut, span_low, span_high)
    if not found:
        continue
    sources = trace(name, True)
    sinks = trace(name, False)
    kind = group(name, sources, sinks)
    totals[kind] += len(found)
    layers[kind].update(found)
    names = sorted(sources)
    buses[kind][", ".join(names[:2]) + (" and %d more" % (len(names) - 2) if len(names) > 2 else "")] += len(found)
total = sum(totals.values())
for kind, count in totals.most_common():
    print("%6d %5.1f%%  met2 %4d  met4 %4d  %s" % (count, 100.0 * count / total, layers[kind]["met2"],
                                                  layers[kind]["met4"], kind))
    for bus, wires in buses[kind].most_common(4):
        print("%25d  from %s" % (wires, bus))
print("%6d wires" % total)
