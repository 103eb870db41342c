#!/usr/bin/env python3
# ==========================================================================
# scan_chain_map.py : scan chain map for the hand-off document
# ==========================================================================

import argparse
import os
import re
import sys
import textwrap


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def package_value(package, name):
    with open(package) as handle:
        match = re.search(rf"\b{name}\s*=\s*(\d+)", handle.read())
    if not match:
        fail(f"{name} not found in {package}")
    return int(match.group(1))


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    header = lines[0].split("\t")
    for column in columns:
        if column not in header:
            fail(f"{path} has no column {column}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} does not parse: {line}")
        rows.append(dict(zip(header, fields)))
    return rows


def rst_table(heading, rows):
    widths = [max(len(line[column]) for line in [heading] + rows) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(heading), rule] + [line(row) for row in rows] + [rule])


def chain_table(rows):
    heading = ("Chain", "Level", "Clock", "Length", "First flop", "Last flop", "scan_in", "scan_out")
    return rst_table(heading, [(row["chain"], f"``{row['level']}``", row["clock"], row["length"],
                                f"``{row['first_flop']}``", f"``{row['last_flop']}``",
                                f"``{row['scan_in']}``", f"``{row['scan_out']}``") for row in rows])


def rst_banner(name, description, title):
    rule = ".. " + "=" * 74
    return [rule, f".. {name} : {description}", rule, "",
            "=" * len(title) + f"\n{title}\n" + "=" * len(title)]


# Spaces inside a literal are held while the paragraph is filled, so that
# no literal is broken across lines.
def paragraph(text):
    text = re.sub(r"``.*?``", lambda match: match.group(0).replace(" ", "\0"), " ".join(text.split()))
    return textwrap.fill(text, width=72, break_on_hyphens=False).replace("\0", " ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--package", default="rtl/psp_pkg.sv")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    columns = ("chain", "length", "first_flop", "last_flop", "scan_in", "scan_out")
    engine_rows = read_table(arguments.engine_chains, columns)
    spine_rows = read_table(arguments.top_chains, columns + ("clock",))
    engines = package_value(arguments.package, "ENGINES")
    engine_chains = package_value(arguments.package, "ENGINE_CHAINS")
    spine_chains = package_value(arguments.package, "SPINE_CHAINS")
    if len(engine_rows) != engine_chains or len(spine_rows) != spine_chains:
        fail(f"the tables hold {len(engine_rows)} engine and {len(spine_rows)} spine chains, "
             f"the package gives {engine_chains} and {spine_chains}")

    # The engine has the single clock clk, and its table has no clock column.
    for row in engine_rows:
        row["level"] = "psp_engine"
        row["clock"] = "clk"
    for row in spine_rows:
        row["level"] = "llanes_psp"

    total = engines * engine_chains + spine_chains
    first_spine = engines * engine_chains
    engine_lengths = [int(row["length"]) for row in engine_rows]
    spine_lengths = [int(row["length"]) for row in spine_rows]
    clocks = " and ".join(f"``{clock}``" for clock in sorted({row["clock"] for row in spine_rows}))
    counts = rst_table(("Level", "Chains", "Length", "Flops"), [
        ("``psp_engine``", str(engine_chains), f"{min(engine_lengths)} to {max(engine_lengths)}",
         f"{sum(engine_lengths):,} per instance"),
        ("``llanes_psp``", str(spine_chains), f"{min(spine_lengths)} to {max(spine_lengths)}",
         f"{sum(spine_lengths):,}"),
        ("Whole block", str(total), f"{min(engine_lengths + spine_lengths)} to {max(engine_lengths + spine_lengths)}",
         f"{engines * sum(engine_lengths) + sum(spine_lengths):,}")])

    blocks = rst_banner("scan_chains.rst", "scan chain map, written by verify/scan_chain_map.py",
                        "Llanes-PSP Scan Chains") + [
        "",
        "1. Chains\n=========",
        "",
        paragraph(f"""``llanes_psp`` has {total} scan chains, each from one bit of ``scan_in``
            to the same bit of ``scan_out``. A chain holds the scan flops of one clock
            and shifts while ``test_mode`` and ``scan_en`` are both 1. The kit's scan
            flop has only an inverted output, so every flop inverts, and a chain of odd
            length returns its input inverted at ``scan_out``."""),
        "",
        paragraph(f"""Every engine contains the same {engine_chains} chains. Chain ``k`` of
            instance ``u_engineE`` is top chain ``{engine_chains}E + k``, on the top ports
            ``scan_in[{engine_chains}E + k]`` and ``scan_out[{engine_chains}E + k]``. The
            spine's own chains take bits {first_spine} to {total - 1}."""),
        "",
        "The table below gives the chain counts and lengths.",
        "",
        counts,
        "",
        "2. Engine Chains\n================",
        "",
        paragraph("""The table below lists the chains of ``psp_engine`` with the engine's
            own port names. Flop names are instance names in the engine netlist."""),
        "",
        chain_table(engine_rows),
        "",
        "3. Spine Chains\n===============",
        "",
        paragraph(f"""The table below lists the spine's chains with the top's port names.
            Their clocks are {clocks}."""),
        "",
        chain_table(spine_rows),
        "",
        "4. Source\n=========",
        "",
        paragraph(f"""This file is generated by ``verify/scan_chain_map.py`` (``make
            scan-map``) from the chains that ``verify/scan_trace.py`` traces, from each
            ``scan_in`` bit to its ``scan_out`` bit, in the final netlists of both levels
            (``build/psp_engine/6_final.odb`` and ``build/llanes_psp/6_final.odb``),
            ``{arguments.engine_chains}`` and ``{arguments.top_chains}``. The scan shift
            simulation (``make scan-sim-engine`` and ``make scan-sim-top``) shifts a
            pattern through every chain of the same netlists."""),
    ]
    text = "\n".join(blocks) + "\n"

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{arguments.out} written")


if __name__ == "__main__":
    main()
