.. ==========================================================================
.. top_routing.rst : top-level clock tree and routing runs
.. ==========================================================================

==========================
Top Clock Tree and Routing
==========================

1. Runs
=======

The top ran ``make top-cts`` and ``make top-grt`` at 4 threads. The
engine's views came from a database after its clock tree (a placed
engine's view has an unbuffered 1.8 pF clock pin, and balancing the
trunk against it asked for 2.2 ns of delay). The second run used views
of the engine's global-route database on the frozen RTL
(``ENGINE_VIEW_DB=build/psp_engine/5_1_grt.odb``), with placement
parasitics, so its boundary figures are estimates until the routed
engine's views replace them.

2. Clock tree (cts-1)
=====================

The ``clk`` trunk runs up the spine axis with a stop every 100 um. Each
row has one tap for its two engines and one for its row stage, and a
chain of delay cells ahead of the row-stage tap places the stage at its
engines' pin arrival plus the engine's mean register arrival (taken from
the view's clock-tree arcs). The ``scan_en`` and ``test_mode`` nets were
rebuilt as a trunk to the engines and a tree of 146 buffers over the
spine's 2,761 scan enables. On the first run, with the trial engine's
views, the arrivals at the slow corner were:

==========  ======================  =====================
Row         Engine clock pins (ps)  Row stage (ps)
==========  ======================  =====================
0           222                     585
1           372                     720
2           524                     869
3           669                     1,014
==========  ======================  =====================

Each row stage lies within 18 ps of its target. The trunk loses about
150 ps a row, so the north rows are clocked up to 1 ns after the root,
and most of the 3,950 hold buffers of the stage sit on scan links and
up-the-spine paths between rows. A faster trunk would cut both.

3. Global route (grt-1, grt-2)
==============================

Both runs ended without overflow, with M3 the busiest layer at 20%. The
only setup misses are on ``scan_out`` and the engines' ``test_mode``
pins. The flow's constraints time those at the functional period, while
the engine's view gives ``test_mode`` a 672 ps setup arc because the
engine's own constraints leave the static input no outside budget.
Sign-off holds both inputs constant in every mode.

=======  ===============  =================  ============  ==============  ========
Run      Setup slow (ps)  Setup TNS (ns)     Setup fast    Hold slow/fast  Overflow
=======  ===============  =================  ============  ==============  ========
grt-1    -189.0           -1.19              +237.3        +17.3 / +9.9    0
grt-2    -102.6           -0.43              +202.0        +19.9 / +9.9    0
=======  ===============  =================  ============  ==============  ========

4. Detailed route (route-1)
===========================

The first detailed route stopped at 24 GB, killed for lack of memory,
20% into its first pass with 1,296 markers, and a second try at 2
threads was stopped at 18.6 GB and growing. The router holds every
supply cut of the die, and the grid joined the M1 and M2 rails along
their whole length (6.9 M V1 cuts) with full arrays at the strap
crossings (2.75 M cuts on V6 to V8). The grid now joins the rails every
1.08 um and the straps with small arrays:

==========  ============  ============
Cut layer   Before        After
==========  ============  ============
V1          6,901,497     232,194
V6          338,800       48,400
V7          860,244       46,816
V8          1,554,476     126,896
==========  ============  ============

On a scratch copy with the new grid, 20% of the first pass took 6 min at
7.3 GB (24.1 GB before) and left the same 1,296 markers, so the grid was
the cause of the memory.

5. Detailed route (route-2)
===========================

Commit 9c178c3, on the global route of grt-2 (the engine's views from
its global route), 6 threads. The route ended with no marker after six
passes in 4,111 s, at a peak of 12.4 GB:

==========  ==========  ===============
Pass        Markers     Time (min)
==========  ==========  ===============
0           5,672       25.1
1           1,188       28.3
2           982         7.3
3           30          3.4
4           1           0.8
5           0           0.2
==========  ==========  ===============

539,485 um of signal wire, 192,244 vias; 58% of the wire is on M3.

6. Timing of the routed top, and the hold ECO (eco-1, eco-2)
============================================================

The first fill of the routed top stopped with DPL-0050 (no filler for the
RVT rows); ``flow/top_final.tcl`` now fills with all three flavours. With
the fill in place, the top timed with extracted parasitics read back per
corner, and the engine's global-route views, gave a fast-corner hold
miss of -39.6 ps on the engines' ``in_valid`` pins (the functional setup
misses are on ``scan_out``, which this flow SDC times at the functional
period). The static IR estimate of OpenROAD, with the engines counted by
their SRAMs alone, read 6.10% on VDD and 6.00% on VSS, against the top's
2.5% share.

