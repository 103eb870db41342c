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

Both levels are routed to GDS at full size, and the sign-off command
passes both. The engine (rebuild-2 layout, 9991860) ended **SIGNOFF
PASS** in its run 6 with 28 checks passed. The top was rebuilt on
9c0e07b to 0651a5f with its grid out of the engine columns and an ECO
on the extracted route in two rounds, the second of which balances the
scan chain heads and repairs slew (route-5, eco-5, eco-6). Its run 5
(`signoff run signoff/llanes_psp.toml`, on 0651a5f) ended **SIGNOFF
PASS** with 29 checks passed, drc, lvs and ir (2.43% against 2.5%)
included (`runs/top_routing.rst` §12).

The project's own checks leave one target unmet. The final engine has
two test muxes between `u_reorder.u_macro/addr_in[4]` and its functional
flop, where the plan allows one (`signoff/pending`). The mutant checks
pass at both levels, but four engine survivors and four top survivors
have no catching test, for the reasons given in `runs/top_routing.rst`
§12.

Flat timing of both levels on the eco-6 top (`make flat-timing`, flat-3)
passes func, mbist, shift and capture at both corners (hold +8.1 ps at
worst, at the fast corner).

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
| Mutants over all modules | 26 of 30 | top 28 of 30 (93.3%), engine 29 of 30 (96.7%) | top: 0651a5f, sign-off run 5; engine: 9eef22e, `signoff run --only lock,design,bench,mutants,coverage` |
| Mutants in control logic | 14 of 20 | top 18 of 20, engine 17 of 20 | top: 0651a5f, sign-off run 5; engine: 9eef22e, same run |
| Coverage, lines and branches | 90% | top 99.1% and 99.1%, engine 98.7% and 99.1% | top: 0651a5f, sign-off run 5; engine: 9eef22e |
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
| SLVT share, spine | at most 28% | 7.0% (final top) | eco-6 layout (0651a5f), `make check-targets` |
| Scan chains, engine | at most 300 flops | 26 chains of 282 to 283 | 3e8b2ef, `make engine-place` |
| Scan chains, spine | at most 300 flops | 9 of 299 to 300 (clk), 1 of 63 (pclk), ends on south and row 0 flops | eco-6 layout (0651a5f), `make check-targets` |
| Scan shift through every chain | all pass | 26 of 26 engine, 218 of 218 top (final netlists) | rebuild-2 engine, `make scan-sim-engine`; eco-6 top (0651a5f), `verify/scan_shift.py` by hand as in `mk/scan.mk` (`runs/scan-3_summary.txt`) |
| Engine port registers within 30 ps of the mean arrival | all | 199 of 199 (329.5 to 349.8 ps against a mean of 343.1 ps, slow; at most 13.6 ps off at any corner) | rebuild-2 engine, `make clock-report` (`runs/clock-3_report.txt`) |
| Row stages at their engines' mean port-register arrival (R7) | within 62.5 ps | all four rows at every corner (largest register offset 52.4 ps, row 0 at FF); spine port registers within 30.7 ps of the mean | eco-6 top (0651a5f), `make clock-report` (`runs/clock-3_report.txt`) |
| Channels between engine rows | at most 12 um | 2.256 um | 12920d5, `make top-floorplan` |
| Static IR drop | 0.5% engine, 2.5% top | engine 0.232% VDD, 0.265% VSS; top 2.420% VDD, 2.433% VSS | engine: sign-off run 5 on the rebuild-2 layout (9991860); top: sign-off run 5 on the eco-6 layout (0651a5f) |
| Flat timing, three modes and capture | met | func and mbist: setup +16.9 ps, hold +23.1 ps (slow) and +8.1 ps (fast); shift and capture: setup +612.6 ps, hold +23.1 ps (slow); +857.8 ps and +8.1 ps (fast); all eight sessions PASS (`runs/flat-3_summary.txt`) | rebuild-2 engine and eco-6 top (0651a5f), `make flat-timing` on the sign-off runs' extractions (flat-3) |
| Sign-off at both levels, three modes | SIGNOFF PASS | engine: run 6, **SIGNOFF PASS**, 28 passed; top: run 5, **SIGNOFF PASS**, 29 passed (setup +64.4 ps at SS, hold +11.6 ps at FF, port-register skew 20.3 ps at SS, slew 301 ps at worst, 0 drc and routing violations) | engine: rebuild-2 layout (9991860); top: eco-6 layout (0651a5f), `signoff run` |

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
| `make signoff` | both levels to GDS, `signoff run` on each, the project's own checks, then the hand-off views |
| `make xcheck`, `scan-sim-engine`, `scan-sim-top`, `flat-timing`, `clock-report`, `check-targets`, `sram-map-check` | the project's own checks, each with a `test-` target that feeds it bad inputs |
| `make views` | GDS, LEF, Liberty and SPEF at three corners, netlist and mode SDCs of both levels in `build/views/`, with `manifest.tsv` |
| `make sram-map`, `scan-map`, `integration-tables` | the generated `doc/sram_bist_map.rst`, `doc/scan_chains.rst` and the measured tables of `doc/integration.rst` |
| `make sram-paths` | slack at each SRAM pin group of the engine and the traceback loop, as a table for `runs/` |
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
| `verify/` | the scan shift simulation, the generators of the hand-off maps and tables, and their checks |
| `mk/` | make targets for verification, own checks and sign-off |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interfaces, review, integration notes, SRAM and scan chain maps |
| `runs/` | run table, run records and layout pictures |
