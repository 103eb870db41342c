.. ==========================================================================
.. closure.rst : engine at 54%, flow consistency and the clean build
.. ==========================================================================

=====================================
Closure Runs and the Clean Build
=====================================

1. Test muxes in the collars
============================

``make check-targets`` on the rebuild-2 engine found two test muxes on
the path from a functional flop to ``u_reorder.u_macro/addr_in[4]``,
where one is allowed::

   FAIL: u_reorder.u_macro/addr_in[4] has 2 test muxes on a path to a
   functional flop: _087937_ (INVx1_ASAP7_75t_L, A) / place13669
   (BUFx2_ASAP7_75t_L, A) / _087936_ (NOR2x1_ASAP7_75t_L, B) test /
   _087935_ (OA21x2_ASAP7_75t_L, B) / _087934_ (OA21x2_ASAP7_75t_L, A1)
   test / place14781 (BUFx2_ASAP7_75t_L, A)

Synthesis had folded the reorder address logic into the collar's
address mux and split it into an OA21 taking ``bist_active`` ahead of a
functional OA21 and a NOR2 taking the inverse after it. The same cells
and the count of 2 are in every database of that build from global
placement on (``3_1_place_gp``, ``3_2_place_scan``, ``3_place``,
``4_cts``, ``5_2_route``), so the placed count of 1 recorded earlier
came from the netlist of another commit, which no longer exists.

Each collar mux bit is now one kit cell, an ``AOI22xp5`` instantiated
in ``rtl/psp_test_mux.sv`` (bf0e626), so that synthesis cannot fold
functional logic into it. The SRAM-side muxes take inverted inputs and
the read mux gives an inverted output, and the logic around them
absorbs the inversions. The synthesized engine has 35 um2 more cell
area than before (8,390.7 against 8,355.8 um2 in Liberty area), partly
because 28 bypass flops that synthesis had merged now stay apart, since
their D inputs come from distinct cells. ``check_test_muxes.py`` on the
synthesized engine (floorplan database) finds one test mux on every
path.

2. Engine outline
=================

The floorplan assumed 15% growth of cell area from the scan netlist to
the routed engine, and rebuild-2 measured 10.2% (9,033 to 9,952 um2,
taps included), so that engine came out at 52.7% utilization on a die
of 33,627 um2. The core is now sized for the measured growth, its
height is set in rows instead of 2.16 um steps, and the north SRAMs sit
on the nearest M4 track step under the core's north edge. At 54.0% the
die came to 164.970 x 197.910 um (32,649 um2), over the goal of 32,600
um2, because of the 35 um2 of test-mux cells, so the core is sized for
54.2%:

====================================  ==================  ==================
Figure                                rebuild-2           clean-1
====================================  ==================  ==================
Die (um)                              167.400 x 200.880   164.592 x 197.640
Die area (um2)                        33,627              32,530
Aspect                                1.2000              1.2008
Core area (um2)                       32,480              31,401
Utilization, placed                   50.7%               52.7%
Worst setup slack, placed             +2.0 ps             +2.6 ps
====================================  ==================  ==================

The M5 strap phase is derived from the new SRAM positions in
``flow/pdn.tcl``, and every macro keeps a gap of 1.584 um to the
nearest strap pair outside its halo.

3. Test ports in the flow SDC (td-1)
====================================

The top's flow SDC timed ``test_mode``, ``scan_en`` and the scan ports
at the functional period with no outside delay. Placement repair strung
``scan_en`` over the spine, the placer's timing-driven trial repair
stopped with RSZ-2008, and the final flow timing of eco-6 read -243.9 ps
on paths that no sign-off mode has. The SDC now defines ``clk_test``,
10 ns on the ``clk`` port in a physically exclusive group with ``clk``,
and gives every test port the tester's 2,500 ps against it, as the
shift and capture modes do. The scan inputs keep the 100 ps idle budget
of func and mbist against ``clk`` and ``pclk``.

td-1 ran global placement (now timing-driven), stitching, placement and
the clock tree on the eco-6 top's scan database and the rebuild-2
engine views, in a scratch folder at 4 threads:

