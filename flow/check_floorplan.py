#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py : engine and top against floorplan and scan targets
# ==========================================================================

import argparse
import json
import os
import re
import subprocess
import sys

UTILIZATION_TARGET = 54.0
UTILIZATION_BAND = 1.0
PLACED_UTILIZATION_BAND = 4.0
ASPECT_RANGE = (1.19, 1.21)
MAX_CHAIN_LENGTH = 300
MAX_SLVT_SHARE = 28.0
MAX_CHANNEL = 12.0
ENGINE_TOP_LAYER = 6
TOP_TOP_LAYER = 7
POWER_ONLY_LAYERS = ("M8", "M9")
FLUSH_TOLERANCE = 0.048
DUMP_MARK = "FLOORPLAN-DUMP "

# Utilization counts taps, as the sign-off placement figure does, and
# leaves out fill and decap. The SLVT share counts only the logic.
TAP_TYPES = ("CORE_WELLTAP", "ENDCAP")
EXCLUDED_TYPES = TAP_TYPES + ("CORE_SPACER",)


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

    # A flop's clock is followed back through buffers, inverters and clock
    # gates to the port that drives it.
    clock_sources = {}

    def clock_source(net):
        start = net.getName()
        if start not in clock_sources:
            source = None
            for _ in range(200):
                ports = [bterm.getName() for bterm in net.getBTerms()]
                if ports:
                    source = ports[0]
                    break
                driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
                if driver is None:
                    break
                inst = driver.getInst()
                if inst.getMaster().getName().startswith("ICG"):
                    net = inst.findITerm("CLK").getNet()
                else:
                    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
                    if len(inputs) != 1:
                        break
                    net = inputs[0].getNet()
                if net is None:
                    break
            clock_sources[start] = source
        return clock_sources[start]

    macros = []
    cells = {}
    drivers = {}
    std_area = 0
    tap_area = 0
    std_cells = 0
    slvt_cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            halo = inst.getHalo()
            pins = {}
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pins[iterm.getMTerm().getName()] = [box(iterm.getBBox()), net.getName() if net else None]
            macros.append({
                "name": name,
                "master": master.getName(),
                "size": [master.getWidth(), master.getHeight()],
                "orient": inst.getOrient(),
                "status": inst.getPlacementStatus(),
                "box": box(inst.getBBox()),
                "halo": box(halo) if halo else None,
                "pins": pins,
            })
        elif master.getType().startswith(TAP_TYPES):
            tap_area += master.getWidth() * master.getHeight()
        elif not master.getType().startswith(EXCLUDED_TYPES):
            std_area += master.getWidth() * master.getHeight()
            std_cells += 1
            if master.getName().endswith("_SL"):
                slvt_cells += 1
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.isOutputSignal():
                drivers[net.getName()] = [name, iterm.getMTerm().getName()]
        if master.getName().startswith("SDFH"):
            scan_net = inst.findITerm("SI").getNet()
            clock_net = inst.findITerm("CLK").getNet()
            clock = clock_source(clock_net) if clock_net else None
            cells[name] = [master.getName(), scan_net.getName() if scan_net else None, clock]
        elif re.match(r"(BUF|INV|HB)", master.getName()):
            net = inst.findITerm("A").getNet()
            cells[name] = [master.getName(), net.getName() if net else None]
        elif master.getName().startswith("AND2"):
            # scan output gate, open while test_mode is 1
            nets = [inst.findITerm(pin).getNet() for pin in ("A", "B")]
            sources = [clock_source(net) if net else None for net in nets]
            if sources.count("test_mode") == 1:
                net = nets[1 - sources.index("test_mode")]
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
        "dbu": block.getDbUnitsPerMicron(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "std_area": std_area,
        "tap_area": tap_area,
        "std_cells": std_cells,
        "slvt_cells": slvt_cells,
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
        raise OSError(f"cannot read {odb_path}: no such file")
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), "--dump", odb_path]
    run = subprocess.run(command, capture_output=True, text=True)
    for line in run.stdout.splitlines():
        if line.startswith(DUMP_MARK):
            return json.loads(line[len(DUMP_MARK):])
    sys.stderr.write(run.stdout[-2000:] + run.stderr[-2000:])
    raise OSError(f"cannot read {odb_path}: openroad gave no dump")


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


