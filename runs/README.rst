.. ==========================================================================
.. runs/README.rst : table of implementation runs
.. ==========================================================================

==========
Run Table
==========

Each run below is named by its stage and the commit whose checkout it
ran on. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with
40 ps of setup uncertainty and 5% derates. Runs before clock tree
synthesis use ideal clocks and placement parasitics; later runs use
propagated clocks, and hold is the worse of the two corners. A record in this
folder gives the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - psp_engine
     - ff05d5b
     - synthesis
     -
     -
     -
     -
     -
     - 7,824
     - ``engine_synthesis.rst``
   * - place-1
     - psp_engine
     - ff05d5b
     - detailed placement, no setup repair
     - -467
     - -204.2
     - not run
     - not routed
     - not routed
     - 9,328
     - ``engine_placement.rst``
   * - synth-2
     - psp_engine
     - 7be4285
     - synthesis
     -
     -
     -
     -
     -
     - 8,561
     - ``engine_synthesis.rst``
   * - place-2
     - psp_engine
     - 12920d5
     - detailed placement with setup repair
     - -4.1
     - -0.005
     - not run
     - not routed
     - not routed
     - 9,569
     - ``engine_placement.rst``
   * - place-1
     - llanes_psp
     - 12920d5
     - placement of the spine on the engine's placed views
     - -2,624 (+142 functional)
     - -1,033.4
     - -2.2
     - not routed
     - not routed
     - 2,689
     - ``top_placement.rst``
   * - cts-1
     - psp_engine
     - 3e8b2ef
     - clock tree, setup and hold repair at slow and fast
     - 0.0
     - 0.000
     - +9.7
     - not routed
     - not routed
     - 9,856
     - ``engine_routing.rst``
   * - grt-1
     - psp_engine
     - 3e8b2ef
     - global route and repair
     - -0.04
     - -0.000
     - -21.1 (five collar bypass paths)
     - 0
     - not routed
     - 9,958
     - ``engine_routing.rst``
   * - route-1
     - psp_engine
     - 3e8b2ef
     - detailed route, 7,789 s, 26.2 GB
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers
     - 9,958
     - ``engine_routing.rst``
   * - cts-1
     - llanes_psp
     - 235e187 with the stage scripts before their commit
     - clock tree up the spine, trial engine views
     - -195.5
     - -4.820
     - +9.9
     - not routed
     - not routed
     -
     - ``top_routing.rst``
   * - grt-1
     - llanes_psp
     - 235e187 with the stage scripts before their commit
     - global route, trial engine views
     - -189.0 (scan_out, test_mode)
     - -1.191
     - +9.9
     - 0
     - not routed
     -
     - ``top_routing.rst``
   * - grt-2
     - llanes_psp
     - 56a6b98 (its scripts)
     - global route, views of the engine's global route, new grid vias
     - -102.6 (scan_out, test_mode)
     - -0.432
     - +9.9
     - 0
     - not routed
     -
     - ``top_routing.rst``
   * - route-1
     - llanes_psp
     - 235e187 with the stage scripts before their commit
     - detailed route killed at 24 GB, 20% into the first pass
     -
     -
     -
     - 0
     - 1,296 markers at 20%
     -
     - ``top_routing.rst``
   * - eco-2
     - psp_engine
     - 3e8b2ef, with the ECO script of this record
     - hold ECO on the routed database, stopped in detailed routing
     - +99.3, without wire parasitics (see the record)
     - 0.000
     - -29.7 without wire parasitics
     - 0
     - 962,176 markers at 30%, stopped
     - 9,958
     - ``engine_routing.rst``
   * - eco-3
     - psp_engine
     - 9c178c3, with the ECO script of this record
     - delay cells, other wires kept; stopped in detailed routing
     - not annotated
     - 
     - not annotated
     - 0
     - 961,917 markers at 30%, stopped
     - 
     - ``engine_routing.rst``
   * - eco-4
     - psp_engine
     - 6182c7a
     - delay cells, full detailed route; stopped in the second pass
     - not annotated
     - 
     - not annotated
     - 0
     - 22,518 after the first pass
     - 
     - ``engine_routing.rst``
   * - eco-5
     - psp_engine
     - c77d573
     - Vt swaps on the routed database (51), no routing
     - +12.15
     - 0.000
     - +8.03 (fast)
     - 0
     - 0 (router)
     - 
     - ``engine_routing.rst``
   * - route-2
     - llanes_psp
     - 9c178c3
     - detailed route, 6 passes, 4,111 s, 12.4 GB
     - -188.7 (``scan_out`` at the functional period)
     - -3.05
     - -39.6 (fast, engine global-route views)
     - 0
     - 0 (router)
     - 
     - ``top_routing.rst``
   * - eco-1
     - llanes_psp
     - c77d573 before its commit
     - hold ECO without annotated parasitics; stopped
     - not annotated
     - 
     - not annotated
     - 0
     - not routed
     - 
     - ``top_routing.rst``
   * - eco-2
     - llanes_psp
     - c77d573 with the scripts of 5b4076b
     - 209 Vt swaps and 56 delay cells, full detailed route (4,820 s)
     - -112.6 (scan_out, test_mode at the functional period)
     - -1.09
     - +5.5 (fast)
     - 0
     - 0 (router)
     - 
     - ``top_routing.rst``
   * - signoff-3
     - psp_engine
     - 3d84b85 layout
     - SIGNOFF FAIL, 26 passed; mutants, ir
     - +12.1
     - 0.000
     - +8.0
     - 0
     - drc and routing pass
     - 9,958
     - ``engine_routing.rst``
   * - signoff-1
     - llanes_psp
     - fd71c4f layout
     - not finished at landing; structure, crossings, macros, electrical, slack, clocks failed
     - -170.4 (scan_out, func and mbist)
     - 
     - 
     - 0
     - not reached
     - 
     - ``top_routing.rst``
   * - flat-1
     - both levels
     - fd71c4f layouts (sign-off extractions)
     - ``make flat-timing``, four modes at two corners; outputs lost with the machine
     - -180.6 (scan_out, func and mbist); shift +588, capture +835
     - -1.629
     - -4.2 (fast, engine outputs into row 0's stage)
     - 0
     - 
     - 
     - ``../doc/design_review.rst`` (C3, C5, R7)
   * - rebuild-1
     - psp_engine
     - 9eef22e
     - ``make engine-final`` on a new machine, detailed route at 10 threads (6,565 s, 26.8 GB, 7 passes), 51 Vt swaps
     - +12.15
     - 0.000
     - +8.03 (fast)
     - 0
     - 0 (router)
     - 9,958
     - ``engine_routing.rst``
   * - route-3
     - llanes_psp
     - f4b8ca1
     - place to detailed route on the engine's global-route views (4,039 s, 11.6 GB, 7 passes)
     - -97.0 at global route (scan_out, test_mode at the functional period)
     - -0.982
     - +9.7 (fast, global route)
     - 0
     - 0 (router)
     - 2,681 (placed, with taps)
     - ``top_routing.rst``
   * - rebuild-2
     - psp_engine
     - 9991860
     - ``make engine-final`` from synthesis with the M5 straps phased to the SRAMs; detailed route 6,452 s at 10 threads, 28.2 GB, 7 passes; 30 Vt swaps
     - +16.57
     - 0.000
     - +8.07 (fast)
     - 0
     - 0 (router)
     - 9,951.9 (sign-off)
     - ``engine_routing.rst``
   * - signoff-5
     - psp_engine
     - rebuild-2 layout
     - SIGNOFF FAIL on the stale ir pending row alone; every other check passed, ir 0.232% / 0.265%
     - +16.9
     - 0.000
     - +8.1
     - 0
     - drc and routing pass
     - 9,951.9
     - ``engine_routing.rst``
   * - signoff-6
     - psp_engine
     - rebuild-2 layout
     - SIGNOFF PASS, 28 passed (the same run as signoff-5 without the stale ir row)
     - +16.9
     - 0.000
     - +8.1
     - 0
     - drc and routing pass
     - 9,951.9
     - ``engine_routing.rst``
   * - route-4
     - llanes_psp
     - a478487
     - place to detailed route on the rebuild-2 engine's global-route views (4,313 s at 5 threads, 11.6 GB, 8 passes)
     - -156.9 at global route (scan_out, test_mode at the functional period)
     - -1.683
     - +9.8 (fast, global route)
     - 0
     - 0 (router)
     -
     - ``top_routing.rst``
   * - eco-4, final-3
     - llanes_psp
     - a478487
     - ECO on the final engine views: 515 slew buffers, 1,794 Vt swaps, 630 delay cells; ECO route 1,987 s at 12 threads, 5 passes; GDS
     - -250.5 (flow SDC, test_mode paths)
     - -3.245
     - +15.8 (fast, flow)
     - 0
     - 0 (router)
     -
     - ``top_routing.rst``
   * - signoff-3
     - llanes_psp
     - eco-4 layout
     - no verdict: stopped in ir by the out-of-memory killer at 4,762 s; open electrical (18 pins) and clocks (skew 73.3 ps), routing failed (6 shorts, now pending)
     - flat func +16.9
     -
     - flat +2.2 (slow)
     - 0
     - drc passes; routing: 6 shorts
     -
     - ``top_routing.rst``
   * - route-5
     - llanes_psp
     - 9c0e07b
     - grid cut out of the engine columns, then place to detailed route on the final engine views (clock tree 344 s, global route 327 s, detailed route 1,714 s at 12 threads, 13.2 GB)
     - -146.5 at global route (test_mode at the functional period)
     - -1.222
     - +9.8 (fast, global route)
     - 0
     - 0 (router)
     -
     - ``top_routing.rst``
   * - eco-5
     - llanes_psp
     - 738bb76
     - ECO on the extracted route: 16 stage-tap and 147 port-leaf clock buffers, 438 slew buffers on 277 nets, 1,873 Vt swaps, 839 delay cells; ECO route 2,250 s at 12 threads, 7 passes, 13.8 GB
     - -415.8 final (test_mode); -88.2 at u_collector.out_data_q, functional
     - -9.724
     - -99.8 (fast, final, scan_out[217]; out_data about -60)
     - 0
     - 0 (router)
     -
     - ``top_routing.rst``
   * - signoff-4
     - llanes_psp
     - eco-5 layout (738bb76)
     - ``--only timing,clocks,electrical`` (2,919 s): slack passed in all three modes; open electrical (9 pins over 320 ps at SS) and clocks (port-register skew 88.6 ps, 5 chain heads)
     - +69.3 (func)
     - 0.000
     - +13.0 (fast)
     -
     - not run
     -
     - ``top_routing.rst``
   * - eco-6, final-4
     - llanes_psp
     - 0651a5f
     - second ECO round on the extracted ECO route: 27 clock buffers on 8 chain heads, 165 slew buffers on 125 nets, 43 Vt swaps, 58 delay cells; ECO route 2,206 s at 12 threads, 4 passes, 13.7 GB; GDS
     - -243.9 final (flow SDC, test_mode); functional paths met
     - -2.167
     - +11.6 (fast, final)
     - 0
     - 0 (router)
     -
     - ``top_routing.rst``
   * - signoff-5
     - llanes_psp
     - eco-6 layout (0651a5f)
     - SIGNOFF PASS, 29 passed (6,576 s at 12 cores); ir 2.420% / 2.433%
     - +64.4
     - 0.000
     - +11.6 (fast)
     - 0
     - drc and routing pass
     - 3,260.8
     - ``top_routing.rst``
   * - scan-3
     - both levels
     - eco-6 top (0651a5f), rebuild-2 engine
     - scan shift through 218 of 218 chains on the final netlists, PASS
     -
     -
     -
     -
     -
     -
     - ``scan-3_summary.txt``
   * - flat-2
     - both levels
     - rebuild-2 engine and eco-4 top (sign-off runs 5 and 3 extractions)
     - ``make -j2 flat-timing`` at 7d25a9a, four modes at two corners, all PASS (``flat-2_summary.txt``)
     - +16.9 (func and mbist); shift and capture +604.3
     - 0.000
     - +2.2 (slow), +8.1 (fast)
     - 0
     -
     -
     - ``flat-2_summary.txt``
   * - flat-3
     - both levels
     - rebuild-2 engine and eco-6 top (the extractions of both levels' sign-off runs 5), 0651a5f
     - ``make -j4 flat-timing``, four modes at two corners, all PASS (``flat-3_summary.txt``)
     - +16.9 (func and mbist); shift and capture +612.6
     - 0.000
     - +23.1 (slow), +8.1 (fast)
     - 0
     -
     -
     - ``flat-3_summary.txt``
   * - clock-3
     - both levels
     - rebuild-2 engine and eco-6 top, 0651a5f
     - ``make -j3 clock-report``: every group within its limit at SS, TT and FF (``clock-3_report.txt``)
     -
     -
     -
     -
     -
     -
     - ``clock-3_report.txt``
   * - ci-1
     - both levels
     - f2310e7
     - ``.ci/run`` on a clean clone, four chains at 8 threads (``CI_CORES=8``), 966 s beside a 12-thread layout run (load average 11.9, at most 16.7), 11 steps passed, floorplan check failed and its bad-input step not run
     -
     -
     -
     -
     -
     -
     - ``ci_time.rst``
   * - ci-2
     - both levels
     - ae1cc21
     - ``.ci/run`` on a clean clone, four chains at 8 threads (``CI_CORES=8``), 1,154 s beside the same layout run at 10 to 12 cores (load average 15.2, at most 17.4), 11 steps passed, floorplan check failed and its bad-input step not run
     -
     -
     -
     -
     -
     -
     - ``ci_time.rst``
   * - ci-3
     - both levels
     - 6f26c15
     - ``.ci/run`` on a clean clone with an empty ``HOME``, four chains at 8 threads (``CI_CORES=8``), 936 s beside a 12-thread detailed route of the engine, 14 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - ``closure.rst`` §6.2
   * - clean-1 engine
     - psp_engine
     - 24ad955 (stages to 6_final)
     - ``make engine-final THREADS=12`` from an empty build folder: placed +2.6 ps, global route -1.97 ps, detailed route 3,087 s with 0 markers, 38 Vt swaps; sign-off ``electrical`` failed (27 pins over 320 ps at SS)
     - +19.26
     - 0.000
     - +7.78 (fast)
     - 0
     - 0 (router)
     - 10,203 (54.9%)
     - ``closure.rst`` §6.1
   * - slew-1
     - psp_engine
     - 0d4c17b
     - ``make engine-final THREADS=12`` on clean-1's route: 29 buffers on 28 nets over 85% of the slew limit, legalized, engine routed again from its guides
     -
     -
     -
     -
     -
     -
     - ``closure.rst`` §6.3
   * - signoff-clean-engine
     - psp_engine
     - 8cd5a0d (slew-1 layout)
     - ``make signoff`` (``SIGNOFF_FLAGS=--record``, 4 cores beside the top's flow): **SIGNOFF PASS**, 28 passed (2,102 s); ir 0.318% / 0.287%, mutants 28 of 30 and 18 of 20
     - +24.7
     - 0.000
     - +4.4 (fast)
     - 0
     - 0 (drc and router)
     - 10,069 (54.9%)
     - ``closure.rst`` §6.3
   * - clean-1 top
     - llanes_psp
     - 66c558b and 581b558 (ECO stages), on the slew-1 engine views
     - ``make top-final top-gds THREADS=10``: placed +111.0 ps, tree +5.6 ps and +10.0 ps (FF), detailed route 1,099 s with 0 markers; first ECO round crashed OpenSTA on 8cd5a0d and 66c558b's fix; two ECO rounds, each route 0 markers; final setup missed on port input paths
     - -32.1
     - -0.357
     - +16.9 (fast)
     - 0
     - 0 (router)
     -
     - ``closure.rst`` §6.4 and §6.5
   * - ci-4
     - both levels
     - 8cd5a0d
     - ``.ci/run`` on a clean clone with an empty ``HOME``, ``CI_CORES=8`` at niceness 19 beside the top's detailed route, 1,497 s, 14 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - ``closure.rst`` §6.2
   * - signoff-record-engine
     - psp_engine
     - 99b3dbd (slew-1 layout, engine stages unchanged)
     - ``make signoff-engine SIGNOFF_ENGINE_JOBS=10 SIGNOFF_FLAGS=--record``: **SIGNOFF PASS**, 28 passed; writes the engine's rows of ``signoff.csv``
     - +24.7
     - 0.000
     - +4.4 (fast)
     - 0
     - 0 (drc and router)
     - 10,069 (54.9%)
     - ``signoff.csv``
   * - ci-5
     - both levels
     - 51cf008
     - ``.ci/run`` on a clean clone with an empty ``HOME``, ``CI_CORES=8`` beside the engine's sign-off at 10 cores, 889 s, 14 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - ``closure.rst`` §6.2
   * - signoff-t1
     - llanes_psp
     - 99b3dbd (clean-1 top)
     - ``signoff run signoff/llanes_psp.toml --only timing`` (11 cores, 998 s): slack fails setup in func and mbist at SS, -30.3 ps from ``in_valid``, 33 endpoints, -293.3 ps in all; electrical, parasitics and corners pass
     - -30.3
     - -0.293
     -
     -
     -
     -
     - ``closure.rst`` §6.5
   * - exp-swap
     - llanes_psp
     - 33662fc's ``flow/top_eco_swap.tcl`` on clean-1's ``5_5_eco``, in a scratch folder (trial)
     - setup swaps on the extracted second round: 7 swaps, setup at SS from -31.5 ps to +6.8 ps, hold unchanged
     - +6.8
     - 0.000
     - +16.8 (fast)
     -
     -
     -
     - ``closure.rst`` §6.5
   * - exp-flat
     - both levels
     - 99b3dbd's ``flow/flat_timing.tcl`` on clean-1 (netlist written from ``6_final.odb``), trial
     - flat timing at FF in func, shift and capture: hold +1.6 ps, from ``u_engine7``'s output registers to row 3's stage; all three pass
     -
     -
     - +1.6 (fast)
     -
     -
     -
     - ``closure.rst`` §6.6
   * - clean-2 top
     - llanes_psp
     - 33662fc (ECO stages on), on the slew-1 engine views and clean-1's earlier top stages
     - ``make top-final top-gds THREADS=10``: first round 1,350 delay cells, 1,103 of them upstream of their endpoint; both ECO routes 0 markers (892 s, 865 s); no setup swap needed
     - +20.9
     - 0.000
     - +7.1 (fast)
     - 0
     - 0 (router)
     -
     - ``closure.rst`` §6.6
   * - signoff-clean-2
     - both levels
     - 33662fc (clean-2 top, slew-1 engine)
     - ``make -j6 signoff`` (``--record``), stopped after the top's routing check: engine **SIGNOFF PASS** (28 passed); the top's slack, electrical, clocks, ir, lvs, mutants and gatesim passed, but routing read 8,623 min-area and corner-spacing markers, since the setup swap stage wrote its database after an extraction, which drops the router's patches
     - +20.9 (flow)
     -
     - +7.1 (flow, fast)
     -
     - 8,623 (routing check)
     -
     - ``closure.rst`` §6.6
   * - ci-6
     - both levels
     - 71f39e1
     - ``.ci/run`` on a clean clone with an empty ``HOME``, ``CI_CORES=4`` beside the top's sign-off at 11 cores, 1,259 s, 14 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - ``closure.rst`` §6.7
   * - signoff-clean-3
     - both levels
     - 71f39e1 (clean-2 top with the swap stage's extraction session, slew-1 engine)
     - ``make -j6 signoff`` (``--record``): **SIGNOFF PASS** at both levels (engine 28, top 29 passed); then six flat timing sessions of up to 9.6 GB ran at once and the kernel stopped three (status 137), and the run was stopped before its scan shift and views
     - +24.2
     - 0.000
     - +15.2 (fast)
     - 0
     - 0 (drc, routing, router)
     - 3,084 (top)
     - ``closure.rst`` §6.7
   * - signoff-clean-4
     - both levels
     - 4e6af3c (slew-1 engine, clean-2 top with 71f39e1's swap stage)
     - ``make signoff THREADS=10 SIGNOFF_ENGINE_JOBS=4 SIGNOFF_TOP_JOBS=11 SIGNOFF_FLAGS=--record``: **SIGNOFF PASS** at both levels (engine 28, top 29 passed); every project check passed but one flat timing session (mbist, FF), stopped for memory by a release run started beside it; 25 views built
     - +24.2
     - 0.000
     - +15.2 (fast)
     - 0
     - 0 (drc, routing, router)
     - 3,084 (top), 10,069 (engine)
     - ``closure.rst`` §6.7, ``signoff.csv``
   * - flat-4
     - both levels
     - 4e6af3c, on signoff-clean-4's netlists and parasitics
     - ``make -j3 flat-timing FLAT_OUT=build/flat-rerun``: all eight sessions pass; hold +1.9 ps at FF (engine 7 to row 3's stage), setup +24.2 ps in func at SS
     - +24.2
     - 0.000
     - +1.9 (fast)
     -
     -
     -
     - ``closure.rst`` §6.7
   * - ci-7
     - both levels
     - 5ef66e7
     - ``.ci/run`` on a clean clone with an empty ``HOME``, ``CI_CORES=8``, machine otherwise idle, 919 s, 14 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - ``closure.rst`` §6.7
   * - signoff-clean-5
     - both levels
     - 0ca0697 (slew-1 engine, clean-2 top with 71f39e1's swap stage)
     - ``make signoff THREADS=10 SIGNOFF_ENGINE_JOBS=4 SIGNOFF_TOP_JOBS=11 SIGNOFF_FLAGS=--record``: engine **SIGNOFF PASS** (28); top **SIGNOFF FAIL** on ``levels`` alone, because its power check ended before the engine's run, made beside it, had written its report (power 6.8 mW in place of 398.3 mW); stopped during flat timing, record not kept
     - +24.2
     - 0.000
     - +15.2 (fast)
     - 0
     - 0 (drc, routing, router)
     - 3,084 (top)
     - ``closure.rst`` §6.8
   * - signoff-clean-6
     - both levels
     - 750e89e (slew-1 engine, clean-2 top with 71f39e1's swap stage; the top's sign-off after the engine's)
     - ``make signoff THREADS=10 SIGNOFF_ENGINE_JOBS=14 SIGNOFF_TOP_JOBS=12 SIGNOFF_FLAGS=--record``, exit 0 in 6,190 s: **SIGNOFF PASS** at both levels (engine 28 in 1,044 s, top 29 in 3,236 s); every project check passed, flat timing 8 of 8 (hold +1.9 ps at FF); ``runs/signoff.csv`` unchanged
     - +24.2
     - 0.000
     - +15.2 (fast)
     - 0
     - 0 (drc, routing, router)
     - 3,084 (top), 10,069 (engine)
     - ``closure.rst`` §6.8, ``signoff.csv``
   * - views-750e89e
     - both levels
     - 750e89e, on signoff-clean-6's databases
     - ``make views`` in the clean checkout, old views moved aside: 25 views in 555 s, each equal byte for byte to the 4e6af3c run's
     -
     -
     -
     -
     -
     -
     - ``closure.rst`` §6.8
   * - release-engine-2
     - psp_engine
     - 750e89e, on signoff-clean-6's build
     - ``signoff run signoff/psp_engine.toml --release -j 3``: **SIGNOFF PASS**, 29 passed (``record`` 19 of 19); release 1.0
     - +24.7
     - 0.000
     - +4.4 (fast)
     -
     - 0 (drc, routing, router)
     - 10,069
     - ``release-1.0.txt``, ``closure.rst`` §6.8
   * - release-top-1
     - llanes_psp
     - 750e89e, on signoff-clean-6's build
     - ``signoff run signoff/llanes_psp.toml --release -j 14``: **SIGNOFF PASS**, 30 passed (``record`` 19 of 19, ``levels`` 1 of 1); release 1.0
     - +24.2
     - 0.000
     - +15.2 (fast)
     -
     - 0 (drc, routing, router)
     - 3,084
     - ``release-1.0.txt``, ``closure.rst`` §6.8
   * - ci-8
     - both levels
     - 2ff21e9
     - ``.ci/run`` on a clean clone with an empty ``HOME``, ``CI_CORES=8``, machine otherwise idle, 855 s, 14 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - ``closure.rst`` §6.8
   * - ci-9
     - both levels
     - 99b7a8c
     - ``.ci/run`` on a clean clone with an empty ``HOME``, ``CI_CORES=8``, 778 s, 14 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
   * - tracking-study-2
     - model
     - a726934
     - ``model/tracking_study.py --seeds 8 --cases`` and ``--headroom``: five acquisition methods and release 1.0 on start sweeps, long and wrap walks and the bench cases; the chosen search meets one error in 1,000 pairs on every unclipped channel and on no clipped full-scale one
     -
     -
     -
     -
     -
     -
     - ``tracking_study.rst``, ``tracking-study-2.txt``
   * - bench-probe
     - psp_engine
     - d378183, with a run that fails added
     - ``signoff run signoff/psp_engine.toml --only bench,mutants -j 2``: mutants ERROR, "with no mutant on, run test=workload ... does not pass"; a failing bench run stops the mutant analysis, so the tracking limit moved to ``make decision-check``
     -
     -
     -
     -
     -
     -
     - ``tracking_study.rst``
   * - place-search-1
     - psp_engine
     - d378183
     - ``make engine-place THREADS=4``: first placement with the phase search (metric-term sums); worst paths are the rotators' stage 2, as before
     - -3.7
     - -0.022
     - not run
     - not routed
     - not routed
     -
     -
   * - place-search-2
     - psp_engine
     - a726934
     - ``make engine-place THREADS=4``: 63,214 cells after synthesis, die 164.646 x 197.640 um (32,541 um2); worst path ``u_core.g_lane[2].u_proc.rotated_i_s3[0][26]``, within 5% of the period
     - -5.0
     - -0.032
     - not run
     - not routed
     - not routed
     - 9,634 (53.0%)
     -
   * - signoff-clean-7
     - both levels
     - 9f2c5aa
     - ``make signoff SIGNOFF_ENGINE_JOBS=14 SIGNOFF_TOP_JOBS=12 SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder; engine placed at -3.7 ps (53.1%, 311 scan links with a delay cell), clock tree -0.17 ps and +8.95 ps; global route -0.11 ps and +9.22 ps but 35 metric-file pins at up to 332 ps of slew, so stopped before its detailed route
     - -0.11
     - -0.000
     - +9.22
     - 0
     - not routed
     -
     - ``closure.rst`` §7.1
   * - signoff-clean-8
     - both levels
     - 96a5892
     - the same command on a clean clone with an empty build folder, with slew repaired again after the global-route stage's timing repairs: global route +0.15 ps and +9.22 ps, no pin over the slew limit; stopped in its detailed route, once a routed engine had shown the scan delay cells' nets unannotated in the ECO stage
     - +0.15
     - 0.000
     - +9.22
     - 0
     - not routed
     -
     - ``closure.rst`` §7.2
   * - flow-check-eco
     - psp_engine
     - c6ccc0f's ECO scripts on a routed engine of release 1.0's RTL (the flow branch's validation build), scan delay nets renamed
     - ``flow/eco_extract.tcl`` and ``flow/eco.tcl`` in a scratch folder: 0 unannotated drivers, no pin over 320 ps at SS; routed and extracted +20.51 ps (SS) and -6.79 ps (FF, a metric-file scan input), after 138 swaps +20.51 ps and +5.07 ps
     - +20.5
     - 0.000
     - +5.1 (fast)
     -
     -
     -
     - ``closure.rst`` §7.2
   * - signoff-clean-9
     - both levels
     - c6ccc0f
     - the same command on a clean clone with an empty build folder: global route +0.15 ps and +9.22 ps, no slew pin; detailed route 5,432 s (held about 37 minutes beside another route for memory), 0 markers, 470,694 um; the ECO stage stopped on one pin at 320.04 ps of slew, so neither level was signed off and the project checks that need the final databases failed for want of them
     - +0.15
     - 0.000
     - +9.22
     - 0
     - 0 (router)
     -
     - ``closure.rst`` §7.3
   * - eco-check-2
     - psp_engine
     - cbcd5a9's ECO and final scripts on signoff-clean-9's routed database, in a scratch folder
     - ``flow/eco.tcl``, ``flow/final.tcl`` and ``flow/final_timing.tcl``: 1 Vt swap for slew, 54 for hold; final setup +16.84 ps (SS), hold +7.99 ps, worst slew 305.8 ps, no unannotated driver
     - +16.84
     - 0.000
     - +7.99
     - 0
     - 0 (router)
     -
     - ``closure.rst`` §7.3
   * - signoff-clean-10
     - both levels
     - cbcd5a9
     - the same command on a clean clone with an empty build folder, started 06:01; release 1.1 candidate, still building at the end of the session
     -
     -
     -
     -
     -
     -
     - ``closure.rst`` §7
   * - flowfix-1
     - psp_engine
     - 38f0d10 to detailed route, 4f300f2 for the ECO and final stages
     - ``make engine-final ENGINE_THREADS=6`` from an empty build folder: one detailed route (4,796 s, 8 passes, 26.0 GB) and no slew ECO; the first ECO stage stopped on 265 scan delay nets left unannotated by names shared with their cells, and the ECO and final stages ran again on the routed database with those nets renamed: 138 Vt swaps, worst slew 302.8 ps at SS
     - +20.51
     - 0.000
     - +5.07 (fast)
     - 0
     - 0 (router)
     - 10,193 (54.8%)
     - ``closure.rst`` §8
   * - drt-repeat-1
     - psp_engine
     - 38f0d10
     - ``flow/detail_route.tcl`` again at 6 threads on flowfix-1's ``5_1_grt.odb`` and guides (5,704 s): the same log, wire length, markers, ``5_2_route.odb`` and DEF, byte for byte
     -
     -
     -
     -
     - 0 (router)
     -
     - ``closure.rst`` §8.1
   * - ci-10
     - both levels
     - fba4d09
     - ``.ci/run`` on a clean clone with an empty ``HOME``, ``CI_CORES=8``, beside signoff-clean-9's detailed route, 1,234 s, 15 passed, 0 failed (mutants of the top 821 s)
     -
     -
     -
     -
     -
     -
     -
   * - ci-11
     - both levels
     - 66ad124
     - ``.ci/run`` on a clean clone with an empty ``HOME``, ``CI_CORES=8``, beside signoff-clean-10's placement, 1,342 s, 15 passed, 0 failed (mutants of the top 864 s)
     -
     -
     -
     -
     -
     -
     -
   * - tracking-study-3
     - model
     - 028a115
     - ``model/tracking_study.py --acquisition --channels 2000 --jobs 3`` (1,424 s): the chosen search on 100,000 blocks of inner points from random start phases; 0.066 and 0.087 errors in 1,000 pairs, and 18 blocks (one in 5,556) with 5 to 46 wrong pairs, each with one stream's picked phase 2.25 to 5.18 degrees off
     -
     -
     -
     -
     -
     -
     - ``tracking_study.rst``, ``tracking-study-3.txt``
   * - mends-1
     - both levels
     - testbench of 774d228 to 40150bf, on 3abebfd's RTL and on 0cbc77c's
     - ``make capture-check`` and ``signoff run signoff/llanes_psp.toml --only lock,design,bench,coverage``: on 3abebfd's RTL the collar's ``func_ce`` capture fails at both widths, ``mbist_fault_reset`` gives 4 errors and ``reset_tc`` 16, and the bench passes 14 of 16 items; on 0cbc77c's RTL all pass, 16 of 16
     -
     -
     -
     -
     -
     -
     - ``rtl_mends.rst``
   * - bench-mends
     - both levels
     - 9ced0df
     - ``make bench-top bench-engine SIGNOFF_JOBS=2`` and ``make mutants-top SIGNOFF_JOBS=3`` in the development checkout, beside signoff-clean-11's detailed route: engine 15 of 15 bench items, coverage 98.8% and 99.1%; top 16 of 16, coverage 99.2% and 99.3%; top mutants 28 of 30 and 20 of 20 (698 s), the survivors those of ci-10; ``make decision-check`` unchanged
     -
     -
     -
     -
     -
     -
     - ``rtl_mends.rst``
   * - signoff-clean-11
     - both levels
     - 0cbc77c, checkout moved to bf8ecef during the engine's detailed route
     - ``make signoff SIGNOFF_ENGINE_JOBS=14 SIGNOFF_TOP_JOBS=12 SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder, started 13:54; engine synthesis 63,236 cells, placement -5.6 ps (53.0%, 258 scan links with a delay cell), global route -8.05 ps with no overflow, detailed route 2,536 s with 0 markers, extracted +19.21 ps and -5.65 ps, after 40 hold swaps +19.21 ps and +7.97 ps; engine **SIGNOFF FAIL** on ``clocks`` alone (11 clock pins at up to 79.2 ps at TT against 60), ``make check-targets`` fails the engine's utilization (55.3%); the top stopped at its scan stitching (2,705 ``clk`` spine flops for nine chains of 300)
     - +19.21
     - 0.000
     - +7.97
     - 0
     - 0 (router, sign-off)
     - 10,211 (engine)
     - ``closure.rst`` §9
   * - ci-12
     - both levels
     - f3030f7
     - ``.ci/run`` on a clean clone with an empty ``HOME``, ``CI_CORES=6``, beside signoff-clean-11's detailed route, about 940 s from the clone to the last line, 15 passed, 0 failed (mutants of the top 753 s)
     -
     -
     -
     -
     -
     -
     -
   * - signoff-clean-12
     - both levels
     - 75b348d
     - the same command on a clean clone with an empty build folder, started 15:56; engine placement -4.0 ps, global route -11.89 ps and +10.00 ps with no overflow, detailed route 2,060 s with 0 markers, extracted +12.78 ps and +0.53 ps, after 34 hold swaps +7.43 ps; engine **SIGNOFF PASS** (28 checks, utilization 54.7%, clock slew 53.1 ps at TT); top route 942 s and ECO routes 854 s and 861 s, top **SIGNOFF FAIL** on ``slack`` alone (hold -8.8 ps at FF on one row 0 to row 1 endpoint, setup +20.4 ps, 28 checks pass); project checks still running when this table was written
     - +12.78
     - 0.000
     - +6.33
     - 0
     - 0 (router, sign-off)
     - 9,997 (engine)
     - ``closure.rst`` §9.4, §9.5
   * - ci-13
     - both levels
     - 3640d40
     - ``.ci/run`` on a clean clone with an empty ``HOME``, ``CI_CORES=6``, beside signoff-clean-12's detailed route, 1,041 s, 16 passed, 0 failed (mutants of the top 992 s), with the new spine chain step
     -
     -
     -
     -
     -
     -
     -
   * - ci-14
     - both levels
     - c9acafe
     - ``.ci/run`` on a clean clone with an empty ``HOME``, ``CI_CORES=8``, beside signoff-clean-12's project checks, 900 s, 17 passed, 0 failed (mutants of the top 900 s), with the new TC filter step
     -
     -
     -
     -
     -
     -
     -
   * - hold-diag-1
     - llanes_psp
     - 75b348d (flow), c7e876f (new stage)
     - OpenROAD sessions of their own on signoff-clean-12's ``5_3_eco``, ``5_4_eco_grt`` and ``5_5_eco`` with their SPEF: the path ``g_row[0]`` to ``g_row[1].u_stage.up_in_start_q[4]/D`` read +15.69 ps before the second round, +23.51 ps in-session after ``split_net`` on its launching QN (stale 16.28 fF load), -11.24 ps fresh on the round's database, -9.44 ps routed; the new ``top_eco_hold_fresh.tcl`` on that database: 14 swaps, 4 delay cells, every endpoint at 20.00 ps or more, setup +19.82 ps; stopped as it should on a name list that claims the round's cells as routed
     -
     -
     - -9.44 (routed), +20.00 (after the new stage, estimate)
     -
     -
     -
     - ``closure.rst`` §9.6
   * - signoff-clean-12-eco
     - both levels
     - c7e876f
     - ``make signoff SIGNOFF_ENGINE_JOBS=6 SIGNOFF_TOP_JOBS=14 SIGNOFF_FLAGS=--record`` in signoff-clean-12's build folder; only the top's ``5_4`` stage had new inputs, so make redid the top from there (second round as before, then 14 swaps and 4 delay cells in the fresh hold session, ECO route 1,101 s with 0 markers, one setup swap) and ran both sign-offs, every project check and the views; exit 0 in 6,191 s; **SIGNOFF PASS** at both levels (engine 28, top 29: setup +14.6 ps at SS, hold +10.3 ps at FF); flat timing +12.8 ps and +8.0 ps
     - +14.6 (top)
     - 0.000
     - +10.3 (top)
     - 0
     - 0 (router, sign-off)
     - 3,030 (spine)
     - ``closure.rst`` §9.7, ``signoff-clean-12-eco.txt``
   * - release-engine-3
     - psp_engine
     - 1a240db (build of c7e876f)
     - ``signoff run signoff/psp_engine.toml --release -j 3`` on signoff-clean-12-eco's build, beside release-top-2 and ci-15, about 2,690 s: **SIGNOFF PASS**, 29 passed, every figure within 2% of ``runs/signoff.csv``
     - +12.8
     - 0.000
     - +6.3
     - 0
     - 0
     - 9,997
     - ``release-1.1.txt``
   * - release-top-2
     - llanes_psp
     - 1a240db (build of c7e876f)
     - ``signoff run signoff/llanes_psp.toml --release -j 8`` on signoff-clean-12-eco's build, about 2,630 s: **SIGNOFF PASS**, 30 passed
     - +14.6
     - 0.000
     - +10.3
     - 0
     - 0
     - 3,030 (spine)
     - ``release-1.1.txt``
   * - ci-15
     - both levels
     - 1a240db
     - ``.ci/run`` on a clean clone with an empty ``HOME``, ``CI_CORES=4``, beside release-engine-3 and release-top-2, 912 s, 17 passed, 0 failed (mutants of the top 911 s)
     -
     -
     -
     -
     -
     -
     -
   * - ci-16
     - both levels
     - 9b92e43
     - ``.ci/run`` on a clean clone with an empty ``HOME``, ``CI_CORES=8``, alone on the machine, 898 s, 17 passed, 0 failed (mutants of the top 897 s)
     -
     -
     -
     -
     -
     -
     -