The first ECO run (eco-1) timed the database after ``extract_parasitics``
alone, which leaves every net unannotated in this OpenROAD: it read
-127 ps of hold and put 7,933 delay cells in, and was stopped once the
missing annotation was seen. The ECO stage now reads the SPEF back for
each corner, and stops on any unannotated driver but two named kinds:
the APB write-data inputs that no register reads (bits 4 to 31) and the
trunk's delay chains, whose abutting cells leave some pins out of the
extracted nets.

eco-2, with the views of the final engine: 190 endpoints under the 10 ps
margin, -16.49 ps at worst. 209 Vt swaps left 43 endpoints under the
margin, and 56 delay cells (HB1 to HB4) brought the worst to +10.01 ps
with the new nets unannotated. The top then lost every signal wire and
is routed again whole from its guides (``flow/top_eco_route.tcl``),
since the router reads kept wires back with violations
(``engine_routing.rst``, eco-3).

7. ECO route, final top and GDS (eco-2, final-1)
================================================

The ECO's detailed route ran at 6 threads beside the engine's sign-off
runs, and ended with no marker after seven passes in 4,820 s at a peak
of 11.6 GB (first pass 5,529 markers; the last five cleared in a
stubborn-tiles pass). The final stage fills the spine with the three
flavours' fillers (2,187,873 instances), gives the bus ports plain
names and renames the nets that the clock-tree script had named after
their buffers (Yosys refuses a netlist in which a cell and a net share a
name, which stopped sign-off's equivalence check in a first top run).
Timing of the final top, with the final engine's views and the SPEF read
back per corner (``flow/top_final_timing.tcl``):

::

   slow   max  worst    -112.6 ps   (scan_out and test_mode, at the functional period in the flow SDC)
   slow   min  worst      17.2 ps
   fast   max  worst     174.8 ps
   fast   min  worst       5.5 ps

The GDS merges the top's DEF with the kit's cells and the engine's GDS
(361,821 vias in the DEF and the GDS, 70 s). The routed top is pictured
in ``llanes_psp_route.png`` (``make top-image``, before fill).

The top's clock tree, global route and first detailed route were built
on the views of the engine's global-route database (grt-2, route-2); the
ECO and final stages read the views of the final engine. Since the views
changed after the top's clock tree was built, ``make`` would build the
top again from its clock tree with the final views; that rebuild has not
run.

8. Rebuild on a new machine (place-3, cts-3, grt-3, route-3)
============================================================

The build folder was lost with its machine, so both levels were built
again from their commits. To overlap the two levels, the top ran
``make top-grt ENGINE_VIEW_DB=build/psp_engine/5_1_grt.odb`` at 4
threads once the engine's global route existed, then its detailed route
by hand (``ROUTE_STEP=detailed flow/top_route.tcl`` at 6 threads) while
the engine's detailed route went on. The ECO and final stages read the
final engine's views, as in eco-2. A plain ``make`` builds the top on
the final engine's views from its floorplan on, so its results can
differ from the ones below.

This run carries the two changes of f4b8ca1 against the open sign-off
items ``clocks`` and ``slack``. The stitch traded five chain ends off
the stage flops of rows 1 to 3 for south or row 0 flops, and every
spine chain now ends behind an AND gate with ``test_mode``:

::

   chain  length  first flop                              last flop
   214    299     g_row[0].u_stage.up_out_req_q[0]        g_row[0].u_stage.up_in_start_q[2]
   215    300     g_row[0].u_stage.up_in_valid_q[4]       g_row[0].u_stage.up_out_req_q[6]
   216    300     g_row[0].u_stage.up_in_start_q[6]       g_row[0].u_stage.up_in_valid_q[6]

The tree's arrivals at the slow corner (``reports/4_cts_clock.txt``)
put the south strip at 601.5 ps and row 0's stage at 605.6 ps, against
750.2, 913.5 and 1,058.1 ps for the stages of rows 1 to 3, which is
why no port register may sit on those stages.

The stage figures are below. The flow's SDC leaves ``test_mode`` free,
so its setup figures include paths from ``test_mode`` into the engines
and through the new scan gates to ``scan_out``, which sign-off's modes
hold constant.

=========  ==========  ===============  =============  ==========  ========
Stage      Time (s)    Slow setup (ps)  Slow hold      Fast hold   Overflow
=========  ==========  ===============  =============  ==========  ========
place-3    94          +172.9 (func.)   -1.5           not run     --
cts-3      591         -228.6           +11.2          +9.8        --
grt-3      465         -97.0            +11.6          +9.7        0
route-3    4,039       not timed        not timed      not timed   0
=========  ==========  ===============  =============  ==========  ========

The detailed route took seven passes (5,930 markers after the first,
then 1,178, 975, 51, 3, 3 and 0) at a peak of 11.6 GB, with no antenna
violation.

9. ECO, final top and sign-off (eco-3, final-2, signoff-2)
==========================================================

The ECO (``flow/top_eco.tcl`` by hand, 8 threads, 254 s) swapped in the
final engine abstract, timed the routed top with its extracted SPEF and
repaired it in the order below. Its report
(``reports/5_3_eco.rpt``) reads:

======================================  =====================  ==============  ==============
Step                                    Slow setup (ps)        Slow hold (ps)  Fast hold (ps)
======================================  =====================  ==============  ==============
routed, extracted                       -145.07                -0.30           -17.11
3 clock-leaf and 2 port buffers,        -158.15                -0.30           -17.11
417 slew buffers on 262 nets
1,678 Vt swaps (349 endpoints left)     not valid (see eco-2)  +25.71          -11.15
463 delay cells                         not valid              +26.09          +20.01
======================================  =====================  ==============  ==============

The setup figures are the flow SDC's, which leaves ``test_mode`` free,
so they are paths from ``test_mode`` into the engines and through the
scan gates. Figures after the first row have the new nets unannotated.
The ECO's detailed route (10 threads) ended with no marker after eight
passes (6,214 markers after the first) in 2,436 s at a peak of 13.1 GB.
The final stage placed 2,183,874 fillers and renamed 48 nets apart from
their instances, and the GDS was written with the engine's GDS.

The final timing in the flow SDC (``reports/6_final_summary.txt``)
reads -51.7 ps of slow hold and -90.0 ps of fast hold on ``out_data``
against the output budget's reference, where the ECO had left +20 ps
with estimated new nets. Sign-off's own timing of the same layout,
with the sign-off SDCs, reads +21.0 ps of output hold on
``out_data[32]`` at FF in func, and the difference between the two
was not traced in this run.

10. Second rebuild on a new machine (route-4, eco-4, final-3, signoff-3)
========================================================================

The build folder was lost with its machine again. The top was built on
a478487, whose one change for the top is in the flow SDC: ``scan_in[217]``
and ``scan_out[217]``, the ports of the pclk chain, are now timed against
pclk as well as clk, as sign-off times them in func and mbist. The flat
timing of the f4b8ca1 layout had read -0.9 ps of hold at FF from
``scan_in[217]`` to ``u_apb_regs.paddr_q[6]/SI``, a path that the flow
had timed only against clk. On this top's clock tree the path reads
+8.1 ps at FF with placement parasitics, the same with the fast corner
alone loaded as with both loaded.

As in route-3, ``make top-route ENGINE_VIEW_DB=build/psp_engine/5_1_grt.odb``
(5 threads) ran on the engine's global-route views beside the engine's
detailed route, and the ECO, its route and the final stage ran by hand
(``/tmp`` script, commands as in ``flow/top.mk``) on the views of the
final engine (rebuild-2):

=========  ==========  ===============  =============  ==========  ========
Stage      Time (s)    Slow setup (ps)  Slow hold      Fast hold   Overflow
=========  ==========  ===============  =============  ==========  ========
place-4    68          -2,840.9         -1.0           not run     --
cts-4      461         -224.8           +15.5          +9.4        --
grt-4      615         -156.9           +23.6          +9.8        0
route-4    4,313       not timed        not timed      not timed   0
=========  ==========  ===============  =============  ==========  ========

The setup figures are the flow SDC's, with ``test_mode`` free: the paths
run from ``test_mode`` into the engines and through the scan gates to
``scan_out``, which sign-off's modes hold constant. The detailed route
took eight passes (5,879 markers after the first, then 1,135, 935, 35,
4, 3, 3 and 0) at 5 threads and a peak of 11.6 GB. The tree put the
south strip at 601.0 ps and row 0's stage at 607.8 ps (slow), and the
stitch again traded five chain ends off the late row stages.

The ECO (8 threads, 202 s) read:

======================================  ===============  ==============  ==============
Step                                    Slow setup (ps)  Slow hold (ps)  Fast hold (ps)
======================================  ===============  ==============  ==============
routed, extracted                       -220.28          +18.55          -14.93
1 clock-leaf and 1 port buffer,         -116.53          -44.57          -76.75
515 slew buffers on 323 nets
1,794 Vt swaps (509 endpoints left)     -116.59          -22.97          -74.02
630 delay cells                         -116.59          +27.67          +20.01
======================================  ===============  ==============  ==============

Figures after the first row have the new nets unannotated. The ECO's
detailed route (12 threads) ended with no marker after five passes
(5,707, 1,284, 956, 30 and 0) in 1,987 s at a peak of 13.3 GB. The final
stage placed 2,181,842 fillers and renamed 680 bus ports and 46 nets
apart from their instances, and the GDS was written with the engine's
GDS. The flow's final timing (``reports/6_final_timing.rpt``) reads fast
hold +15.8 ps and slow hold +15.9 ps; its setup misses are the
``test_mode`` paths above. The -90 ps of fast hold on ``out_data`` that
the f4b8ca1 layout's final timing showed does not appear on this
layout; its cause was not traced.

Sign-off run 3 (``signoff run signoff/llanes_psp.toml -j 11 --record``)
started on this layout at 06:38 and reported every check but ir before
the machine's out-of-memory killer stopped it at 4,762 s, in ir, with
two flat-timing sessions of 9 GB each and the engine's run 6 beside it.
It wrote no verdict and no ``runs/signoff.csv`` figures. What it
reported:

* Passed: lock, size, design, equiv, structure, bench (16 items), rtl,
  coverage, gatesim (24), placement, mutants, crossings, macros, lvs,
  parasitics, corners, power, grid, drc (698 windows), exceptions,
  constrained, sdc.
* slack: all items of func, mbist and shift at every corner passed; the
  one failed item is the pending row of the -0.9 ps hold miss, now
  removed. The pclk reference in the flow SDC closed that path.
* electrical (open): slew over 0.32 ns at 18 pins at SS, 5 at TT and 3
  at FF in each mode, worst ``wire1816/A`` 0.458 ns, against 81 pins on
  fd71c4f.
* clocks (open): port-register skew 73.3 ps at SS in func (65 of 283
  port registers over 62.5 ps, earliest ``u_collector.read_pointer[2]``),
  64.7 ps at TT and 67.3 ps at SS in mbist, against 212.6 ps on fd71c4f.
  Clock slew now passes.
* routing (failed, now pending): 6 shorts on M6 between the top grid's
  supply and the obstructions of ``u_engine4`` to ``u_engine7``, at
  x 5.7 to 5.9 um and 248.7 to 248.9 um, y 622.6 to 628.4 um. There the
  top's M5 straps in the 2.256 um channel between engine rows 2 and 3
  run from y 622.4 to 628.5 um, into both engines' outlines, and join the
  top's M6 straps that lie over the engines. The top's grid repeats the
  engine's own strap pattern, which the engine no longer has on M5 since
  9991860; no routing result of an earlier top layout is on record. Keeping the
  channel's M5 and its vias inside the channel is a change of
  ``flow/top_pdn.tcl``, which rebuilds the top from its grid, and was not
  made in this run.

The project's clock report (``make clock-report`` on the two sign-off
extractions, ``runs/clock-2_report.txt``) explains the skew: at SS the
spine's 275 port registers lie within 22 ps of each other (496.0 to
518.1 ps), but the mean of every spine clk register, which sign-off
takes as the reference, is 569.4 ps, lifted by the stages of rows 1 to
3. Rows 0 to 2 have their stage within 62.5 ps of their engines' mean
port-register arrival; row 3's stage comes 91.6 ps before its engines'
mean at SS (116.7 ps at worst), 81.9 ps at TT and 63.5 ps at FF, a miss
of the plan's rule for the trunk. The engines alone keep their port
registers within 13.6 ps of their mean at every corner.