def package_value(package, name):
    match = re.search(name + r"\s*=\s*(\d+)", open(package).read())
    if not match:
        fail(f"{name} not found in {package}")
    return int(match.group(1))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# --------------------------------------------------------------------------
# Shared checks
# --------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def microns(design, value):
    return value / design["dbu"]


def ordered_names(order, names):
    """Expand each scalar or bus of the order into its pins, bit 0 first."""
    faults = []
    by_base = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, -1)
        by_base.setdefault(base, []).append((bit, name))
    expected = []
    for base in order:
        if base not in by_base:
            faults.append(f"pin order names {base}, which the design lacks")
            continue
        expected += [name for _, name in sorted(by_base.pop(base))]
    for base in by_base:
        faults.append(f"port {base} is missing from the pin order")
    return expected, faults


def order_fault(label, placed, wanted):
    if placed == wanted:
        return None
    for index, (seen, want) in enumerate(zip(placed, wanted)):
        if seen != want:
            return f"{label} breaks at position {index}: {seen} where {want} belongs"
    return f"{label} differs in length from the placed pins"


def slvt_share(design, table, level):
    share = 100.0 * design["slvt_cells"] / max(1, design["std_cells"])
    faults = []
    if design["std_cells"] == 0:
        faults.append("no standard cells found")
    elif share > MAX_SLVT_SHARE:
        faults.append(f"SLVT share {share:.1f}% is over {MAX_SLVT_SHARE:.0f}%")
    measured = f"{share:.1f}% ({design['slvt_cells']} of {design['std_cells']})"
    table.append((f"SLVT share, {level}", f"at most {MAX_SLVT_SHARE:.0f}%", measured, faults))


def settings_layers(settings, top_layer):
    faults = []
    values = []
    for variable in ("signal_layers", "clock_layers"):
        value = tcl_value(settings, variable)
        values.append(value)
        ends = [layer_number(name) for name in value.split("-")]
        if len(ends) != 2 or None in ends or ends[0] < 1 or ends[1] > top_layer:
            faults.append(f"{variable} {value} is outside M1 to M{top_layer}")
    return values, faults


def trace_chain(design, out_name, in_name, chained):
    """Follow a chain from its scan_out port back to its scan_in port."""
    ports = {plain(pin["name"]): pin for pin in design["pins"]}
    port_nets = {pin["net"]: plain(pin["name"]) for pin in design["pins"] if pin["net"]}
    macros = {macro["name"]: macro for macro in design["macros"]}
    cells = design["cells"]
    drivers = design["drivers"]

    out_port = ports.get(out_name)
    if out_port is None or out_port["net"] is None:
        return None, f"{out_name} is missing or open"
    flops = []
    clocks = set()
    passes = []
    net = out_port["net"]
    for _ in range(100000):
        port = port_nets.get(net)
        if port == in_name:
            return {"flops": flops, "clocks": clocks, "passes": passes}, None
        if port is not None and port != out_name:
            return None, f"chain of {out_name} ends at port {port}, not {in_name}"
        driver = drivers.get(net)
        if driver is None:
            return None, f"chain of {out_name} breaks at net {plain(net)}"
        inst, pin = driver
        if inst in cells and not (inst in chained and cells[inst][0].startswith("SDFH")):
            if cells[inst][0].startswith("SDFH"):
                chained.add(inst)
                flops.append(inst)
                clocks.add(cells[inst][2])
            net = cells[inst][1]
        elif inst in macros and re.fullmatch(r"scan_out\[\d+\]", pin):
            passes.append((inst, pin))
            net = macros[inst]["pins"].get(pin.replace("scan_out", "scan_in"), [None, None])[1]
        else:
            return None, f"chain of {out_name} breaks at {plain(inst)}"
        if net is None:
            return None, f"chain of {out_name} breaks at {plain(inst)}"
    return None, f"chain of {out_name} does not end"


def chain_faults(chain, name):
    faults = []
    if len(chain["flops"]) > MAX_CHAIN_LENGTH:
        faults.append(f"chain {name} holds {len(chain['flops'])} flops, over {MAX_CHAIN_LENGTH}")
    if None in chain["clocks"]:
        faults.append(f"chain {name} holds a flop whose clock reaches no port")
    if len(chain["clocks"]) > 1:
        clocks = " and ".join(sorted(str(clock) for clock in chain["clocks"]))
        faults.append(f"chain {name} runs on {clocks}, not one clock")
    return faults


