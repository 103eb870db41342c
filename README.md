# Llanes-PSP

Llanes-PSP is the per-survivor phase-noise tracker of a 2x2 line-of-sight
MIMO microwave backhaul modem. Each radio has its own free-running
oscillator, and the block tracks the transmit-side and receive-side
phase offsets of the two streams with a 64-state trellis, run on eight
hardened engines (`psp_engine`, six SRAMs each) about a spine, in the
top `llanes_psp`. It is built in ASAP7 at 800 MHz with memory BIST and
scan. The specification is `doc/plan.rst`, the ports and registers are
in `doc/interface.rst`, the integration notes are in
`doc/integration.rst`, and the review findings are in
`doc/design_review.rst`.

<img src="runs/llanes_psp_small.png" alt="The clean build's top after its second ECO route (5_5_eco)" width="220">

## Status

Llanes-PSP is not signed off on its clean build, and release 1.0 is not
made. The engine was built from an empty build folder by `make` on the
committed scripts and ends **SIGNOFF PASS** (28 checks) at 8cd5a0d, at
the die-area goal. The top's clean build reached its final database and
GDS (stages from 66c558b and 581b558), but its final flow timing misses setup by 32.1 ps
at SS on port input paths (`in_valid` and `out_ready` into the skid
buffer and the collector), so its sign-off was not run. The cause is in
`runs/closure.rst` §6.5: the top's ECO aims the port registers at the
mean of the spine's registers, while the SDC's port reference, which
sign-off also picks, lands 92 ps later, and the hold cells of the first
ECO round took the remaining margin. The last top sign-off (run 5 on the
eco-6 layout, 0651a5f) is on the previous, larger engine outline and no
longer stands for this design. On the way, both top ECO rounds were made
to read their SDC once (OpenSTA crashed after a second read replaced
port delays with reference pins), and the engine gained a slew repair on
its extracted route.

The engine lands at 54.9% utilization on a die of 32,530 um2. That is
inside the die-area goal of 31,700 to 32,600 um2 and inside the project
check's band of one point about 54%, but 0.9 points over 54% rather than
within half a point. Its cells grew 12.5% from the scan netlist to the
routed engine, where the outline assumed the 10.2% measured on
rebuild-2, and at exactly 54% this cell area would need a die of about
33,000 um2, over the goal (`runs/closure.rst` §6.1).

## Targets and results