11. Grid out of the engine columns, clock rebalancing on the route (route-5, eco-5)
===================================================================================

Commits 9c0e07b, 3067c7b and 738bb76, built with ``make top-place``,
``make top-route`` (12 threads) and ``make top-eco`` on the signed-off
rebuild-2 engine's final views.

Grid (``flow/top_pdn.tcl``). The six M6 shorts of signoff-3 lay where
pdngen had left core straps on M5 and M6 in the 2.256 um channel
between engine rows 2 and 3. The top's M6 straps at y 622.833 and
628.233 um ran across the whole die, 1.6 um inside ``u_engine4``/``5``
and 1.5 um inside ``u_engine6``/``7``, and M5 stubs from y 622.8 to 628.5 um
joined them; the straps in the channel between rows 1 and 2 also reached
the die's edges. The
stage now cuts every top supply wire below M7 back out of the engine
columns (the engines' x range from the lowest engine up to the die's
top), with the vias below V6, the V6 cuts on the straps cut back, and
the pins that pdngen drew where those straps met the die's edge. It
checks that no such shape is left, other than the V6 cuts of the
engine grid on the engines' own M6 pins, and stops otherwise: with
``TOP_PDN_TRIM=0`` it stopped on 1,224 shapes; with the trim, 256 wires
were cut back and 990 vias and pin shapes removed, and both supplies
stayed connected (PSM-0040).

