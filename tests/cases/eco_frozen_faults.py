#!/usr/bin/env python3
"""Writes copies of a routed DEF with one fault each, for the bad-input test of the ECO's frozen check."""
import re
import sys
from pathlib import Path

ROW_DBU = 2720


def block_masters(lefs):
    names = set()
    for lef in lefs:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END\s+\1\b", Path(lef).read_text(), re.M | re.S):
            if re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                names.add(name)
    return names


def move_macro(text, masters):
    # Move the first macro up by one row.
    pattern = re.compile(r"^(\s*- (\S+) (" + "|".join(map(re.escape, sorted(masters))) +
                         r") \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.M)
    match = pattern.search(text)
    if not match:
        return None
    moved = f"{match.group(1)}{match.group(4)} {int(match.group(5)) + ROW_DBU}{match.group(6)}"
    return text[:match.start()] + moved + text[match.end():]


def cut_strap(text):
    # Drop the first met4 stripe segment of the supply nets.
    start, end = text.find("\nSPECIALNETS "), text.find("\nEND SPECIALNETS")
    pattern = re.compile(r"^\s*NEW met4 \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \( \S+ \S+ \)\n", re.M)
    match = pattern.search(text, start, end) if 0 <= start < end else None
    if not match:
        return None
    return text[:match.start()] + text[match.end():]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: eco_frozen_faults.py IN.def FOLDER MACRO.lef...")
    source, folder, lefs = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
    masters = block_masters(lefs)
    if not masters:
        sys.exit(f"no block macro in {lefs}")
    text = source.read_text()
    folder.mkdir(parents=True, exist_ok=True)
    for name, faulty in (("moved_macro", move_macro(text, masters)), ("cut_strap", cut_strap(text))):
        if faulty is None:
            sys.exit(f"{source}: found nothing for the fault {name}")
        (folder / f"{name}.def").write_text(faulty)
        print(f"wrote {folder / name}.def")


if __name__ == "__main__":
    main()
