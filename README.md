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

![Routed top](runs/llanes_psp_route.png)

The design as a whole is **not signed off**. Both levels are routed to GDS at full
size. The engine's grid now has its M5 straps phased to the SRAMs
(9991860), and on the layout that `make engine-final` builds from that
commit its sign-off run 5 (`signoff run signoff/psp_engine.toml`)
passed every check, ir included (0.23% on VDD and 0.26% on VSS against
the engine's 0.5% share); it ended SIGNOFF FAIL only on the pending row
of the old ir miss. With that row removed, run 6 of the same layout ends
**SIGNOFF PASS** for `psp_engine` (28 checks passed). The top's
sign-off run 3 on the a478487 layout reported every check but ir before
the machine's memory limit stopped it, so it has no verdict: slack in
all three modes, drc, lvs, structure, crossings, macros, equiv, bench,
gatesim and mutants passed, and three items were open: electrical (slew
over 0.32 ns at 18 pins), clocks (port-register skew 73.3 ps against
62.5 ps) and routing (6 shorts between the top grid and four engines'
M6 obstructions). The top was then rebuilt from its grid on 9c0e07b to
738bb76 (route-5, eco-5): the grid below M7 no longer enters the engine
columns, and the ECO on the extracted route delays the port registers'
clock leaves and the row stage taps. That layout has not yet been
through sign-off, so the three items stay pending (`signoff/pending`).
Its flow final timing is worse than the a478487 top's: a functional
setup miss of -88.2 ps at the collector's output registers and hold
misses at the outputs down to -99.8 ps at the fast corner, which came
with the clock move (`runs/top_routing.rst` §11). The a478487 top stays
the reference for the figures below.
Flat timing of both levels on the a478487 top (`make flat-timing`, flat-2) passes
func, mbist, shift and capture at both corners (hold +2.2 ps at worst). Open items stand in `signoff/pending`
(`runs/top_routing.rst`, `runs/engine_routing.rst`).

The RTL is frozen at commit `3e8b2ef`. From there on, an RTL change needs
a reason from a report, a review or a failing test, given in its commit
message. One such change has been made: f4b8ca1 gates every `scan_out`
bit with `test_mode`, for the top's sign-off slack report.

## Targets and results

The table below compares each target with the latest measured figure.
Every figure names the commit whose checkout produced it and the run
(a make target or a sign-off run with its `--only` groups). Flow figures
come from the stage's own reports, not from sign-off.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Throughput per stream | at least 218 Msym/s | 300.0 Msym/s | 3e8b2ef, `signoff run --only lock,design,bench` (workload) |
| Bench runs on RTL, both levels | all pass | 15 of 15 items (engine), 16 of 16 (top) | 9eef22e, `signoff run --only lock,design,bench,mutants,coverage` at each level |
| Mutants over all modules | 26 of 30 | top 27 of 30 (90%), engine 29 of 30 (96.7%) | 9eef22e, same runs |
| Mutants in control logic | 14 of 20 | top 18 of 20, engine 17 of 20 | 9eef22e, same runs |
| Coverage, lines and branches | 90% | top 99.1% and 99.1%, engine 98.7% and 99.1% | 9eef22e, same runs |
| No control output unknown after reset | none | none (4 outputs, 1,747 clk and 216 pclk cycles) | 3e8b2ef, `make xcheck` |
| State processors per engine | 3 to 6 | 4 | `runs/engine_synthesis.rst` |
| Engine cells after synthesis | 52,000 in the limits, at most 1.5 times that (78,000) | 63,134 | 3e8b2ef, `make engine-synth` |
| Engine worst slack after placement, slow corner | -62 ps or better | +2.0 ps | 3e8b2ef, `make engine-place` |
| Engine worst setup slack after global route | met | -0.07 ps | 9991860, `make engine-grt` (rebuild-2) |
| Engine worst hold slack after global route | met | -16.1 ps (for the ECO) | 9991860, `make engine-grt` (rebuild-2) |
| Engine detailed routing, M1 to M6 | no marker | 0 markers after 7 passes | 9991860, `make engine-final` (rebuild-2) |
| Engine slack on the final database, extracted | met | setup +16.57 ps, hold +8.07 ps (30 Vt swaps, no routing change) | 9991860, `make engine-final` (rebuild-2); sign-off run 5 slack 54 of 54 items |
| Traceback loop slack, both test muxes in | met | +274.1 ps at placement | 12920d5, `make engine-place` |
| At most one test mux between an SRAM pin and its flop | 1 | 2 on u_reorder.u_macro/addr_in[4] (final engine), open | rebuild-2 engine (9991860), `make check-targets` |
| Engine utilization | 54% | 52.3% after global route (no taps or fill) | 3e8b2ef, `make engine-grt` |
| Engine outline, height / width | 1.19 to 1.21 | 1.2000 (167.4 x 200.9 um) | 3e8b2ef, `make engine-floorplan` |
| SLVT share, engine | at most 28% | 4.1% (final engine) | 9991860 layout (rebuild-2), `make check-targets` |
| SLVT share, spine | at most 28% | 7.3% (final top) | a478487 layout (route-4 and eco-4), `make check-targets` |
| Scan chains, engine | at most 300 flops | 26 chains of 282 to 283 | 3e8b2ef, `make engine-place` |
| Scan chains, spine | at most 300 flops | 9 of 299 to 300 (clk), 1 of 63 (pclk), ends on south and row 0 flops | a478487 layout, `make check-targets` |
| Scan shift through every chain | all pass | 26 of 26 engine, 218 of 218 top (final netlists) | rebuild-2 engine, `make scan-sim-engine`; a478487 top, `verify/scan_shift.py` by hand as in `mk/scan.mk` |
| Engine port registers within 30 ps of the mean arrival | all | 199 of 199 (329.5 to 349.8 ps against a mean of 343.1 ps, slow; at most 13.6 ps off at any corner) | rebuild-2 engine, `make clock-report` (`runs/clock-2_report.txt`) |
| Channels between engine rows | at most 12 um | 2.256 um | 12920d5, `make top-floorplan` |
| Static IR drop | 0.5% engine, 2.5% top | engine 0.232% VDD, 0.265% VSS; top not judged on a478487 (its sign-off run was stopped in ir by the machine's memory limit; passed on fd71c4f) | engine: sign-off run 5 on the rebuild-2 layout (9991860); top: sign-off run 3 on the a478487 layout |
| Flat timing, three modes and capture | met | func and mbist: setup +16.9 ps, hold +2.2 ps (slow) and +8.1 ps (fast); shift setup +604.3 ps, hold +2.2 ps (slow); fast +845.2 ps and +8.1 ps; capture as shift; all eight sessions PASS (`runs/flat-2_summary.txt`) | rebuild-2 engine and a478487 top, `make flat-timing` on the sign-off runs' extractions (flat-2) |
| Sign-off at both levels, three modes | SIGNOFF PASS | engine: run 5 passed every check, ir included, and ended SIGNOFF FAIL only on the stale ir pending row (removed); run 6 on the same layout: **SIGNOFF PASS**, 28 passed. Top: run 3 (a478487 layout) reported every check but ir and was stopped by the memory limit before its verdict; open electrical and clocks, routing failed (6 shorts, now pending). The top rebuilt on 738bb76 (route-5, eco-5) has not been through sign-off | `signoff run` on both levels |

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
| `make engine-cts`, `engine-grt`, `engine-route`, `engine-eco`, `engine-final` | the engine's clock tree, global and detailed routing, hold ECO, fill, netlist, DEF and SPEF |
| `make top-final`, `top-gds`, `engine-gds` | the top's clock tree, routing and fill, and the GDS of both levels |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `make xcheck`, `scan-sim-engine`, `scan-sim-top`, `flat-timing`, `clock-report`, `check-targets` | the project's own checks, each with a `test-` target that feeds it bad inputs |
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
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and check scripts |
| `verify/` | the scan shift simulation and the chain map generator |
| `mk/` | make targets for verification, own checks and sign-off |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interfaces, review |
| `runs/` | run table, run records and layout pictures |
