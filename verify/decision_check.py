#!/usr/bin/env python3
# ==========================================================================
# decision_check.py : decision errors of the tracking cases
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import psp_model as model

CASES        = ("workload", "sweep", "sweep_inner", "walk", "walk_inner")
LIMIT_PAIRS  = 1000
PENDING_KEY  = "decision-errors"


def case_errors(directory, name):
    decided = model.split_beats(model.read_hex(directory / f"{name}.out.hex"), model.OPAIR_BITS)
    truth = model.split_beats(model.read_hex(directory / f"{name}.tx.hex"), model.OPAIR_BITS)
    if not decided or len(decided) != len(truth):
        raise ValueError(f"{name}: {len(decided)} decided pairs for {len(truth)} transmitted")
    errors = [0, 0]
    for decided_pair, truth_pair in zip(decided, truth):
        got = model.unpack_output_pair(decided_pair)
        sent = model.unpack_output_pair(truth_pair)
        errors[0] += got[0] != sent[0]
        errors[1] += got[2] != sent[2]
    return errors, len(decided)


def listed_misses(pending):
    """Case names in the pending row of this check."""
    for line in pending.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == PENDING_KEY:
            return set(re.findall(r"`(\w+)`", fields[1] if len(fields) > 1 else ""))
    return set()


def main():
    parser = argparse.ArgumentParser(description="Hold the tracking cases to one decision error in 1,000 pairs.")
    parser.add_argument("--cases", type=Path, default=Path("tests/cases"))
    parser.add_argument("--pending", type=Path,
                        help="pass when the misses are exactly the cases that this pending file lists")
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    misses = set()
    print(f"{'case':<12} {'pairs':>6} {'errors A':>9} {'errors B':>9}  verdict")
    for name in arguments.names:
        try:
            (errors_a, errors_b), pairs = case_errors(arguments.cases, name)
        except (OSError, ValueError) as error:
            print(f"{name:<12} cannot be read: {error}")
            misses.add(name)
            continue
        over = max(errors_a, errors_b) * LIMIT_PAIRS > pairs
        if over:
            misses.add(name)
        print(f"{name:<12} {pairs:>6} {errors_a:>9} {errors_b:>9}  {'MISS' if over else 'pass'}")

    if arguments.pending is None:
        print(f"decision errors: {len(misses)} of {len(arguments.names)} cases over the limit")
        return 1 if misses else 0

    expected = listed_misses(arguments.pending)
    print(f"expected misses listed in {arguments.pending}: {', '.join(sorted(expected)) or 'none'}")
    if misses != expected:
        print(f"FAIL: misses {sorted(misses)} differ from the listed {sorted(expected)}")
        return 1
    print("decision errors: every miss is listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
