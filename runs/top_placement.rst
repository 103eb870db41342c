.. ==========================================================================
.. top_placement.rst : first placement of the top level
.. ==========================================================================

===============
Top Placement
===============

1. Run
======

``make top-place`` at ``12920d5`` took the engine's placed database
(``build/psp_engine/3_place.odb``) to a LEF view and slow, typical and
fast Liberty views, one corner a session, then synthesized the spine
with the engine as a black box, floorplanned, built the grid, stitched
the spine's chains and placed the spine. Clocks are ideal and parasitics
are placement estimates.

2. Results
==========

The figures are from ``build/llanes_psp/reports/2_1_floorplan_outline.txt``
and ``3_place_summary.txt``.

====================================  ===========================
Figure                                Value
====================================  ===========================
Outline                               411.804 x 828.900 um
Engine                                167.400 x 200.880 um
Spine width                           77.004 um
Channel between engine rows           2.256 um
Top-level signal pins, south edge     695
Spine cells, taps aside               13,371
SLVT share                            8.9%
Spine chains                          9 of 299 to 300 (clk), 1 of 63 (pclk)
Worst setup slack, functional         +142.3 ps
Worst setup slack, all paths          -2,623.8 ps
Worst hold slack                      -2.2 ps
Hold into the engines                 +520.2 ps
Hold out of the engines               +121.3 ps
====================================  ===========================

Every failing setup path starts at ``scan_en`` or ``test_mode``. The
flow's SDC leaves both free and times them at the functional period, so
that shift paths get repaired, and ``repair_design`` strung more than 25
buffers along ``scan_en`` to reach its 2,769 pins. Placement is not
timing-driven at the top, because the placer's trial repair stopped with
RSZ-2008 on that net. A buffer tree for the two static nets, built after
the clock tree, is the next step. The hold figures into the engines rest
on a view of the engine before its clock tree, whose clock gates give a
390 ps clock path, so they are not final.

3. Not checked
==============

The clock tree, the fast corner, IR drop with the bump model
(``build/llanes_psp/bumps.toml``, 16 um pads on a 50 um pitch per rail)
and DRC on the vias above M6 are not run.
