.. ==========================================================================
.. integration.rst : notes for the chip integration team
.. ==========================================================================

==============================
Llanes-PSP Integration Notes
==============================

1. Block
========

``llanes_psp`` is a hard block that tracks the joint phase noise of a
2x2 line-of-sight MIMO link at 800 MHz. It holds eight instances of the
hardened engine ``psp_engine`` (``u_engine0`` to ``u_engine7``) in four
rows of mirrored pairs about a vertical spine. Engine ``k`` sits in row
``k >> 1`` from the south, mirrored (MY) on the west for even ``k`` and
R0 on the east for odd ``k``.

The engine's outline is 164.592 x 197.640 um (``flow/floorplan.tcl``),
1.2008 times as tall as wide. The top's outline follows from it
(``flow/top_floorplan.tcl``). The top is two engines and the spine wide.
Its height holds a 17.28 um south strip and four engine rows, whose
pitch is the engine's height plus at least 2.16 um, rounded up to the
0.192 um track grid.

.. outlines begin, written by verify/integration_tables.py (make integration-tables)

The outlines below are read from the LEF views of the final databases.

==============  =================  ==============  =========================================
Level           Die, um            Height / width  View
==============  =================  ==============  =========================================
``psp_engine``  164.538 x 197.370  1.1995          ``build/views/psp_engine/psp_engine.lef``
``llanes_psp``  406.080 x 814.860  2.0066          ``build/views/llanes_psp/llanes_psp.lef``
==============  =================  ==============  =========================================

.. outlines end

The block's supplies are VDD and VSS. Signals use M1 to M7 at the top and
M1 to M6 inside an engine, and M8 and M9 carry only power. Every figure
in these notes that includes an SRAM rests on the SRAMs' typical-only
timing model with a 10% derate, and is an estimate.

2. Pins
=======

Every signal pin sits on the south edge at the foot of the spine,
alternately on M5 and M7 at 0.192 um on each layer. The groups run from
west to east in the order below, each bus from bit 0
(``flow/top_pin_order.tcl``). The front end's pins lie west of ``clk``
and the FEC decoder's east of it.