def span(values, form="{}"):
    low, high = form.format(min(values)), form.format(max(values))
    return low if low == high else f"{low} to {high}"


def scan_flops(design):
    return [name for name, cell in design["cells"].items() if cell[0].startswith("SDFH")]


# --------------------------------------------------------------------------
# Engine
# --------------------------------------------------------------------------
def check_engine(design, args, table):
    die = design["die"]
    core = design["core"]

    # The outline was sized for the final database, with its clock tree and
    # repair, so a placed one reads a few points low and is held only to
    # the wide band.
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(m["size"][0] * m["size"][1] for m in design["macros"])
    utilization = 100.0 * (design["std_area"] + design["tap_area"] + macro_area) / core_area
    band = UTILIZATION_BAND if args.final else PLACED_UTILIZATION_BAND
    low, high = UTILIZATION_TARGET - band, UTILIZATION_TARGET + band
    faults = []
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.1f}% lies outside {low:.0f} to {high:.0f}%")
    table.append(("Engine utilization", f"{UTILIZATION_TARGET:.0f}%, {low:.0f} to {high:.0f}%",
                  f"{utilization:.1f}%", faults))

    # Outline
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    faults = []
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        faults.append(f"die aspect {aspect:.4f} lies outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    size = f"{microns(design, die[2] - die[0]):.3f} x {microns(design, die[3] - die[1]):.3f} um"
    table.append(("Engine outline, height / width", f"{ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}",
                  f"{aspect:.4f} ({size})", faults))

    # Macros
    faults = []
    grid = max(1, design["grid"])
    if len(design["macros"]) != 6:
        faults.append(f"{len(design['macros'])} macros, not 6")
    for macro in design["macros"]:
        name = plain(macro["name"])
        x0, y0, x1, y1 = macro["box"]
        if macro["orient"] != "R0":
            faults.append(f"macro {name} is {macro['orient']}, not R0")
        if x0 % grid or y0 % grid:
            faults.append(f"macro {name} is off the manufacturing grid")
        # The north row sits on the M4 track grid, up to one track below
        # the core's edge, which is set in rows. No row fits in that gap.
        gaps = (x0 - core[0], core[2] - x1, y0 - core[1], core[3] - y1)
        if min(abs(microns(design, gap)) for gap in gaps) >= FLUSH_TOLERANCE:
            faults.append(f"macro {name} is flush with no core edge")
        halo = macro["halo"]
        if halo is None or min(halo) <= 0:
            faults.append(f"macro {name} has no halo on every side")
            continue
        keep_out = [x0 - halo[0], y0 - halo[1], x1 + halo[2], y1 + halo[3]]
        for row in design["rows"]:
            if row[0] < keep_out[2] and row[2] > keep_out[0] and row[1] < keep_out[3] and row[3] > keep_out[1]:
                faults.append(f"a row enters the keep-out of macro {name}")
                break
    table.append(("SRAM placement", "R0, flush, halo kept free", f"{len(design['macros'])} macros", faults))

    # Pins
    faults = []
    signal_pins = [pin for pin in design["pins"] if pin["signal"]]
    wanted, order_faults = ordered_names(tcl_words(args.pin_order, "pin_order"),
                                         [plain(pin["name"]) for pin in signal_pins])
    faults += order_faults
    placed = []
    pin_layers = set()
    for pin in signal_pins:
        name = plain(pin["name"])
        if len(pin["shapes"]) != 1:
            faults.append(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        x0, y0, x1, y1, layer = pin["shapes"][0]
        pin_layers.add(layer)
        number = layer_number(layer)
        if number is None or number > ENGINE_TOP_LAYER:
            faults.append(f"pin {name} is on {layer}, outside M1 to M{ENGINE_TOP_LAYER}")
        if x0 != die[0]:
            faults.append(f"pin {name} is not on the west edge")
        placed.append(((y0 + y1) / 2, name))
    fault = order_fault("pin order", [name for _, name in sorted(placed)], wanted)
    if fault:
        faults.append(fault)
    table.append(("Engine pins on the spine-facing edge, in order", "west edge, flow/pin_order.tcl",
                  f"{len(signal_pins)} pins", faults))

    # Routing layers
    values, faults = settings_layers(args.settings, ENGINE_TOP_LAYER)
    for layer in design["supply_layers"]:
        number = layer_number(layer)
        if number is None or number > ENGINE_TOP_LAYER:
            faults.append(f"the power grid uses {layer}, above M{ENGINE_TOP_LAYER}")
    measured = (f"pins {' '.join(sorted(pin_layers))}, settings {' '.join(values)}, "
                f"supply {' '.join(design['supply_layers'])}")
    table.append(("Engine routing layers", f"M1 to M{ENGINE_TOP_LAYER}", measured, faults))

    slvt_share(design, table, "engine")

    # Scan chains
    faults = []
    chain_count = package_value(args.package, "ENGINE_CHAINS")
    chained = set()
    lengths = []
    clocks = set()
    for index in range(chain_count):
        chain, fault = trace_chain(design, f"scan_out[{index}]", f"scan_in[{index}]", chained)
        if fault:
            faults.append(fault)
            continue
        lengths.append(len(chain["flops"]))
        clocks |= chain["clocks"]
        faults += chain_faults(chain, str(index))
        if chain["passes"]:
            faults.append(f"chain {index} passes through a macro")
    flops = scan_flops(design)
    if len(lengths) != chain_count:
        faults.append(f"{len(lengths)} chains traced, ENGINE_CHAINS is {chain_count}")
    if len(chained) != len(flops):
        faults.append(f"{len(flops) - len(chained)} scan flops lie on no chain")
    measured = "no chain traced"
    if lengths:
        measured = (f"{len(lengths)} of {span(lengths)} flops "
                    f"({' '.join(sorted(str(clock) for clock in clocks))})")
    table.append(("Scan chains, engine", f"at most {MAX_CHAIN_LENGTH} flops, one clock", measured, faults))


# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------
def check_top(design, args, table):
    die = design["die"]
    engine_count = package_value(args.package, "ENGINES")
    engine_chains = package_value(args.package, "ENGINE_CHAINS")
    spine_chains = package_value(args.package, "SPINE_CHAINS")

    # Engines as mirrored pairs
    faults = []
    engines = {}
    for macro in design["macros"]:
        if macro["master"] != "psp_engine":
            continue
        match = re.fullmatch(r"u_engine(\d+)", macro["name"])
        if not match:
            faults.append(f"engine instance {macro['name']} is not named u_engineK")
            continue
        engines[int(match.group(1))] = macro
    if sorted(engines) != list(range(engine_count)):
        faults.append(f"engines {sorted(engines)} found, ENGINES is {engine_count}")
    west = [engine for index, engine in engines.items() if index % 2 == 0]
    east = [engine for index, engine in engines.items() if index % 2 == 1]
    if not west or not east:
        table.append(("Engines as mirrored pairs", "MY west, R0 east", "no pair", faults or ["no engine pair"]))
        return
    spine = (max(engine["box"][2] for engine in west), min(engine["box"][0] for engine in east))
    if spine[0] >= spine[1]:
        faults.append("no spine lies between the west and east engines")
    width, height = west[0]["size"]
    aspect = height / width
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        faults.append(f"engine view aspect {aspect:.4f} lies outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    row_heights = sorted({engine["box"][1] for engine in engines.values()})
    for index, engine in sorted(engines.items()):
        name = engine["name"]
        side, orient = ("west", "MY") if index % 2 == 0 else ("east", "R0")
        if engine["orient"] != orient:
            faults.append(f"{name} is {engine['orient']}, not {orient}")
        if engine["status"] not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} is {engine['status']}, not fixed")
        if (engine["box"][2] <= spine[0]) != (side == "west"):
            faults.append(f"{name} is not on the {side} side of the spine")
        if engine["box"][1] not in row_heights or row_heights.index(engine["box"][1]) != index >> 1:
            faults.append(f"{name} is not in row {index >> 1} from the south")
        partner = engines.get(index ^ 1)
        if partner and partner["box"][1] != engine["box"][1]:
            faults.append(f"{name} and {partner['name']} stand at different heights")
    table.append(("Engines as mirrored pairs", "MY west, R0 east, one row a pair",
                  f"{len(engines)} engines in {len(row_heights)} rows", faults))

    # Plain channels between engines
    # Each engine is paired with its nearest neighbour to the north and to
    # the east. The gap between them is a plain channel when no row crosses it.
    faults = []
    channels = []
    boxes = [engine["box"] for engine in engines.values()]
    names = [engine["name"] for engine in engines.values()]
    for first, low in enumerate(boxes):
        for axis in (0, 1):
            other = 1 - axis
            neighbours = [(high[axis], second) for second, high in enumerate(boxes)
                          if high[axis] > low[axis] and high[other] < low[other + 2] and high[other + 2] > low[other]]
            if not neighbours:
                continue
            second = min(neighbours)[1]
            high = boxes[second]
            gap = high[axis] - low[axis + 2]
            if gap < 0:
                faults.append(f"{names[first]} and {names[second]} overlap")
                continue
            region = [0, 0, 0, 0]
            region[axis], region[axis + 2] = low[axis + 2], high[axis]
            region[other], region[other + 2] = max(low[other], high[other]), min(low[other + 2], high[other + 2])
            crossed = any(row[0] < region[2] and row[2] > region[0] and row[1] < region[3] and row[3] > region[1]
                          for row in design["rows"])
            if crossed or gap == 0:
                continue
            width_um = microns(design, gap)
            channels.append(width_um)
            if width_um > MAX_CHANNEL:
                faults.append(f"channel between {names[first]} and {names[second]} is {width_um:.3f} um, "
                              f"over {MAX_CHANNEL:.0f} um")
    measured = "no plain channel"
    if channels:
        measured = f"{len(channels)} of {span(channels, '{:.3f}')} um"
    table.append(("Plain channels between engines", f"at most {MAX_CHANNEL:.0f} um", measured, faults))

    # Engine pins, as the spine sees them
    faults = []
    engine_order = tcl_words(args.pin_order, "pin_order")
    heights = {}
    pin_count = 0
    for index, engine in sorted(engines.items()):
        name = engine["name"]
        pins = {pin: shape for pin, (shape, _) in engine["pins"].items()}
        pin_count = len(pins)
        wanted, order_faults = ordered_names(engine_order, list(pins))
        faults += [f"{name}: {fault}" for fault in order_faults]
        edge = 2 if index % 2 == 0 else 0
        away = [pin for pin, shape in pins.items() if shape[edge] != engine["box"][edge]]
        if away:
            faults.append(f"{len(away)} pins of {name} are off its spine-facing edge, {away[0]} first")
        placed = [pin for _, pin in sorted(((shape[1] + shape[3]) / 2, pin) for pin, shape in pins.items())]
        fault = order_fault(f"pin order of {name}", placed, wanted)
        if fault:
            faults.append(fault)
        heights[index] = {pin: shape[1] for pin, shape in pins.items()}
    for index in range(0, engine_count - 1, 2):
        if index in heights and index + 1 in heights and heights[index] != heights[index + 1]:
            faults.append(f"pin heights of u_engine{index} and u_engine{index + 1} differ")
    table.append(("Engine pins on the spine-facing edge, in order", "same order in both images",
                  f"{len(heights)} engines of {pin_count} pins", faults))

    # Top pins, south edge
    faults = []
    signal_pins = [pin for pin in design["pins"] if pin["signal"]]
    wanted, order_faults = ordered_names(tcl_words(args.top_pin_order, "top_pin_order"),
                                         [plain(pin["name"]) for pin in signal_pins])
    faults += order_faults
    placed = []
    pin_layers = set()
    for pin in signal_pins:
        name = plain(pin["name"])
        if len(pin["shapes"]) != 1:
            faults.append(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        x0, y0, x1, y1, layer = pin["shapes"][0]
        pin_layers.add(layer)
        number = layer_number(layer)
        if number is None or number > TOP_TOP_LAYER:
            faults.append(f"pin {name} is on {layer}, outside M1 to M{TOP_TOP_LAYER}")
        if y0 != die[1]:
            faults.append(f"pin {name} is not on the south edge")
        if x0 < spine[0] or x1 > spine[1]:
            faults.append(f"pin {name} lies outside the spine")
        placed.append(((x0 + x1) / 2, name))
    fault = order_fault("top pin order", [name for _, name in sorted(placed)], wanted)
    if fault:
        faults.append(fault)
    table.append(("Top pins on the south edge at the spine", "west to east, flow/top_pin_order.tcl",
                  f"{len(signal_pins)} pins", faults))

    # Routing layers
    values, faults = settings_layers(args.top_settings, TOP_TOP_LAYER)
    for layer in sorted(pin_layers):
        if layer in POWER_ONLY_LAYERS:
            faults.append(f"a signal pin is on {layer}")
    for layer in POWER_ONLY_LAYERS:
        if layer not in design["supply_layers"]:
            faults.append(f"the power grid has no straps on {layer}")
    for layer in design["supply_layers"]:
        number = layer_number(layer)
        if number is None or number > 9:
            faults.append(f"the power grid uses {layer}")
    measured = (f"pins {' '.join(sorted(pin_layers))}, settings {' '.join(values)}, "
                f"supply {' '.join(design['supply_layers'])}")
    table.append(("Top routing layers", f"M1 to M{TOP_TOP_LAYER}, {' and '.join(POWER_ONLY_LAYERS)} power",
                  measured, faults))

    slvt_share(design, table, "spine")

    # Scan chains
    faults = []
    chained = set()
    spine_lengths = {}
    engine_passes = 0
    first_spine = engine_count * engine_chains
    for bit in range(first_spine + spine_chains):
        chain, fault = trace_chain(design, f"scan_out[{bit}]", f"scan_in[{bit}]", chained)
        if fault:
            faults.append(fault)
            continue
        faults += chain_faults(chain, str(bit))
        if bit < first_spine:
            wanted = [(f"u_engine{bit // engine_chains}", f"scan_out[{bit % engine_chains}]")]
            if chain["passes"] != wanted:
                faults.append(f"chain {bit} passes {chain['passes']}, not {wanted}")
            elif chain["flops"]:
                faults.append(f"chain {bit} holds {len(chain['flops'])} spine flops besides its engine")
            else:
                engine_passes += 1
        else:
            if chain["passes"]:
                faults.append(f"spine chain {bit} passes through {chain['passes'][0][0]}")
            for clock in chain["clocks"]:
                spine_lengths.setdefault(str(clock), []).append(len(chain["flops"]))
    flops = scan_flops(design)
    if len(chained) != len(flops):
        faults.append(f"{len(flops) - len(chained)} spine scan flops lie on no chain")
    parts = [f"{engine_passes} through the engines"]
    for clock, lengths in sorted(spine_lengths.items()):
        parts.append(f"{len(lengths)} of {span(lengths)} ({clock})")
    table.append(("Scan chains, spine", f"at most {MAX_CHAIN_LENGTH} flops, one clock", ", ".join(parts), faults))


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def write_table(path, table):
    with open(path, "w") as rows:
        for target, limit, measured, faults in table:
            rows.write(f"{target}\t{limit}\t{measured}\t{'FAIL' if faults else 'PASS'}\n")


def main():
    parser = argparse.ArgumentParser(description="Check a placed or final database against its floorplan and scan targets.")
    parser.add_argument("odb")
    parser.add_argument("--dump", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--level", choices=("engine", "top"), default="engine")
    parser.add_argument("--final", action="store_true", help="hold the utilization to the final band")
    parser.add_argument("--settings", default="flow/platform.tcl")
    parser.add_argument("--top-settings", default="flow/top_place.tcl")
    parser.add_argument("--pin-order", default="flow/pin_order.tcl")
    parser.add_argument("--top-pin-order", default="flow/top_pin_order.tcl")
    parser.add_argument("--package", default="rtl/psp_pkg.sv")
    parser.add_argument("--table", help="file for the rows of target, limit, measured and verdict")
    args = parser.parse_args()

    if args.dump:
        dump(args.odb)
        return 0

    for path in (args.settings, args.top_settings, args.pin_order, args.top_pin_order, args.package):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    table = []
    try:
        design = read_database(args.odb)
    except OSError as error:
        table.append((f"Database, {args.level}", "readable", str(error), [str(error)]))
    else:
        if args.level == "engine":
            check_engine(design, args, table)
        else:
            check_top(design, args, table)

    for target, limit, measured, faults in table:
        print(f"{target:48s} {measured}")
    failures = [fault for _, _, _, faults in table for fault in faults]
    for failure in failures:
        print(f"FAIL: {failure}")
    if args.table:
        write_table(args.table, table)
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