Every figure below comes from the clean build (clean-1) unless the row
says otherwise, and names the commit of its scripts and the run. Flow
figures come from the stage's own reports, sign-off figures from
`signoff run`. The SRAMs have only a typical timing view, so every
figure that includes them rests on that view with a 10% derate and is
an estimate.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Throughput per stream | at least 218 Msym/s | 300.0 Msym/s | 8cd5a0d, engine sign-off `bench` (workload) |
| Bench runs on RTL, both levels | all pass | engine 15 of 15 items; top 16 of 16 (`--only lock,design,bench,coverage`) | 8cd5a0d, engine `make signoff-engine`; top in CI (ci-4) |
| Mutants over all modules | at least 85% | engine 28 of 30 (93.3%), top 28 of 30 (93.3%) | 8cd5a0d, engine sign-off; top `make mutants-top` in CI (ci-4) |
| Mutants in control logic | at least 70% | engine 18 of 20 (90%), top 19 of 20 (95%) | as above |
| Coverage, lines and branches | 90% | engine 98.7% and 99.1%, top 99.1% and 99.1% | as above |
| No control output unknown after reset | none | none | 40dea41, `make xcheck` |
| State processors per engine | 3 to 6 | 4 | `runs/engine_synthesis.rst` |
| Engine cells after synthesis | at most 78,000 (1.5 times the 52,000 of the limits) | 63,517 | 24ad955, `make engine-synth` (clean-1) |
| Engine worst slack after placement, slow corner | -62 ps or better | +2.6 ps | 24ad955, `make engine-place` (clean-1) |
| Engine slack after global route | nearly met | setup -1.97 ps, hold +9.76 ps, no overflow | 24ad955, `make engine-grt` (clean-1) |
| Engine detailed routing, M1 to M6 | no marker | 0 markers (slew-1 route, 2,745 s) | 0d4c17b, `make engine-final` (slew-1) |
| Engine slack on the final database, extracted | met | setup +24.72 ps (SS), hold +4.41 ps (FF), 29 Vt swaps | 0d4c17b, `make engine-final` (slew-1) |
| Traceback loop slack, both test muxes in | met | setup +257.2 ps (SS), hold +227.2 ps (FF) | 66c558b scripts on the slew-1 engine, `make sram-paths` (`runs/sram_paths.txt`) |
| At most one test mux between an SRAM pin and its flop | 1 | 1 on every pin group (2 on the traceback loop, as planned) | slew-1 engine, `flow/check_test_muxes.py` |
| Engine utilization | 54% | 54.9% (check band 53 to 55%) | slew-1 engine, `flow/check_floorplan.py --final`; sign-off 54.88% |
| Engine die area (goal) | 31,700 to 32,600 um2 | 32,530 um2 (164.592 x 197.640 um, aspect 1.2008) | 8cd5a0d, engine sign-off `goals` |
| SLVT share, engine | at most 28% | 4.5% (3,281 of 73,636 cells) | slew-1 engine, `flow/check_floorplan.py --final` |
| Scan chains, engine | at most 300 flops | 26 chains of 283 to 284 | slew-1 engine, `flow/check_floorplan.py --final` |
| Scan shift through every chain, engine | all pass | 26 of 26 on the final netlist | 66c558b, `make scan-sim-engine` |
| Engine port registers at the mean arrival | within 62.5 ps | 225 of 225, largest offset 54.1 ps (SS) | 8cd5a0d, `make clock-report` (engine groups) |
| Engine static IR drop | 0.5% | 0.318% VDD, 0.287% VSS | 8cd5a0d, engine sign-off `ir` |
| Engine sign-off, three modes | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed (setup +24.7 ps, hold +4.4 ps, 0 drc), twice | 8cd5a0d, `make signoff` (signoff-clean-engine); 99b3dbd, `make signoff-engine SIGNOFF_FLAGS=--record` (`runs/signoff.csv`) |
| CI time | 20 minutes | 889 s at 8 threads beside the engine's sign-off (ci-5); 936 s (ci-3); 1,497 s at niceness 19 beside the top's route (ci-4) | 51cf008, 6f26c15 and 8cd5a0d, `.ci/run` on a clean clone |
| Top flow, clean build | routed with no marker, timing met | final: setup -32.1 ps (SS, TNS -356.7 ps), hold +38.0 ps (SS) and +16.9 ps (FF); both ECO routes end with 0 markers; first round 2,570 Vt swaps and 1,669 delay cells, second round 81 swaps, 90 delay cells, 120 slew buffers | stages from 66c558b (first ECO round) and 581b558 (second round on), `make top-final top-gds` |
| Top sign-off, three modes | SIGNOFF PASS | not run on the clean build (setup missed in the flow); run 5 on the eco-6 layout (0651a5f) is superseded | - |

## Size

The first estimate of the plan is given beside the measured counts.
The engine is 2.4 times that estimate, because the estimate did not
size the arithmetic of the state processors. `P` is 4: `P = 3` would
save about 11,000 cells an engine, but its 218.2 Msym/s per stream lies
0.1% above the required 218 Msym/s and its trellis words would have to
be gathered over SRAM words (`runs/engine_synthesis.rst`). Nothing was
added or removed to meet the estimate.

| Level | First estimate | Synthesized | Placed, final |
|---|---|---|---|
| Engine (`psp_engine`) | 26,000 | 63,517 | 73,636 cells with taps, 10,069 um2 (slew-1) |
| Spine (`llanes_psp` own logic) | 14,000 | 10,664 | 13,542 cells and 9,448 taps after placement (clean-1) |
| Whole block | about 222,000 | 518,800 | not counted on the clean build's final top |

## Known weaknesses

- Tracking range (review S3). A block whose residual phase starts more
  than about 2 degrees from a hypothesis can lock falsely. The `workload`
  run, whose random walk passes 2.5 degrees at block 9, reports 149
  decision errors on stream A and 69 on stream B against the transmitted
  symbols (engine sign-off `bench`, 8cd5a0d).
