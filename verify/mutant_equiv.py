#!/usr/bin/env python3
# ==========================================================================
# mutant_equiv.py : equivalence proofs of mutants against the RTL
# ==========================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EQUIV = ROOT / "verify" / "equiv"
CASES_DIR = ROOT / "tests" / "cases"

PKG = "rtl/psp_pkg.sv"
ICG = "tb/models/asap7_icg.sv"

APB_RTL = [PKG, "rtl/psp_sync.sv", "rtl/psp_apb_regs.sv"]
CORE_RTL = [PKG, "rtl/psp_acs_core.sv",
            "verify/equiv/psp_state_proc_free.sv", "verify/equiv/psp_metric_file_free.sv"]
METRIC_RTL = [PKG, ICG, "rtl/psp_clock_gate.sv", "rtl/psp_metric_file.sv", "rtl/psp_acs_core.sv",
              "verify/equiv/psp_state_proc_free.sv"]
PROC_RTL = [PKG, "rtl/psp_sincos_rom.sv", "rtl/psp_rotator.sv", "rtl/psp_slicer.sv",
            "rtl/psp_fine_update.sv", "rtl/psp_state_proc.sv"]

# Internal signals of the core brought out for the best-state proof
CORE_PORTS = [
    ("live_q", "probe_live"),
    ("queued_q", "probe_queued"),
    ("step_q", "probe_step"),
    ("slot_q", "probe_slot"),
    ("valid_q", "probe_valid"),
    ("step_pipe_q", "probe_step_pipe"),
    ("slot_pipe_q", "probe_slot_pipe"),
    ("final_metric_q", "probe_final_metric"),
    ("best_metric_q", "probe_best_metric"),
]

# Internal signals of the core brought out for the metric file proof
METRIC_PORTS = [
    ("u_metric_file.row_hot_q", "probe_row_hot"),
    ("u_metric_file.own_hot_q", "probe_own_hot"),
    ("live_q", "probe_live"),
    ("u_metric_file.g_bank[0].g_group[13].u_gate.enable", "probe_group_enable"),
]

# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------
# method miter: combinational, every input value by SAT.
# method prove: sequential, unbounded proof of the harness's assertions.
# method pipeline: structure of the state processor, no mutant.
CASES = {
    "slicer_bound": dict(
        method="miter", top="psp_slicer", rtl=[PKG, "rtl/psp_slicer.sv"],
        patch="mutant_slicer_bound.patch",
        assumptions=["none: every value of the 14-bit input"]),
    "slicer_bound_bit6": dict(
        method="miter", top="psp_slicer", rtl=[PKG, "rtl/psp_slicer.sv"],
        patch="mutant_slicer_bound_bit6.patch",
        assumptions=["none: every value of the 14-bit input"]),
    "apb_served": dict(
        method="prove", top="psp_apb_regs", rtl=APB_RTL, patch="mutant_apb_served.patch",
        harness="apb_served.sv", params={"HELD": 0},
        assumptions=["rst in the first cycle",
                     "an access phase follows a setup or access phase (AMBA APB protocol, operating states)",
                     "a setup phase lasts one cycle and is followed by the access phase (same section)",
                     "an access phase lasts until the transfer completes, or until the master drops apb_psel "
                     "in its own reset (doc/plan.rst 3.2: a reset of pclk ends any access in progress)",
                     "apb_penable is low in the cycle after a transfer completes (AMBA APB protocol, "
                     "operating states); doc/interface.rst section 2 allows the opposite, see apb_served_held"]),
    "apb_served_held": dict(
        method="prove", top="psp_apb_regs", rtl=APB_RTL, patch="mutant_apb_served.patch",
        harness="apb_served.sv", params={"HELD": 1},
        assumptions=["rst in the first cycle",
                     "an access phase follows a setup or access phase (AMBA APB protocol, operating states)",
                     "a setup phase lasts one cycle and is followed by the access phase (same section)",
                     "an access phase lasts until the transfer completes, or until the master drops apb_psel "
                     "in its own reset (doc/plan.rst 3.2: a reset of pclk ends any access in progress)",
                     "apb_psel and apb_penable may stay high after a transfer (doc/interface.rst section 2)"]),
    "apb_served_never": dict(
        method="prove", top="psp_apb_regs", rtl=APB_RTL, patch="mutant_apb_served_never.patch",
        harness="apb_served.sv", params={"HELD": 0},
        assumptions=["as apb_served"]),
    "acs_final_step": dict(
        method="prove", top="psp_acs_core", rtl=CORE_RTL, patch="mutant_acs_final_step.patch",
        harness="acs_final_step.sv", ports=CORE_PORTS,
        assumptions=["rst in the first cycle",
                     "state processors replaced by free path metrics (improve reaches only best_state)",
                     "best_state is read only with blk_done (rtl/psp_traceback.sv)",
                     "tm_wdata is read only with tm_we (rtl/psp_traceback.sv)"]),
    "acs_final_step_slot": dict(
        method="prove", top="psp_acs_core", rtl=CORE_RTL, patch="mutant_acs_final_step_slot.patch",
        harness="acs_final_step.sv", ports=CORE_PORTS,
        assumptions=["as acs_final_step"]),
    "metric_reset": dict(
        method="prove", top="psp_acs_core", rtl=METRIC_RTL, patch="mutant_metric_reset.patch",
        harness="metric_reset.sv", ports=METRIC_PORTS, single=True,
        assumptions=["rst in the first cycle",
                     "the reset load of the group is unknown in the RTL too, so only its reads matter",
                     "a live slot in stage 1 is the only read whose data reaches an output "
                     "(write_enable, tm_we and final_step all follow live_q, and best_state and "
                     "tm_wdata are read only with blk_done and tm_we)",
                     "the state processor keeps no metric data past its own slot (case state_pipeline)"]),
    "metric_group_off": dict(
        method="prove", top="psp_acs_core", rtl=METRIC_RTL, patch="mutant_metric_group_off.patch",
        harness="metric_reset.sv", ports=METRIC_PORTS, single=True,
        assumptions=["as metric_reset"]),
    "state_pipeline": dict(
        method="pipeline", top="psp_state_proc", rtl=PROC_RTL,
        latency={"own_fine": 4, "predecessor": 3},
        assumptions=["none: structure of rtl/psp_state_proc.sv"]),
    "state_pipeline_held": dict(
        method="pipeline", top="psp_state_proc", rtl=PROC_RTL, patch="state_proc_fine_held.patch",
        latency={"own_fine": 4, "predecessor": 3},
        assumptions=["as state_pipeline"]),
}

SURVIVORS = ["slicer_bound", "apb_served", "acs_final_step", "metric_reset", "state_pipeline"]


# --------------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------------
def run(command, log, cwd, seconds):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def read_command(rtl, top):
    files = " ".join(str(ROOT / name) for name in rtl)
    return f"read_slang --top {top} --single-unit --no-implicit-memories {files}"


def apply_patch(patch, rtl, work):
    """Copy the RTL, apply the case's patch and return the copied files."""
    copy = work / "mutant"
    if copy.exists():
        shutil.rmtree(copy)
    for name in rtl:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)
    path = CASES_DIR / patch
    if not path.is_file():
        raise RuntimeError(f"cannot read {path}")
    result = subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "-i", str(path)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch} does not apply: {result.stdout}{result.stderr}")
    if all((copy / name).read_bytes() == (ROOT / name).read_bytes() for name in rtl):
        raise RuntimeError(f"{patch} changes nothing")
    return [str(copy / name) for name in rtl]


def build_side(files, top, name, work, ports=()):
    """Elaborate, flatten and rename the top to name, as RTLIL."""
    script = [
        read_command(files, top),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
    ]
    for wire, port in ports:
        script.append(f"select -assert-count 1 w:{escape(wire)}")
        script.append(f"cd {top}")
        script.append(f"rename -output {wire} {port}")
        script.append("cd ..")
    script += [
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr",
        f"rename {top} {name}",
        f"write_rtlil {name}.il",
    ]
    (work / f"{name}.ys").write_text("\n".join(script) + "\n")
    status = run(["yosys", "-q", "-l", f"{name}.log", "-s", f"{name}.ys"], work / f"{name}.out", work, 600)
    if status != 0:
        tail = (work / f"{name}.log").read_text().splitlines()[-5:] if (work / f"{name}.log").exists() else []
        raise RuntimeError(f"yosys could not build {name} from {top}: " + " | ".join(tail))


