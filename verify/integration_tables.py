#!/usr/bin/env python3
# ==========================================================================
# integration_tables.py : measured tables of the integration notes
# ==========================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chain_map import paragraph, rst_table  # noqa: E402

GROUPS = ("in_", "out_", "cfg_", "bist_", "scan_", "rst_n")
PATTERNS = {"in_": "in_*", "out_": "out_*", "cfg_": "cfg_*", "bist_": "bist_*", "scan_": "scan_*",
            "rst_n": "rst_n"}
MODES = ("func", "mbist", "shift")
CORNERS = ("slow", "typical", "fast")
TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
ENGINES = 8
LEVELS = ("psp_engine", "llanes_psp")
PORT_ROW = re.compile(r"^(u_engine\d)\s+(\S+)\s+(input|output)\s+(\d+)\s+(-?[\d.]+|-)\s+(-?[\d.]+|-)$")
GROUP_ROW = re.compile(r"^(.+?)\s{2,}(\d+)\s+(-?[\d.]+)\s")
CLOCK_HEADING = re.compile(r"^(\w+), period ")


def fail(message):
    print(f"integration tables: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    return Path(path).read_text()


def markers(name):
    return (f".. {name} begin, written by verify/integration_tables.py (make integration-tables)",
            f".. {name} end")


# --------------------------------------------------------------------------
# Outlines from the LEF views
# --------------------------------------------------------------------------
def outlines(views):
    rows = []
    for level in LEVELS:
        path = Path(views) / level / f"{level}.lef"
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", read_text(path), re.M)
        if not match:
            fail(f"{path} gives no SIZE")
        width, height = float(match.group(1)), float(match.group(2))
        rows.append((f"``{level}``", f"{width:.3f} x {height:.3f}", f"{height / width:.4f}",
                     f"``build/views/{level}/{level}.lef``"))
    return [
        "The outlines below are read from the LEF views of the final databases.",
        "",
        rst_table(("Level", "Die, um", "Height / width", "View"), rows),
    ]


# --------------------------------------------------------------------------
# Clock insertion from the clock reports
# --------------------------------------------------------------------------
# group_means: report. {(clock, group title): mean arrival} of every row.
def group_means(path):
    found = {}
    clock = None
    for line in read_text(path).splitlines():
        heading = CLOCK_HEADING.match(line)
        if heading:
            clock = heading.group(1)
            continue
        match = GROUP_ROW.match(line)
        if clock and match and not line.startswith("Group"):
            found[(clock, match.group(1).strip())] = match.group(3)
    return found


def require(table, key, path):
    if key not in table:
        fail(f"{path} has no row '{key[1]}' for {key[0]}")
    return table[key]


def insertion(clocks):
    engine = {corner: group_means(Path(clocks) / f"engine_{corner}.txt") for corner in CORNERS}
    top = {corner: group_means(Path(clocks) / f"top_{corner}.txt") for corner in CORNERS}
    rows = []
    for title, table, key, name in [
            ("``psp_engine`` alone, every register", engine, ("clk", "all registers"), "engine"),
            ("``psp_engine`` alone, port registers", engine, ("clk", "port registers"), "engine"),
            ("``llanes_psp`` spine port registers, ``clk``", top, ("clk", "spine port registers"), "top"),
            ("``llanes_psp`` spine port registers, ``pclk``", top, ("pclk", "spine port registers"), "top")]:
        rows.append((title, *[require(table[corner], key, Path(clocks) / f"{name}_{corner}.txt")
                              for corner in CORNERS]))
    for index in range(ENGINES):
        key = ("clk", f"engine {index} port registers")
        rows.append((f"``u_engine{index}`` port registers, flat",
                     *[require(top[corner], key, Path(clocks) / f"top_{corner}.txt") for corner in CORNERS]))
    return [
        paragraph("""The mean clock arrival in ps at each group of registers is given below
            at each corner, from the clock report on the final netlists and their extraction
            (``make clock-report``). The arrival at an engine instance's port registers is that
            instance's reference point."""),
        "",
        rst_table(("Registers", *[TAGS[corner] for corner in CORNERS]), rows),
    ]


# --------------------------------------------------------------------------
# Port budgets from the engine's sign-off configuration
# --------------------------------------------------------------------------
def load_config(path):
    config = tomllib.loads(read_text(path))
    includes = config.get("include", [])
    timing = config.setdefault("timing", {})
    for include in [includes] if isinstance(includes, str) else includes:
        timing["clock"] = timing.get("clock", []) + tomllib.loads(read_text(include)).get("timing", {}).get("clock", [])
    return config


def budgets(config_path):
    config = load_config(config_path)
    periods = {}
    for clock in config["timing"]["clock"]:
        for mode in clock.get("modes", MODES):
            periods[mode] = clock["period_ns"] * 1000
    rows = []
    for group in GROUPS:
        for direction, key in (("input", "input_ns"), ("output", "output_ns")):
            cells = []
            for mode in MODES:
                entries = [port for port in config["timing"]["port"]
                           if port["name"] == PATTERNS[group] and mode in port.get("modes", []) and key in port]
                if len(entries) > 1:
                    fail(f"{config_path} gives {PATTERNS[group]} two {key} budgets in {mode}")
                if mode not in periods:
                    fail(f"{config_path} gives no period for {mode}")
                cells.append(entries[0][key][1] * 1000 if entries else None)
            if all(cell is None for cell in cells):
                continue
            if any(cell is None for cell in cells):
                fail(f"{config_path} gives {PATTERNS[group]} an {key} budget in some modes only")
            rows.append((group, direction, [(outside, periods[mode] - outside)
                                            for mode, outside in zip(MODES, cells)]))
    return rows


def port_slack(directory):
    slack = {}
    for mode in MODES:
        for corner in ("slow", "fast"):
            path = Path(directory) / f"{mode}_{corner}.txt"
            lines = read_text(path).splitlines()
            if not lines or lines[0].split()[:2] != ["Engine", "Group"]:
                fail(f"{path} has no heading")
            for number, line in enumerate(lines[1:], start=2):
                match = PORT_ROW.match(line.strip())
                if not match:
                    fail(f"{path} line {number} does not parse: {line}")
                engine, group, direction, _, setup, hold = match.groups()
                slack[(engine, group, direction, mode, corner)] = setup if corner == "slow" else hold
    return slack


def port_budgets(config, ports):
    budget_rows = budgets(config)
    blocks = [
        paragraph("""Every engine instance has the budgets below, in ps, since the engine is
            hardened once. ``func`` and ``mbist`` share theirs."""),
        "",
        rst_table(("Group", "Direction", "func, mbist outside", "func, mbist inside", "shift outside",
                   "shift inside"),
                  [(f"``{PATTERNS[group]}``", direction, f"{cells[0][0]:,.0f}", f"{cells[0][1]:,.0f}",
                    f"{cells[2][0]:,.0f}", f"{cells[2][1]:,.0f}") for group, direction, cells in budget_rows]),
        "",
    ]
    if ports is None:
        return blocks + [paragraph("""The slack at each instance's boundary comes from the clean
            run's flat timing. This generator writes it here once that run's reports exist,
            and until then no figure is given.""")]

    slack = port_slack(ports)
    rows = []
    for engine in range(ENGINES):
        for group, direction, _ in budget_rows:
            key = (f"u_engine{engine}", group, direction)
            cells = []
            for mode in MODES:
                for corner in ("slow", "fast"):
                    if key + (mode, corner) not in slack:
                        fail(f"{ports}/{mode}_{corner}.txt gives no slack for {' '.join(key)}")
                    cells.append(slack[key + (mode, corner)])
            rows.append((f"``u_engine{engine}``", f"``{PATTERNS[group]}``", direction, *cells))
    return blocks + [
        paragraph("""The slack across each instance's boundary is given below in ps, from flat
            timing of both levels with their extraction (``make flat-timing``), setup at the
            slow corner and hold at the fast corner. A dash marks a group that no timed path
            crosses in the mode, such as ``scan_out`` while ``test_mode`` is 0."""),
        "",
        rst_table(("Instance", "Group", "Direction", "func setup", "func hold", "mbist setup", "mbist hold",
                   "shift setup", "shift hold"), rows),
    ]


# --------------------------------------------------------------------------
# Document
# --------------------------------------------------------------------------
PENDING = """These figures come from the clean run's {source}. This generator writes
    them here once they exist, and until then no figure is given."""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/psp_engine.toml")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--clocks", default="build/flat/clocks")
    parser.add_argument("--ports", default="build/flat/ports")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--pending", action="store_true",
                        help="write only what the sources in the repository give")
    arguments = parser.parse_args()

    if arguments.pending:
        regions = {
            "outlines": [paragraph(PENDING.format(source="LEF views (make views)"))],
            "clock insertion": [paragraph(PENDING.format(source="clock report (make clock-report)"))],
            "port budgets": port_budgets(arguments.config, None),
        }
    else:
        regions = {
            "outlines": outlines(arguments.views),
            "clock insertion": insertion(arguments.clocks),
            "port budgets": port_budgets(arguments.config, arguments.ports),
        }

    document = read_text(arguments.doc)
    for name, blocks in regions.items():
        begin, end = markers(name)
        if document.count(begin) != 1 or document.count(end) != 1:
            fail(f"{arguments.doc} does not hold the markers of '{name}' once each")
        start = document.index(begin)
        stop = document.index(end) + len(end)
        document = document[:start] + "\n".join([begin, ""] + blocks + ["", end]) + document[stop:]
    Path(arguments.doc).write_text(document)
    print(f"{arguments.doc}: {', '.join(regions)} written{' (repository sources only)' if arguments.pending else ''}")


if __name__ == "__main__":
    main()
