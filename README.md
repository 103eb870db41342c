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

<img src="runs/llanes_psp_small.png" alt="Release 1.1's top after its second ECO route (5_5_eco, signoff-clean-12-eco)" width="220">

## Status

Release 1.1 adds a phase search to every block (review S3). A block now
searches 64 test phases per stream over its eight warm-up pairs, seeds
the fine estimates of all 64 states, and then runs its 64 steps, so it
acquires from any phase where release 1.0 locked falsely beyond about 2
degrees. A block takes 1,157 cycles, and the block sustains 265.5 Msym/s
per stream where 1.0 gave 300 (specification, sections 2.3.1, 2.6 and
4.6; `runs/tracking_study.rst`).

Release 1.1 also mends three RTL defects of 3abebfd in 0cbc77c, each
with a test that fails on the old RTL (`runs/rtl_mends.rst`): the even
bypass bits of every SRAM collar now fold the chip enable's test-mux
output, so scan observes `func_ce`; the MBIST fail flags load with
MBIST_DONE and have no reset, so a read after `rst_n` alone returns the
failed run's result or 0; and each block holds one TC through its steps,
and each engine takes only values that CFG held, so `presetn` alone in
traffic leaves every block at the old TC or at 4 (specification, section
3.2).

Both levels are signed off. signoff-clean-12 built both levels with
`make signoff` on a clean clone of 75b348d from an empty build folder:
the engine ended **SIGNOFF PASS**, and the top failed `slack` on one
hold endpoint (-8.8 ps at FF), because the second ECO round had timed a
net that its slew repair split with the net's old load
(`runs/closure.rst` §9.6). c7e876f times that round's hold again in a
session of its own. `make signoff` at c7e876f in the same build folder
(signoff-clean-12-eco) rebuilt the top from that stage on, since no
other stage's inputs differ between the two commits, and exited 0 in
6,191 s: **SIGNOFF PASS** at both levels (engine 28 checks, top 29),
every project check passing, and the views built
(`runs/signoff-clean-12-eco.txt`). `signoff run --release` then passed
at both levels (section Release).

Open items, each listed as a weakness below:

- The decision-error limit of one in 1,000 pairs is missed by the
  full-scale `workload`, `sweep` and `walk` cases (5 and 0 errors in
  1,152 pairs, 49 and 19 in 768, 114 and 121 in 768), because a
  full-scale corner point rotated by more than about 1.9 degrees is
  clipped at the 12-bit input and misdecided, whatever the phase
  estimate. The cases whose points stay inside the input range have no
  error. The miss is listed in `signoff/pending` and `make
  decision-check` reports it.
- The phase search costs 133 cycles a block, so the rate is 265.5
  Msym/s per stream against the 300 of the requirements, above the 218
  that the limits hold (review P1).

Release 1.0 is commit 750e89e. Its `make signoff` (signoff-clean-6)
ended **SIGNOFF PASS** at both levels with every project check passing,
and `signoff run --release` passed at both levels (section Release).

## Targets and results

### Release 1.1

