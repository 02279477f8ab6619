#!/usr/bin/env python3
"""Writes a copy of a cell LEF without the li1-only ports of signal pins that also have a met1 port."""
import re
import sys


def strip_ports(text):
    changed = []

    def macro(match):
        name, body = match.group(1), match.group(2)

        def pin(pin_match):
            pin_name, pin_body = pin_match.group(1), pin_match.group(2)
            ports = list(re.finditer(r"^\s*PORT\n.*?^\s*END\n", pin_body, re.S | re.M))
            layers = [set(re.findall(r"LAYER (\S+) ;", port.group(0))) for port in ports]
            supply = re.search(r"USE (POWER|GROUND) ;", pin_body)
            if supply or not any("met1" in layer for layer in layers):
                return pin_match.group(0)
            kept = pin_body
            for port, layer in zip(reversed(ports), reversed(layers)):
                if layer == {"li1"}:
                    kept = kept[:port.start()] + kept[port.end():]
                    changed.append(f"{name} {pin_name}")
            return f"PIN {pin_name}{kept}END {pin_name}"

        body = re.sub(r"PIN (\S+)(.*?)END \1", pin, body, flags=re.S)
        return f"MACRO {name}{body}END {name}"

    text = re.sub(r"MACRO (\S+)(.*?)END \1", macro, text, flags=re.S)
    return text, changed


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    text, changed = strip_ports(text)
    if not changed:
        sys.exit(f"{source}: no li1-only port beside a met1 port; the copy would change nothing")
    with open(target, "w") as handle:
        handle.write(text)
    for entry in changed:
        print(f"li1-only port dropped: {entry}")


if __name__ == "__main__":
    main()
