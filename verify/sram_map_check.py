#!/usr/bin/env python3
# ==========================================================================
# sram_map_check.py : SRAM map against the mbist_fault run
# ==========================================================================

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROW = re.compile(r"^(\d+)\s+(\d+)\s+``(u_engine(\d+)/u_(\w+)\.u_macro)``\s+``fakeram_\d+x(\d+)``\s+"
                 r"``bist_fail\[\d+\]``\s+(FAIL\d)\s+\(0x[0-9A-F]+\)\s+(\d+)$")
FLAGS_READ = re.compile(r"FAIL flags: expected ([0-9a-fA-F]+), read ([0-9a-fA-Fx]+)")
FLAG_ARMED = re.compile(r"reads inverted, FAIL flag (\d+)")


def fail(message):
    print(f"sram map check: FAIL, {message}")
    sys.exit(1)


# The map's block table lies between the rule lines after its heading row.
def read_map(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    lines = Path(path).read_text().splitlines()
    heading = [index for index, line in enumerate(lines) if line.split()[:2] == ["Flag", "Engine"]]
    if len(heading) != 1:
        fail(f"{path} has {len(heading)} block tables, not one")
    rows = []
    for number in range(heading[0] + 2, len(lines)):
        line = lines[number].rstrip()
        if line.startswith("===="):
            break
        match = ROW.match(line)
        if not match:
            fail(f"{path} line {number + 1} does not parse: {line}")
        flag, engine, path_name, path_engine, macro, width, register, bit = match.groups()
        if engine != path_engine:
            fail(f"{path} line {number + 1} gives engine {engine} for {path_name}")
        rows.append({"flag": int(flag), "engine": int(engine), "path": path_name, "macro": macro,
                     "width": int(width), "register": register, "bit": int(bit)})
    return rows


# The bench reads FAIL0 and FAIL1 as one 48-bit word, FAIL0 in the low bits.
def register_bits(word):
    return [(f"FAIL{bit // 32}", bit % 32) for bit in range(48) if word >> bit & 1]


def run_one(bench, row, seconds):
    bit = (7 * row["flag"] + 3) % row["width"]
    fault = f"{row['engine']}.{row['macro']}.{bit}"
    command = [bench, "+test=mbist_fault", f"+fault={fault}", "+cases=tests/cases", "+period_ns=1.25"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return fault, None, f"no end after {seconds} s"
    except OSError as error:
        return fault, None, f"cannot run {bench}: {error.strerror}"

    mismatch = FLAGS_READ.search(log)
    armed = FLAG_ARMED.search(log)
    if mismatch:
        if "x" in mismatch.group(2):
            return fault, None, f"flags read unknown ({mismatch.group(2)})"
        return fault, register_bits(int(mismatch.group(2), 16)), "bench failed"
    if "BENCH PASS" in log and "BENCH FAIL" not in log and armed:
        return fault, register_bits(1 << int(armed.group(1))), ""
    last = [line for line in log.splitlines() if line.strip()][-1:] or ["no output"]
    return fault, None, f"no result ({last[0]})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--srams", type=int, default=48)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seconds", type=int, default=120)
    arguments = parser.parse_args()

    rows = read_map(arguments.map)
    if len(rows) != arguments.srams:
        fail(f"{arguments.map} lists {len(rows)} SRAMs, not {arguments.srams}")
    for key in ("path", "flag"):
        if len({row[key] for row in rows}) != len(rows):
            fail(f"{arguments.map} lists a {key} twice")
    if len({(row["register"], row["bit"]) for row in rows}) != len(rows):
        fail(f"{arguments.map} gives two SRAMs one register bit")
    if not Path(arguments.bench).is_file():
        fail(f"cannot read {arguments.bench}")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda row: run_one(arguments.bench, row, arguments.seconds), rows))

    failed = 0
    for row, (fault, bits, note) in zip(rows, results):
        expected = (row["register"], row["bit"])
        read = " ".join(f"{name}[{bit}]" for name, bit in bits) if bits is not None else "-"
        verdict = "PASS" if bits == [expected] and not note else "FAIL"
        failed += verdict == "FAIL"
        print(f"{row['flag']:>4}  {row['path']:<32} {fault:<16} map {expected[0]}[{expected[1]}]"
              f"  read {read or 'none'}  {verdict}{', ' + note if note else ''}")

    if failed:
        fail(f"{failed} of {len(rows)} SRAMs do not flag their own map bit alone")
    print(f"sram map check: PASS, {len(rows)} of {len(rows)} SRAMs flag their own map bit alone")


if __name__ == "__main__":
    main()