Rebuild. Placement as before; clock tree 344 s; global route 327 s,
0 overflow, hold +9.8 ps (fast), setup -146.5 ps only on ``test_mode``
into the engines, which the flow SDC times at the functional period;
detailed route 1,714 s at 12 threads, 0 markers, 13.2 GB peak.

Clocks on the routed tree (``flow/top_eco.tcl``,
``reports/5_2_eco_clock.txt``). On the extracted route, at the slow
corner's late arrival:

======  ==============  ==========  ===========  ========  ============
Row     Engine pins     Target      Stage        Buffers   Stage after
======  ==============  ==========  ===========  ========  ============
0       206.5           539.2       551.9        0         551.9
1       334.0           666.8       662.7        0         662.7
2       430.0           762.7       694.5        4         768.2
3       577.8           910.7       733.2        12        868.6
======  ==============  ==========  ===========  ========  ============

The target is the engines' pin arrival plus 332.7 ps, the midpoint of
the final engine view's clock tree path arcs. Row 3 stopped at the cap
of 12 delay buffers, 42 ps short. The 275 port registers sat on 45 leaf
nets at a mean of 526.1 ps against 587.6 ps for all 2,707 clk
registers; each leaf's port registers now hang on a BUFx8 of their own
with two to four BUFx2 ahead of it. The estimate after the move reads
a mean of 594.4 ps for all registers, 593.5 ps for the port registers,
and 12.0 ps as the largest offset, with 163 clock buffers in all. New
nets were unannotated in that estimate, and sign-off has not judged it.

