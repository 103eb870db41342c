.. ==========================================================================
.. ci_time.rst : CI run time in four chains
.. ==========================================================================

=========
CI Time
=========

1. Run
======

``.ci/run`` ran twice, each time on a fresh clone with an empty ``HOME``
and ``CI_CORES=8``, so that the chains' thread counts add up to 8. Run
ci-1 was on ``f2310e7`` and ci-2 on ``ae1cc21``, which changes only
comments and the printing of a missing log. A 12-thread layout run and
another flow job shared the 15 cores for the whole of both runs. The
table below gives the wall times and the one-minute load average, CI
included.

=====  ========  ==========  ==================  ==================
Run    Commit    Wall time   Load, mean          Load, highest
=====  ========  ==========  ==================  ==================
ci-1   f2310e7   966 s       11.9                16.7
ci-2   ae1cc21   1,154 s     15.2                17.4
=====  ========  ==========  ==================  ==================

2. Cause
========

The old steps ran in two chains. One ran the lock, the model, both
benches and, in the top's bench run, the mutants. The other ran every
flow step in turn, so the top's synthesis, the engine views and both
early runs queued behind the engine's placement and the floorplan
checks, although none of them reads what the others build. At 4 flow
threads and ``-j 4`` for sign-off (``24ad955``), under the same layout
run, the tally was::

    bench and mutants: pass, 664 s
    GDS writer and bus ports, cases: pass, 2 s
    engine placement: pass, 777 s
    floorplan check: FAIL (exit 2), 4 s
    floorplan check, bad: not run
    ...
    real    13m4.025s

The steps after the floorplan check were then timed one at a time on the
same build at the same thread counts: ``test-check-floorplan`` 27 s,
``top-synth`` 10 s, ``early-engine`` 162 s, and ``early-top`` with the
engine views 121 s. With a passing floorplan check the flow chain would
have taken 1,101 s. At this budget the mutants were never the longest
chain. The engine's placement was, with 481 s of it in global placement.

3. Fix
======

The steps now run in four chains, the flow chain first, and each step
that needs the placed engine waits for that step alone
(``.ci/steps.py``). The top's mutants have a sign-off run and folder of
their own (``make mutants-top``), so they start at once beside the
benches. Every step of the old list is kept, the engine views became a
step of their own, and the tally keeps its format. A chain passes its
count to its tools as ``THREADS``, ``SIGNOFF_JOBS``, ``OMP_NUM_THREADS``
and ``YOSYS_MAX_THREADS``. The last one was added after a first trial,
in which Yosys sized its thread pool from the machine and showed up to
16 running threads.

The table below gives the chains and their thread counts. ``CI_CORES``
picks the row, and CI's own machine takes the 15-core row.

========  ===================================================  ==========  =========
Chain     Steps                                                15 cores    8 cores
========  ===================================================  ==========  =========
flow      engine placement, early psp_engine                   4           3
mutants   mutants llanes_psp                                   8           3
checks    lock, model, both benches, GDS writer and bus         1           1
          ports, floorplan check and its bad inputs
top       top synthesis, engine views, early llanes_psp        2           1
========  ===================================================  ==========  =========

Global placement kept fewer than two cores busy at four threads, so the
flow chain gets few threads and the mutants get the rest.

4. Results
==========

The table below compares each step's time, every run at 8 threads
beside the same layout run. Times marked alone were taken one step at a
time after the run, and the projected wall time is the old flow chain's
sum with them.

===================================  ===================  ==========  ==========
Step                                 Before (s)           ci-1 (s)    ci-2 (s)
===================================  ===================  ==========  ==========
lock                                 1                    1           1
model                                12                   12          14
bench psp_engine                     76                   214         251
bench llanes_psp                     664 (mutants in)     217         272
mutants llanes_psp                                        758         813
GDS writer and bus ports, cases      2                    2           2
engine placement                     777                  771         944
floorplan check                      4 (FAIL)             3 (FAIL)    3 (FAIL)
floorplan check, bad                 27 (alone)           not run     not run
top synthesis                        10 (alone)           8           11
engine views                         (in early run)       71          78
early psp_engine                     162 (alone)          193         209
early llanes_psp                     121 (alone)          105         113
Wall time                            1,101 (projected)    966         1,154
===================================  ===================  ==========  ==========

The benches take longer at one job than at four, but they end well
before the engine is placed. The critical path is now the engine's
placement and its early run (771 s and 193 s in ci-1). In ci-2 the
layout run beside it kept 10 to 12 cores busy, and global placement
took 600 s against 466 s in ci-1.

The CI's running threads were sampled every 2 s. They averaged 4.4 in
ci-1 and 4.2 in ci-2. Of 1,055 samples, 21 showed 8 threads, 6 showed 9
and one showed 10, all in the first four minutes. The excess came from the sign-off command's mutant proofs and
elaboration beside its ``-j`` jobs, and from OpenROAD's main thread
beside its workers.

5. Failures and open items
==========================

The floorplan check fails on ``24ad955`` and on this branch alike. Since
``d63a0a5`` the north SRAMs sit on the M4 track step below the core's
north edge (top at 195.456 um against the core's 195.480 um), and
``flow/check_floorplan.py`` still requires every SRAM to be flush with a
core edge. It reports u_trellis1, u_trellis2 and u_trellis3. Both runs
leave the floorplan and the check as they are, so the bad-input step
after it did not run.

The 15-core row was not measured, because the layout run held the other
cores. The 8-core figures were all taken under that load, so they are
longer than an idle machine would give.
