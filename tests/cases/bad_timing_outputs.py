#!/usr/bin/env python3
"""Writes copies of a sign-off run's timing folder with one fault each, for the timing class test."""
import re
import shutil
import sys
from pathlib import Path


def corner_roles(source):
    roles = {}
    for script in sorted((source / "timing").glob("*/*/sta.tcl")):
        match = re.search(r'"SIGNOFF_ROLE"\s+"(\w+)"', script.read_text(errors="replace"))
        if match:
            roles[script.parent.parent.name, match.group(1)] = script.parent.name
    return roles


def link_copy(source, target, leave_out=()):
    # Unchanged files are links, so that a case costs no more than the files it breaks.
    skipped = {Path(item) for item in leave_out}
    for folder in sorted((source / "timing").glob("*/*")):
        relative = folder.relative_to(source)
        if relative in skipped or relative.parent in skipped:
            continue
        (target / relative).mkdir(parents=True, exist_ok=True)
        for file in folder.iterdir():
            if file.is_file() and relative / file.name not in skipped:
                (target / relative / file.name).symlink_to(file.resolve())


def replace(target, relative, text):
    path = target / relative
    path.unlink()
    path.write_text(text)


def truncated(source, target, roles):
    relative = Path("timing/func") / roles["func", "slow"] / "sta.tsv"
    lines = (source / relative).read_text().splitlines(keepends=True)
    link_copy(source, target)
    replace(target, relative, "".join(lines[:len(lines) * 2 // 5]))


def corrupted(source, target, roles):
    relative = Path("timing/func") / roles["func", "slow"] / "sta.tsv"
    lines = (source / relative).read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "slack":
            fields[4] += "x"
            lines[index] = "\t".join(fields)
            break
    link_copy(source, target)
    replace(target, relative, "".join(lines))


def missing_mode(source, target, roles):
    link_copy(source, target, leave_out=["timing/shift"])


def missing_corner(source, target, roles):
    link_copy(source, target, leave_out=[f"timing/capture/{roles['capture', 'fast']}"])


def missing_file(source, target, roles):
    link_copy(source, target, leave_out=[f"timing/func/{roles['func', 'fast']}/hold.rpt"])


def empty_class(source, target, roles):
    # Drop every path that starts at an SRAM output.
    relative = Path("timing/func") / roles["func", "slow"] / "sta.tsv"
    lines = (source / relative).read_text().splitlines(keepends=True)
    macros = {line.split("\t")[1].rsplit("/", 1)[0] for line in lines
              if line.startswith("register\t") and line.split("\t")[2] == "1"}
    kept = [line for line in lines if not (line.startswith("slack\t")
                                           and line.rstrip("\n").split("\t")[6].rsplit("/", 1)[0] in macros)]
    if len(kept) == len(lines):
        raise SystemExit(f"{source / relative}: no path starts at an SRAM output")
    link_copy(source, target)
    replace(target, relative, "".join(kept))


def stale_report(source, target, roles):
    # The slow corner's setup report from the typical corner's run.
    relative = Path("timing/func") / roles["func", "slow"] / "setup.rpt"
    link_copy(source, target)
    replace(target, relative, (source / "timing/func" / roles["func", "typical"] / "setup.rpt").read_text())


CASES = {"truncated": truncated, "corrupted": corrupted, "missing_mode": missing_mode,
         "missing_corner": missing_corner, "missing_file": missing_file, "empty_class": empty_class,
         "stale_report": stale_report}


def main(source, folder):
    source = Path(source)
    folder = Path(folder)
    roles = corner_roles(source)
    for needed in (("func", "slow"), ("func", "fast"), ("func", "typical"), ("capture", "fast")):
        if needed not in roles:
            raise SystemExit(f"{source}: no {needed[1]} corner of {needed[0]} to break")
    for name, make in CASES.items():
        target = folder / name
        shutil.rmtree(target, ignore_errors=True)
        make(source, target, roles)
        print(f"{name}: {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: bad_timing_outputs.py SIGNOFF_OUT FOLDER")
    main(sys.argv[1], sys.argv[2])