A second ``repair_design`` round on global-route parasitics, meant for
the slew misses of signoff-3, stopped with RSZ-0074 (a global route
reaching one of ``_04548_``'s two pins); the stage now only reports slew
on those parasitics: one pin over 320 ps, the first delay buffer ahead
of row 3's stage tap (379.6 ps).

ECO. The ECO also added 438 slew buffers on 277 nets, one clock leaf
and one port buffer, made 1,873 Vt swaps and added 839 delay cells. Its
estimate (new nets unannotated) after the clock moves read setup
-200.9 ps at SS (paths not listed) and hold down to -43.9 ps, which the
swaps and delay cells brought to +20.0 ps at FF and +41.2 ps at SS. The ECO route took 2,250 s at 12 threads, 7 passes, and ended
with 0 markers (13.8 GB peak).

Final timing of the flow (``top_final_timing.tcl``,
``reports/6_final_timing.rpt``, flow SDC, extracted, both corners) shows
that this layout is worse than eco-4 and is not a sign-off candidate:

* setup at SS -415.8 ps on ``test_mode`` into the engines (the flow SDC
  times it at the functional period; -250.5 ps on eco-4), and -88.2 ps
  at ``u_collector.out_data_q[59]`` and ``[39]``, a functional miss
  that eco-4 did not have; -124.7 ps on scan-enable pins of pclk
  registers (``u_apb_regs``), whose cause was not traced;
* hold at FF -99.8 ps at ``scan_out[217]`` and about -60 ps at ten
  ``out_data`` outputs (eco-4: +15.8 ps); hold at SS -17.3 ps;
* slew over 320 ps at 7 pins at SS (worst ``_10284_/B`` 395.8 ps).

The port-register move shifted the output registers against the port
budgets that the ECO's hold repair saw, and the collector's output
registers against the row stages that feed them; these paths were not
read before the run ended. The grid change stands on its own; the clock
move in ``flow/top_eco.tcl`` needs those paths timed before the next
ECO.

12. Sign-off reading of eco-5, and a second ECO round (signoff-4, eco-6)
========================================================================

Sign-off's timing, clocks and electrical checks ran alone on the eco-5
layout (signoff-4, ``--only timing,clocks,electrical``, 2,919 s). Slack
passed in every mode and corner (54 of 54 items), so the setup miss at
``u_collector.out_data_q`` and the output hold misses of §11 were the
flow's own. Its final timing had read the SDC before the parasitics,
and ``at_mean_arrival`` then chose ``g_row[2].u_stage.down_out_data_q[3]``
as the clk reference, 444.6 ps at FF against sign-off's mean of
357.9 ps. Read after the wires, the same SDC chooses
``u_skid_buffer.entry_data[0][43]``, as sign-off does, and the flow's
worst hold at FF reads +13.4 ps against sign-off's +13.0 ps.

Two items stayed open on eco-5. Slew was over 320 ps at 9 pins at SS,
all on nets of 90 to 170 um: engine scan outputs into the chain-end AND
gates (worst ``_10284_/B``, 395.8 ps), long repair wires on the spine,
and stage registers driving inverters far away. Port-register skew was
88.6 ps at SS in func (5 of 283 port registers over 62.5 ps). The five
are scan chain heads. In func and mbist the scan inputs keep budgets, so
sign-off counts each chain's first flop as a port register, while the
first round's cone trace, like the plan's port rule, leaves the scan
ports out. The earliest was ``u_collector.fifo[1][8]``, head of chain
211, at 477.4 ps against a mean of 566.0 ps.

The second round (``flow/top_eco_hold.tcl``, 46c3a10) times the routed
first round with every net extracted. It moves the eight clk chain heads
that ran early onto leaf buffers of their own, with BUFx2s ahead, to the
mean of all clk registers (``reports/5_4_eco.rpt``):

======  ===================================  ===========  ========  ===========
Chain   Head                                 Before (ps)  Buffers   After (ps)
======  ===================================  ===========  ========  ===========
208     u_skid_buffer.entry_data[1][12]      597.5        0         597.5
209     u_collector.fifo[0][16]              518.6        4         600.4
210     u_collector.fifo[4][9]               513.4        4         594.8
211     u_collector.fifo[1][8]               505.4        5         605.4
212     u_collector.fifo[8][8]               509.4        4         591.5
213     u_collector.fifo[10][0]              509.9        4         591.9
214     g_row[0].u_stage.up_out_req_q[0]     570.0        1         593.9
215     g_row[0].u_stage.up_in_valid_q[4]    556.4        2         602.3
216     g_row[0].u_stage.up_in_start_q[6]    538.7        3         601.4
======  ===================================  ===========  ========  ===========

The mean of the 2,707 clk registers was 600.0 ps (slow corner, late
arrival, new nets unannotated). The round then split 125 nets over 80%
of the slew limit with 165 buffers, made 43 Vt swaps and added 58 delay
cells, which left hold at +20.0 ps at FF by its own count. It turned
back 10 swaps that lowered the design's setup slack. Its session read
-749.0 ps of setup at SS after the swaps, which the written database,
timed again on global-route parasitics, did not show (-247.9 ps, on
``test_mode`` alone); the cause inside the session was not traced. The
ECO route took 2,206 s at 12 threads, 4 passes, 0 markers and a
13.7 GB peak.

eco-6 reuses eco-5's first round without running it again. The first
round's scripts changed in 46c3a10 by moving procedures into
``flow/hold_eco.tcl`` and by two additions that eco-5's run did not
have: output ports as hold endpoints, and the turn-back of swaps that
lower setup. Whether the turn-back would have changed any of its 1,873
swaps was not checked. A build from a clean checkout runs both rounds.

The flow's final timing of eco-6 (``reports/6_final_timing.rpt``, SDC
read after the wires) reads:

