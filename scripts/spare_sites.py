#!/usr/bin/env python3
"""Finds free sites for spare-cell groups on a routed layout, where every input pin can still be reached."""

import argparse
import csv
import sys

import numpy as np

TRACK = 340
TRACK_OFFSET = 170
# met1 runs east-west on tracks, but a via may stand anywhere along a track, on a finer step.
STEP = 50
# A via from li1 to met1 with its met1 spacing: half sizes of the keep-out around a pad centre, in dbu.
PAD_HALF = (145 + 140, 115 + 140)
MCON_HALF = 85
SPACING = 140
# a via from met1 to met2 with its met2 spacing
MET2_KEEP = 160 + 140


# A cell may stand as its row stands or mirrored left to right (the library's cells are symmetric in x
# and y, and the 1.2 layouts hold both): R0 and MY in R0 rows, MX and R180 in MX rows.
FLIPPED = {"R0": "MY", "MX": "R180"}


def transform(box, orient, width, height):
    x1, y1, x2, y2 = box
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    return x1, y1, x2, y2


def fail(message):
    print(f"spare sites: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path, columns):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if rows and list(rows[0]) != columns:
        fail(f"{path} does not have the columns {', '.join(columns)}")
    return rows


class Layout:
    def __init__(self, arguments):
        rows = read_rows(arguments.rows, ["y", "x0", "sites", "orient", "site_width", "height"])
        if not rows:
            fail(f"{arguments.rows} lists no rows")
        self.site = int(rows[0]["site_width"])
        self.height = int(rows[0]["height"])
        self.rows = {int(row["y"]): (int(row["x0"]), int(row["sites"]), row["orient"]) for row in rows}
        self.free = {y: np.ones(sites, dtype=bool) for y, (x0, sites, orient) in self.rows.items()}
        for row in read_rows(arguments.taken, ["y", "first", "last"]):
            y = int(row["y"])
            if y in self.free:
                self.free[y][max(0, int(row["first"])):max(0, int(row["last"]))] = False

        # met1 keep-out on the track grid
        width = max(x0 + sites * self.site for x0, sites, _ in self.rows.values())
        top = max(self.rows) + self.height
        self.blocked = np.zeros((top // TRACK + 2, width // STEP + 2), dtype=bool)
        shapes = np.loadtxt(arguments.met1, dtype=np.int64, skiprows=1, ndmin=2)
        if shapes.shape[1] != 4:
            fail(f"{arguments.met1} does not hold four coordinates a line")
        for x1, y1, x2, y2 in shapes:
            self.mark(self.blocked, x1, y1, x2, y2)
        self.met1_count = len(shapes)

        # shapes by row, for the cells' own met1 and the vias up to met2
        self.shapes_by_row = self.by_row(shapes)
        self.met2_by_row = self.by_row(np.loadtxt(arguments.met2, dtype=np.int64, skiprows=1, ndmin=2))
        self.met1_count = len(shapes)

        self.pins = {}
        for row in read_rows(arguments.pins, ["master", "pin", "x1", "y1", "x2", "y2"]):
            box = tuple(int(row[key]) for key in ("x1", "y1", "x2", "y2"))
            self.pins.setdefault(row["master"], {}).setdefault(row["pin"], []).append(box)

    def by_row(self, shapes):
        if shapes.shape[1] != 4:
            fail("a shape file does not hold four coordinates a line")
        base = min(self.rows)
        rows = {}
        first = (shapes[:, 1] - base) // self.height
        last = (shapes[:, 3] - base) // self.height
        for index in range(int(first.min()), int(last.max()) + 1):
            inside = (first <= index) & (last >= index)
            rows[base + index * self.height] = shapes[inside]
        return rows

    @staticmethod
    def mark(grid, x1, y1, x2, y2):
        first_x = max(0, -(-(x1 - PAD_HALF[0]) // STEP))
        last_x = (x2 + PAD_HALF[0]) // STEP
        first_y = max(0, -(-(y1 - PAD_HALF[1] - TRACK_OFFSET) // TRACK))
        last_y = (y2 + PAD_HALF[1] - TRACK_OFFSET) // TRACK
        grid[first_y:last_y + 1, first_x:last_x + 1] = True

    # Every pin to route needs one track crossing inside its li1 shape whose pads on met1 and met2 keep
    # clear of the routed metal.
    def reachable(self, master, width, x, y, orient, strict=True):
        pins = self.pins.get(master, {})
        cell_width = width * self.site
        blocked = self.blocked
        shift_x = shift_y = 0
        obstructions = pins.get("OBS", [])
        metal = [box for name, boxes in pins.items() if name.startswith("M1:") for box in boxes]
        if obstructions or metal:
            # the cell's own met1 must keep its spacing to every met1 shape of the routed nets
            near = self.shapes_by_row.get(y, np.zeros((0, 4), dtype=np.int64))
            column = max(0, (x - 2000) // STEP)
            track = max(0, (y - 1000) // TRACK)
            blocked = self.blocked[track:track + (self.height + 2000) // TRACK + 2, column:column + 40000 // STEP].copy()
            shift_x, shift_y = column * STEP, track * TRACK
            for index, box in enumerate(obstructions + metal):
                x1, y1, x2, y2 = transform(box, orient, cell_width, self.height)
                left, bottom, right, top = x + x1 - SPACING, y + y1 - SPACING, x + x2 + SPACING, y + y2 + SPACING
                if ((near[:, 0] < right) & (near[:, 2] > left) & (near[:, 1] < top) & (near[:, 3] > bottom)).any():
                    return False
                if index < len(obstructions):
                    self.mark(blocked, x + x1 - shift_x, y + y1 - shift_y, x + x2 - shift_x, y + y2 - shift_y)
        for name, boxes in pins.items():
            # a pin with met1 of its own is reached on it
            if name == "OBS" or name.startswith("M1:") or f"M1:{name}" in pins:
                continue
            found = False
            for box in boxes:
                x1, y1, x2, y2 = transform(box, orient, cell_width, self.height)
                left, right = x + x1 + MCON_HALF - shift_x, x + x2 - MCON_HALF - shift_x
                bottom, upper = y + y1 + MCON_HALF - shift_y, y + y2 - MCON_HALF - shift_y
                first_x = -(-left // STEP)
                last_x = right // STEP
                first_y = -(-(bottom - TRACK_OFFSET) // TRACK)
                last_y = (upper - TRACK_OFFSET) // TRACK
                if last_x < first_x or last_y < first_y:
                    continue
                window = blocked[first_y:last_y + 1, first_x:last_x + 1]
                if window.all():
                    continue
                if not strict:
                    found = True
                    break
                rows, columns = np.nonzero(~window)
                points_x = (first_x + columns) * STEP + shift_x
                points_y = (first_y + rows) * TRACK + TRACK_OFFSET + shift_y
                near = self.met2_by_row.get(y, np.zeros((0, 4), dtype=np.int64))
                clash = ((near[None, :, 0] < points_x[:, None] + MET2_KEEP) & (near[None, :, 2] > points_x[:, None] - MET2_KEEP) &
                         (near[None, :, 1] < points_y[:, None] + MET2_KEEP) & (near[None, :, 3] > points_y[:, None] - MET2_KEEP))
                if not clash.any(axis=1).all():
                    found = True
                    break
            if not found:
                return False
        return True

    # Cells with met1 of their own fit only where no routed met1 comes near it, which is rare on a routed
    # layout. Their free, reachable places are found once, row by row.
    def candidates(self, master, width, pad):
        pins = self.pins.get(master, {})
        obstructions = [box for name, boxes in pins.items() if name == "OBS" or name.startswith("M1:") for box in boxes]
        found = []
        for row_y, (x0, sites, row_orient) in self.rows.items():
            span = width + 2 * pad
            if sites < span:
                continue
            run = np.convolve(self.free[row_y].astype(np.int32), np.ones(span, dtype=np.int32), mode="valid")
            near = self.shapes_by_row.get(row_y, np.zeros((0, 4), dtype=np.int64))
            for orient in (row_orient, FLIPPED[row_orient]):
                fits = run == span
                origins = x0 + (np.arange(len(fits)) + pad) * self.site
                for box in obstructions:
                    x1, y1, x2, y2 = transform(box, orient, width * self.site, self.height)
                    band = near[(near[:, 1] < row_y + y2 + SPACING) & (near[:, 3] > row_y + y1 - SPACING)]
                    for left, _, right, _ in band:
                        fits &= ~((origins + x1 - SPACING < right) & (origins + x2 + SPACING > left))
                for index in np.nonzero(fits)[0]:
                    site = int(index) + pad
                    if self.reachable(master, width, x0 + site * self.site, row_y, orient, strict=False):
                        found.append((x0 + (site + width / 2) * self.site, row_y + self.height // 2, row_y, site, orient))
        found.sort()
        return found

    def inside(self, region, row_y, site, width):
        x0 = self.rows[row_y][0]
        x1, y1, x2, y2 = region
        return x0 + site * self.site >= x1 and x0 + (site + width) * self.site <= x2 and row_y >= y1 and row_y + self.height <= y2

    def take_candidate(self, candidates, width, pad, x, y, region):
        order = sorted(range(len(candidates)), key=lambda index: abs(candidates[index][0] - x) + abs(candidates[index][1] - y))
        for index in order:
            centre_x, centre_y, row_y, site, orient = candidates[index]
            if not self.inside(region, row_y, site, width):
                continue
            if self.free[row_y][max(0, site - pad):site + width + pad].all():
                self.free[row_y][max(0, site - pad):site + width + pad] = False
                return row_y, site, orient, abs(centre_x - x) + abs(centre_y - y)
        return None

    def place(self, master, width, pad, x, y, reach, region, strict):
        candidates = []
        for row_y, (x0, sites, orient) in self.rows.items():
            dy = abs(row_y + self.height // 2 - y)
            if dy > reach:
                continue
            free = self.free[row_y]
            span = width + 2 * pad
            if sites < span:
                continue
            run = np.convolve(free.astype(np.int32), np.ones(span, dtype=np.int32), mode="valid")
            starts = np.nonzero(run == span)[0] + pad
            if not len(starts):
                continue
            centres = x0 + (starts + width / 2) * self.site
            distance = np.abs(centres - x) + dy
            keep = distance <= reach
            for site, value in zip(starts[keep], distance[keep]):
                candidates.append((value, row_y, int(site)))
        candidates.sort()
        for value, row_y, site in candidates:
            if not self.inside(region, row_y, site, width):
                continue
            x0, sites, row_orient = self.rows[row_y]
            for orient in (row_orient, FLIPPED[row_orient]):
                if self.reachable(master, width, x0 + site * self.site, row_y, orient, strict):
                    self.free[row_y][max(0, site - pad):site + width + pad] = False
                    return row_y, site, orient, value
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", required=True)
    parser.add_argument("--taken", required=True)
    parser.add_argument("--met1", required=True)
    parser.add_argument("--met2", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--avoid", help="sites where an earlier route of the spares broke a design rule")
    # first call: the places where the group's widest cell fits, for the plan
    parser.add_argument("--anchor", nargs=3, metavar=("MASTER", "WIDTH", "PAD"),
                        help="the widest cell of a group, its width and padding in sites")
    parser.add_argument("--places-out", help="where the first call writes the widest cell's places")
    # second call: the groups' cells
    parser.add_argument("--places", help="the widest cell's places, from the first call")
    parser.add_argument("--cells", help="group, region, x, y, name, master, width in sites, padding in sites")
    parser.add_argument("--regions", help="the plan's boxes, in um")
    parser.add_argument("--reach", type=int, help="dbu")
    parser.add_argument("--strict-reach", type=int, help="dbu")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.anchor:
        if not arguments.places_out:
            fail("--anchor needs --places-out")
    elif None in (arguments.places, arguments.cells, arguments.regions, arguments.reach, arguments.strict_reach, arguments.out):
        fail("placing the groups needs --places, --cells, --regions, --reach, --strict-reach and --out")

    layout = Layout(arguments)
    avoided = 0
    if arguments.avoid:
        for row in read_rows(arguments.avoid, ["name", "x", "y", "width"]):
            y = int(row["y"])
            if y not in layout.free:
                fail(f"{arguments.avoid}: {row['name']} is on no row")
            first = (int(row["x"]) - layout.rows[y][0]) // layout.site
            layout.free[y][first:first + int(row["width"])] = False
            avoided += 1
    if arguments.anchor:
        master, width, pad = arguments.anchor[0], int(arguments.anchor[1]), int(arguments.anchor[2])
        if master not in layout.pins:
            fail(f"{arguments.pins} has no pins of {master}")
        found = layout.candidates(master, width, pad)
        if not found:
            fail(f"{master} fits nowhere")
        with open(arguments.places_out, "w") as handle:
            handle.write("x1\ty1\tx2\ty2\trow\tsite\torient\n")
            for centre_x, centre_y, row_y, site, orient in found:
                x1 = layout.rows[row_y][0] + site * layout.site
                handle.write(f"{x1 / 1000:.3f}\t{row_y / 1000:.3f}\t{(x1 + width * layout.site) / 1000:.3f}\t"
                             f"{(row_y + layout.height) / 1000:.3f}\t{row_y}\t{site}\t{orient}\n")
        print(f"places for {master}: {len(found)} ({sum(1 for entry in found if entry[4] in FLIPPED.values())} of them "
              f"mirrored), {layout.met1_count} met1 shapes held, {avoided} places avoided")
        return
    groups = {}
    regions = {row["name"]: tuple(round(float(row[key]) * 1000) for key in ("x1", "y1", "x2", "y2"))
               for row in read_rows(arguments.regions, ["kind", "name", "region", "x1", "y1", "x2", "y2", "direction"])
               if row["kind"] == "region"}
    for row in read_rows(arguments.cells, ["group", "region", "x", "y", "name", "master", "width", "pad"]):
        groups.setdefault(row["group"], []).append(row)

    # The widest cell, the flop, takes the free place nearest to the plan, and the others gather to it.
    placed = []
    worst = 0
    anchors = []
    for row in read_rows(arguments.places, ["x1", "y1", "x2", "y2", "row", "site", "orient"]):
        row_y, site = int(row["row"]), int(row["site"])
        if row_y not in layout.rows or row["orient"] not in (layout.rows[row_y][2], FLIPPED[layout.rows[row_y][2]]):
            fail(f"{arguments.places}: a place on no row or in a wrong orientation: {row}")
        anchors.append((round((float(row["x1"]) + float(row["x2"])) * 500), row_y + layout.height // 2, row_y, site,
                        row["orient"]))
    if not anchors:
        fail(f"{arguments.places} lists no places")
    widest = {max(members, key=lambda row: int(row["width"]))["master"] for members in groups.values()}
    if len(widest) != 1:
        fail(f"the groups' widest cells differ: {sorted(widest)}")
    drift = 0
    relaxed = 0
    for group, members in groups.items():
        members.sort(key=lambda row: -int(row["width"]))
        x, y = int(members[0]["x"]), int(members[0]["y"])
        for index, row in enumerate(members):
            if index == 0:
                found = layout.take_candidate(anchors, int(row["width"]), int(row["pad"]), x, y,
                                              regions[row["region"]])
                drift = max(drift, found[3] if found else 0)
            else:
                # Vias up to met2 clear of routed met2 are preferred, within the strict reach.
                found = layout.place(row["master"], int(row["width"]), int(row["pad"]), x, y, arguments.strict_reach,
                                     regions[row["region"]], True)
                if found is None:
                    relaxed += 1
                    found = layout.place(row["master"], int(row["width"]), int(row["pad"]), x, y, arguments.reach,
                                         regions[row["region"]], False)
            if found is None:
                fail(f"no reachable free sites for {row['name']} within {arguments.reach} dbu")
            row_y, site, orient, distance = found
            x0 = layout.rows[row_y][0]
            if index == 0:
                x = x0 + (site + int(row["width"]) / 2) * layout.site
                y = row_y + layout.height // 2
            else:
                worst = max(worst, distance)
            placed.append((row["name"], x0 + site * layout.site, row_y, orient))

    with open(arguments.out, "w") as handle:
        handle.write("name\tx\ty\torient\n")
        for name, x, y, orient in placed:
            handle.write(f"{name}\t{x}\t{y}\t{orient}\n")
    print(f"spare sites: {len(placed)} cells placed, {layout.met1_count} met1 shapes held, "
          f"flops up to {drift / 1000:.1f} um from the planned places, other cells up to {worst / 1000:.1f} um from their flop, "
          f"{relaxed} without a clear way up to met2, {avoided} places avoided")


if __name__ == "__main__":
    main()
