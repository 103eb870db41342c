# Llanes-PSP

Llanes-PSP is the per-survivor phase-noise tracker of a 2x2 line-of-sight
MIMO microwave backhaul modem. Each radio has its own free-running
oscillator, and the block tracks the transmit-side and receive-side
phase offsets of the two streams with a 64-state trellis, run on eight
hardened engines (`psp_engine`, six SRAMs each) about a spine, in the
top `llanes_psp`. It is built in ASAP7 at 800 MHz with memory BIST and
scan. The specification is `doc/plan.rst`, the ports and registers are
in `doc/interface.rst`, and the review findings are in
`doc/design_review.rst`.

![Placed engine](runs/psp_engine_place.png)

The design is **not signed off**. Both levels are placed; clock tree,
routing and the full sign-off run are the next work. Open items stand in
`signoff/pending`.

## Targets and results

The table below compares each target with the latest measured figure.
Every figure names the commit whose checkout produced it and the run
(a make target or a sign-off run with its `--only` groups).

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Throughput per stream | at least 218 Msym/s | 300.0 Msym/s | 32c7111, `signoff run --only lock,design,bench` (workload) |
| Bench runs on RTL, both levels | all pass | 11 of 11 at each level | 32c7111, `signoff run --only lock,design,bench` |
| Mutants over all modules | 85% caught | 83.3% (25 of 30), open | 32c7111, `signoff run --only mutants` |
| Mutants in control logic | 70% caught | passed | 32c7111, `signoff run --only mutants` |
| State processors per engine | 3 to 6 | 4 | `runs/engine_synthesis.rst` |
| Engine cells after synthesis | 26,000 planned, 78,000 at most | 63,611 | 7be4285, `make engine-synth` |
| Engine worst slack after placement, slow corner | -62 ps or better | -4.1 ps | 12920d5, `make engine-place` |
| Traceback loop slack, both test muxes in | met | +274.1 ps | 12920d5, `make engine-place` |
| Engine utilization | 54% | 51.1% before the clock tree | 12920d5, `make engine-place` |
| Engine outline, height / width | 1.19 to 1.21 | 1.2000 (167.4 x 200.9 um) | 12920d5, `make engine-floorplan` |
| SLVT share, engine | at most 28% | 3.9% | 12920d5, `make engine-place` |
| SLVT share, spine | at most 28% | 8.9% | 12920d5, `make top-place` |
| Scan chains, engine | at most 300 flops | 26 chains of 282 to 283 | 12920d5, `make engine-place` |
| Scan chains, spine | at most 300 flops | 9 of 299 to 300 (clk), 1 of 63 (pclk) | 12920d5, `make top-place` |
| Channels between engine rows | at most 12 um | 2.256 um | 12920d5, `make top-floorplan` |
| Top worst slack after placement, functional paths | met | +142.3 ps | 12920d5, `make top-place` |
| Top worst slack after placement, all paths | met | -2,623.8 ps (from `scan_en` and `test_mode`), open | 12920d5, `make top-place` |
| Decisions against transmitted symbols, in range | at most 1 in 1,000 | 0 in 288 pairs | 32c7111, bench run `truth` |
| Static IR drop | 0.5% engine, 2.5% top | not run | |
| Sign-off at both levels, three modes | SIGNOFF PASS | not run | |

Every figure before the clock tree uses ideal clocks and placement
parasitics. The SRAMs have only a typical timing view, so every figure
that includes them rests on that view with a 10% derate.

## Building

The flow is Yosys and OpenROAD Tcl, one script per stage in `flow/`,
driven by make, with every checkpoint in `build/`.

| Command | Result |
|---|---|
| `make engine-synth` | engine netlist `build/psp_engine/1_synth.v` |
| `make engine-place` | placed engine `build/psp_engine/3_place.odb`, with scan chains |
| `make top-synth` | spine netlist `build/llanes_psp/1_synth.v` |
| `make bench` | the testbench on the RTL through the sign-off command, both levels |
| `make model-test` | the reference model's own tests |
| `make ci` | what CI runs (`.ci/run`) |

The tools needed are Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3 with NumPy and pytest, KLayout, the ASAP7
platform of OpenROAD-flow-scripts (`PLATFORM_DIR`), and the `signoff`
command, which is the project's sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the SRAM models |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors and check inputs written by the project |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, power grid, scan and placement scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interfaces, review |
| `runs/` | run table, run records and layout pictures |