====================================  ================  ================
Figure                                eco-6 (3_place)   td-1
====================================  ================  ================
Worst setup, all paths, placed        -2,767.4 ps       +28.2 ps
Total negative setup, placed          -909.6 ns         0
Worst setup, functional, placed       +163.4 ps         +119.7 ps
Worst hold, placed                    -1.7 ps           +1.1 ps
Setup after the tree, SS              not comparable    +3.6 ps
Hold after the tree, FF               not comparable    +9.4 ps
====================================  ================  ================

The placer ran two timing-driven passes without RSZ-2008.

4. Slack inside the ECO rounds (ecohold-1 to 6)
================================================

The second ECO round of eco-6 read -749.0 ps of setup at SS and
-458.7 ps at FF after its Vt swaps, while the written database timed
again read -247.9 ps. The round was run again on eco-6's
``5_3_eco.odb`` in a scratch folder, stopping after the swaps:

========================================  ==========  ==========  ==========
Reading                                   Setup SS    Hold SS     Hold FF
========================================  ==========  ==========  ==========
Before the swaps                          -254.24     -33.69      -15.25
After the swaps, incremental              -749.00     +21.66      -4.77
After ``sta::arrivals_invalid``           -254.24     -33.69      -15.25
After reading the SPEF again              -254.24     -33.69      -15.25
========================================  ==========  ==========  ==========

``report_checks`` after the swaps showed the -254.2 ps path, not the
-749.0 ps one, and recomputing the arrivals alone restored every
figure, so the fault lies in OpenSTA's incremental worst slack, not in
the parasitics or the constraints. Recomputing the arrivals before the
swaps did not help (ecohold-3). With the worst slack read right after
every ``replace_cell``, before any pin's slack (ecohold-4), the
incremental figures stayed equal to the full ones, and the swaps that
the setup guard turned back fell from 10 to 0. The swaps had left hold
almost as it was: the total at FF went from -29.73 ps to -27.68 ps, and
the worst endpoints were the chain heads that only delay cells mend.

``flow/hold_eco.tcl`` now swaps through ``replace_master``, which reads
the worst setup and hold slack at once, and every ECO round ends its
swaps and its delay cells with ``require_consistent_timing``, which
stops the stage when the incremental worst slacks differ from a full
recomputation by over 0.1 ps. Run on the loop as it stood, with
``replace_cell`` alone (ecohold-6), the check stopped the stage::

   Error: diag6.tcl, 179 incremental slow max slack -749.00 ps, full
   recomputation -254.24 ps

With ``replace_master`` (ecohold-5) it passed after the swaps and after
the delay cells: 52 swaps, none turned back, and 48 delay cells, which
left hold at +43.3 ps at SS and +20.0 ps at FF. The engine's ECO stage
(``flow/eco.tcl``) now uses the same procedures instead of its own
copies, with the setup guard.

5. Top grid
===========

The top read 2.42% of static drop on eco-6 against its 2.5% share, and
the top that follows the 54.2% engine is about 3% smaller for the same
power. The M8 and M9 straps are now 2 um wide (the deck's largest,
M8.W.5 and M9.W.5) with 1 um spacing, and M9 carries a strap of each
rail every 6 um instead of 8 um. On the eco-6 floorplan, ``top_bumps.py``
then places 2,304 feed points under the same bumps instead of 1,633.
The drop itself is measured only by sign-off on the final top.

6. Clean build (clean-1)
========================

6.1 Engine
----------

``make engine-final THREADS=12`` ran on a new machine with an empty
build folder, on the checkout of ``24ad955``. The stages from synthesis
to the routed engine repeat the figures of the interrupted run on the
same scripts at 8 threads, up to global route, to the last digit. The
table below gives each stage's own report.

