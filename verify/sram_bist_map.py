#!/usr/bin/env python3
# ==========================================================================
# sram_bist_map.py : SRAM to BIST port and FAIL bit map
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chain_map import paragraph, rst_banner, rst_table  # noqa: E402


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def source(rtl, name):
    path = Path(rtl) / name
    if not path.is_file():
        fail(f"cannot read {path}")
    return path.read_text()


def one(pattern, text, what):
    found = re.findall(pattern, text, re.S)
    if len(found) != 1:
        fail(f"{what}: {len(found)} matches, not one")
    return found[0]


# --------------------------------------------------------------------------
# Engine: wrappers, macros and BIST ports
# --------------------------------------------------------------------------
def engine_srams(rtl):
    text = source(rtl, "psp_engine.sv")
    instances = re.findall(r"\n\s*(psp_sram_\w+)\s+(u_\w+)\s*\((.*?)\);", text, re.S)
    if not instances:
        fail("psp_engine.sv instantiates no SRAM wrapper")
    srams = []
    for wrapper, instance, connections in instances:
        port = one(r"\.bist_fail\s*\(\s*bist_fail\[(\d+)\]\s*\)", connections, f"bist_fail of {instance}")
        macro, leaf = one(r"\n\s*(fakeram_\w+)\s+(u_\w+)\s*\(", source(rtl, f"{wrapper}.sv"),
                          f"macro in {wrapper}")
        srams.append({"instance": instance, "wrapper": wrapper, "macro": macro,
                      "leaf": leaf, "port": int(port)})
    ports = sorted(sram["port"] for sram in srams)
    if ports != list(range(len(srams))):
        fail(f"the SRAMs drive bist_fail bits {ports}, not 0 to {len(srams) - 1}")
    return sorted(srams, key=lambda sram: sram["port"])


# --------------------------------------------------------------------------
# Top: engine slices, row stages and FAIL registers
# --------------------------------------------------------------------------
def slice_base(expression, names):
    # Slices are written as constant products (3*6, 12*row), evaluated here
    # with the loop variables that the caller gives.
    if not re.fullmatch(r"[\w\s*+()]+", expression):
        fail(f"slice base '{expression}' is not a constant expression")
    return eval(expression, {"__builtins__": {}}, names)


