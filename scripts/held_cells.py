#!/usr/bin/env python3
"""Finds cells that a held route added, and writes the spares on their nets as a table to avoid.

A metal-only change takes no new cell, so a held route that inserted one (an antenna diode where no
bridge through a higher layer fits) can't be spliced in. The next round then passes over the spare
nearest to each added cell on that cell's net, which moves that net's wire.

    held_cells.py --placed placed.def --routed held/routed.def --avoid earlier/avoid.tsv --out avoid.tsv

Exit status 0: no cell added. 3: cells added, the table written. 1: the DEFs could not be read.
"""

import argparse
import re
import sys
from pathlib import Path

COLUMNS = "name\tx\ty\twidth"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def fail(message):
    print(f"held cells: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def components(text, path):
    found = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        match = COMPONENT.search(entry)
        if match:
            found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif entry.strip():
            fail(f"{path}: unread component entry {entry.strip()[:80]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--placed", required=True, help="the layout that the held route started from")
    parser.add_argument("--routed", required=True, help="the held route's DEF")
    parser.add_argument("--avoid", default="", help="the earlier rounds' table, if any")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.placed, args.routed):
        if not Path(path).is_file():
            fail(f"no DEF {path}")
    placed_text = Path(args.placed).read_text()
    routed_text = Path(args.routed).read_text()
    placed = components(placed_text, args.placed)
    routed = components(routed_text, args.routed)
    added = sorted(set(routed) - set(placed))
    if not added:
        print("held cells: the held route added no cell")
        return

    # Each added cell stands beside the pin that needed it, so the spare on its net nearest to it is passed
    # over.
    avoid = []
    for entry in section(routed_text, "NETS", args.routed).split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+ ROUTED")[0])
        if not any(cell in added for cell, _ in pins):
            continue
        net = entry.split()[1] if entry.split()[:1] == ["-"] else "?"
        spares = sorted({cell for cell, _ in pins if cell.startswith("spare_") and cell in placed})
        for new in sorted({cell for cell, _ in pins if cell in added}):
            if not spares:
                print(f"held cells: net {net} got {new}, and no spare is on it")
                continue
            x, y = routed[new][1], routed[new][2]
            nearest = min(spares, key=lambda cell: abs(placed[cell][1] - x) + abs(placed[cell][2] - y))
            print(f"held cells: net {net} got {new}; the spare on it nearest to that is {nearest}")
            if nearest not in [row[0] for row in avoid]:
                avoid.append((nearest, placed[nearest][1], placed[nearest][2]))
    if not avoid:
        fail(f"the held route added {len(added)} cells ({' '.join(added)}) on nets with no spare")

    rows = []
    if args.avoid:
        if not Path(args.avoid).is_file():
            fail(f"no table {args.avoid}")
        lines = Path(args.avoid).read_text().splitlines()
        if not lines or lines[0] != COLUMNS:
            fail(f"{args.avoid} has other columns")
        rows = lines[1:]
    known = {row.split("\t")[0] for row in rows}
    # The width column (in sites) is not needed to pass a spare over, and stays 0 here.
    rows += [f"{cell}\t{x}\t{y}\t0" for cell, x, y in avoid if cell not in known]
    Path(args.out).write_text("\n".join([COLUMNS] + rows) + "\n")
    print(f"held cells: {len(added)} cells added, {len(avoid)} spares to pass over in {args.out}")
    sys.exit(3)


if __name__ == "__main__":
    main()