==========================  ==========  ===================================================
Stage                       Time (s)    Figures
==========================  ==========  ===================================================
Synthesis                   76          63,517 cells, 8.3% SLVT
Floorplan, grid, scan       63          164.592 x 197.640 um, 54.2% expected after routing
Global placement            508         timing-driven, +1.47% area
Placement                   110         66,917 cells, 52.7% with taps, +2.6 ps
Clock tree                  491         setup +0.04 ps, hold +8.29 ps
Global route                1,201       setup -1.97 ps, hold +9.76 ps, no overflow, 613,512 um
Detailed route              3,087       7 passes, 0 markers, 28.2 GB peak
Hold ECO and final          243         38 Vt swaps, setup +19.26 ps, hold +7.78 ps (FF)
==========================  ==========  ===================================================

The final engine holds 10,203 um2 of cells with taps and comes to 54.9%
utilization, 0.7 points over the 54.2% that the floorplan expected. The
clock tree and the global route added 281 um2 of buffers and 395 um2 of
``HB2`` hold cells to the placed engine's 9,524 um2, a growth of 12.5%
from the scan netlist where rebuild-2 had 10.2%. The figure lies inside
the check's band of one point, but not within half a point of 54%. At
exactly 54% this cell area would need a core of 31,898 um2 and a die of
about 33,000 um2, over the die-area goal of 32,600 um2, which was derived
from rebuild-2's 9,952 um2. The outline was kept, so that the die stays
inside the goal (32,530 um2).

``check_test_muxes.py`` on the final engine counts one test mux between
every SRAM pin and its flop, and two on the traceback loop, as the plan
intends. ``make sram-paths`` on the final extraction gives the loop
+255.5 ps of setup at SS and +228.5 ps of hold at FF (on slew-1, +257.2 ps and +227.2 ps)
(``runs/sram_paths.txt``).

6.2 Floorplan check
-------------------

``make check-floorplan`` failed in CI on this floorplan::

   FAIL: macro u_trellis1.u_macro is flush with no core edge
   FAIL: macro u_trellis2.u_macro is flush with no core edge
   FAIL: macro u_trellis3.u_macro is flush with no core edge

The core's height is a whole number of rows (193.320 um), so its north
edge at 195.480 um lies off the M4 track grid, and the north row stands
on the nearest track below it, with its top at 195.456 um. No row fits
in the 0.024 um gap. The check now counts a macro within one M4 track
(0.048 um) of an edge as flush (``aa1d4b1``), and a new bad input lowers
``u_trellis1`` by two tracks and must fail.

6.3 Slew at sign-off (slew-1)
-----------------------------

The engine's sign-off run on this layout failed electrical, with every
other check that had finished passing::

   FAIL  electrical   16 of 19 items passed, 735 s
         fail slew/func/SS: 27 pins over; worst _103694_/A2 0.3474 ns
         (at most 0.32), _111827_/A 0.3436 ns (at most 0.32)

The flow's own timing of its extraction reads the same slews. The pins
lie behind three of ``u_trellis2``'s read-data test muxes (``AOI22xp5``,
24 to 36 um of wire to three loads), a ``BUFx2`` driving 59 um, and two
``BUFx3`` driving 32 and 33 loads over about 50 um. Placement and route
repair had seen them under the limit on estimated wires. Swapping the
drivers to SLVT in a trial left the worst pin at 327 ps, so the fix
needs repeaters. A new stage (``flow/eco_slew.tcl``, ``0d4c17b``) puts
a strong buffer beside the driver of every net with a pin over 85% of
the limit, and repeaters at most 60 um apart, legalizes, and routes the
engine again from its guides (``flow/eco_route.tcl``). The hold swaps
then run on the new extraction. On the clean build it added 29 buffers
on 28 nets, and legalization moved 29 cells by 3.4 um at most.

The table below compares the final engine before and after the new
stages (``make engine-final`` on ``0d4c17b``, 12 threads).

===================================  ================  ================
Figure                               clean-1           slew-1
===================================  ================  ================
Pins over 320 ps at SS, flow         27                0
Detailed route                       3,087 s           2,745 s
Markers after detailed route         0                 0
Setup at SS before the hold swaps    +19.27 ps         +24.79 ps
Hold at FF before the hold swaps     +0.46 ps          -3.77 ps
Vt swaps                             38                29
Setup at SS, final                   +19.26 ps         +24.72 ps
Hold at FF, final                    +7.78 ps          +4.41 ps
Cells, taps included                 73,607            73,636
Utilization                          54.9%             54.9%
===================================  ================  ================

