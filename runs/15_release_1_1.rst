Release 1.1: the release run
============================

Release 1.1 holds both grades and is made from commit ``5635ac9``. Its
release run is ``make signoff SIGNOFF_FLAGS=--release`` for each level, in a
clean clone of that commit beside the locked limits (so that the lock check
runs), with an empty ``build/`` in a folder of its own. It builds synthesis,
every layout stage, the GDS and the hand-off views, runs ``signoff run
signoff/LEVEL.toml --release``, plants the six faults of
``tests/cases/faults/README.rst``, compares the figures with the record in
``runs/signoff.csv``, and then runs the project's own checks.

Thread and job counts
---------------------

Every run here kept four threads a tool (``TOOL_THREADS=4``), the count of
both record runs, so that each stage rebuilds the recorded layout.

The first attempt started both levels side by side at 10:32 on 2026-12-21,
from clean clones of ``5635ac9``, with ``TOOL_THREADS=4 SIGNOFF_JOBS=3`` each
(2 x 3 sign-off jobs of up to four threads on 15 cores). Both built every
stage in 10 to 12 minutes, and each rebuilt its recorded layout: the
937.5 MHz grade's netlist from synthesis, ``7_eco.def``, ``8_final.def`` and
``8_final.v`` were equal by byte to those of its record run on ``40f60ea``,
and the 800 MHz grade's netlist from synthesis, ``8_final.def`` and
``8_final.v`` to those of release 1.0 on ``e3c7837``. The two sign-off runs
did not fit the machine's 48 GiB together: each sign-off process held about
16 GB, the machine reached 45 to 46.5 GB in use, and at about 11:24 the
kernel ended the 937.5 MHz sign-off process for want of memory. That run
gave no verdict and is recorded as not finished. The 800 MHz run went on
alone and passed every check that it reached (lock, design, placement,
size, structure, grid, equiv, lvs, crossings, rtl, parasitics, electrical,
slack, corners and power) by 12:28, when a stop of the machine ended it
before ir, gatesim, drc, mutants, clocks, bench, coverage, sdc, faults and
record had run. It gave no verdict either and is recorded as not finished.

The second attempt started the two levels apart rather than together. The
937.5 MHz grade started alone at 12:50 with ``TOOL_THREADS=4 SIGNOFF_JOBS=4``,
the counts of its record run. Its sign-off process held about 16 GiB and the
machine at most 24,645 MiB in its first 95 minutes, and by then it ran one
job at a time, so the
800 MHz level started beside it at 14:33 with ``TOOL_THREADS=4
SIGNOFF_JOBS=3``. Every process of the 800 MHz run had the kernel's
out-of-memory score adjustment at 1000, so that a shortage of memory would end
that run and not the grade's. Together they reached 47,040 MiB in use of
48,330 at 15:06 (a log of ``free`` once a minute), and no process was ended.
The grade's run finished (below); the 800 MHz run passed every check that it
reached and was stopped at 18:14 so that the record could land within the
session, so it too is recorded as not finished.

The third attempt ran the 800 MHz level alone, from a fresh clean clone of
``5635ac9``, at 18:38 on 2026-12-21 with ``TOOL_THREADS=4 SIGNOFF_JOBS=4``,
the counts of release 1.0's release run and of the record run. Nothing else
ran on the machine beside it. It reached 32,246 MiB in use of 48,330 at
21:01 (a log of ``free`` once a minute). ``-j`` sets the cores that the
sign-off uses; the figures of both levels are compared with their records
below.

937.5 MHz grade (``gourami_hts_938``)
-------------------------------------