=======================  ====================  ====================
Figure                   eco-5                 eco-6
=======================  ====================  ====================
Setup, SS, functional    -88.2 ps              met
Setup, SS, flow only     -415.8 ps             -243.9 ps
Hold, FF                 -99.8 ps              +11.6 ps
Hold, SS                 -17.3 ps              +35.1 ps
Pins over 320 ps slew    9                     0
=======================  ====================  ====================

The flow-only setup misses are ``test_mode`` into the engines and
``scan_out[187]`` and ``[188]`` (-71.9 ps), which the flow SDC times at
the functional period and sign-off's modes hold or budget otherwise.

Sign-off of eco-6 (signoff-5, ``signoff run signoff/llanes_psp.toml
-j 12 --record`` on 0651a5f, 6,576 s, drc the last to finish) ended
SIGNOFF PASS with 29 checks passed, and the three pending rows of the
top were taken out before it. Its figures against eco-5's partial run:

===============================  ====================  ====================
Figure                           signoff-4 (eco-5)     signoff-5 (eco-6)
===============================  ====================  ====================
Setup, SS, func                  +69.3 ps              +64.4 ps
Hold, FF, func                   +13.0 ps              +11.6 ps
Pins over 320 ps slew, SS        9                     0 (worst 301.4 ps)
Port-register skew, SS, func     88.6 ps (5 over)      20.3 ps (0 over)
IR drop, VDD and VSS             not run               2.420% and 2.433%
DRC and routing violations       not run               0 and 0
===============================  ====================  ====================