def escape(wire):
    return wire.replace("[", "\\[").replace("]", "\\]")


# --------------------------------------------------------------------------
# Methods
# --------------------------------------------------------------------------
def miter(case, work):
    gate_files = apply_patch(case["patch"], case["rtl"], work)
    gold_files = [str(ROOT / name) for name in case["rtl"]]
    build_side(gold_files, case["top"], "gold", work)
    build_side(gate_files, case["top"], "gate", work)
    script = [
        "read_rtlil gold.il",
        "read_rtlil gate.il",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "sat -verify -prove-asserts -show-inputs -show-outputs miter",
    ]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    status = run(["yosys", "-l", "miter.log", "-s", "miter.ys"], work / "miter.out", work, 600)
    log = (work / "miter.log").read_text() if (work / "miter.log").exists() else ""
    if status is None:
        return "undecided", "SAT timed out"
    if "SAT proof finished - no model found: SUCCESS!" in log and status == 0:
        return "equivalent", "no input value tells them apart (SAT)"
    if "SAT proof finished - model found: FAIL!" in log:
        values = counterexample_inputs(log)
        return "not equivalent", f"counterexample {values}, see {work / 'miter.log'}"
    return "undecided", f"yosys ended with status {status}, see {work / 'miter.log'}"


def counterexample_inputs(log):
    """Input values from the model table of yosys's sat."""
    values = []
    for line in log.splitlines():
        parts = line.split()
        if len(parts) == 4 and parts[0].startswith("\\in_") and parts[1].isdigit():
            values.append(f"{parts[0][1:]}={parts[1]}")
    return ", ".join(values) if values else "in the log"


def prove(case, work):
    gate_files = apply_patch(case["patch"], case["rtl"], work)
    harness = EQUIV / case["harness"]
    top = harness.stem
    ports = case.get("ports", ())
    if case.get("single"):
        build_side(gate_files, case["top"], "dut", work, ports)
        designs = ["dut.il"]
    else:
        build_side([str(ROOT / name) for name in case["rtl"]], case["top"], "gold", work, ports)
        build_side(gate_files, case["top"], "gate", work, ports)
        designs = ["gold.il", "gate.il"]

    script = [f"read_rtlil {name}" for name in designs]
    script.append(f"read_verilog -sv -formal {harness.name}")
    for key, value in case.get("params", {}).items():
        script.append(f"chparam -set {key} {value} {top}")
    script.append(f"prep -top {top}")

    sby = ["[options]", "mode prove", "", "[engines]", "abc pdr", "", "[script]"]
    sby += script
    sby += ["", "[files]"] + [str(work / name) for name in designs] + [str(harness)]
    (work / "proof.sby").write_text("\n".join(sby) + "\n")
    status = run(["sby", "-f", "proof.sby"], work / "sby.log", work, 1200)
    log = (work / "sby.log").read_text()
    if status is None:
        return "undecided", "sby timed out after 1200 s"
    if "DONE (PASS" in log:
        return ("holds" if case.get("single") else "equivalent"), "proved for every cycle (abc pdr)"
    if "DONE (FAIL" in log:
        failed = [line[line.index("Assert failed"):].split(" (_witness_")[0]
                  for line in log.splitlines() if "Assert failed" in line]
        trace = sorted(work.glob("proof/engine_*/trace*.vcd"))
        where = failed[0].strip() if failed else "an assertion failed"
        path = trace[0] if trace else work / "proof"
        return ("fails" if case.get("single") else "not equivalent"), f"{where}, counterexample {path}"
    return "undecided", f"sby ended without a verdict, see {work / 'sby.log'}"