One endpoint stays under the ECO's 8 ps hold margin at FF, the scan input
of ``u_core.u_metric_file.g_bank[0].g_group[0].state_q[85]`` (+4.41 ps),
a chain link with no cell to swap. The engine's own sign-off needs only
positive hold. The margin is kept for flat timing at the top, where the
engine's paths read up to 6 ps worse, so that link is the one to watch
there.

6.4 Top ECO crash
-----------------

The first ECO round of the clean build's top stopped at its first
clock-balancing edit::

   terminate called after throwing an instance of 'std::runtime_error'
     what():  ORD-2018
   10# sta::dbNetwork::vertexId(sta::Pin const*) const
   12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, ...)

The port delays count from the register pin that ``at_mean_arrival``
picks, and the sign-off command's SDC helper states that OpenSTA crashes
some time after an input delay with a reference pin is deleted. The round
read the SDC at its start and again after the balancing, which replaced
every such delay. The same crash came at 1 thread, with the SDC read
before the parasitics as on eco-6, and after ``unset_input_delay`` and
``unset_output_delay`` on every port, each in a scratch run on the same
routed top. The round now defines only the two clocks while it balances
the tree and buffers the register clock pins, and reads the SDC once,
after those edits (``66c558b``), so that the references are also picked
on the balanced tree, as at sign-off. The second round read the SDC
twice in the same way and stopped the same way, and now reads it once,
after the chain heads' clock moves (``581b558``).

The first round then balanced the row stages and the port registers
(largest port-register offset 13.6 ps on its own estimate, 212 clock
buffers) and made 2,570 Vt swaps and 1,669 delay cells, after which hold
read +46.4 ps at SS and +18.1 ps at FF with the new nets unannotated.

6.5 Top setup after the first ECO round
---------------------------------------

On the first round's extracted route, setup at SS reads -24.0 ps on the
paths from ``in_valid`` and ``out_ready`` into the skid buffer and the
collector's output register::

   636.1  636.1   clock network delay (propagated)
   550.0 1186.1 ^ input external delay
   ...
   80.4 1682.6 v top_hold_1215888/Y (HB4xp67_ASAP7_75t_L)
   47.0 1729.6 v top_hold_146117337/Y (HB2xp67_ASAP7_75t_L)
   29.3 1758.9 v top_hold_166417540/Y (HB1xp67_ASAP7_75t_L)
   544.4 1794.4   clock network delay (propagated)
   -24.0   slack (VIOLATED)

The port reference that the SDC picks on this tree is
``g_row[0].u_stage.up_out_req_q[0]/CLK`` at 636.1 ps, while the skid
buffer's registers are clocked at 544.4 ps, so the input budget loses
92 ps to the clock, and the first round's hold cells, sized on
global-route estimates, took the rest. The balancing aimed the port
registers at the mean of the spine's clk registers (575.9 ps on its
unannotated estimate), not at the register that the SDC then chooses.
The second round has no setup repair and left the miss. The fix (aim the
balancing at the reference that ``at_mean_arrival`` picks, on extracted
delay buffers, and give the hold cells a setup guard on the extracted
route) is not yet made, so the top is not signed off on the clean build.

The second round (chain heads, 120 slew buffers on 79 nets, 81 Vt swaps
and 90 delay cells) and its route left the final top as below
(``make top-final``, the stages of ``66c558b`` and ``581b558``, 10
threads). The top's sign-off was not run on it.

====================================  ================
Figure (flow, extracted)              clean-1 top
====================================  ================
Setup at SS                           -32.1 ps
Total negative setup at SS            -356.7 ps
Hold at SS                            +38.0 ps
Hold at FF                            +16.9 ps
Markers after the ECO routes          0 and 0
Detailed route                        1,099 s
====================================  ================
