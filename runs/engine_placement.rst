.. ==========================================================================
.. engine_placement.rst : engine placement runs
.. ==========================================================================

==================
Engine Placement
==================

1. Runs
=======

Both runs are ``make engine-place`` at 8 threads: floorplan, power grid,
scan swap, timing-driven global placement, chain stitching, electrical
repair and detailed placement, timed at the slow corner with ideal
clocks and placement parasitics (``flow/place.tcl``,
``flow/timing_func.tcl``).

2. First placement (place-1)
============================

The first run placed the netlist of ``ff05d5b`` and missed by 467 ps.
Its worst paths started at ``test_mode``:

::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_trellis0.u_collar.bypass_q[81]$_DFF_P_
        750.0  750.0 ^ input external delay
                            -466.7   slack (VIOLATED)

The flow's SDC gave the static test inputs 60% of the period. They are
buffered static nets from the top's pins, so they now get no budget
(``constraints/psp_engine_flow.sdc``). Timed again on the same database,
the worst slack was -278 ps, all of it inside the state processors:

=====================================  ============
Endpoint group                         Worst (ps)
=====================================  ============
``entry_s5`` (slicer and terms)        -278
``rotated_*_s4`` (de-rotation)         -269
``cross_*_s5`` (cross products)        -244
``group_metric_s3`` (compare)          -150
=====================================  ============

The de-rotation path ran 30 logic levels from the shared pair register
through the multipliers. The pipeline was re-timed in the RTL (record
``engine_synthesis.rst``), and the placement script gained one round of
``repair_timing -setup`` after ``repair_design``.

3. Second placement (place-2)
=============================

The netlist of ``12920d5`` (26 chains) placed with these figures, from
``build/psp_engine/reports/3_place_summary.txt`` and
``flow/check_floorplan.py``:

====================================  ==================
Figure                                place-2
====================================  ==================
Worst slack, func, slow corner        -4.1 ps
Total negative slack                  -5.2 ps
Traceback loop, both test muxes in    +274.1 ps
Cells, taps aside                     67,197
SLVT share                            3.9%
Utilization (cells, taps, SRAMs)      51.1%
Die height / width                    1.2000
Scan chains                           26 of 282 to 283 flops
====================================  ==================

The remaining misses run from ``u_core.pair_first_q`` through its
fan-out tree and a rotator product into ``rotated_*_s3``. The traceback
loop, which the review feared, has 274 ps to spare before the clock
tree. Utilization is 2.9 points under the 54% target, and the clock
tree and hold repair are expected to add most of that.

4. Not checked
==============

Hold, the fast corner, the clock tree, routing and IR drop are not run.
The early IR estimate in the flow's scratch runs read 1.0% on VDD against
the engine's 0.5% share, with uniform activity and before the tree.