``make LEVEL=gourami_hts_938 signoff TOOL_THREADS=4 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release`` ran in a fresh clean clone of ``5635ac9`` beside the
locked limits, with an empty ``build/``. It built synthesis, every layout
stage, the GDS and the hand-off views from 12:50 to 12:57 on 2026-12-21, ran
``signoff run signoff/gourami_hts_938.toml --release -j 4`` from 12:57 to
16:09, then the project's own checks, and exited 0 at 16:15, 3 hours 25
minutes after it began. It ran alone until 14:33, when the 800 MHz run
started beside it (below); the machine then reached 47,040 MiB in use of
48,330 at 15:06, and no process was ended. This is the first release run of the grade, so its planted faults and
its record comparison are judged here for the first time.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 1147 s
    PASS  lvs          7 of 7 items passed, 1528 s
    PASS  crossings    17 of 17 items passed, 2198 s
    PASS  rtl          6 of 6 items passed, 5800 s
    PASS  bench        16 of 16 items passed, 5923 s
    PASS  slack        63 of 63 items passed, 6507 s
    PASS  power        4 of 4 items passed, 6935 s
    PASS  coverage     3 of 3 items passed, 7427 s
    PASS  ir           3 of 3 items passed, 7754 s
    PASS  gatesim      24 of 24 items passed, 9224 s
    PASS  drc          3 of 3 items passed, 9825 s
    PASS  mutants      2 of 2 items passed, 10398 s
    PASS  sdc          30 of 30 items passed, 11172 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 344 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gourami_hts_938: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The excerpt keeps the checks that take longest and those of the release bars;
the run's other 13 checks (placement, size, structure, grid, design,
electrical, parasitics, corners, macros, routing, constrained, clocks,
exceptions) passed as well, with no failed, pending or skipped item.

Lock
~~~~

The clone stood beside the locked limits, so the lock check ran inside the
release run and passed: 0 of 4 locked files missing or changed, no pending
row off the locked list, and the locked limits file of this level included.

Planted faults
~~~~~~~~~~~~~~

The sign-off planted the six faults of ``tests/cases/faults/README.rst`` in
copies of the project and of the grade's build, and each own check passed on
the clean copy and failed on the damaged one (344 s for the six):

.. list-table::
   :header-rows: 1

   * - Fault
     - Check that caught it
     - What the sign-off printed
   * - ``clamp_enable_cut`` (RTL patch)
     - ``make sim-poweroff``
     - the command exited with 2 and printed 'POWER-OFF FAIL'
   * - ``clamp_bypassed`` (routed database)
     - ``make built-check-upf``
     - the command exited with 2 and printed 'power intent rules broken'
   * - ``scan_chain_broken`` (routed netlist)
     - ``make built-sim-scan``
     - the command exited with 2 and printed 'scan_tb: FAIL'
   * - ``irq_reset_lost`` (RTL patch)
     - ``make sim-reset``
     - the command exited with 2 and printed 'RESET FAIL'
   * - ``pin_off_west_edge`` (placed database)
     - ``make built-check-floorplan``
     - the command exited with 2 and printed 'floorplan rules broken'
   * - ``clamp_enable_cut_netlist`` (routed netlist)
     - ``make built-sim-poweroff-netlist``
     - the command exited with 2 and printed 'POWER-OFF FAIL'

Six of six planted faults were caught.

Comparison with the record
~~~~~~~~~~~~~~~~~~~~~~~~~~

All 20 figures recorded for the grade in ``runs/signoff.csv`` by its record
run on ``40f60ea`` (``runs/14_grade_938_signoff.rst``) were measured again and
are equal to the digits kept there; with the two items that every figure is
recorded and measured, the record check passed 22 of 22. The layout figures
(synthesis cells 92,386, cell area 15,191 um2, wire length 700,715 um) are
unchanged, so the flow rebuilt the recorded layout at ``5635ac9``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record run (``40f60ea``)
     - Release run (``5635ac9``)
   * - Setup slack, worst (func and off, SS)
     - +6.9 ps
     - +6.9 ps
   * - Setup slack at TT and FF (func)
     - +158.3 ps, +202.9 ps
     - +158.3 ps, +202.9 ps
   * - Setup slack, shift at SS
     - +2.50 ns
     - +2.50 ns
   * - Hold slack at SS, TT and FF
     - +34.4, +21.2, +10.9 ps
     - +34.4, +21.2, +10.9 ps
   * - Power at the storm workload
     - 66.1 mW
     - 66.1 mW
   * - IR drop, VDD / VDD_SW / VSS
     - 0.44% / 1.38% / 1.44%
     - 0.44% / 1.38% / 1.44%
   * - Clock skew, port skew, clock slew, latency (SS)
     - 13.6 ps, 3.6 ps, 32.9 ps, 349 ps
     - 13.6 ps, 3.6 ps, 32.9 ps, 349 ps
   * - Insert interval, signal latency less hops
     - 3.67 cycles, 10 cycles
     - 3.67 cycles, 10 cycles
   * - Mutants, all and control
     - 100%, 90.0%
     - 100% (30 of 30), 90.0% (18 of 20)
   * - Lines and branches covered
     - 99.2%, 98.7%
     - 99.2% (1,685 of 1,699), 98.7% (740 of 750)
   * - DRC markers, stock rules only
     - 46,249 in 79 windows, 0 violations
     - 46,249 in 79 windows, 0 violations
   * - Cells routed without fill, utilization
     - 106,523, 57.1%
     - 106,523, 57.1%
   * - Exceptions, excepted and timed endpoints
     - 32, 10,970, 108,913
     - 32, 10,970, 108,913

