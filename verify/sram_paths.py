#!/usr/bin/env python3
# ==========================================================================
# sram_paths.py : SRAM pin slack table for the run records
# ==========================================================================

import argparse
import subprocess
import sys
from pathlib import Path

COLUMNS = ["group", "macro", "instances", "pins", "setup", "setup_pin", "hold", "hold_pin"]


def fail(message):
    print(f"sram paths: FAIL, {message}")
    sys.exit(1)


def read_table(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    notes = {}
    rows = []
    lines = Path(path).read_text().splitlines()
    body = [line for line in lines if not line.startswith("#")]
    for line in lines:
        if line.startswith("# "):
            key, _, value = line[2:].partition("\t")
            notes[key] = value
    if not body or body[0].split("\t") != COLUMNS:
        fail(f"{path} has no heading")
    for number, line in enumerate(body[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} row {number} does not parse: {line}")
        row = dict(zip(COLUMNS, fields))
        for key in ("setup", "hold"):
            try:
                float(row[key])
            except ValueError:
                fail(f"{path} row {number}: no timed path for {row['group']} of {row['macro']} ({row[key]})")
        rows.append(row)
    return notes, rows


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True).stdout.strip()
    return head + (", with local changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    slow_notes, slow_rows = read_table(arguments.slow)
    fast_notes, fast_rows = read_table(arguments.fast)
    keys = [(row["group"], row["macro"]) for row in slow_rows]
    if keys != [(row["group"], row["macro"]) for row in fast_rows]:
        fail(f"{arguments.slow} and {arguments.fast} list different pin groups")
    if slow_notes != fast_notes:
        fail(f"{arguments.slow} and {arguments.fast} come from different inputs")

    lines = [
        f"SRAM pin slack of psp_engine, commit {commit()}, written by make sram-paths (verify/sram_paths.py)",
        f"Database:    {slow_notes.get('database', '?')}",
        f"Parasitics:  {slow_notes.get('parasitics', '?')}",
        f"Clocks:      {slow_notes.get('clock', '?')}, constraints {slow_notes.get('constraints', '?')}",
        "Setup at the slow corner (SS) and hold at the fast corner (FF), in ps. The SRAMs have a",
        "typical-only model with a 10% derate, so every figure here is an estimate.",
        "",
        f"{'Pin group':<15} {'Macro':<16} {'Pins':>5} {'Setup SS':>9}  {'Worst setup pin':<32} "
        f"{'Hold FF':>8}  {'Worst hold pin':<32} Met",
    ]
    lines.append("-" * (len(lines[-1]) + 6))
    for slow, fast in zip(slow_rows, fast_rows):
        met = "yes" if float(slow["setup"]) >= 0 and float(fast["hold"]) >= 0 else "no"
        lines.append(f"{slow['group']:<15} {slow['macro']:<16} {slow['pins'] or '-':>5} {slow['setup']:>9}  "
                     f"{slow['setup_pin']:<32} {fast['hold']:>8}  {fast['hold_pin']:<32} {met}")
    text = "\n".join(lines) + "\n"
    Path(arguments.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
