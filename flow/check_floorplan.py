#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py : placed engine against floorplan and scan targets
# ==========================================================================

import argparse
import json
import os
import re
import subprocess
import sys

UTILIZATION_TARGET = 54.0
UTILIZATION_BAND = 4.0
ASPECT_RANGE = (1.19, 1.21)
MAX_CHAIN_LENGTH = 300
TOP_LAYER = 6
DUMP_MARK = "FLOORPLAN-DUMP "


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Database dump, run inside openroad -python
# --------------------------------------------------------------------------
def box(shape):
    return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


def dump(odb_path):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, odb_path) is None:
        sys.exit(1)
    block = database.getChip().getBlock()
    tech = database.getTech()

    macros = []
    cells = {}
    drivers = {}
    std_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            halo = inst.getHalo()
            macros.append({
                "name": name,
                "master": master.getName(),
                "orient": inst.getOrient(),
                "box": box(inst.getBBox()),
                "halo": box(halo) if halo else None,
            })
        else:
            std_area += master.getWidth() * master.getHeight()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.isOutputSignal():
                drivers[net.getName()] = name
        input_pin = None
        if master.getName().startswith("SDFH"):
            input_pin = "SI"
        elif re.match(r"(BUF|INV|HB)", master.getName()):
            input_pin = "A"
        if input_pin:
            net = inst.findITerm(input_pin).getNet()
            cells[name] = [master.getName(), net.getName() if net else None]

    pins = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append(box(shape) + [shape.getTechLayer().getName()])
        pins.append({
            "name": bterm.getName(),
            "signal": bterm.getSigType() not in ("POWER", "GROUND"),
            "net": net.getName() if net else None,
            "shapes": shapes,
        })

    rows = [box(row.getBBox()) for row in block.getRows()]
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia():
                        continue
                    supply_layers.add(shape.getTechLayer().getName())

    result = {
        "grid": tech.getManufacturingGrid(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "std_area": std_area,
        "macros": macros,
        "pins": pins,
        "rows": rows,
        "cells": cells,
        "drivers": drivers,
        "supply_layers": sorted(supply_layers),
    }
    print(DUMP_MARK + json.dumps(result))


def read_database(odb_path):
    if not os.path.isfile(odb_path):
        fail(f"cannot read {odb_path}: no such file")
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), "--dump", odb_path]
    run = subprocess.run(command, capture_output=True, text=True)
    for line in run.stdout.splitlines():
        if line.startswith(DUMP_MARK):
            return json.loads(line[len(DUMP_MARK):])
    sys.stderr.write(run.stdout[-2000:] + run.stderr[-2000:])
    fail(f"cannot read {odb_path}: openroad gave no dump")


# --------------------------------------------------------------------------
# Project settings
# --------------------------------------------------------------------------
def tcl_words(path, variable):
    text = open(path).read()
    match = re.search(r"set\s+" + variable + r"\s*\{([^}]*)\}", text)
    if not match:
        fail(f"{variable} not found in {path}")
    words = []
    for line in match.group(1).splitlines():
        words += line.split("#")[0].split()
    return words


def tcl_value(path, variable):
    match = re.search(r"^set\s+" + variable + r"\s+(\S+)", open(path).read(), re.M)
    if not match:
        fail(f"{variable} not found in {path}")
    return match.group(1)


