#!/usr/bin/env python3
"""Builds the patched source copy of one revision of a later release.

Copies rtl/, model/, tb/ and design.json into a folder, applies the change order's patches in the
order given, and writes the copy's design.json with its paths moved into the folder and, where asked,
the core clock's period changed and bench runs added or left out. The 1.0 sources stay as they are.

    eco_sources.py --out build/r1p1/eco85/src --period core_clk=11.764 \
        eco/identification/*.patch eco/rates85/*.patch

A patch that does not apply exactly (a reject, fuzz or an offset) stops the script, so a copy never
holds a change that landed somewhere else than where it was written.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

FOLDERS = ("rtl", "model", "tb")


def fail(message):
    print(f"eco_sources: {message}", file=sys.stderr)
    sys.exit(1)


def apply(patch, folder):
    result = subprocess.run(
        ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder),
         "-i", str(patch.resolve())],
        capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
    for line in result.stdout.splitlines():
        if "offset" in line or "fuzz" in line:
            fail(f"{patch} applies only with an offset or fuzz: {line.strip()}")


def move(path, prefix):
    return f"{prefix}/{path}" if path.split("/")[0] in FOLDERS else path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="the copy's folder, emptied first")
    parser.add_argument("--period", action="append", default=[], help="CLOCK=NS for the copy's design.json")
    parser.add_argument("--run", action="append", default=[], help="a bench run that the copy's design.json adds")
    parser.add_argument("--drop-run", action="append", default=[],
                        help="a bench run that the copy's design.json leaves out, whose test another run now holds")
    parser.add_argument("patches", nargs="*", type=Path)
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in FOLDERS:
        shutil.copytree(folder, out / folder)
    for patch in args.patches:
        if not patch.is_file():
            fail(f"no patch {patch}")
        apply(patch, out)

    design = json.loads(Path("design.json").read_text())
    prefix = out.as_posix()
    design["files"] = [move(path, prefix) for path in design["files"]]
    design["bench"]["files"] = [move(path, prefix) for path in design["bench"]["files"]]
    design["model"] = move(design["model"], prefix)
    periods = dict(entry.split("=", 1) for entry in args.period)
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = float(periods.pop(clock["port"]))
    if periods:
        fail(f"no clock named {', '.join(periods)} in design.json")
    for run in args.drop_run:
        if f"+test={run}" not in design["bench"]["plusargs"]:
            fail(f"design.json has no run {run} to leave out")
        design["bench"]["plusargs"].remove(f"+test={run}")
    for run in args.run:
        if f"+test={run}" in design["bench"]["plusargs"]:
            fail(f"design.json has the run {run} already")
        design["bench"]["plusargs"].append(f"+test={run}")
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: {out} from {len(args.patches)} patches")


if __name__ == "__main__":
    main()
