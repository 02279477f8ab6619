# Overflow maps of global routes side by side, drawn from the router's congestion reports
import os
import re
import sys
import pya

def fail(text):
    print("FAIL: " + text)
    sys.exit(1)

for name in ("CONGESTION_DEF", "CONGESTION_MAPS", "PICTURE_PNG"):
    if name not in os.environ:
        fail(name + " is not set")

# outline and macros
sram_lefs = os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_sram_macros/lef/"
sizes = {}
for master in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"):
    text = open(sram_lefs + master + ".lef").read()
    found = re.search(r"MACRO " + master + r"\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not found:
        fail("no SIZE for " + master)
    sizes[master] = (float(found.group(1)), float(found.group(2)))

text = open(os.environ["CONGESTION_DEF"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
macros = []
for found in re.finditer(r"- \S+ (sky130_sram_\w+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", text):
    width, height = sizes[found.group(1)]
    x, y = int(found.group(2)) / units, int(found.group(3)) / units
    macros.append((x, y, x + width, y + height))
if len(macros) != 6:
    fail("found %d SRAMs in %s, not 6" % (len(macros), os.environ["CONGESTION_DEF"]))

# overflow per gcell
# Each entry of a report is one gcell and one direction, with the overflow of its layers in that
# direction summed. Both directions are added here.
def read_report(path):
    overflow = {}
    count = 0
    value = None
    for line in open(path):
        found = re.search(r"congestion:(\d+)", line)
        if found:
            value = int(found.group(1))
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if value is None:
                fail("a bbox without its congestion in " + path)
            box = tuple(float(number) for number in found.groups())
            overflow[box] = overflow.get(box, 0) + value
            count += 1
            value = None
    return overflow, count

maps = []
for entry in os.environ["CONGESTION_MAPS"].split(";"):
    title, path = entry.split("=", 1)
    if not os.path.isfile(path):
        fail(path + " does not exist")
    overflow, count = read_report(path)
    if count == 0 and os.path.getsize(path) > 0:
        fail("nothing read from " + path)
    maps.append((title, overflow))
    print("%s: %d tracks over, %d gcells, from %s" % (title, sum(overflow.values()), len(overflow), path))

# drawing
bins = [(1, 1, 0xffcc55), (2, 3, 0xff8800), (4, 7, 0xdd0000), (8, 10**6, 0x660066)]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
frame_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
bin_layers = [layout.layer(10 + index, 0) for index in range(len(bins))]

def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))

gap = 120.0
width = die[2] - die[0]
for index, (title, overflow) in enumerate(maps):
    shift = index * (width + gap)
    box(frame_layer, shift + die[0], die[1], shift + die[2], die[3])
    for x1, y1, x2, y2 in macros:
        box(macro_layer, shift + x1, y1, shift + x2, y2)
    for (x1, y1, x2, y2), value in overflow.items():
        for (low, high, colour), layer in zip(bins, bin_layers):
            if low <= value <= high:
                box(layer, shift + x1, y1, shift + x2, y2)
    total = sum(overflow.values())
    top.shapes(text_layer).insert(pya.DText("%s: %s tracks over" % (title, format(total, ",")), shift + die[0], die[3] + 40))
top.shapes(text_layer).insert(pya.DText("overflow in a gcell:", die[0], die[1] - 85))
for index, ((low, high, colour), layer) in enumerate(zip(bins, bin_layers)):
    x = die[0] + 620 + index * 700
    box(layer, x, die[1] - 90, x + 40, die[1] - 50)
    label = "1 track" if high == 1 else "%d to %d tracks" % (low, high) if high < 10**6 else "%d or more" % low
    top.shapes(text_layer).insert(pya.DText(label, x + 60, die[1] - 85))

view = pya.LayoutView(True)
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("text-visible", "true")
view.set_config("grid-visible", "false")
view.set_config("cell-box-text-font", "0")

def show(layer, fill, frame):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

show(frame_layer, 0xffffff, 0x000000)
show(macro_layer, 0xd0d0d0, 0xa0a0a0)
for (low, high, colour), layer in zip(bins, bin_layers):
    show(layer, colour, colour)
show(text_layer, 0x000000, 0x000000)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 600 * len(maps), 520)
print("wrote " + os.environ["PICTURE_PNG"])