Project checks
~~~~~~~~~~~~~~

After the sign-off, ``make signoff`` ran the project's own checks on the same
layout, and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the release layout
   * - ``make sim-reset``, ``make sim-poweroff``
     - RESET PASS, POWER-OFF PASS
   * - ``make sim-powerup``
     - 20 of 20 seeds pass
   * - ``make sim-scan`` on ``8_final.v``
     - ``scan_tb: PASS, 8 chains shifted``, 0 mismatches in each chain
   * - ``make sim-poweroff-netlist`` on ``8_final.v``
     - POWER-OFF PASS; 113 nets leave the switched domain, 113 always-on
       inputs checked
   * - ``make check-floorplan``, ``make check-floorplan-routed``
     - 11 of 11 rules pass on ``5_place`` and on ``7_eco``; strip 44.3% and
       46.2%
   * - ``make check-supplies``
     - PASS at every stage from ``5_place`` to ``8_final``
   * - ``make check-vt``
     - SLVT 14.9% of 106,523 cells (limit 28%)
   * - ``make check-upf``
     - PASS, 6 of 6 rules
   * - Hand-off views against the flat routed block
     - within 1.1 ps at every port group, SS, TT and FF (limit 5 ps)

800 MHz grade (``gourami_hts``)
-------------------------------