def engine_chains(package):
    match = re.search(r"ENGINE_CHAINS\s*=\s*(\d+)", open(package).read())
    if not match:
        fail(f"ENGINE_CHAINS not found in {package}")
    return int(match.group(1))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def check(design, settings, pin_order_file, package):
    failures = []
    die = design["die"]
    core = design["core"]

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in design["macros"])
    utilization = 100.0 * (design["std_area"] + macro_area) / core_area
    low, high = UTILIZATION_TARGET - UTILIZATION_BAND, UTILIZATION_TARGET + UTILIZATION_BAND
    print(f"utilization      {utilization:6.1f} %  (band {low:.0f} to {high:.0f})")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% lies outside {low:.0f} to {high:.0f}%")

    aspect = (die[3] - die[1]) / (die[2] - die[0])
    print(f"die aspect       {aspect:8.4f}  (height / width)")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        failures.append(f"die aspect {aspect:.4f} lies outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")

    # Macros
    grid = max(1, design["grid"])
    print(f"macros           {len(design['macros']):6d}")
    if len(design["macros"]) != 6:
        failures.append(f"{len(design['macros'])} macros, not 6")
    for macro in design["macros"]:
        name = plain(macro["name"])
        x0, y0, x1, y1 = macro["box"]
        if macro["orient"] != "R0":
            failures.append(f"macro {name} is {macro['orient']}, not R0")
        if x0 % grid or y0 % grid:
            failures.append(f"macro {name} is off the manufacturing grid")
        if not (x0 == core[0] or x1 == core[2] or y0 == core[1] or y1 == core[3]):
            failures.append(f"macro {name} is flush with no core edge")
        halo = macro["halo"]
        if halo is None or min(halo) <= 0:
            failures.append(f"macro {name} has no halo on every side")
            continue
        keep_out = [x0 - halo[0], y0 - halo[1], x1 + halo[2], y1 + halo[3]]
        for row in design["rows"]:
            if row[0] < keep_out[2] and row[2] > keep_out[0] and row[1] < keep_out[3] and row[3] > keep_out[1]:
                failures.append(f"a row enters the keep-out of macro {name}")
                break

    # Pins
    signal_pins = [pin for pin in design["pins"] if pin["signal"]]
    by_base = {}
    for pin in signal_pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", plain(pin["name"]))
        base, bit = (match.group(1), int(match.group(2))) if match else (plain(pin["name"]), -1)
        by_base.setdefault(base, []).append((bit, pin))
    expected = []
    for name in tcl_words(pin_order_file, "pin_order"):
        if name not in by_base:
            failures.append(f"pin order names {name}, which the engine lacks")
            continue
        expected += [pin for _, pin in sorted(by_base.pop(name), key=lambda item: item[0])]
    for name in by_base:
        failures.append(f"port {name} is missing from the pin order")

    placed = []
    for pin in signal_pins:
        name = plain(pin["name"])
        if len(pin["shapes"]) != 1:
            failures.append(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        x0, y0, x1, y1, layer = pin["shapes"][0]
        number = layer_number(layer)
        if number is None or number > TOP_LAYER:
            failures.append(f"pin {name} is on {layer}, outside M1 to M{TOP_LAYER}")
        if x0 != die[0]:
            failures.append(f"pin {name} is not on the west edge")
        placed.append(((y0 + y1) / 2, name))
    print(f"signal pins      {len(signal_pins):6d}")
    order = [name for _, name in sorted(placed)]
    wanted = [plain(pin["name"]) for pin in expected]
    if order != wanted:
        for index, (seen, want) in enumerate(zip(order, wanted)):
            if seen != want:
                failures.append(f"pin order breaks at position {index}: {seen} where {want} belongs")
                break
        else:
            failures.append("pin order differs in length from the placed pins")

    # Routing layers
    for variable in ("signal_layers", "clock_layers"):
        value = tcl_value(settings, variable)
        ends = [layer_number(name) for name in value.split("-")]
        print(f"{variable:16s} {value}")
        if len(ends) != 2 or None in ends or ends[0] < 1 or ends[1] > TOP_LAYER:
            failures.append(f"{variable} {value} is outside M1 to M{TOP_LAYER}")
    for layer in design["supply_layers"]:
        number = layer_number(layer)
        if number is None or number > TOP_LAYER:
            failures.append(f"the power grid uses {layer}, above M{TOP_LAYER}")

    # Scan chains, traced from each scan_out back to its scan_in
    chain_count = engine_chains(package)
    ports = {plain(pin["name"]): pin for pin in signal_pins}
    port_nets = {pin["net"]: plain(pin["name"]) for pin in signal_pins if pin["net"]}
    cells = design["cells"]
    drivers = design["drivers"]
    chained = set()
    lengths = []
    for chain in range(chain_count):
        out_port = ports.get(f"scan_out[{chain}]")
        if out_port is None or out_port["net"] is None:
            failures.append(f"scan_out[{chain}] is missing or open")
            continue
        net = out_port["net"]
        length = 0
        while True:
            if port_nets.get(net) == f"scan_in[{chain}]":
                break
            driver = drivers.get(net)
            if driver is None or driver not in cells or driver in chained:
                failures.append(f"chain {chain} breaks at net {plain(net)}")
                length = None
                break
            master, net = cells[driver]
            if master.startswith("SDFH"):
                chained.add(driver)
                length += 1
            if net is None:
                failures.append(f"chain {chain} breaks at {plain(driver)}")
                length = None
                break
        if length is not None:
            lengths.append(length)
            if length > MAX_CHAIN_LENGTH:
                failures.append(f"chain {chain} holds {length} flops, over {MAX_CHAIN_LENGTH}")
    flops = [name for name, (master, _) in cells.items() if master.startswith("SDFH")]
    if lengths:
        print(f"scan chains      {len(lengths):6d}  ({min(lengths)} to {max(lengths)} flops, of {len(flops)})")
    if len(lengths) != chain_count:
        failures.append(f"{len(lengths)} chains traced, ENGINE_CHAINS is {chain_count}")
    if len(chained) != len(flops):
        failures.append(f"{len(flops) - len(chained)} scan flops lie on no chain")

    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the placed engine against its floorplan and scan targets.")
    parser.add_argument("odb")
    parser.add_argument("--dump", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--settings", default="flow/platform.tcl")
    parser.add_argument("--pin-order", default="flow/pin_order.tcl")
    parser.add_argument("--package", default="rtl/psp_pkg.sv")
    args = parser.parse_args()

    if args.dump:
        dump(args.odb)
        return 0

    for path in (args.settings, args.pin_order, args.package):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    failures = check(read_database(args.odb), args.settings, args.pin_order, args.package)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
