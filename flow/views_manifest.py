#!/usr/bin/env python3
# ==========================================================================
# views_manifest.py : manifest of the hand-off views
# ==========================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "mbist", "shift", "capture")


def fail(message):
    print(f"views manifest: FAIL, {message}")
    sys.exit(1)


def digest(path):
    hash_value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hash_value.update(block)
    return hash_value.hexdigest()


# Corner or mode from the name (psp_engine_slow.lib, llanes_psp_shift.sdc)
def condition(level, path):
    suffix = path.stem[len(level):].lstrip("_")
    if suffix in CORNERS:
        return "corner", suffix
    if suffix in MODES:
        return "mode", suffix
    if suffix == "":
        return "", "-"
    fail(f"{path} names neither a corner nor a mode")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    # A view whose stamps still match is kept from an earlier run, but its
    # inputs are those of this checkout, so every row names this commit.
    commit = arguments.commit
    if not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", commit):
        fail(f"--commit '{commit}' is not a commit")

    rows = []
    for name in arguments.views:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"cannot read {path}")
        level = path.parent.name
        kind, value = condition(level, path)
        rows.append((path.name, level, f"{kind} {value}".strip() if kind else value, commit, digest(path)))

    lines = ["\t".join(("File", "Level", "Corner or mode", "Commit", "SHA-256"))]
    lines += ["\t".join(row) for row in sorted(rows, key=lambda row: (row[1], row[0]))]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out} written, {len(rows)} views")


if __name__ == "__main__":
    main()