``make signoff TOOL_THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` ran in
a fresh clean clone of ``5635ac9`` beside the locked limits, with an empty
``build/``, alone on the machine. It built synthesis, every layout stage, the
GDS and the hand-off views from 18:38 to 18:47 on 2026-12-21, ran ``signoff
run signoff/gourami_hts.toml --release -j 4`` from 18:47 to 21:42, then the
project's own checks, and exited 0 at 21:47, 3 hours 9 minutes after it
began. The level's files were reorganized into levels after release 1.0
(``e3c7837``), so this is the first release run of the 800 MHz level as it
now builds.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 975 s
    PASS  equiv        6 of 6 items passed, 1453 s
    PASS  crossings    17 of 17 items passed, 3146 s
    PASS  slack        63 of 63 items passed, 5548 s
    PASS  rtl          6 of 6 items passed, 6060 s
    PASS  coverage     3 of 3 items passed, 6454 s
    PASS  bench        16 of 16 items passed, 6504 s
    PASS  power        4 of 4 items passed, 8172 s
    PASS  ir           3 of 3 items passed, 8848 s
    PASS  gatesim      24 of 24 items passed, 9222 s
    PASS  drc          3 of 3 items passed, 9555 s
    PASS  mutants      2 of 2 items passed, 10134 s
    PASS  sdc          30 of 30 items passed, 10276 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 257 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gourami_hts: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The excerpt keeps the checks that take longest and those of the release bars;
the run's other 13 checks (placement, size, structure, design, grid,
electrical, parasitics, corners, macros, routing, constrained, clocks,
exceptions) passed as well, with no failed, pending or skipped item.

Lock
~~~~

The clone stood beside the locked limits, so the lock check ran inside the
release run and passed: 0 of 4 locked files missing or changed, no pending
row off the locked list, and the locked limits file of this level included.
Release 1.0's release run had stood outside the lock (``runs/11_release.rst``),
so this is the first release run of the 800 MHz level whose verdict includes
the lock.

Planted faults
~~~~~~~~~~~~~~

The sign-off planted the six faults of ``tests/cases/faults/README.rst`` in
copies of the project and of the level's build, and each own check passed on
the clean copy and failed on the damaged one (257 s for the six):

.. list-table::
   :header-rows: 1

   * - Fault
     - Check that caught it
     - What the sign-off printed
   * - ``clamp_enable_cut`` (RTL patch)
     - ``make sim-poweroff``
     - the command exited with 2 and printed 'POWER-OFF FAIL'
   * - ``scan_chain_broken`` (routed netlist)
     - ``make built-sim-scan``
     - the command exited with 2 and printed 'scan_tb: FAIL'
   * - ``clamp_bypassed`` (routed database)
     - ``make built-check-upf``
     - the command exited with 2 and printed 'power intent rules broken'
   * - ``pin_off_west_edge`` (placed database)
     - ``make built-check-floorplan``
     - the command exited with 2 and printed 'floorplan rules broken'
   * - ``irq_reset_lost`` (RTL patch)
     - ``make sim-reset``
     - the command exited with 2 and printed 'RESET FAIL'
   * - ``clamp_enable_cut_netlist`` (routed netlist)
     - ``make built-sim-poweroff-netlist``
     - the command exited with 2 and printed 'POWER-OFF FAIL'

Six of six planted faults were caught.

Comparison with the record
~~~~~~~~~~~~~~~~~~~~~~~~~~

All 20 figures recorded for the level in ``runs/signoff.csv`` by the record
run on ``6e92504`` (``runs/09_signoff_record.rst``) were measured again and
are equal to the digits kept there; with the two items that every figure is
recorded and measured, the record check passed 22 of 22. The per-mode figures
of the report, which the record does not keep, are also equal to those of
release 1.0's release run. Synthesis cells (91,581), cell area (14,735 um2),
wire length (669,848 um), routed cells (102,519) and utilization (55.9%) are
unchanged, so the reorganized flow rebuilt the released layout at
``5635ac9``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``e3c7837``)
     - Release run (``5635ac9``)
   * - Setup slack, func SS, TT and FF
     - +17.4, +85.7, +122.3 ps
     - +17.4, +85.7, +122.3 ps
   * - Setup slack, shift SS, TT and FF
     - +2.38, +2.48, +2.54 ns
     - +2.38, +2.48, +2.54 ns
   * - Hold slack at SS, TT and FF
     - +32.8, +20.2, +10.8 ps
     - +32.8, +20.2, +10.8 ps
   * - Power at the storm workload
     - 55.5 mW
     - 55.5 mW
   * - IR drop, VDD / VDD_SW / VSS
     - 0.44% / 1.17% / 1.21%
     - 0.44% / 1.17% / 1.21%
   * - Clock skew, port skew, clock slew, latency (SS)
     - 21.0 ps, 6.9 ps, 32.4 ps, 390 ps
     - 21.0 ps, 6.9 ps, 32.4 ps, 390 ps
   * - Insert interval, signal latency less hops
     - 3.70 cycles, 10 cycles
     - 3.70 cycles, 10 cycles
   * - Mutants, all and control
     - 100%, 90.0%
     - 100% (30 of 30), 90.0% (18 of 20)
   * - Lines and branches covered
     - 99.2%, 98.7%
     - 99.2% (1,685 of 1,699), 98.7% (740 of 750)
   * - DRC markers, stock rules only
     - 45,858 in 79 windows, 0 violations
     - 45,858 in 79 windows, 0 violations
   * - Cells routed without fill, utilization
     - 102,519, 55.9%
     - 102,519, 55.9%
   * - Exceptions, excepted endpoints
     - 31, 10,966
     - 31, 10,966

Control mutants 96 and 108 survive as in release 1.0
(``doc/design_review.rst``, LF-8).

Project checks
~~~~~~~~~~~~~~

After the sign-off, ``make signoff`` ran the project's own checks on the same
layout, and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the release layout
   * - ``make sim-reset``, ``make sim-poweroff``
     - RESET PASS, POWER-OFF PASS
   * - ``make sim-powerup``
     - 20 of 20 seeds pass
   * - ``make sim-scan`` on ``8_final.v``
     - ``scan_tb: PASS, 8 chains shifted``
   * - ``make sim-poweroff-netlist`` on ``8_final.v``
     - POWER-OFF PASS; 113 nets leave the switched domain, 113 always-on
       inputs checked, 16,676 of 16,676 switched registers known at each
       power-up
   * - ``make check-floorplan``, ``make check-floorplan-routed``
     - 10 of 10 rules pass on ``5_place`` and on ``7_eco``; strip 44.1% and
       46.0%
   * - ``make check-supplies``
     - PASS at every stage from ``5_place`` to ``8_final``
   * - ``make check-vt``
     - SLVT 6.2% of 102,519 cells (limit 28%)
   * - ``make check-upf``
     - PASS, 6 of 6 rules
   * - Hand-off views against the flat routed block
     - within 1.2 ps at every port group, SS, TT and FF (limit 5 ps)

Second attempt, stopped
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff TOOL_THREADS=4 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release`` ran in a
fresh clean clone of ``5635ac9`` beside the locked limits, with an empty
``build/``. It built synthesis, every layout stage, the GDS and the hand-off
views from 14:33 to 14:42 on 2026-12-21 and started ``signoff run
signoff/gourami_hts.toml --release -j 3`` at 14:42. Synthesis gave 91,581
cells, the record's count, and the hand-off views matched the flat routed
block within 5 ps at every port.

At 18:14, five and a half hours into that session, the sign-off had passed
every check that it had reached, and the run was stopped there so that the
record could land within the session:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 101 s
    PASS  size         2 of 2 items passed, 115 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  structure    6 of 6 items passed, 130 s
    PASS  grid         9 of 9 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 565 s
    PASS  equiv        6 of 6 items passed, 1881 s
    PASS  crossings    17 of 17 items passed, 2526 s
    PASS  parasitics   3 of 3 items passed, 6934 s
    PASS  electrical   19 of 19 items passed, 6935 s
    PASS  slack        63 of 63 items passed, 6944 s
    PASS  corners      14 of 14 items passed, 6945 s
    PASS  rtl          6 of 6 items passed, 7665 s
    PASS  routing      6 of 6 items passed, 7749 s
    PASS  macros       19 of 19 items passed, 8705 s
    PASS  bench        16 of 16 items passed, 8781 s
    PASS  coverage     3 of 3 items passed, 9090 s
    PASS  power        4 of 4 items passed, 9163 s
    PASS  ir           3 of 3 items passed, 9777 s
    PASS  gatesim      24 of 24 items passed, 10856 s
    PASS  drc          3 of 3 items passed, 12120 s

Mutants, constrained, clocks, exceptions, sdc, goals, faults and record had
not finished or not started, so the run gave no verdict, planted no fault,
compared no figure with the record and ran none of the project's own checks.
It is recorded as **not finished**, not as a pass. The first paths of its
timing reports give +17.4 ps setup at func SS and +10.8 ps hold at FF, the
record's figures, but the sign-off's own figures and the record comparison
come only at the end of a run, so neither was judged. The third attempt,
above, is the level's release run.

Times
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Counts
     - Flow
     - Sign-off
     - Own checks
     - Whole run
   * - 937.5 MHz
     - ``TOOL_THREADS=4``, ``-j 4``
     - 12:50 to 12:57
     - 12:57 to 16:09 (faults 344 s)
     - 16:09 to 16:15
     - 3 h 25 min, exit 0
   * - 800 MHz, second attempt
     - ``TOOL_THREADS=4``, ``-j 3``
     - 14:33 to 14:42
     - 14:42 to 18:14, stopped after drc
     - not run
     - not finished
   * - 800 MHz, third attempt (the release run)
     - ``TOOL_THREADS=4``, ``-j 4``
     - 18:38 to 18:47
     - 18:47 to 21:42 (faults 257 s)
     - 21:42 to 21:47
     - 3 h 9 min, exit 0

Not run
-------

Every check of both levels' release runs ran. The DRC deck ran on the
sign-off's sample of 79 of the die's 392 windows in both levels. The stopped
attempts above gave no verdict and are kept as the record of what happened.
