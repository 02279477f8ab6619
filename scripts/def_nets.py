#!/usr/bin/env python3
"""Splices routed nets from one DEF into another, and compares two DEFs' nets."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"def nets: {message}", file=sys.stderr)
    sys.exit(1)


# A DEF is kept as three parts: the text before NETS, the net entries by name in order, and the rest.
def read_def(path):
    if not Path(path).is_file():
        fail(f"no DEF {path}")
    lines = Path(path).read_text().splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.startswith("NETS ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path} has no single NETS section")
    entries = {}
    current = None
    for line in lines[starts[0] + 1:ends[0]]:
        if line.startswith("    - "):
            current = line.split()[1]
            if current in entries:
                fail(f"{path}: net {current} appears twice")
            entries[current] = [line]
        elif current is None:
            fail(f"{path}: a line before the first net: {line.strip()}")
        else:
            entries[current].append(line)
    for name, entry in entries.items():
        if not entry[-1].rstrip().endswith(";"):
            fail(f"{path}: net {name} does not end with ';'")
    count = int(lines[starts[0]].split()[1])
    if count != len(entries):
        fail(f"{path}: NETS says {count} but holds {len(entries)}")
    return lines[:starts[0]], entries, lines[ends[0] + 1:]


def read_names(path, empty=False):
    if not Path(path).is_file():
        fail(f"no net list {path}")
    names = Path(path).read_text().split()
    if not names and not empty:
        fail(f"{path} names no nets")
    return names


# The pins of an entry, which come ahead of its first property or its end.
def pins(entry):
    text = "".join(entry)
    ends = [index for index in (text.find(" + "), text.find(";")) if index >= 0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[:min(ends)] if ends else text)


def splice(arguments):
    head, entries, tail = read_def(arguments.into)
    _, routed, _ = read_def(arguments.source)
    for name in read_names(arguments.nets):
        if name not in entries or name not in routed:
            fail(f"net {name} is missing from {arguments.into if name not in entries else arguments.source}")
        if not any("ROUTED" in line for line in routed[name]):
            fail(f"net {name} has no wiring in {arguments.source}")
        if pins(routed[name]) != pins(entries[name]):
            fail(f"net {name} has other pins in {arguments.source}")
        entries[name] = routed[name]
    text = "".join(head) + f"NETS {len(entries)} ;\n"
    text += "".join("".join(entry) for entry in entries.values()) + "END NETS\n" + "".join(tail)
    Path(arguments.out).write_text(text)
    print(f"spliced {len(read_names(arguments.nets))} nets into {arguments.out}")


def section(lines, name):
    text = "".join(lines)
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        fail(f"no {name} section")
    return text[start:end]


# Every net of the start must keep its entry, pins and wiring, line for line, except those listed as
# changed or removed; the new nets must be exactly those listed. The supply nets are compared whole.
def compare(arguments):
    start_head, start, start_tail = read_def(arguments.start)
    final_head, final, final_tail = read_def(arguments.final)
    new = set(read_names(arguments.new))
    changed = set(read_names(arguments.changed, True)) if arguments.changed else set()
    removed = set(read_names(arguments.removed, True)) if arguments.removed else set()
    problems = []
    for name in sorted((changed | removed) - set(start)):
        problems.append(f"net {name} is listed as changed or removed but is no net of the start")
    for name in sorted(removed & set(final)):
        problems.append(f"net {name} is listed as removed but is still there")
    differ = [name for name in start if name not in changed | removed and final.get(name) != start[name]]
    added = set(final) - set(start)
    if differ:
        problems.append(f"{len(differ)} nets of the start differ or are gone: {' '.join(differ[:10])}")
    if added != new:
        problems.append(f"new nets {len(added)}, listed {len(new)}; unlisted: {' '.join(sorted(added - new)[:10])}; "
                        f"missing: {' '.join(sorted(new - added)[:10])}")
    if section(start_head, "SPECIALNETS") != section(final_head, "SPECIALNETS"):
        problems.append("the supply nets differ")
    report = Path(arguments.report) if arguments.report else None
    if report:
        report.write_text(f"start nets\t{len(start)}\nfinal nets\t{len(final)}\nnets differing\t{len(differ)}\n"
                          f"new nets\t{len(added)}\nchanged nets\t{len(changed)}\nremoved nets\t{len(removed)}\n"
                          + "".join(f"differs\t{name}\n" for name in differ))
    if problems:
        for problem in problems:
            print(f"NETS FROZEN FAIL: {problem}")
        sys.exit(1)
    kept = len(start) - len(changed) - len(removed)
    print(f"NETS FROZEN PASS: {kept} nets of the start unchanged, {len(changed)} changed and {len(removed)} removed "
          f"as listed, supply nets unchanged, {len(added)} new nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    join = commands.add_parser("splice", help="replace the listed nets' entries with those of another DEF")
    join.add_argument("--into", required=True)
    join.add_argument("--source", required=True)
    join.add_argument("--nets", required=True)
    join.add_argument("--out", required=True)
    join.set_defaults(action=splice)

    check = commands.add_parser("compare", help="fail unless every net of the start is unchanged")
    check.add_argument("--start", required=True)
    check.add_argument("--final", required=True)
    check.add_argument("--new", required=True, help="the nets that the change adds")
    check.add_argument("--changed", help="nets of the start whose pins the change moved")
    check.add_argument("--removed", help="nets of the start that the change removed")
    check.add_argument("--report")
    check.set_defaults(action=compare)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
