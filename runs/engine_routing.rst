.. ==========================================================================
.. engine_routing.rst : engine clock tree and routing runs
.. ==========================================================================

==========================
Engine Clock Tree, Routing
==========================

1. Runs
=======

The runs below are ``make engine-cts``, ``make engine-grt`` and ``make
engine-route`` at 8 threads, on the netlist of ``3e8b2ef`` (the RTL with
the array copies written as loops). The flow repairs at the slow and fast
corners loaded together. Figures are from the stage's own reports, with
placement or global-route parasitics, not from sign-off.

A trial of the same scripts ran first on the placed database of the
previous RTL (``235e187``), in a scratch folder. It found three faults
in the scripts, fixed before the runs below: the tree builder stopped
with CTS-0118 on its dummy load cell (``-dont_use_dummy_load`` now), the
reports used the old ``-corner`` flags (``-scenes`` now), and
``detailed_route`` rejected ``-bottom_routing_layer`` (DRT-0509; the
layers come from ``set_routing_layers``).

2. Clock tree (cts-1)
=====================

The tree is built with clock wires estimated on M5 and a BUFx12f root,
and the constraints are read again afterwards, so that the port budgets
count from the built tree's mean arrival. The tree's spread at the slow
corner is 130 ps, from the SRAM collars' bypass flops on the macro branch
to the state processors' registers:

::

   300.48         network latency u_queue.u_collar.bypass_q[26]$_DFF_P_/CLK
           430.24 network latency u_core.g_lane[2].u_proc.rotated_q_s4[0][3]$_DFF_P_/CLK
   300.48  430.24 latency
           129.77 skew

The 199 port registers lie between 358.6 and 399.3 ps against a mean of
374.3 ps over all 7,337 registers (slow; fast 236.0 to 277.1 against
249.4), which is within the 30 ps that the clock check allows. This was
measured on the trial's tree with a scratch query and is to be repeated
by ``make clock-report`` on the routed engine.

Hold repair found 3,300 endpoints, nearly all scan links from a flop's QN
to the next flop's SI, where the tree's skew exceeds the flop's
clock-to-output, and inserted 4,063 buffers. The stage took 1,053 s, most
of it in hold repair.

=================  =========  ==========
Figure             Before     After
=================  =========  ==========
Setup WNS (ps)     -11.6      0.0
Hold WNS (ps)      -61.3      +9.7
Hold buffers       0          4,063
=================  =========  ==========

3. Global route (grt-1)
=======================

Global routing on M2 to M6 with a 0.25 adjustment ended without overflow.
The busiest layer is M3 at 38%. Global-route parasitics cost 48 ps
against the placement estimate, which repair won back:

=================  ===============  ===========
Figure             Before repair    After
=================  ===============  ===========
Setup WNS (ps)     -48.0            -0.04
Setup TNS (ns)     -4.02            -0.00005
Hold WNS (ps)      -79.0            -21.1
Overflow           0                0
=================  ===============  ===========

Five hold misses stayed, all from a collar's bypass flop to a traceback
register, for example:

::

   Startpoint: u_trellis3.u_collar.bypass_q[31]$_DFF_P_
   Endpoint: u_traceback.pair_wdata[31]$_DFFE_PP_
                196.4  196.4   clock network delay (propagated)
                344.7  344.7   clock network delay (propagated)
                       -21.1   slack (VIOLATED)

The bypass flops sit on the early macro branch, 150 ps ahead of the
traceback registers, and hold repair stopped with RSZ-0064. These paths
exist only with ``test_mode`` at 1, which is the capture mode and, for
the D pins, shift. The ECO stage (``flow/eco.tcl``) repairs them on the
routed database with the kit's larger delay cells; on a copy of the
global-route database it closed all five with 12 buffers (hold +5.5 ps).

4. Detailed route (route-1)
===========================

Detailed routing on M1 to M6 at 8 threads ended with no marker after
seven passes and 7,789 s, with a peak of 26.2 GB. The first passes were
slow, with most markers on M2 end-of-line keep-outs (7,602 of 21,804
after the first pass):

==========  ==========  ===============
Pass        Markers     Time (min)
==========  ==========  ===============
0           21,804      30
1           3,539       40
2           2,572       27
3           93          15
4           6           2
5           6           0.5
6           0           6
==========  ==========  ===============


The routed engine is pictured in ``psp_engine_route.png`` (``make
engine-image``): the spine-facing pins on the west edge, the four
trellis SRAMs in the north half and the queue and reorder SRAMs in the
south-east corner.

5. Hold ECO (eco-1, eco-2)
==========================

On the routed database with extracted parasitics, setup improves to
+99.3 ps, since the extracted clock and signal wires are faster than the
estimates, but the tree's arrivals shift and hold misses at 801 endpoints
against the 5 ps margin, the worst on the reorder SRAM's write data:

::

   worst slack max 99.28
   worst slack min -29.68
   u_reorder.u_macro/wd_in[25] (fakeram_256x64)  215.22  185.54  -29.68 (VIOLATED)

``repair_timing -hold`` resized five cells, inserted no buffer and
stopped with RSZ-0064 at -17.0 ps; the script's own rounds then put 60
delay cells ahead of the worst endpoints. The first run (eco-1) stopped in
the incremental global route with GRT-0116, because the routed wires of
every other net count as used. The second (eco-2) allowed that
congestion, kept unchanged cells locked in detailed placement and
destroyed the wires of the 804 nets of new and resized cells. The
incremental global route then wrote guides for all 720,237 net pieces,
and detailed routing reported 962,176 markers at 30% of its first pass,
so it was stopped.

6. Hold ECO with the other wires kept (eco-3)
=============================================

Commit: the one after 9c178c3 that splits the ECO stage. The rounds were
rewritten: every endpoint under an 8 ps margin at either corner gets the
smallest delay cell (HB1 to HB4) that covers its deficit at the fast
corner, provided that its setup slack keeps the cell's slow delay and
15 ps. The new nets stay unannotated, so that the extracted parasitics of
every other net hold while the rounds run. Two rounds put 1,156 delay
cells ahead of 956 endpoints, with none left for want of setup slack:

::

   == routed, extracted
   slow   min  worst    -26.48 ps  total     -671.74 ps
   fast   min  worst    -29.68 ps  total    -3908.82 ps
   endpoints under the 8.0 ps hold margin: 956
   == after delay cells (new nets unannotated)
   slow   min  worst     17.78 ps  total        0.00 ps
   fast   min  worst      8.01 ps  total        0.00 ps

Legalisation moved only the new cells (3.0 um at most). The 2,098 nets
of the new cells lost their wires, and every other routed net had its
guides cleared, so that track assignment laid wires for the changed nets
alone (11,005 wires against 554,438 in route-1). The first pass of the
detailed route still reported 961,917 violations at 30%, as eco-2 had,
and its memory reached 28.6 GB, so it was stopped. The violations do not
come from the changed nets or from the guides: the router reads the kept
wires of the routed database back with violations that it did not report
when it wrote them. Their kind is not known, since the run was stopped
before its DRC report.

7. Hold ECO with a full detailed route (eco-4)
==============================================

The ECO stage is now two stages. ``flow/eco.tcl`` makes the same edits
on the routed, extracted database, then removes the wires of every
signal net, writes guides for the new nets by incremental global route
and saves ``5_3_eco_grt.odb``. ``flow/eco_route.tcl`` routes the whole
engine again from the guides, as route-1 did, and times the result
with extracted parasitics.
