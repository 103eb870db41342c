#!/usr/bin/env python3
# ==========================================================================
# scan_trace.py : scan chain table traced in a netlist
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chain_map import package_value  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")

# Cells that pass a chain's data or clock on, by input and output pin.
# The AND gate is the test_mode gate in front of every scan_out bit.
PASS_DATA = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "AND2": (None, "Y")}
PASS_CLOCK = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "ICG": ("CLK", "GCLK")}
CLOCK_PORTS = ("clk", "pclk")


def fail(message):
    print(f"scan trace: FAIL, {message}")
    sys.exit(1)


def kind(master):
    match = re.match(r"([A-Z]+\d*?)(?:x\w*)?_ASAP7", master)
    name = match.group(1) if match else master
    # Hold buffers name their delay (HB1 to HB4), not a function
    return "HB" if re.fullmatch(r"HB\d", name) else name


def plain(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, module):
        if not Path(path).is_file():
            fail(f"cannot read {path}")
        text = Path(path).read_text()
        match = re.search(rf"^module\s+{module}\s*\(.*?^endmodule", text, re.S | re.M)
        if not match:
            fail(f"{path} has no module {module}")
        body = match.group(0)
        self.loads = defaultdict(list)
        self.driver = {}
        self.cells = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections) if net}
            self.cells[plain(name)] = (master, pins)
            for pin, net in pins.items():
                if pin in ("Y", "QN", "Q", "GCLK"):
                    self.driver[net] = (plain(name), pin)
                else:
                    self.loads[net].append((plain(name), pin))

    # Scan inputs reached from a net through the passing cells
    def next_links(self, net, seen):
        found = []
        for cell, pin in self.loads.get(net, []):
            master, pins = self.cells[cell]
            if kind(master) == "SDFH" and pin == "SI":
                found.append(("flop", cell))
            elif kind(master) in PASS_DATA and PASS_DATA[kind(master)][0] in (None, pin):
                output = pins.get(PASS_DATA[kind(master)][1])
                if output and output not in seen:
                    seen.add(output)
                    found.extend(self.next_links(output, seen))
        if net.startswith("scan_out["):
            found.append(("port", net))
        return found

    def clock_of(self, flop):
        net = self.cells[flop][1].get("CLK")
        for _ in range(64):
            if net in CLOCK_PORTS:
                return net
            if net not in self.driver:
                fail(f"the clock of {flop} stops at {net}, which no cell drives")
            cell, _ = self.driver[net]
            master, pins = self.cells[cell]
            if kind(master) not in PASS_CLOCK:
                fail(f"the clock of {flop} passes {cell} ({master})")
            net = pins.get(PASS_CLOCK[kind(master)][0])
        fail(f"the clock of {flop} does not reach a clock port")

    def trace(self, bit):
        net = f"scan_in[{bit}]"
        flops = []
        while True:
            links = self.next_links(net, {net})
            if len(links) != 1:
                where = flops[-1] if flops else net
                fail(f"chain of scan_in[{bit}] {'branches' if links else 'breaks'} after {where}: {links[:4]}")
            what, name = links[0]
            if what == "port":
                return flops, name
            if name in flops:
                fail(f"chain of scan_in[{bit}] loops at {name}")
            flops.append(name)
            net = self.cells[name][1].get("QN")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--level", choices=("psp_engine", "llanes_psp"), required=True)
    parser.add_argument("--package", default="rtl/psp_pkg.sv")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The engine's chains are its own bits 0 up. The top's own chains
    # follow the engines' on its ports, which the top's shift run checks.
    engine_chains = package_value(arguments.package, "ENGINE_CHAINS")
    if arguments.level == "psp_engine":
        first, last = 0, engine_chains - 1
    else:
        first = package_value(arguments.package, "ENGINES") * engine_chains
        last = first + package_value(arguments.package, "SPINE_CHAINS") - 1
    netlist = Netlist(arguments.netlist, arguments.level)
    lines = ["\t".join(("chain", "length", "first_flop", "last_flop", "scan_in", "scan_out", "clock"))]
    for bit in range(first, last + 1):
        flops, end = netlist.trace(bit)
        if not flops:
            fail(f"chain of scan_in[{bit}] holds no flop")
        if end != f"scan_out[{bit}]":
            fail(f"chain of scan_in[{bit}] ends at {end}")
        clocks = {netlist.clock_of(flop) for flop in flops}
        if len(clocks) != 1:
            fail(f"chain of scan_in[{bit}] runs on {' and '.join(sorted(clocks))}")
        lines.append("\t".join((str(bit), str(len(flops)), flops[0], flops[-1], f"scan_in[{bit}]", end,
                                clocks.pop())))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out} written, {last - first + 1} chains traced in {arguments.netlist}")


if __name__ == "__main__":
    main()