def engine_bases(rtl, per_engine):
    text = source(rtl, "llanes_psp.sv")
    found = re.findall(r"\n\s*psp_engine\s+u_engine(\d+)\s*\((.*?)\);", text, re.S)
    if not found:
        fail("llanes_psp.sv instantiates no psp_engine")
    bases = {}
    for engine, connections in found:
        base, width = one(r"\.bist_fail\s*\(\s*engine_bist_fail\[([^\]+]+?)\s*\+:\s*(\d+)\]\s*\)",
                          connections, f"bist_fail of u_engine{engine}")
        if int(width) != per_engine:
            fail(f"u_engine{engine} connects {width} fail flags, the engine has {per_engine}")
        bases[int(engine)] = slice_base(base, {})

    # Each row stage must put its two engines' flags at the same place in
    # the downward vector that they hold in engine_bist_fail.
    top_base, top_width = one(r"\.engine_bist_fail\s*\(\s*engine_bist_fail\[([^\]+]+?)\s*\+:\s*(\d+)\]",
                              text, "engine_bist_fail of the row stage")
    stage = source(rtl, "psp_row_stage.sv")
    first = one(r"localparam\s+int\s+FIRST\s*=\s*([^;]+);", stage, "FIRST in psp_row_stage.sv")
    row_base, row_width = one(r"row_fail\[([^\]+]+?)\s*\+:\s*(\d+)\]\s*=\s*engine_bist_fail;", stage,
                              "row_fail in psp_row_stage.sv")
    if top_width != row_width:
        fail(f"a row stage takes {top_width} flags and places {row_width}")
    for row in range(len(bases) // 2):
        placed = slice_base(row_base, {"FIRST": slice_base(first, {"ROW": row})})
        if slice_base(top_base, {"row": row}) != placed:
            fail(f"row {row} moves its engines' flags from {slice_base(top_base, {'row': row})} to {placed}")

    for pattern, what in [(r"\.bist_fail\s*\(\s*down_bist_fail\[0\]\s*\)", "MBIST controller input"),
                          (r"\.fail_q\s*\(\s*mbist_fail\s*\)", "MBIST controller output"),
                          (r"\.mbist_fail\s*\(\s*mbist_fail\s*\)", "APB register input")]:
        one(pattern, text, what)
    one(r"fail_q\s*<=\s*bist_fail\s*;", source(rtl, "psp_mbist_ctrl.sv"), "fail_q in psp_mbist_ctrl.sv")
    return bases


def fail_registers(rtl):
    text = source(rtl, "psp_apb_regs.sv")
    addresses = dict(re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*ADDR_(\w+)\s*=\s*\d+'h([0-9A-Fa-f]+)", text))
    registers = []
    for name, low_read, high_view, low_view in re.findall(
            r"ADDR_(FAIL\d+):\s*read_data(?:\[\d+:(\d+)\])?\s*=\s*fail_view\[(\d+):(\d+)\];", text):
        if name not in addresses:
            fail(f"no address for {name} in psp_apb_regs.sv")
        registers.append({"name": name, "address": 4 * int(addresses[name], 16),
                          "low": int(low_view), "high": int(high_view), "bit": int(low_read or 0)})
    if not registers:
        fail("psp_apb_regs.sv reads no FAIL register")
    return registers


def register_of(registers, flag):
    for register in registers:
        if register["low"] <= flag <= register["high"]:
            return register, register["bit"] + flag - register["low"]
    fail(f"fail flag {flag} is read in no FAIL register")


# --------------------------------------------------------------------------
# Map
# --------------------------------------------------------------------------
def build_map(rtl):
    srams = engine_srams(rtl)
    bases = engine_bases(rtl, len(srams))
    registers = fail_registers(rtl)
    rows = []
    for engine in sorted(bases):
        for sram in srams:
            flag = bases[engine] + sram["port"]
            register, bit = register_of(registers, flag)
            rows.append({"flag": flag, "engine": engine,
                         "path": f"u_engine{engine}/{sram['instance']}.{sram['leaf']}",
                         "macro": sram["macro"], "port": f"bist_fail[{sram['port']}]",
                         "register": f"{register['name']} (0x{register['address']:03X})", "bit": bit})
    flags = sorted(row["flag"] for row in rows)
    if flags != list(range(len(rows))):
        fail(f"the {len(rows)} SRAMs take fail flags {flags[:4]}..., not 0 to {len(rows) - 1}")
    return sorted(rows, key=lambda row: row["flag"]), srams


def write_document(rows, srams, out):
    table = rst_table(("Flag", "Engine", "Instance", "Macro", "BIST port", "Register", "Bit"),
                      [(str(row["flag"]), str(row["engine"]), f"``{row['path']}``", f"``{row['macro']}``",
                        f"``{row['port']}``", row["register"], str(row["bit"])) for row in rows])
    engine_table = rst_table(("BIST port", "Instance", "Wrapper", "Macro"),
                             [(f"``bist_fail[{sram['port']}]``", f"``{sram['instance']}.{sram['leaf']}``",
                               f"``{sram['wrapper']}``", f"``{sram['macro']}``") for sram in srams])
    blocks = rst_banner("sram_bist_map.rst", "SRAM map, written by verify/sram_bist_map.py",
                        "Llanes-PSP SRAM to BIST Map") + [
        "",
        "1. Engine Ports\n===============",
        "",
        paragraph(f"""Each ``psp_engine`` contains {len(srams)} SRAMs, each behind a wrapper whose
            collar keeps a sticky fail flag. The flag leaves the engine on its own bit of
            ``bist_fail``, as the table below gives."""),
        "",
        engine_table,
        "",
        "2. Block Map\n============",
        "",
        paragraph(f"""The row stages carry each engine's flags down the spine to the MBIST
            controller unchanged in position, so flag ``i`` of the {len(rows)} belongs to
            SRAM ``i mod {len(srams)}`` of engine ``i div {len(srams)}``. The flags are read
            over APB once STATUS.MBIST_DONE is 1. Instance names are those of the final
            netlists, the engine instance followed by the leaf in the engine's netlist.
            The table below gives every SRAM with its flag."""),
        "",
        table,
        "",
        "3. Source\n=========",
        "",
        paragraph("""This file is generated by ``verify/sram_bist_map.py`` (``make sram-map``) from
            the RTL: the wrapper instances of ``rtl/psp_engine.sv``, the engine slices of
            ``rtl/llanes_psp.sv``, the row stage and the FAIL registers of
            ``rtl/psp_apb_regs.sv``. ``make sram-map-check`` runs the testbench's
            ``mbist_fault`` run once for each row, with one bit of that macro inverted, and
            requires the row's register bit alone to be set."""),
    ]
    Path(out).write_text("\n".join(blocks) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows, srams = build_map(arguments.rtl)
    write_document(rows, srams, arguments.out)
    print(f"{arguments.out} written, {len(rows)} SRAMs")


if __name__ == "__main__":
    main()
