#!/usr/bin/env python3
# ==========================================================================
# abstract_buses.py : bus pins in the engine's LEF and Liberty views
# ==========================================================================

"""The top's netlist connects the engine by whole buses. From a database
whose bus ports have escaped names, OpenROAD writes every bit of an
engine bus as a scalar pin with escaped brackets (in_data\\[0\\]): the LEF
pins then lose the escapes, and the Liberty bits are grouped into bus
groups with a type each, as in the kit's SRAM views. From plain names
OpenROAD writes the bus groups itself, and the Liberty view stays as it
is."""

import re
import sys
from pathlib import Path

ESCAPED_BIT = re.compile(r"\\\[(\d+)\\\]")
PIN_START = re.compile(r'^(\s*)pin\("([^"]+)\[(\d+)\]"\)\s*\{')


def plain_bits(text):
    return ESCAPED_BIT.sub(r"[\1]", text)


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"unbalanced braces from line {start + 1}")


def rewrite_liberty(path):
    text = path.read_text()
    # A database whose bus ports carry plain names gives a view with its
    # own bus groups, which stays as written.
    if re.search(r"^\s*bus\s*\(", text, re.M):
        return
    lines = plain_bits(text).splitlines()

    # Bits of each bus, in the order of the file
    buses = {}
    index = 0
    while index < len(lines):
        match = PIN_START.match(lines[index])
        if match:
            end = group_end(lines, index)
            buses.setdefault(match.group(2), []).append(
                (int(match.group(3)), index, end, match.group(1)))
            index = end + 1
        else:
            index += 1
    if not buses:
        return

    # Pin groups of a bus move into one bus group at the first bit's place
    direction = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
    replaced = {}
    dropped = set()
    types = []
    for name, bits in buses.items():
        width = max(bit for bit, _, _, _ in bits) + 1
        if sorted(bit for bit, _, _, _ in bits) != list(range(width)):
            raise ValueError(f"bus {name} has gaps")
        indent = bits[0][3]
        bus_type = f"{name}_{width - 1}_0"
        sense = next(direction.match(line).group(1)
                     for line in lines[bits[0][1]:bits[0][2]]
                     if direction.match(line))
        body = [f"{indent}bus({name}) {{",
                f"{indent}  bus_type : {bus_type};",
                f"{indent}  direction : {sense};"]
        for bit, start, end, _ in sorted(bits):
            body.extend("  " + line for line in lines[start:end + 1])
            dropped.update(range(start, end + 1))
        body.append(f"{indent}}}")
        replaced[bits[0][1]] = body
        types.extend([f"  type ({bus_type}) {{",
                      "    base_type : array;",
                      "    data_type : bit;",
                      f"    bit_width : {width};",
                      f"    bit_from : {width - 1};",
                      "    bit_to : 0;",
                      "    downto : true;",
                      "  }"])

    output = []
    for index, line in enumerate(lines):
        if line.lstrip().startswith("cell ("):
            output.extend(types)
            output.append("")
        if index in replaced:
            output.extend(replaced[index])
        elif index not in dropped:
            output.append(line)
    path.write_text("\n".join(output) + "\n")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: abstract_buses.py VIEW.lef|VIEW.lib ...")
    for name in sys.argv[1:]:
        path = Path(name)
        if path.suffix == ".lef":
            path.write_text(plain_bits(path.read_text()))
        else:
            rewrite_liberty(path)


if __name__ == "__main__":
    main()
