.. ==========================================================================
.. engine_synthesis.rst : first synthesis, sizing and the choice of P
.. ==========================================================================

=====================================
Engine Synthesis and the Choice of P
=====================================

1. Runs
=======

Both runs are ``make engine-synth`` (``flow/synth.tcl``: Booth
multipliers, Kogge-Stone carry chains, ABC at 1,250 ps against the SS
Liberty files) on the full engine with ``P = 4``. The first is the
engine's first synthesis. The second follows the re-timed state
processor pipeline.

The figures are from ``build/psp_engine/reports/1_synth_summary.txt``.

=========  ==========  ======  ===========  ==========  =====  ======
Commit     Cells       Flops   Clock gates  Area (um2)  SLVT   LVT
=========  ==========  ======  ===========  ==========  =====  ======
ff05d5b    58,398      6,528   38           7,824       12.2%  12.9%
7be4285    63,611      7,337   38           8,561       8.6%   91.4%
=========  ==========  ======  ===========  ==========  =====  ======

The plan estimated 26,000 cells an engine. The count is 2.4 times that,
and below the locked ceiling of 52,000 planned cells times 1.5 (78,000)
that sign-off's ``size`` check applies. The larger part comes from the
arithmetic of the four state processors (de-rotation products, cross
products, squares and the nine-way compare), which the plan's estimate
did not size. A breakdown of the first netlist by unit gave about 16,400
cells for the eight rotators, 9,700 for the metric file with its read
logic, 7,300 for the cross products, 3,000 for the sums of squares,
2,800 for the sine and cosine tables and 2,600 for the fine-estimate
updates.

2. Choice of P
==============

Every accepted value of ``P`` lands far above the plan's 26,000 cells,
so the nearest is ``P = 3``. It would remove one state processor of
four, about 11,000 cells, and leave about 52,000, still twice the plan.
Its throughput of 218.2 Msym/s per stream sits 0.1% above the locked
floor of 218 Msym/s, so any measuring window that loses one cycle would
miss the goal. It also needs three-state trellis words gathered into
whole SRAM words. ``P = 4`` was kept: it measures 300.0 Msym/s in the
bench's ``workload`` run and uses one trellis word per slot.

3. Re-timing
============

Placement of the first netlist (ideal clocks, placement parasitics, no
setup repair) missed by up to 278 ps in stages 2 to 4 of the state
processors. The table lookup moved into stage 1 with the quadrant
folded into signed weights, stage 2 kept only the Booth products, and
the slicer, squares and cross products were spread over stages 3 and 4,
inside the five-cycle recursion. The cost was 8.5% more cells and 809
more flops. The worst stage at zero wire load went from -164 ps to
+93 ps, and the chain count rose from 24 to 26 because 7,337 flops no
longer fit 24 chains of 300.

4. Not checked
==============

The SLVT share above is at synthesis. The share after repair is in the
placement record.
