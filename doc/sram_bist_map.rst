.. ==========================================================================
.. sram_bist_map.rst : SRAM map, written by verify/sram_bist_map.py
.. ==========================================================================

===========================
Llanes-PSP SRAM to BIST Map
===========================

1. Engine Ports
===============

Each ``psp_engine`` contains 6 SRAMs, each behind a wrapper whose collar
keeps a sticky fail flag. The flag leaves the engine on its own bit of
``bist_fail``, as the table below gives.

================  ======================  ====================  ===================
BIST port         Instance                Wrapper               Macro
================  ======================  ====================  ===================
``bist_fail[0]``  ``u_queue.u_macro``     ``psp_sram_256x64``   ``fakeram_256x64``
``bist_fail[1]``  ``u_trellis0.u_macro``  ``psp_sram_256x128``  ``fakeram_256x128``
``bist_fail[2]``  ``u_trellis1.u_macro``  ``psp_sram_256x128``  ``fakeram_256x128``
``bist_fail[3]``  ``u_trellis2.u_macro``  ``psp_sram_256x128``  ``fakeram_256x128``
``bist_fail[4]``  ``u_trellis3.u_macro``  ``psp_sram_256x128``  ``fakeram_256x128``
``bist_fail[5]``  ``u_reorder.u_macro``   ``psp_sram_256x64``   ``fakeram_256x64``
================  ======================  ====================  ===================

2. Block Map
============

The row stages carry each engine's flags down the spine to the MBIST
controller unchanged in position, so flag ``i`` of the 48 belongs to
SRAM ``i mod 6`` of engine ``i div 6``. The flags are read over APB once
STATUS.MBIST_DONE is 1. Instance names are those of the final netlists,
the engine instance followed by the leaf in the engine's netlist. The
table below gives every SRAM with its flag.