The IR drop stands 0.07 points under the top's 2.5% share, with the
worst point at the engines of rows 2 and 3.

Mutant survivors. The top's draw caught 28 of 30 and 18 of 20, the
engine's 29 of 30 and 17 of 20, all above the bars. The survivors were
examined for a port-level test, and none was found:

* Collar bypass fold (top 2, engine 26) and bypass gate enable (top 104,
  engine 100). Both change the SRAM bypass only in test mode. Every
  engine carries the mutant, and nothing defines the capture-mode
  output, so no expected value exists. A capture-mode check that
  compared all eight engines with engine 0 passed on the design and
  missed mutant 26 for that reason, and was not kept.
* Slicer bound (top 3). ``value[0]`` inverted in ``value > 2111``
  gives the same result for every value, since 2112 is even.
* APB ``served_q`` (top 90). With a master that follows the protocol,
  the inverted next state equals the right one in the only cycle that
  reads it. It shows only when ``psel`` and ``penable`` stay high after
  a transfer, which ``doc/interface.rst`` does not define. A port-level
  APB protocol monitor was written and passed both benches but still
  missed the mutant; it has not run at gate level and was not added.
* Metric-file reset enable (engine 94) and ``final_step`` in the best
  state search (engine 109). The metric words loaded in reset are
  never read before every bank is written, and slot 0 of step 63
  forces the same best state either way.

These are reasoned from the RTL and from simulations of hand-made
copies of the mutants, not proved.
