#!/usr/bin/env python3
# ==========================================================================
# bus_ports.py : a synthesised netlist with the RTL's bus ports
# ==========================================================================

"""Synthesis splits every port into bits with escaped names (\\in_data[3] ),
which the flow reads as they are. The sign-off command simulates the
synthesised netlist against the RTL's ports, so this writes a copy whose
top module declares each bus whole and names its bits by bit-select
(in_data[3]). Nothing else changes. A bus must have one direction and no
missing bit, and its name must be free in the module; anything else is an
error."""

import argparse
import re
import sys

ESCAPED_BIT = re.compile(r"\\([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\](?=\s)")
DECLARATION = re.compile(r"^(\s*)(input|output|inout|wire)\s+\\([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]\s*;\s*$")


def parse_args(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args(argv)


def module_span(text, top):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"error: no module {top}")
    end = re.search(r"^endmodule\b", text[start.start():], re.M)
    if not end:
        raise SystemExit(f"error: module {top} has no endmodule")
    return start.start(), start.start() + end.end()


def convert(text, top):
    begin, end = module_span(text, top)
    module = text[begin:end]
    header_end = module.index(";") + 1
    header, body = module[:header_end], module[header_end:]

    # Buses from the port declarations: name -> direction, bits
    buses = {}
    for line in body.splitlines():
        match = DECLARATION.match(line)
        if not match or match.group(2) == "wire":
            continue
        _, direction, name, bit = match.groups()
        direction_seen, bits = buses.setdefault(name, (direction, set()))
        if direction_seen != direction:
            raise SystemExit(f"error: bus {name} has bits of both {direction_seen} and {direction}")
        bits.add(int(bit))
    if not buses:
        raise SystemExit(f"error: module {top} has no escaped port bits")

    errors = []
    for name, (direction, bits) in sorted(buses.items()):
        low, high = min(bits), max(bits)
        missing = sorted(set(range(low, high + 1)) - bits)
        if missing:
            errors.append(f"bus {name} lacks bits {missing[:5]}")
        if re.search(rf"^\s*(wire|reg|input|output|inout)\s+(\[[^\]]*\]\s*)?{re.escape(name)}\s*;", body, re.M):
            errors.append(f"the name {name} is taken in module {top}")
    if errors:
        raise SystemExit("\n".join(f"error: {error}" for error in errors))

    # Header: each bus once, where its first bit stood.
    listed = set()

    def header_bit(match):
        name = match.group(1)
        if name not in buses:
            return match.group(0)
        if name in listed:
            return ""
        listed.add(name)
        return name

    header = ESCAPED_BIT.sub(header_bit, header)
    header = re.sub(r"\s*,(\s*,)+", ",", header)
    header = re.sub(r",\s*\)", ")", header)
    header = re.sub(r"\(\s*,", "(", header)

    # Declarations: one per bus, in place of its first bit's.
    declared = set()
    lines = []
    for line in body.splitlines(keepends=True):
        match = DECLARATION.match(line)
        if match and match.group(3) in buses:
            indent, kind, name, _ = match.groups()
            if (kind, name) in declared:
                continue
            declared.add((kind, name))
            low, high = min(buses[name][1]), max(buses[name][1])
            lines.append(f"{indent}{kind} [{high}:{low}] {name};\n")
            continue
        lines.append(line)
    body = "".join(lines)

    def body_bit(match):
        name, bit = match.groups()
        if name not in buses:
            return match.group(0)
        return f"{name}[{bit}]"

    body = ESCAPED_BIT.sub(body_bit, body)
    return text[:begin] + header + body + text[end:], buses


def main(argv):
    args = parse_args(argv)
    with open(args.netlist) as stream:
        text = stream.read()
    converted, buses = convert(text, args.top)
    with open(args.out, "w") as stream:
        stream.write(f"// Written by flow/bus_ports.py from {args.netlist}: bus ports whole.\n")
        stream.write(converted)
    print(f"{args.top}: {len(buses)} buses, {sum(len(b) for _, b in buses.values())} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