====  ======  ================================  ===================  ================  =============  ===
Flag  Engine  Instance                          Macro                BIST port         Register       Bit
====  ======  ================================  ===================  ================  =============  ===
0     0       ``u_engine0/u_queue.u_macro``     ``fakeram_256x64``   ``bist_fail[0]``  FAIL0 (0x010)  0
1     0       ``u_engine0/u_trellis0.u_macro``  ``fakeram_256x128``  ``bist_fail[1]``  FAIL0 (0x010)  1
2     0       ``u_engine0/u_trellis1.u_macro``  ``fakeram_256x128``  ``bist_fail[2]``  FAIL0 (0x010)  2
3     0       ``u_engine0/u_trellis2.u_macro``  ``fakeram_256x128``  ``bist_fail[3]``  FAIL0 (0x010)  3
4     0       ``u_engine0/u_trellis3.u_macro``  ``fakeram_256x128``  ``bist_fail[4]``  FAIL0 (0x010)  4
5     0       ``u_engine0/u_reorder.u_macro``   ``fakeram_256x64``   ``bist_fail[5]``  FAIL0 (0x010)  5
6     1       ``u_engine1/u_queue.u_macro``     ``fakeram_256x64``   ``bist_fail[0]``  FAIL0 (0x010)  6
7     1       ``u_engine1/u_trellis0.u_macro``  ``fakeram_256x128``  ``bist_fail[1]``  FAIL0 (0x010)  7
8     1       ``u_engine1/u_trellis1.u_macro``  ``fakeram_256x128``  ``bist_fail[2]``  FAIL0 (0x010)  8
9     1       ``u_engine1/u_trellis2.u_macro``  ``fakeram_256x128``  ``bist_fail[3]``  FAIL0 (0x010)  9
10    1       ``u_engine1/u_trellis3.u_macro``  ``fakeram_256x128``  ``bist_fail[4]``  FAIL0 (0x010)  10
11    1       ``u_engine1/u_reorder.u_macro``   ``fakeram_256x64``   ``bist_fail[5]``  FAIL0 (0x010)  11
12    2       ``u_engine2/u_queue.u_macro``     ``fakeram_256x64``   ``bist_fail[0]``  FAIL0 (0x010)  12
13    2       ``u_engine2/u_trellis0.u_macro``  ``fakeram_256x128``  ``bist_fail[1]``  FAIL0 (0x010)  13
14    2       ``u_engine2/u_trellis1.u_macro``  ``fakeram_256x128``  ``bist_fail[2]``  FAIL0 (0x010)  14
15    2       ``u_engine2/u_trellis2.u_macro``  ``fakeram_256x128``  ``bist_fail[3]``  FAIL0 (0x010)  15
16    2       ``u_engine2/u_trellis3.u_macro``  ``fakeram_256x128``  ``bist_fail[4]``  FAIL0 (0x010)  16
17    2       ``u_engine2/u_reorder.u_macro``   ``fakeram_256x64``   ``bist_fail[5]``  FAIL0 (0x010)  17
18    3       ``u_engine3/u_queue.u_macro``     ``fakeram_256x64``   ``bist_fail[0]``  FAIL0 (0x010)  18
19    3       ``u_engine3/u_trellis0.u_macro``  ``fakeram_256x128``  ``bist_fail[1]``  FAIL0 (0x010)  19
20    3       ``u_engine3/u_trellis1.u_macro``  ``fakeram_256x128``  ``bist_fail[2]``  FAIL0 (0x010)  20
21    3       ``u_engine3/u_trellis2.u_macro``  ``fakeram_256x128``  ``bist_fail[3]``  FAIL0 (0x010)  21
22    3       ``u_engine3/u_trellis3.u_macro``  ``fakeram_256x128``  ``bist_fail[4]``  FAIL0 (0x010)  22
23    3       ``u_engine3/u_reorder.u_macro``   ``fakeram_256x64``   ``bist_fail[5]``  FAIL0 (0x010)  23
24    4       ``u_engine4/u_queue.u_macro``     ``fakeram_256x64``   ``bist_fail[0]``  FAIL0 (0x010)  24
25    4       ``u_engine4/u_trellis0.u_macro``  ``fakeram_256x128``  ``bist_fail[1]``  FAIL0 (0x010)  25
26    4       ``u_engine4/u_trellis1.u_macro``  ``fakeram_256x128``  ``bist_fail[2]``  FAIL0 (0x010)  26
27    4       ``u_engine4/u_trellis2.u_macro``  ``fakeram_256x128``  ``bist_fail[3]``  FAIL0 (0x010)  27
28    4       ``u_engine4/u_trellis3.u_macro``  ``fakeram_256x128``  ``bist_fail[4]``  FAIL0 (0x010)  28
29    4       ``u_engine4/u_reorder.u_macro``   ``fakeram_256x64``   ``bist_fail[5]``  FAIL0 (0x010)  29
30    5       ``u_engine5/u_queue.u_macro``     ``fakeram_256x64``   ``bist_fail[0]``  FAIL0 (0x010)  30
31    5       ``u_engine5/u_trellis0.u_macro``  ``fakeram_256x128``  ``bist_fail[1]``  FAIL0 (0x010)  31
32    5       ``u_engine5/u_trellis1.u_macro``  ``fakeram_256x128``  ``bist_fail[2]``  FAIL1 (0x014)  0
33    5       ``u_engine5/u_trellis2.u_macro``  ``fakeram_256x128``  ``bist_fail[3]``  FAIL1 (0x014)  1
34    5       ``u_engine5/u_trellis3.u_macro``  ``fakeram_256x128``  ``bist_fail[4]``  FAIL1 (0x014)  2
35    5       ``u_engine5/u_reorder.u_macro``   ``fakeram_256x64``   ``bist_fail[5]``  FAIL1 (0x014)  3
36    6       ``u_engine6/u_queue.u_macro``     ``fakeram_256x64``   ``bist_fail[0]``  FAIL1 (0x014)  4
37    6       ``u_engine6/u_trellis0.u_macro``  ``fakeram_256x128``  ``bist_fail[1]``  FAIL1 (0x014)  5
38    6       ``u_engine6/u_trellis1.u_macro``  ``fakeram_256x128``  ``bist_fail[2]``  FAIL1 (0x014)  6
39    6       ``u_engine6/u_trellis2.u_macro``  ``fakeram_256x128``  ``bist_fail[3]``  FAIL1 (0x014)  7
40    6       ``u_engine6/u_trellis3.u_macro``  ``fakeram_256x128``  ``bist_fail[4]``  FAIL1 (0x014)  8
41    6       ``u_engine6/u_reorder.u_macro``   ``fakeram_256x64``   ``bist_fail[5]``  FAIL1 (0x014)  9
42    7       ``u_engine7/u_queue.u_macro``     ``fakeram_256x64``   ``bist_fail[0]``  FAIL1 (0x014)  10
43    7       ``u_engine7/u_trellis0.u_macro``  ``fakeram_256x128``  ``bist_fail[1]``  FAIL1 (0x014)  11
44    7       ``u_engine7/u_trellis1.u_macro``  ``fakeram_256x128``  ``bist_fail[2]``  FAIL1 (0x014)  12
45    7       ``u_engine7/u_trellis2.u_macro``  ``fakeram_256x128``  ``bist_fail[3]``  FAIL1 (0x014)  13
46    7       ``u_engine7/u_trellis3.u_macro``  ``fakeram_256x128``  ``bist_fail[4]``  FAIL1 (0x014)  14
47    7       ``u_engine7/u_reorder.u_macro``   ``fakeram_256x64``   ``bist_fail[5]``  FAIL1 (0x014)  15
====  ======  ================================  ===================  ================  =============  ===

3. Source
=========

This file is generated by ``verify/sram_bist_map.py``
(``make sram-map``) from the RTL: the wrapper instances of
``rtl/psp_engine.sv``, the engine slices of ``rtl/llanes_psp.sv``, the
row stage and the FAIL registers of ``rtl/psp_apb_regs.sv``.
``make sram-map-check`` runs the testbench's ``mbist_fault`` run once
for each row, with one bit of that macro inverted, and requires the
row's register bit alone to be set.
