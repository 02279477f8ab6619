#!/usr/bin/env python3
"""Writes placed DEFs with one floorplan fault each, for the floorplan check's bad-input test."""
import re
import sys
from pathlib import Path


def rotate_macro(text):
    # Turn the first history SRAM a quarter turn.
    pattern = re.compile(r"(- \S+ sky130_sram_2kbyte_1rw1r_32x512_8 \+ \w+ \( -?\d+ -?\d+ \) )(\w+)( ;)")
    result, count = pattern.subn(lambda match: match.group(1) + "E" + match.group(3), text, count=1)
    return result, count


def move_pin(text):
    # Put dl_l1_i[0] on the west edge at y = 100 um, outside its channel.
    pattern = re.compile(r"(- dl_l1_i\[0\] .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.S)
    result, count = pattern.subn(lambda match: match.group(1) + match.group(2) + " 100000" + match.group(4), text, count=1)
    return result, count


def fill_channel(text):
    # Move one correlator cell into the upper west channel, next to the pin registers.
    west = re.search(r"- \S+ sky130_sram_2kbyte_1rw1r_32x512_8 \+ \w+ \( (-?\d+) (-?\d+) \) (FN|MY)", text)
    pattern = re.compile(r"(- \S*u_correlator\S* sky130_fd_sc_hd__\w+ \+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)")
    if not west:
        return text, 0
    y = int(west.group(2)) - 30000
    result, count = pattern.subn(lambda match: match.group(1) + "300000 " + str(y) + match.group(4), text, count=1)
    return result, count


def widen_rows(text):
    # Give every row ten more sites, which widens the core by 4.6 um.
    pattern = re.compile(r"^(ROW \S+ \S+ -?\d+ -?\d+ \w+ DO )(\d+)( BY 1 STEP)", re.M)
    result, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + 10) + match.group(3), text)
    return result, min(count, 1)


def old_die(text):
    # Give the die the old shape, 1,858.86 by 1,436.16 um (aspect 1.294), with the core in place.
    pattern = re.compile(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", re.M)
    result, count = pattern.subn(lambda match: f"DIEAREA ( 0 0 ) ( {match.group(1)} 1436160 ) ;", text, count=1)
    return result, count


def thin_cells(text):
    # Drop every second standard cell from the DEF that entered placement.
    lines = text.split("\n")
    kept = []
    dropped = 0
    cell = re.compile(r"^\s*- \S+ sky130_fd_sc_hd__\w+ ")
    for line in lines:
        if cell.match(line):
            dropped += 1
            if dropped % 2 == 0:
                continue
        kept.append(line)
    count = 1 if dropped > 1000 else 0
    return "\n".join(kept), count


CASES = {"rotated_macro": rotate_macro, "moved_pin": move_pin, "filled_channel": fill_channel,
         "wide_rows": widen_rows, "old_die": old_die}
START_CASES = {"thin_start": thin_cells}


def main():
    source, folder, start = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    folder.mkdir(parents=True, exist_ok=True)
    for cases, path in ((CASES, source), (START_CASES, start)):
        text = path.read_text()
        for name, fault in cases.items():
            result, count = fault(text)
            if count != 1:
                sys.exit(f"{name}: the fault found nothing to change in {path}")
            (folder / f"{name}.def").write_text(result)
            print(f"wrote {folder / name}.def")


if __name__ == "__main__":
    main()
