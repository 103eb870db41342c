#!/usr/bin/env python3
# ==========================================================================
# steps.py : continuous-integration steps and their tally
# ==========================================================================

import subprocess
import sys
import threading
import time

# Two chains run side by side: the sign-off command's function groups,
# and the flow with its checks. Each chain stops at its first failure,
# since its later steps read what the earlier ones built.
FUNCTION_STEPS = [
    ("lock",                    "signoff lock"),
    ("model",                   "make model-test"),
    ("bench psp_engine",        "make bench-engine"),
    ("bench and mutants",       "make bench-top"),
    ("GDS writer and bus ports, cases", "make test-write-gds test-bus-ports"),
    ("SRAM map and its cases",  "make sram-map-check test-sram-map-check"),
]

FLOW_STEPS = [
    ("engine placement",        "make engine-place"),
    ("floorplan check",         "make check-floorplan"),
    ("floorplan check, bad",    "make test-check-floorplan"),
    ("top synthesis",           "make top-synth"),
    ("early psp_engine",        "make early-engine"),
    # CI builds the engine through placement only, so the top's early run
    # reads views of the placed engine.
    ("early llanes_psp",        "make early-top ENGINE_VIEW_DB=build/psp_engine/3_place.odb"),
]

results = []
lock = threading.Lock()


def run_chain(steps, log_name):
    with open(f"build/ci/{log_name}.log", "w") as log:
        for name, command in steps:
            start = time.time()
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
            seconds = time.time() - start
            with lock:
                results.append((name, result.returncode, seconds))
                verdict = "pass" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
                print(f"{name}: {verdict}, {seconds:.0f} s", flush=True)
            if result.returncode != 0:
                break
    ran = {name for name, _, _ in results}
    for name, _ in steps:
        if name not in ran:
            with lock:
                results.append((name, None, 0.0))
                print(f"{name}: not run", flush=True)


def main():
    subprocess.run("mkdir -p build/ci", shell=True, check=True)
    chains = [threading.Thread(target=run_chain, args=(FUNCTION_STEPS, "function")),
              threading.Thread(target=run_chain, args=(FLOW_STEPS, "flow"))]
    for chain in chains:
        chain.start()
    for chain in chains:
        chain.join()

    for log_name in ("function", "flow"):
        print(f"---- build/ci/{log_name}.log (last lines)")
        with open(f"build/ci/{log_name}.log") as log:
            print("".join(log.readlines()[-25:]), end="")

    passed = sum(1 for _, code, _ in results if code == 0)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