def pipeline(case, work):
    """Register counts from each data input to the outputs, and loops."""
    files = [str(ROOT / name) for name in case["rtl"]]
    if "patch" in case:
        files = apply_patch(case["patch"], case["rtl"], work)
    script = [
        read_command(files, case["top"]),
        f"hierarchy -top {case['top']}",
        "proc", "flatten", "memory -nomap", "memory_map", "opt -full", "opt_dff -sat", "opt -full", "opt_clean",
        "write_json netlist.json",
    ]
    (work / "pipeline.ys").write_text("\n".join(script) + "\n")
    status = run(["yosys", "-q", "-l", "pipeline.log", "-s", "pipeline.ys"], work / "pipeline.out", work, 600)
    if status != 0:
        return "undecided", f"yosys ended with status {status}, see {work / 'pipeline.log'}"
    module = json.loads((work / "netlist.json").read_text())["modules"][case["top"]]

    # Bit graph: combinational cells join every input bit to every output
    # bit, flip-flops add one register from D to Q.
    # A flip-flop with an enable holds its data for any number of cycles,
    # so a path through one has no fixed register count.
    edges = {}
    held = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        pins = cell["connections"]
        if cell["type"] in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"):
            inputs = [("D", 1)] + [(pin, 1) for pin in ("EN", "SRST", "ARST") if pin in pins]
            for pin, weight in inputs:
                for source in pins[pin]:
                    for target in pins["Q"]:
                        edges.setdefault(source, []).append((target, weight))
            if "EN" in pins:
                for bit in pins["D"]:
                    held[bit] = cell.get("attributes", {}).get("src", name)
            continue
        if "dff" in cell["type"] or "latch" in cell["type"] or "mem" in cell["type"]:
            return "undecided", f"cell type {cell['type']} is not handled"
        sources = [bit for pin, bits in pins.items() if directions.get(pin) == "input" for bit in bits]
        targets = [bit for pin, bits in pins.items() if directions.get(pin) == "output" for bit in bits]
        for source in sources:
            for target in targets:
                edges.setdefault(source, []).append((target, 0))

    outputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                outputs.setdefault(bit, name)

    found = {}
    limit = 16
    for name, expected in case["latency"].items():
        start = module["ports"][name]["bits"]
        seen = set()
        frontier = {(bit, 0) for bit in start}
        while frontier:
            nxt = set()
            for bit, depth in frontier:
                if (bit, depth) in seen:
                    continue
                seen.add((bit, depth))
                if bit in outputs:
                    found.setdefault(name, set()).add((outputs[bit], depth))
                if bit in held:
                    return "fails", f"{name} reaches a register with an enable, counterexample {held[bit]}"
                for target, weight in edges.get(bit, []):
                    if depth + weight > limit:
                        return "fails", (f"{name} reaches a register loop (over {limit} registers), "
                                         f"counterexample {bit} in {work / 'netlist.json'}")
                    nxt.add((target, depth + weight))
            frontier = nxt

    problems = []
    summary = []
    for name, expected in case["latency"].items():
        depths = sorted({depth for _, depth in found.get(name, set())})
        reached = sorted({output for output, _ in found.get(name, set())})
        summary.append(f"{name} to {'/'.join(reached)} through {depths} registers")
        if depths != [expected]:
            problems.append(f"{name} reaches the outputs through {depths} registers, expected [{expected}]")
    if problems:
        return "fails", "; ".join(problems)
    return "holds", "; ".join(summary) + ", no register loop or enable on the way"


METHODS = {"miter": miter, "prove": prove, "pipeline": pipeline}


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names; the surviving mutants by default")
    parser.add_argument("--out", default="build/equiv")
    args = parser.parse_args()

    names = args.cases or SURVIVORS
    unknown = [name for name in names if name not in CASES]
    if unknown:
        print(f"mutant equivalence: unknown case {', '.join(unknown)}")
        return 1

    failed = []
    for name in names:
        case = CASES[name]
        work = Path(args.out).resolve() / name
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        try:
            verdict, detail = METHODS[case["method"]](case, work)
        except (RuntimeError, OSError, KeyError, ValueError) as error:
            verdict, detail = "undecided", str(error)
        print(f"{name}: {verdict}, {detail}")
        for assumption in case["assumptions"]:
            print(f"  assumes {assumption}")
        if verdict not in ("equivalent", "holds"):
            failed.append(name)

    if failed:
        print(f"MUTANT EQUIVALENCE FAIL: {len(failed)} of {len(names)} cases not shown: {', '.join(failed)}")
        return 1
    print(f"MUTANT EQUIVALENCE PASS: {len(names)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