- Mutants shown equivalent rather than caught. `make mutant-equiv`
  proves the slicer bound (top survivor 3), the ACS `final_step` and the
  metric-file reset enable (engine survivor 99) equivalent to the RTL
  under the assumptions it prints, and APB `served_q` equivalent while
  `apb_psel` and `apb_penable` drop after a transfer. A held access,
  which `doc/interface.rst` allows, tells that mutant apart, and the
  `reset_apb` run checks it.
- Mutants caught only by a project check. The collar bypass fold (engine
  29, top 2), the bypass gate enable (engine 106, top 109) and the
  read-data test-mux input (engine 0) survive the sign-off bench and are
  caught by `make capture-check`.
- Every timing figure that includes an SRAM rests on the SRAMs'
  typical-only view with a 10% derate, and every power and IR figure on
  their stated power, so they are estimates.
- One scan link inside the engine
  (`u_core.u_metric_file.g_bank[0].g_group[0].state_q[85]/SI`) keeps
  +4.41 ps of hold at FF, under the 8 ps that the engine keeps for flat
  timing at the top. Flat timing of the clean build has not yet run.
- The top's ECO rounds edit the clock tree under the clocks alone and
  read the SDC once, after the edits, because OpenSTA crashes some time
  after a port delay with a reference pin is replaced.
- The top's ECO aims its port registers at the mean of the spine's
  registers, not at the port reference that the SDC and sign-off pick,
  and the top misses setup by 32.1 ps at SS on its clean build
  (`runs/closure.rst` §6.5).

## Hand-off

`make views` builds the hand-off views of both levels into
`build/views/` with a manifest: GDS, LEF, Liberty at the slow, typical
and fast corners (each written in a session of its own, from an SDC
without `set_driving_cell`), the final netlist, SPEF at each corner and
the SDC of each mode. The engine's views were built from the slew-1
engine. The top's views need the clean build's final top.

| Exit criterion | Shown by | State |
|---|---|---|
| Sign-off passes for the engine and the top in all three modes | `make signoff` | engine **SIGNOFF PASS** (8cd5a0d); top not run, its flow misses setup by 32.1 ps |
| Full MBIST on the netlist, correct status per macro | sign-off `gatesim` runs `mbist` and `mbist_fault` on the synthesized and final netlists (engine, 24 of 24 items); `make sram-map-check` runs one `mbist_fault` per SRAM on the RTL | engine passes; each of the 48 SRAMs flags its own bit and no other |
| Functional SRAM paths meet timing with the test logic in place | `runs/sram_paths.txt` (`make sram-paths`) | every pin group of both macro kinds met, traceback loop first |
| Hand-over list | `make views` (manifest), `doc/integration.rst`, `doc/sram_bist_map.rst` (`make sram-map`), `doc/scan_chains.rst` (`make scan-map`) | engine views built; top views, the port-slack tables and the chain map wait for the clean build's top |

## Building

The flow is Yosys and OpenROAD Tcl, one script per stage in `flow/`,
driven by make, with every checkpoint in `build/`.

| Command | Result |
|---|---|
| `make engine-synth` | engine netlist `build/psp_engine/1_synth.v` |
| `make engine-place` | placed engine `build/psp_engine/3_place.odb`, with scan chains |
| `make engine-cts`, `engine-grt`, `engine-route`, `engine-eco`, `engine-final` | the engine's clock tree, global and detailed routing, slew repair on the extracted route with a second detailed route, hold ECO, fill, netlist, DEF and SPEF |
| `make top-final`, `top-gds`, `engine-gds` | the top's clock tree, routing and fill, and the GDS of both levels |
| `make signoff` | both levels to GDS, `signoff run` on each (the engine's beside the top's flow), the project's own checks, then the hand-off views; the clean build runs `make signoff THREADS=10 SIGNOFF_ENGINE_JOBS=4 SIGNOFF_TOP_JOBS=12 SIGNOFF_FLAGS=--record` |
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