=====  ==============================================================
Order  Group
=====  ==============================================================
1      ``scan_in[217:0]``
2      ``test_mode``, ``scan_en``
3      ``in_data[95:0]``, ``in_valid``, ``in_ready``
4      ``rst_n``, ``clk`` (on the spine's axis)
5      ``out_ready``, ``out_valid``, ``out_data[71:0]``
6      ``pclk``, ``presetn``, APB (``psel``, ``penable``, ``pwrite``,
       ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``)
7      ``scan_out[217:0]``
=====  ==============================================================

The ports and registers are specified in ``doc/interface.rst``.

3. Clocks and Resets
====================

3.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Their
periods in each mode are given below.

=========  =====================  ====================  ===================================
Clock      ``func``, ``mbist``    ``shift``, capture    Domain
=========  =====================  ====================  ===================================
``clk``    1.25 ns                10 ns                 everything but the APB slave
``pclk``   10 ns                  10 ns                 APB slave and control registers
=========  =====================  ====================  ===================================

``clk`` enters at the foot of the spine and climbs it as a trunk, with a
tap at each row that feeds the two engines' ``clk`` pins at the same
height. Each row's spine stage is clocked at the mean arrival at its
engines' port registers, so the engine's own insertion is a term of
every engine port budget (section 4). Every crossing between the clocks
passes a two-flop synchronizer or a register qualified by a synchronized
flag, and is bounded to one ``clk`` period. Either clock may stop outside
its reset while the other runs. Each crossing completes once the stopped
clock runs again, with the value that its source holds then, so an
MBIST_RUN written to 1 and back to 0 while ``clk`` is stopped starts no
run.

.. clock insertion begin, written by verify/integration_tables.py (make integration-tables)

The mean clock arrival in ps at each group of registers is given below
at each corner, from the clock report on the final netlists and their
extraction (``make clock-report``). The arrival at an engine instance's
port registers is that instance's reference point.

=============================================  =====  =====  =====
Registers                                      SS     TT     FF
=============================================  =====  =====  =====
``psp_engine`` alone, every register           343.2  256.8  209.6
``psp_engine`` alone, port registers           344.3  259.5  212.9
``llanes_psp`` spine port registers, ``clk``   529.1  402.2  329.5
``llanes_psp`` spine port registers, ``pclk``  98.1   72.5   58.6
``u_engine0`` port registers, flat             512.8  401.3  338.9
``u_engine1`` port registers, flat             513.7  402.2  339.7
``u_engine2`` port registers, flat             642.4  509.4  433.3
``u_engine3`` port registers, flat             647.9  514.5  438.3
``u_engine4`` port registers, flat             794.3  638.3  548.8
``u_engine5`` port registers, flat             793.6  637.6  548.2
``u_engine6`` port registers, flat             926.0  746.9  643.1
``u_engine7`` port registers, flat             931.4  752.0  648.1
=============================================  =====  =====  =====

.. clock insertion end

3.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low, asserted asynchronously at the port and released
through a two-flop synchronizer in the spine, so they need no timing
relation to their clock at the pin. The flops behind the synchronizers
reset synchronously, so each clock must run while its reset is asserted.
The minimum lengths below are derived in the specification (section
3.2).

=============  ===========  =====================  =======
Reset          Clock        Minimum length         In ns
=============  ===========  =====================  =======
``rst_n``      ``clk``      16 cycles              20
``presetn``    ``pclk``     4 cycles               40
=============  ===========  =====================  =======

The two resets may be asserted and released in any order, alone or
together. A reset of ``clk`` alone empties the block and keeps the
control registers, and a reset of ``pclk`` alone returns the control
registers to their reset values while traffic on ``clk`` continues. No
port accepts a transfer while the logic behind it is in reset, and the
first transfer can take place on the first rising edge after the reset
at which the port's ready, or for APB the access phase, is high. A
CFG write during traffic changes TC between blocks (specification,
section 3.2).

4. Timing Budgets
=================

4.1 Top ports
-------------

The top's port budgets are those of the specification, counted from the
mean clock arrival at the spine's port registers, with 40 ps of setup and
10 ps of hold uncertainty and 5% OCV. They are given below.

==========  =============================  ========================  ===================
Ports       Interface                      Clock                     Outside the block
==========  =============================  ========================  ===================
``in_*``    front end                      ``clk``                   550 ps
``out_*``   FEC decoder                    ``clk``                   625 ps
``apb_*``   APB slave                      ``pclk``                  5 ns
``scan_*``  tester, in ``shift``           ``clk``                   2.5 ns
``scan_*``  idle, in ``func`` and          ``clk``, and ``pclk``     100 ps
            ``mbist``                      for bit 217
==========  =============================  ========================  ===================

``rst_n`` and ``presetn`` reach only their synchronizers and are bounded
by a ``set_max_delay`` of 1.25 ns. ``test_mode`` and ``scan_en`` are
static nets, held by case analysis in each mode, and change only between
test cycles. The data ports keep their functional budgets in ``shift``.

4.2 Engine ports
----------------

Each engine port gives the outside 60% of the period and the inside
40%, counted from the engine's own mean port-register arrival. The
outside share holds the spine's row stage, the wire across the channel
and the offset of the row's clock tap, and a minimum of 0 asks the
engine to hold its port registers against a source that changes at that
arrival. ``clk``, ``test_mode`` and ``scan_en`` have no share.

.. port budgets begin, written by verify/integration_tables.py (make integration-tables)

Every engine instance has the budgets below, in ps, since the engine is
hardened once. ``func`` and ``mbist`` share theirs.

==========  =========  ===================  ==================  =============  ============
Group       Direction  func, mbist outside  func, mbist inside  shift outside  shift inside
==========  =========  ===================  ==================  =============  ============
``in_*``    input      750                  500                 6,000          4,000
``in_*``    output     750                  500                 6,000          4,000
``out_*``   input      750                  500                 6,000          4,000
``out_*``   output     750                  500                 6,000          4,000
``cfg_*``   input      750                  500                 6,000          4,000
``bist_*``  input      750                  500                 6,000          4,000
``bist_*``  output     750                  500                 6,000          4,000
``scan_*``  input      750                  500                 6,000          4,000
``scan_*``  output     750                  500                 6,000          4,000
``rst_n``   input      750                  500                 6,000          4,000
==========  =========  ===================  ==================  =============  ============

The slack across each instance's boundary is given below in ps, from
flat timing of both levels with their extraction (``make flat-timing``),
setup at the slow corner and hold at the fast corner. A dash marks a
group that no timed path crosses in the mode, such as ``scan_out`` while
``test_mode`` is 0.

=============  ==========  =========  ==========  =========  ===========  ==========  ===========  ==========
Instance       Group       Direction  func setup  func hold  mbist setup  mbist hold  shift setup  shift hold
=============  ==========  =========  ==========  =========  ===========  ==========  ===========  ==========
``u_engine0``  ``in_*``    input      446.1       89.2       446.1        89.2        9196.1       89.2
``u_engine0``  ``in_*``    output     904.9       77.7       904.9        77.7        9654.9       77.7
``u_engine0``  ``out_*``   input      756.6       107.7      756.6        107.7       9506.6       107.7
``u_engine0``  ``out_*``   output     703.6       67.5       703.6        67.5        9453.6       67.5
``u_engine0``  ``cfg_*``   input      565.8       157.7      565.8        157.7       9315.8       157.7
``u_engine0``  ``bist_*``  input      483.3       181.7      483.3        181.7       9233.3       181.7
``u_engine0``  ``bist_*``  output     884.2       36.1       884.2        36.1        9634.2       36.1
``u_engine0``  ``scan_*``  input      619.6       102.0      619.6        102.0       6969.6       102.0
``u_engine0``  ``scan_*``  output     -           -          -            -           6981.2       143.9
``u_engine0``  ``rst_n``   input      592.5       134.0      592.5        134.0       9342.5       134.0
``u_engine1``  ``in_*``    input      447.2       40.0       447.2        40.0        9197.2       40.0
``u_engine1``  ``in_*``    output     877.2       102.3      877.2        102.3       9627.2       102.3
``u_engine1``  ``out_*``   input      809.5       81.7       809.5        81.7        9559.5       81.7
``u_engine1``  ``out_*``   output     620.4       66.7       620.4        66.7        9370.4       66.7
``u_engine1``  ``cfg_*``   input      570.1       152.7      570.1        152.7       9320.1       152.7
``u_engine1``  ``bist_*``  input      486.5       177.3      486.5        177.3       9236.5       177.3
``u_engine1``  ``bist_*``  output     871.1       85.3       871.1        85.3        9621.1       85.3
``u_engine1``  ``scan_*``  input      562.5       113.5      562.5        113.5       6912.5       113.5
``u_engine1``  ``scan_*``  output     -           -          -            -           6981.7       169.5
``u_engine1``  ``rst_n``   input      699.8       89.1       699.8        89.1        9449.8       89.1
``u_engine2``  ``in_*``    input      495.7       59.7       495.7        59.7        9245.7       59.7
``u_engine2``  ``in_*``    output     874.2       81.9       874.2        81.9        9624.2       81.9
``u_engine2``  ``out_*``   input      793.4       97.8       793.4        97.8        9543.4       97.8
``u_engine2``  ``out_*``   output     675.0       51.5       675.0        51.5        9425.0       51.5
``u_engine2``  ``cfg_*``   input      593.4       168.2      593.4        168.2       9343.4       168.2
``u_engine2``  ``bist_*``  input      521.8       175.9      521.8        175.9       9271.8       175.9
``u_engine2``  ``bist_*``  output     883.8       58.5       883.8        58.5        9633.8       58.5
``u_engine2``  ``scan_*``  input      496.5       84.1       496.5        84.1        6846.5       84.1
``u_engine2``  ``scan_*``  output     -           -          -            -           6645.1       371.3
``u_engine2``  ``rst_n``   input      554.6       193.5      554.6        193.5       9304.6       193.5
``u_engine3``  ``in_*``    input      623.9       55.4       623.9        55.4        9373.9       55.4
``u_engine3``  ``in_*``    output     898.1       70.7       898.1        70.7        9648.1       70.7
``u_engine3``  ``out_*``   input      840.3       74.5       840.3        74.5        9590.3       74.5
``u_engine3``  ``out_*``   output     699.9       54.2       699.9        54.2        9449.9       54.2
``u_engine3``  ``cfg_*``   input      725.1       113.0      725.1        113.0       9475.1       113.0
``u_engine3``  ``bist_*``  input      657.7       116.4      657.7        116.4       9407.7       116.4
``u_engine3``  ``bist_*``  output     873.6       62.8       873.6        62.8        9623.6       62.8
``u_engine3``  ``scan_*``  input      458.6       87.6       458.6        87.6        6808.6       87.6
``u_engine3``  ``scan_*``  output     -           -          -            -           6663.4       348.0
``u_engine3``  ``rst_n``   input      698.0       139.2      698.0        139.2       9448.0       139.2
``u_engine4``  ``in_*``    input      504.1       85.0       504.1        85.0        9254.1       85.0
``u_engine4``  ``in_*``    output     780.1       141.9      780.1        141.9       9530.1       141.9
``u_engine4``  ``out_*``   input      851.4       69.4       851.4        69.4        9601.4       69.4
``u_engine4``  ``out_*``   output     550.3       76.8       550.3        76.8        9300.3       76.8
``u_engine4``  ``cfg_*``   input      587.4       170.7      587.4        170.7       9337.4       170.7
``u_engine4``  ``bist_*``  input      512.0       169.8      512.0        169.8       9262.0       169.8
``u_engine4``  ``bist_*``  output     756.2       128.7      756.2        128.7       9506.2       128.7
``u_engine4``  ``scan_*``  input      467.1       61.8       467.1        61.8        6817.1       61.8
``u_engine4``  ``scan_*``  output     -           -          -            -           6301.0       537.1
``u_engine4``  ``rst_n``   input      556.5       197.6      556.5        197.6       9306.5       197.6
``u_engine5``  ``in_*``    input      525.1       43.5       525.1        43.5        9275.1       43.5
``u_engine5``  ``in_*``    output     869.6       86.3       869.6        86.3        9619.6       86.3
``u_engine5``  ``out_*``   input      853.5       69.3       853.5        69.3        9603.5       69.3
``u_engine5``  ``out_*``   output     630.5       71.7       630.5        71.7        9380.5       71.7
``u_engine5``  ``cfg_*``   input      611.5       163.1      611.5        163.1       9361.5       163.1
``u_engine5``  ``bist_*``  input      600.9       151.2      600.9        151.2       9350.9       151.2
``u_engine5``  ``bist_*``  output     761.3       114.8      761.3        114.8       9511.3       114.8
``u_engine5``  ``scan_*``  input      377.5       102.0      377.5        102.0       6727.5       102.0
``u_engine5``  ``scan_*``  output     -           -          -            -           6296.5       487.1
``u_engine5``  ``rst_n``   input      655.2       163.6      655.2        163.6       9405.2       163.6
``u_engine6``  ``in_*``    input      575.3       169.6      575.3        169.6       9325.3       169.6
``u_engine6``  ``in_*``    output     786.1       121.8      786.1        121.8       9536.1       121.8
``u_engine6``  ``out_*``   input      588.9       248.9      588.9        248.9       9338.9       248.9
``u_engine6``  ``out_*``   output     725.7       19.7       725.7        19.7        9475.7       19.7
``u_engine6``  ``cfg_*``   input      654.4       151.5      654.4        151.5       9404.4       151.5
``u_engine6``  ``bist_*``  input      603.6       167.6      603.6        167.6       9353.6       167.6
``u_engine6``  ``bist_*``  output     689.3       137.9      689.3        137.9       9439.3       137.9
``u_engine6``  ``scan_*``  input      363.8       77.2       363.8        77.2        6713.8       77.2
``u_engine6``  ``scan_*``  output     -           -          -            -           6013.4       712.2
``u_engine6``  ``rst_n``   input      662.6       196.0      662.6        196.0       9412.6       196.0
``u_engine7``  ``in_*``    input      576.8       139.8      576.8        139.8       9326.8       139.8
``u_engine7``  ``in_*``    output     767.0       129.2      767.0        129.2       9517.0       129.2
``u_engine7``  ``out_*``   input      625.7       225.8      625.7        225.8       9375.7       225.8
``u_engine7``  ``out_*``   output     747.7       16.9       747.7        16.9        9497.7       16.9
``u_engine7``  ``cfg_*``   input      657.9       148.1      657.9        148.1       9407.9       148.1
``u_engine7``  ``bist_*``  input      607.1       163.5      607.1        163.5       9357.1       163.5
``u_engine7``  ``bist_*``  output     729.2       109.9      729.2        109.9       9479.2       109.9
``u_engine7``  ``scan_*``  input      330.1       74.8       330.1        74.8        6680.1       74.8
``u_engine7``  ``scan_*``  output     -           -          -            -           5913.0       724.1
``u_engine7``  ``rst_n``   input      666.0       191.8      666.0        191.8       9416.0       191.8
=============  ==========  =========  ==========  =========  ===========  ==========  ===========  ==========

.. port budgets end

5. Power
========

The supply connections of each level are given below.

==============  ===================================================  ============================
Level           Supply connection                                    Grid
==============  ===================================================  ============================
``psp_engine``  VDD and VSS pins on its M6 straps, 0.288 um wide,    M1 and M2 rails, M5 and M6
                5.4 um pitch                                         straps, M5 over each SRAM
``llanes_psp``  VDD and VSS at the bumps, on M9 straps 2 um wide,    M1 to M7 in the spine, M8
                one strap of each rail every 6 um                    and M9 mesh over the die
==============  ===================================================  ============================

The top's M7 straps carry the mesh down to every engine's M6 pins. The
static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. An engine may drop 0.5% from its M6 pins to its
cells, and the top 2.5% from the bumps to the engine pins. The SRAMs
are counted at 3.0 mW per 256x128 and 1.8 mW per 256x64 macro, 15.6 mW
an engine, on top of the logic's power.

The top's figure assumes the bump plan below (``flow/top_bumps.py``),
whose supply points stand in ``signoff/llanes_psp.toml``. The chip's
bump map must give the block at least this much.

===============================  ===========================================
Item                             Value
===============================  ===========================================
Bump pitch, each rail            50 um in both directions
VSS against VDD                  offset by half a pitch, a checkerboard
Pad                              16 um square
Feed                             every M9 strap of the pad's net under its
                                 footprint, at three points 6 um apart
                                 along the strap, never the whole strap
===============================  ===========================================

6. Test
=======

6.1 Modes
---------

The block has the four modes below. ``test_mode`` and ``scan_en`` are
static inputs, buffered inside the block and never registered, and the
tester changes them only between test cycles.

=========  =============  ===========  ===============================================
Mode       ``test_mode``  ``scan_en``  Operation
=========  =============  ===========  ===============================================
func       0              0            normal traffic
mbist      0              0            MBIST run started over APB (section 6.3)
shift      1              1            chains shift, both clocks at 100 MHz in phase
capture    1              0            chains capture, 10 ns clocks
=========  =============  ===========  ===============================================

While ``test_mode`` is 1 every SRAM is disabled and its outputs are
replaced by its collar's bypass flops, which capture the macro's inputs.
A capture pattern must never pulse ``clk`` and ``pclk`` in the same
cycle, because the crossings between them have no hold check in
capture.

6.2 Scan chains
---------------

The block has 218 chains, each from one bit of ``scan_in`` to the same
bit of ``scan_out``. Their allocation is given below, and every chain's
length and end flops are in ``doc/scan_chains.rst``.

=======================  ===============  ======  ======
Bits                     Owner            Clock   Chains
=======================  ===============  ======  ======
``26k`` to ``26k+25``    ``u_engine{k}``  clk     26
208 to 216               spine            clk     9
217                      spine            pclk    1
=======================  ===============  ======  ======

Every chain holds at most 300 flops of one clock, so no lockup latch is
needed. The kit's scan flop has only an inverted output, so every flop
inverts and a chain of odd length returns its input inverted. Every
``scan_out`` bit reads 0 while ``test_mode`` is 0.

6.3 MBIST
---------

An MBIST run tests all 48 SRAMs in parallel with March C-, once with a
solid and once with a checkerboard background, at 800 MHz. Software
runs it as follows.

1. Write CTRL (0x004) with MBIST_RUN at 0, then at 1. The rising edge
   starts the run once it has crossed to ``clk``.
2. Poll STATUS (0x00C) until MBIST_DONE (bit 1) reads 1. MBIST_BUSY (bit
   0) reads 1 while the run is on. The run takes 5,120 ``clk`` cycles
   plus the drain of the BIST bus.
3. Read MBIST_FAIL (STATUS bit 2), then FAIL0 (0x010) and FAIL1 (0x014)
   for the flag of each SRAM.

While the run is on, ``in_ready`` and ``out_valid`` are low, beats in
flight are discarded, and the next input pair after the run is numbered
0 as after a reset. An ``rst_n`` during the run ends it. The flag of
each SRAM, with its engine, instance, macro and BIST port, is listed in
``doc/sram_bist_map.rst``, which ``make sram-map`` writes from the RTL
and ``make sram-map-check`` checks against one fault run per SRAM.

7. Hand-off Views
=================

``make views`` writes the views of both levels from their final
databases into ``build/views/psp_engine/`` and ``build/views/llanes_psp/``,
and ``make signoff`` writes them too. The files of each level are given
below.

=============================  ========================================================
File                           Contents
=============================  ========================================================
``LEVEL.gds``                  layout, the fakeram macros left as empty cells
``LEVEL.lef``                  abstract, pins and obstructions
``LEVEL_CORNER.lib``           timing model at ``slow``, ``typical`` and ``fast``
``LEVEL.v``                    final netlist, without taps and fillers
``LEVEL_CORNER.spef``          parasitics at each corner
``LEVEL_MODE.sdc``             constraints of ``func``, ``mbist``, ``shift``, and for
                               ``llanes_psp`` also ``capture``
=============================  ========================================================

``build/views/manifest.tsv`` lists every view with its level, corner or
mode, the commit that it was written from (marked ``-dirty`` when the
checkout had local changes) and its SHA-256.

Each timing model is written in a session of its own, from an SDC read
without ``set_driving_cell``, so that the instantiating level drives
each pin itself. The engine's model takes the engine's flow SDC, and
the top's its ``func`` SDC, since the top's flow SDC puts a second,
10 ns clock on ``clk``. The kit has one set of extraction rules, so the
three corners' SPEF files hold the same extraction. Each mode's SDC is
written by the timer after reading the project's SDC of that mode on the
final database, so the port delays name the register at the mean clock
arrival as their reference pin.