Sign-off figures and project checks come from signoff-clean-12-eco
(`make signoff` at c7e876f, `runs/signoff-clean-12-eco.txt`). The
engine's databases and its sign-off inputs are those of
signoff-clean-12 (75b348d, built from an empty folder), whose stages
have the same inputs at c7e876f; its flow figures come from that run's
stage reports. Decision errors come from `make decision-check`. The
SRAMs have only a typical timing view, so every figure that includes
them rests on that view with a 10% derate and is an estimate.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Throughput per stream | at least 218 Msym/s | 265.5 Msym/s (`workload`, one block per 1,157 cycles an engine) | c7e876f, signoff-clean-12-eco, sign-off `bench`, both levels |
| Bench runs on RTL, both levels | all pass | engine 15 of 15 items, top 16 of 16, every case beat for beat against the model | c7e876f, signoff-clean-12-eco, sign-off `bench` |
| Bench runs on the synthesized and final netlists | all pass | engine 24 of 24, top 24 of 24 | c7e876f, signoff-clean-12-eco, sign-off `gatesim` |
| Coverage, lines and branches | 90% | engine 98.8% and 99.1%, top 99.2% and 99.3% | c7e876f, signoff-clean-12-eco, sign-off `coverage` |
| Mutants over all modules | at least 85% | engine 28 of 30 (93.3%), top 28 of 30 (93.3%) | c7e876f, signoff-clean-12-eco, sign-off `mutants` |
| Mutants in control logic | at least 70% | engine 18 of 20 (90%), top 19 of 20 (95%); the top's control survivor is caught by `make tc-filter-check` | c7e876f, signoff-clean-12-eco, sign-off `mutants` |
| Decision errors, tracking cases | at most 1 in 1,000 pairs a stream | `sweep_inner` 0 and 0, `walk_inner` 0 and 0 in 768; `workload` 5 and 0 in 1,152, `sweep` 49 and 19, `walk` 114 and 121 in 768 (listed misses, input clipping) | 9ced0df, `make decision-check` |
| Acquisition from random start phases, inner points, 40 dB | at most 1 in 1,000 pairs a stream | 0.066 and 0.087; one block in 5,556 picks a phase 2.25 to 5.18 degrees off on one stream | 028a115, tracking-study-3 (model) |
| No control output unknown after reset | none | none | c7e876f, signoff-clean-12-eco, `make xcheck` |
| Engine cells after synthesis | at most 78,000 | 63,022 | 75b348d, signoff-clean-12, sign-off `size` |
| Engine die (goal) | 31,700 to 32,600 um2 | 164.538 x 197.370 um, 32,475 um2, aspect 1.1995 | 75b348d, signoff-clean-12, sign-off `goals` |
| Engine worst slack after placement, slow corner | within 5% of the period (62.5 ps) | -4.0 ps, 53.0% utilization | 75b348d, signoff-clean-12 |
| Engine after global route, slow corner | nearly met before detailed routing | -11.89 ps, hold +10.00 ps, no overflow | 75b348d, signoff-clean-12 |
| Engine detailed routing, M1 to M6 | no marker | 0 markers, one detailed route (2,060 s) | 75b348d, signoff-clean-12 |
| Engine setup and hold, sign-off | met in every mode and corner | setup +12.8 ps (SS), hold +6.3 ps (FF) | c7e876f, signoff-clean-12-eco, engine sign-off `slack` |
| Engine clock slew at TT | at most 60 ps | 53.1 ps | c7e876f, signoff-clean-12-eco, sign-off `clocks` |
| Engine utilization | 54% (band 53 to 55%) | 54.7% | c7e876f, signoff-clean-12-eco, `make check-targets` |
| SLVT share | at most 28% | engine 3.9% (2,854 of 72,991 cells), spine 2.4% (502 of 21,148) | c7e876f, signoff-clean-12-eco, `make check-targets` |
| At most one test mux between an SRAM pin and its flop | 1 | 1 to flops, 2 between SRAM pins (the traceback loop, as planned), 1,346 pins | c7e876f, signoff-clean-12-eco, `make check-targets` |
| Scan chains | at most 300 flops | engine 26 chains of 288 to 289; top 208 through the engines, 9 of 299 to 300 (clk), 1 of 63 (pclk) | c7e876f, signoff-clean-12-eco, `make check-targets` |
| Scan shift through every chain | all pass | engine 26 of 26, top 218 of 218 on the final netlists | c7e876f, signoff-clean-12-eco, `make scan-sim-engine scan-sim-top` |
| Full MBIST, one fault per SRAM | each SRAM flags its own bit alone | 48 of 48 | c7e876f, signoff-clean-12-eco, `make sram-map-check` |
| SRAM collar capture in scan | all pass | WIDTH 64 and 128 pass | c7e876f, signoff-clean-12-eco, `make capture-check` |
| Engine power and IR drop | IR drop at most 0.5% | 48.7 mW, 0.31% VDD, 0.41% VSS | c7e876f, signoff-clean-12-eco, sign-off `power` and `ir` (estimate: typical-only SRAM view) |
| Top setup and hold, sign-off, three modes | met | setup +14.6 ps (SS, `out_ready` to `u_collector.out_data_q[33]`), hold +10.3 ps (FF, row 2's stage to row 3's), shift setup +729.8 ps (SS) | c7e876f, signoff-clean-12-eco, top sign-off `slack` |
| Top clock slew at TT, port registers at the mean arrival | slew at most 60 ps; within 62.5 ps | 40.6 ps; 13.7 ps (SS), 23.2 ps (TT), 27.9 ps (FF) over 283 port registers in func | c7e876f, signoff-clean-12-eco, top sign-off `clocks` |
| Top static IR drop, power | at most 2.5% | 2.104% VDD, 2.115% VSS; 396.4 mW | c7e876f, signoff-clean-12-eco, sign-off `ir` and `power` (estimate) |
| Top routing, M1 to M7, supply to M9 | no marker | routes and ECO routes 0 markers; sign-off routing, drc and lvs pass | c7e876f, signoff-clean-12-eco |
| Flat timing of both levels, four modes, both corners | met | all eight sessions pass: setup +12.8 ps (func, SS, inside an engine), +661.2 ps (shift and capture, SS); hold +8.0 ps (FF, inside `u_engine0`); no unclocked endpoint | c7e876f, signoff-clean-12-eco, `make flat-timing` |
| Engine sign-off, three modes | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed | c7e876f, signoff-clean-12-eco, `make signoff` |
| Top sign-off, three modes | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed (`levels` on the engine's run) | c7e876f, signoff-clean-12-eco, `make signoff` |
| CI time | 20 minutes | 898 s at 8 threads, 17 of 17 steps (912 s at 4 threads beside both release runs, ci-15 on 1a240db) | 9b92e43, ci-16 |

### Release 1.0

Every figure below comes from the clean build and names the commit of
its scripts and the run. Sign-off figures come from `signoff run` in
`make signoff` on 750e89e (signoff-clean-6); flow figures come from the
stage's own reports (clean-1 for the engine and the top up to its
route, clean-2 for the top's ECO rounds). The SRAMs have only a typical
timing view, so every figure that includes them rests on that view with
a 10% derate and is an estimate.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Throughput per stream | at least 218 Msym/s | 300.0 Msym/s | 750e89e, signoff-clean-6, sign-off `goals` and `bench` (workload), both levels |
| Bench runs on RTL, both levels | all pass | engine 15 of 15 items, top 16 of 16 | 750e89e, signoff-clean-6, sign-off `bench` |
| Bench runs on the synthesized and final netlists | all pass | engine 24 of 24, top 24 of 24 (`mbist` and `mbist_fault` among them) | 750e89e, signoff-clean-6, sign-off `gatesim` |
| Mutants over all modules | at least 85% | engine 28 of 30 (93.3%), top 28 of 30 (93.3%) | 750e89e, signoff-clean-6, sign-off `mutants` |
| Mutants in control logic | at least 70% | engine 18 of 20 (90%), top 19 of 20 (95%) | 750e89e, signoff-clean-6, sign-off `mutants` |
| Coverage, lines and branches | 90% | engine 98.7% and 99.1%, top 99.1% and 99.1% | 750e89e, signoff-clean-6, sign-off `coverage` |
| No control output unknown after reset | none | none | 750e89e, signoff-clean-6, `make xcheck` |
| State processors per engine | 3 to 6 | 4 | `runs/engine_synthesis.rst` |
| Engine cells after synthesis | at most 78,000 (1.5 times the 52,000 of the limits) | 63,517 | 24ad955, `make engine-synth` (clean-1) |
| Engine worst slack after placement, slow corner | -62 ps or better | +2.6 ps | 24ad955, `make engine-place` (clean-1) |
| Engine slack after global route | nearly met | setup -1.97 ps, hold +9.76 ps, no overflow | 24ad955, `make engine-grt` (clean-1) |
| Engine detailed routing, M1 to M6 | no marker | 0 markers (slew-1 route, 2,745 s) | 0d4c17b, `make engine-final` (slew-1) |
| Engine slack on the final database, extracted | met | setup +24.72 ps (SS), hold +4.41 ps (FF), 29 Vt swaps | 0d4c17b, `make engine-final` (slew-1) |
| Traceback loop slack, both test muxes in | met | setup +257.2 ps (SS), hold +227.2 ps (FF) | 66c558b scripts on the slew-1 engine, `make sram-paths` (`runs/sram_paths.txt`) |
| At most one test mux between an SRAM pin and its flop | 1 | 1 on every pin group (2 on the traceback loop, as planned), 1,346 pins | 750e89e, signoff-clean-6, `make check-targets` |
| Engine utilization | 54% | 54.9% (check band 53 to 55%) | 750e89e, signoff-clean-6, `make check-targets`; sign-off 54.88% |
| Engine die area (goal) | 31,700 to 32,600 um2 | 32,530 um2 (164.592 x 197.640 um, aspect 1.2008) | 750e89e, signoff-clean-6, engine sign-off `goals` |
| SLVT share | at most 28% | engine 4.5% (3,281 of 73,636 cells), spine 2.0% (439 of 21,915) | 750e89e, signoff-clean-6, `make check-targets` |
| Scan chains | at most 300 flops | engine 26 chains of 283 to 284; top 208 through the engines, 9 of 299 to 300 (clk), 1 of 63 (pclk) | 750e89e, signoff-clean-6, `make check-targets` |
| Scan shift through every chain | all pass | engine 26 of 26, top 218 of 218 on the final netlists | 750e89e, signoff-clean-6, `make scan-sim-engine scan-sim-top` |
| Port registers at the mean arrival | within 62.5 ps | engine 54.1 ps (SS); top 19.5 ps (SS), 27.4 ps (TT), 31.2 ps (FF), 283 port registers in func | 750e89e, signoff-clean-6, `make clock-report`; top sign-off `clocks` |
| Static IR drop | engine 0.5%, top 2.5% | engine 0.318% VDD, 0.287% VSS; top 2.051% VDD, 2.139% VSS, fed at the 2,160 bump points | 750e89e, signoff-clean-6, sign-off `ir` |
| Top routing, M1 to M7, supply to M9 | no marker | ECO routes 0 and 0 markers; sign-off routing, drc and lvs pass | 33662fc (clean-2), `make top-final`; 750e89e, signoff-clean-6, sign-off |
| Top slack, sign-off, three modes | met | setup +24.2 ps (SS, `out_ready` to `u_collector.out_data_q[54]`), hold +15.2 ps (FF, `scan_in[213]` to a chain head), shift setup +596.2 ps (SS) | 750e89e, signoff-clean-6, top sign-off `slack` |
| Flat timing of both levels, four modes, both corners | met | all eight sessions pass: setup +24.2 ps (func, SS), +596.2 ps (shift and capture, SS); hold +1.9 ps (FF); no unclocked endpoint | 750e89e, signoff-clean-6, `make flat-timing` |
| Engine sign-off, three modes | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed (setup +24.7 ps, hold +4.4 ps, 0 drc) | 750e89e, signoff-clean-6, `make signoff` |
| Top sign-off, three modes | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed (`levels` on the engine's run) | 750e89e, signoff-clean-6, `make signoff` |
| CI time | 20 minutes | 855 s at 8 threads, 14 passed (ci-8); 1,259 s at 4 threads beside the top's sign-off (ci-6) | 2ff21e9 and 71f39e1, `.ci/run` on a clean clone with an empty `HOME` |

## Size

The first estimate of the plan is given beside the measured counts.
The engine is 2.4 times that estimate, because the estimate did not
size the arithmetic of the state processors. `P` is 4: `P = 3` would
save about 11,000 cells an engine, but with the phase search it gives
193.3 Msym/s per stream, under the required 218 Msym/s, and its trellis
words would have to be gathered over SRAM words
(`runs/engine_synthesis.rst`). Nothing was added or removed to meet the
estimate. The counts below are release 1.0's. Release 1.1's engine
synthesizes to 63,022 cells (75b348d, signoff-clean-12) and ends with
72,991 cells; its spine ends with 21,148 (signoff-clean-12-eco, `make
check-targets`, fill and taps aside).

| Level | First estimate | Synthesized | Placed, final |
|---|---|---|---|
| Engine (`psp_engine`) | 26,000 | 63,517 | 73,636 cells and 4,851 taps, 10,069 um2 (slew-1) |
| Spine (`llanes_psp` own logic) | 14,000 | 10,664 | 21,915 cells and 9,448 taps (clean-2 top; 13,542 after placement) |
| Whole block | about 222,000 | 518,800 | 611,003 cells (8 x 73,636 + 21,915) and 48,256 taps, with 48 SRAMs |

The final counts leave fill and taps out of the cells and were read from
the final databases of clean-1's engine and clean-2's top.

## Known weaknesses

- Tracking range and input clipping (review S3). Release 1.1's phase
  search removes the false lock of 1.0, whose `workload` run read 149 and
  69 decision errors (signoff-clean-6). Full-scale corner points rotated
  by more than about 1.9 degrees from a quarter turn are still clipped at
  the 12-bit input and misdecided, so `workload`, `sweep` and `walk` miss
  one error in 1,000 pairs (Status). One more integer bit at the front
  end's output would remove the clipping. The input format is left as
  specified.
- Throughput. The search takes 133 cycles a block, and the rate falls
  from 300 to 265.5 Msym/s per stream (review P1). `P = 3` would now give
  193.3 Msym/s and is no longer an option. A search unit of its own per
  engine would keep 300 Msym/s at an estimated 6,000 to 9,000 more cells
  an engine, over the die-area goal.
- Ties in the search. The search distance is 0 for slicer errors under
  16 LSB, so test phases can tie, and the first state visited wins
  (review P2). The cases keep the figures of a 9-bit distance in the
  model.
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
  caught by `make capture-check`. The inverted TC agreement in the ACS core
  survives the top's sign-off bench, because RTL simulation of the block
  never delivers a mixed TC, and is caught by `make tc-filter-check`,
  which drives the core alone.
- MBIST_BUSY and MBIST_DONE cross to `pclk` through separate
  synchronizer bits, so at the end of a run one read can see both 0 or
  both 1.
- The metric file's scan links cross clock gates at nearly every link,
  which costs about 3,000 hold cells an engine (`runs/closure.rst`
  §9.2).
- Every timing figure that includes an SRAM rests on the SRAMs'
  typical-only view with a 10% derate, and every power and IR figure on
  their stated power, so they are estimates.
- Hold margins are small. The engine's sign-off reads +6.3 ps at FF
  (`scan_in[3]` to `u_capture.in_data_q[80]/SI`), and its flow leaves one
  endpoint at +7.43 ps, under the 8 ps that the engine keeps for flat
  timing. Flat timing of both levels reads +8.0 ps at FF inside
  `u_engine0`, and the top's sign-off +10.3 ps at FF between row 2's
  and row 3's stages. Each row's stage is clocked at its engines' mean
  arrival, so the paths from one row's stage to the next cross up to
  175 ps of clock skew at FF and rest on long chains of hold cells; the
  miss of signoff-clean-12 was such a path (`runs/closure.rst` §9.5 and
  §9.6). The clock report puts the registers of row 0's and row 2's
  stages up to 81.2 and 76.6 ps from their engines' mean arrival at SS,
  over the 62.5 ps that it borrows from sign-off's port rule. Row 0's
  stage holds six of the nine spine chain heads, whose clocks the second
  ECO round moved 42 to 78 ps later; the spread was not traced register
  by register.
- The first ECO round (`flow/top_eco.tcl`) times the nets that its slew
  repair splits with their old extracted load, as the second round did
  in signoff-clean-12, so its hold repair is sized on that view. The
  second round extracts the first round's route, and its hold is timed
  again in a session of its own (c7e876f), so the error does not reach
  the layout.
- The engine's repairs before routing aim 20% under the slew limit,
  but on flowfix-1 one net of 32 loads read 303.0 ps on the extracted
  route against 89.6 ps on its global-route estimate. The margin
  therefore does not bound the extracted slew. The ECO stage swaps the
  driver of a pin over 320 ps at SS to a faster flavour (one pin at
  320.04 ps on signoff-clean-9), and the ECO and final stages stop on any
  pin still over (`runs/closure.rst` §7.3 and §8.2). A pin that a swap
  cannot bring under the limit stops the build.
- The top's ECO rounds edit the clock tree under the clocks alone and
  read the SDC once, after the edits, because OpenSTA crashes some time
  after a port delay with a reference pin is replaced.
- Every input-to-register path at the top loses about a tenth of the
  clock insertion, 55 to 60 ps at SS, to the 5% OCV derate. The launch
  takes the port reference's late arrival and the capture register its
  early one, and the timer gives no reconvergence credit between a
  reference pin's clock path and the capture path. The paths from
  `in_valid` and `out_ready` keep +24.2 ps at SS after it
  (`runs/closure.rst` §6.5).

## Hand-off

`make views` builds the hand-off views of both levels into
`build/views/` with a manifest: GDS, LEF, Liberty at the slow, typical
and fast corners (each written in a session of its own, from an SDC
without `set_driving_cell`), the final netlist, SPEF at each corner and
the SDC of each mode. `make signoff` built them in signoff-clean-12-eco
from the final databases of both levels, and `make views` wrote the
manifest again at 1a240db, which differs from c7e876f only in records
under `runs/`, so that it names a clean checkout. None of them is
committed.

| Exit criterion | Shown by | State |
|---|---|---|
| Sign-off passes for the engine and the top in all three modes | `make signoff` (signoff-clean-12-eco, c7e876f) | **SIGNOFF PASS** at both levels, 28 and 29 checks |
| Full MBIST on the netlist, correct status per macro | sign-off `gatesim` runs `mbist` and `mbist_fault` on the synthesized and final netlists of both levels, and `mbist_fault_reset` at the top (24 of 24 items each); `make sram-map-check` runs one `mbist_fault` per SRAM | passes; each of the 48 SRAMs flags its own bit and no other (signoff-clean-12-eco) |
| Functional SRAM paths meet timing with the test logic in place | `runs/sram_paths.txt` (`make sram-paths`, on the slew-1 engine's extraction, release 1.0) | every pin group of both macro kinds met, traceback loop first; not run on release 1.1's engine |
| Hand-over list | `make views` (`build/views/manifest.tsv`), `doc/integration.rst` (`make integration-tables`), `doc/sram_bist_map.rst` (`make sram-map`), `doc/scan_chains.rst` (`make scan-map`) | views of signoff-clean-12-eco; `doc/integration.rst` and `doc/scan_chains.rst` generated from that run at 303ce10; `make sram-map` there left `doc/sram_bist_map.rst` unchanged |

## Release

Release 1.1 is built by commit c7e876f: its `make signoff`
(signoff-clean-12-eco, on the build folder of signoff-clean-12) gives
the figures of the table above. The commits after c7e876f change only
records, generated documents and this README. `signoff run --release`
passed on that build at both levels, with every figure within its
tolerance (2%) of `runs/signoff.csv`:

| Run | Command | Verdict |
|---|---|---|
| release-engine-3 | `signoff run signoff/psp_engine.toml --release -j 3` | **SIGNOFF PASS**, 29 passed |
| release-top-2 | `signoff run signoff/llanes_psp.toml --release -j 8` | **SIGNOFF PASS**, 30 passed |

The verdict lines are in `runs/release-1.1.txt`. The hand-off views are
those of section Hand-off. `signoff/pending` holds one row,
`decision-errors` (input clipping), which names a project check and no
sign-off check; the known weaknesses above stay with the release.

What changed from 1.0: the phase search (throughput 300 to 265.5 Msym/s
per stream, `workload` decision errors 149 and 69 to 5 and 0), the three
RTL mends, the TC filter in each engine's ACS core, the engine's CTS
leaf clusters and setup swaps, and the top's fresh hold session. Engine
setup and hold at sign-off moved from +24.7 and +4.4 ps to +12.8 and
+6.3 ps, the top's from +24.2 and +15.2 ps to +14.6 and +10.3 ps, top
power from 398.3 to 396.4 mW, and flat hold from +1.9 to +8.0 ps.

Release 1.0 is commit 750e89e, the commit of the clean `make signoff`
(signoff-clean-6) whose figures section Release 1.0 gives. Release 1.0
stays buildable from its commit. `signoff run --release` passed on that
build at both levels:

| Run | Command | Verdict |
|---|---|---|
| release-engine-2 | `signoff run signoff/psp_engine.toml --release -j 3` | **SIGNOFF PASS**, 29 passed |
| release-top-1 | `signoff run signoff/llanes_psp.toml --release -j 14` | **SIGNOFF PASS**, 30 passed |

The verdict lines are in `runs/release-1.0.txt`. Nothing was pending in
`signoff/pending` at release 1.0.

## Building

The flow is Yosys and OpenROAD Tcl, one script per stage in `flow/`,
driven by make, with every checkpoint in `build/`.

| Command | Result |
|---|---|
| `make engine-synth` | engine netlist `build/psp_engine/1_synth.v` |
| `make engine-place` | placed engine `build/psp_engine/3_place.odb`, with scan chains |
| `make engine-cts`, `engine-grt`, `engine-route`, `engine-eco`, `engine-final` | the engine's clock tree, global and detailed routing (one detailed route, with repairs before routing that aim 20% under the slew limit), hold ECO by Vt swaps on the extracted route, fill, netlist, DEF and SPEF; the ECO and final stages stop on any pin over 320 ps at SS |
| `make top-final`, `top-gds`, `engine-gds` | the top's clock tree, routing, two ECO rounds with their routes (the second round's hold timed again in a session of its own before its route), setup swaps on the extracted route, fill, and the GDS of both levels |
| `make signoff` | both levels to GDS, `signoff run` on each (the engine's beside the top's flow), the project's own checks, then the hand-off views; the project's checks run four at a time (`SIGNOFF_SCRIPT_JOBS`); the top's sign-off starts once the engine's has ended; release 1.1's build ran `make signoff SIGNOFF_ENGINE_JOBS=14 SIGNOFF_TOP_JOBS=12 SIGNOFF_FLAGS=--record` from an empty build folder at 75b348d (signoff-clean-12), then `make signoff SIGNOFF_ENGINE_JOBS=6 SIGNOFF_TOP_JOBS=14 SIGNOFF_FLAGS=--record` at c7e876f in the same folder (signoff-clean-12-eco); the stages' thread counts are pinned in the flow and in their stamps (engine 12, top 10), and the job counts set only how many sign-off tools run at once |
| `make xcheck`, `scan-sim-engine`, `scan-sim-top`, `flat-timing`, `clock-report`, `check-targets`, `sram-map-check` | the project's own checks, each with a `test-` target that feeds it bad inputs |
| `make views` | GDS, LEF, Liberty and SPEF at three corners, netlist and mode SDCs of both levels in `build/views/`, with `manifest.tsv` |
| `make sram-map`, `scan-map`, `integration-tables` | the generated `doc/sram_bist_map.rst`, `doc/scan_chains.rst` and the measured tables of `doc/integration.rst` |
| `make sram-paths` | slack at each SRAM pin group of the engine and the traceback loop, as a table for `runs/` |
| `make top-synth` | spine netlist `build/llanes_psp/1_synth.v` |
| `make bench` | the testbench on the RTL through the sign-off command, both levels |
| `make model-test` | the reference model's own tests |
| `make ci` | what CI runs (`.ci/run`) |

Every flow stage runs at the thread count that the Makefile fixes for
its level, 12 for the engine and 10 for the top, because detailed routing
gives a different route at another count. `THREADS` sets only the views
and the checks. The count is part of each stage's stamp, so a build at
another count (`ENGINE_THREADS=6` on the command line) is a build of its
own and rebuilds every stage.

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
