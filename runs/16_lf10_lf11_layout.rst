LF-10 and LF-11: the mends, a new layout of both grades and its sign-off
=========================================================================

Two faults at the ports were found after release 1.1 and mended in the RTL
(``doc/design_review.rst``, LF-10 and LF-11):

* LF-10: a ``reg_rst_n`` pulse across fewer than three rising edges of
  ``reg_clk`` was not a full reset. The always-on unit took its reset from a
  two-stage data synchronizer of ``reg_rst_n``, while ``reg_ack`` and
  ``pwr_wake_req`` were gated by ``reg_rst_n`` alone, so a held write was
  acknowledged at the first edge after the release and then cleared, and a
  pulse that no edge sampled reset the switched domain alone. The mend
  (``hts_reset_sync``) clears the first stage and sets the second from
  ``reg_rst_n`` asynchronously, so the reset asserts as ``reg_rst_n`` falls
  and is released at the second edge after it rises.
* LF-11: the ``NODE_SET`` lookup matched a node child by bits [6:0], so a
  slot naming node 128+n counted node n's eligible state. It now takes a
  node child numbered 128 or more as naming no node.

Commits: the tests (``29f93c0``), the mends with their constraints and
documents (``fdaafd5``), the integration notes (``c2b24e7``). The layout is
a new one for each grade, built by the whole flow from synthesis on the
mended RTL; no ECO or metal patch carries the change, and the flow needed no
repair in its routed ECO stage.

Tests before and after the mends
--------------------------------

``+test=reg_reset`` pulses ``reg_rst_n`` across 0, 1, 2 and 3 rising edges
of ``reg_clk`` at 16 phases in all (0.2 to 8.3 ns low), each with a promise
out on element 0, line 0 pending and enabled, and a write of
``IRQ_ENABLE`` raised while ``reg_rst_n`` is low and held through the
release. It watches ``reg_ack``, ``pwr_iso_ack``, ``pwr_wake_req`` and
``core_irq`` 1 ps after every change and every ``reg_clk`` edge, then reads
the always-on registers and the switched state. ``+test=tree`` ends by
naming node 169 in slot 0 of the root node 40: the FETCH must return valid 0
and a ``NODE_LINK`` of node 40 must complete without error.

The two tests were run in the simulator (``+test=reg_reset`` and
``+test=tree`` of ``tb/gourami_hts_tb.sv``, with the RTL, the SRAM models
and the kit's cell models) on the RTL of ``29f93c0``, before the mends, and
on ``c2b24e7``, on 2026-12-22:

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mends (``29f93c0``)
     - After them (``c2b24e7``)
   * - ``+test=reg_reset``
     - BENCH FAIL. As committed it stops after five errors, all in the first
       case (0.20 ns low between two edges): ``pwr_wake_req`` 1 after the
       release, the held write completed at edge 1 after the release,
       ``core_irq`` 0x00000001 and ``pwr_iso_ack`` 0 at edge 1. With the
       stop lifted in a scratch copy, 110 errors in 13 of the 16 cases:
       every case across 0, 1 and 2 edges; the three cases across 3 edges
       passed.
     - BENCH PASS, all 16 cases
   * - ``+test=tree``
     - BENCH FAIL with 2 errors: the FETCH of element 0 returned task 10,
       and a ``NODE_LINK`` of node 40 then set ``ERROR``
     - BENCH PASS

The whole bench passes 12 of 12 runs on the mended RTL in the sign-off runs
below.

Constraints
-----------

``reg_rst_n`` now reaches only the asynchronous pins of the two synchronizer
stages and of the clamp enable. Its fall reaches ``reg_ack`` and
``pwr_wake_req`` only through a set arc, which the timer does not follow.
``signoff run --only slack,electrical,crossings,exceptions,constrained`` on
the first layouts of the mended RTL failed its exceptions check on the
937.5 MHz grade's bound from ``reg_rst_n`` to ``reg_ack`` and
``pwr_wake_req`` (and on a copy of it tried for the 800 MHz grade), because
the bound matched no path. The bound was removed (``fdaafd5``); the rest of
those checks passed on the same layouts.

Flow
----

On the mended RTL, synthesis gives 91,684 cells (SLVT 6.5%) for the
800 MHz grade and 93,138 (SLVT 10.9%) for the 937.5 MHz grade, against the
ceiling of 94,000. The flow's routed timing is +10.4 ps setup and +12.7 ps
hold (800 MHz) and +8.3 ps and +12.2 ps (937.5 MHz); its routed ECO stage
found nothing to repair in either grade, and detailed routing left 0
violations. CI of ``a07a297`` (28 minutes, PASS) gave, after placement with
ideal clocks, ``sched_clk`` WNS -25.2 ps at 1 of 34,005 endpoints (800 MHz)
and -77.9 ps at 541 endpoints (937.5 MHz, before any timing repair), and
the floorplan's IR estimate VDD_SW 1.66%, VSS 1.75%, VDD 0.82% (800 MHz)
and 1.95%, 2.06%, 0.95% (937.5 MHz).

Sign-off runs
-------------

A first pair of record runs of ``fdaafd5`` was ended at about 07:35 on
2026-12-22, when the machine stopped, after passing lock, placement, size,
structure, grid, design, crossings, lvs and (800 MHz) equiv; it gave no
verdict and decided nothing.

``make signoff TOOL_THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` then ran
for each level in a clean clone of ``c2b24e7`` beside the locked limits, with
an empty ``build/``, the two side by side: the 937.5 MHz grade from 07:44
(sign-off from 07:52) to 11:26, the 800 MHz level from 07:54 (sign-off from
08:05) to 11:21. A 32 GB swap file was added first; the machine reached
45,332 MiB in use of 48,330 and about 2.4 GB of swap (a log of ``free`` once a
minute), and no process was ended. Each built synthesis, every layout stage,
the GDS and the hand-off views, ran ``signoff run signoff/LEVEL.toml
--record -j 4``, then the project's own checks, and exited 0.

800 MHz (``gourami_hts``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 386 s
    PASS  equiv        6 of 6 items passed, 1378 s
    PASS  crossings    17 of 17 items passed, 1468 s
    PASS  bench        16 of 16 items passed, 5225 s
    PASS  rtl          7 of 7 items passed, 5606 s
    PASS  coverage     3 of 3 items passed, 7312 s
    PASS  slack        63 of 63 items passed, 7686 s
    PASS  ir           3 of 3 items passed, 9743 s
    PASS  gatesim      24 of 24 items passed, 10264 s
    PASS  drc          3 of 3 items passed, 10863 s
    PASS  exceptions   3 of 3 items passed, 11232 s
    PASS  mutants      2 of 2 items passed, 11405 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gourami_hts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

937.5 MHz (``gourami_hts_938``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 944 s
    PASS  equiv        6 of 6 items passed, 1485 s
    PASS  crossings    17 of 17 items passed, 3715 s
    PASS  bench        16 of 16 items passed, 8554 s
    PASS  coverage     3 of 3 items passed, 8726 s
    PASS  slack        63 of 63 items passed, 9117 s
    PASS  ir           3 of 3 items passed, 10594 s
    PASS  gatesim      24 of 24 items passed, 10779 s
    PASS  rtl          7 of 7 items passed, 11106 s
    PASS  drc          3 of 3 items passed, 11340 s
    PASS  mutants      2 of 2 items passed, 11907 s
    PASS  exceptions   3 of 3 items passed, 12199 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gourami_hts_938: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The excerpts keep the longest checks; the other checks of each run passed
with no failed, pending or skipped item, and faults read N/A (planted only
in a release run). Both clones stood beside the locked limits, so the lock
check ran and passed. The runs wrote the 20 figures of each level into
``runs/signoff.csv`` (``a07a297``), replacing those of release 1.1.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz, release 1.1
     - 800 MHz, this run
     - 937.5 MHz, release 1.1
     - 937.5 MHz, this run
   * - Setup slack, func, SS / TT / FF (ps)
     - +17.4 / +85.7 / +122.3
     - +27.0 / +224.6 / +305.0
     - +6.9 / +158.3 / +202.9
     - +14.7 / +145.6 / +194.1
   * - Setup slack, shift, SS / TT / FF (ns)
     - +2.38 / +2.48 / +2.54
     - +2.47 / +2.55 / +2.59
     - +2.50 / +2.56 / +2.60
     - +2.51 / +2.58 / +2.61
   * - Hold slack, SS / TT / FF (ps)
     - +32.8 / +20.2 / +10.8
     - +34.4 / +22.2 / +11.8
     - +34.4 / +21.2 / +10.9
     - +27.3 / +19.3 / +11.4
   * - Power, storm workload
     - 55.5 mW
     - 56.1 mW
     - 66.1 mW
     - 65.5 mW
   * - IR drop, VDD / VDD_SW / VSS
     - 0.44% / 1.17% / 1.21%
     - 0.46% / 1.17% / 1.22%
     - 0.44% / 1.38% / 1.44%
     - 0.47% / 1.37% / 1.44%
   * - Cells at synthesis
     - 91,581
     - 91,684
     - 92,386
     - 93,138
   * - Cell area, wire length
     - 14,735 um2, 669,848 um
     - 14,835 um2, 697,638 um
     - 15,191 um2, 700,715 um
     - 15,102 um2, 703,136 um
   * - Exceptions, excepted endpoints
     - 31, 10,966
     - 31, 10,960
     - 32, 10,970
     - 31, 10,960
   * - Insert interval, signal latency less hops
     - 3.70, 10 cycles
     - 3.70, 10 cycles
     - 3.67, 10 cycles
     - 3.67, 10 cycles
   * - Mutants, all and control
     - 100% (30 of 30), 90.0%
     - 96.7% (29 of 30), 90.0% (18 of 20)
     - 100%, 90.0%
     - 96.7% (29 of 30), 90.0% (18 of 20)
   * - Lines and branches covered
     - 99.2%, 98.7%
     - 99.2% (1,685 of 1,699), 98.7% (740 of 750)
     - 99.2%, 98.7%
     - 99.2% (1,685 of 1,699), 98.7% (740 of 750)

The worst setup path at SS in the 800 MHz grade runs from
``u_core/g_walk[0].u_walk.prio[3]`` to ``g_walk[1].u_walk.state[2]``; the
worst hold at FF is ``periph_irq[61]`` into its synchronizer, as before.
Clock slew at SS is at most 0.248 ns (800 MHz) and 0.264 ns (937.5 MHz)
against 0.32, and port skew at most 5.5 ps and 3.7 ps. Clock skew,
latency and DRC marker counts were not read from these runs.

The mutant draw follows the RTL, which changed. In both levels all-draw
mutant 17, named "``u_aon.u_irq.rst`` stuck at 0" at
``rtl/hts_reset_sync.sv:31``, survived every run of the bench (the bench
binary of the 800 MHz run with ``+signoff_mutant=17`` also passed
``+test=reg_reset``, ``power`` and ``lines`` when run again alone). In the mutated
netlist it cuts the synchronized reset at three of its sinks; one, traced,
is the D input of the echo clamp flop (``rst | (state_next == ISOLATED)``),
which ``reg_rst_n`` also sets directly; the other two were not traced. It is
neither killed by a test nor proved equivalent, and stays open. Control
mutants 95 and 107 are the link cache fill and commit mutants of LF-8.

Own checks
----------

After each sign-off, ``make signoff`` ran the project's own checks on the
same layout, and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - 800 MHz
     - 937.5 MHz
   * - ``make sim-reset``, ``make sim-poweroff``
     - RESET PASS, POWER-OFF PASS
     - RESET PASS, POWER-OFF PASS
   * - ``make sim-powerup``
     - 20 seeds, pass
     - 20 seeds, pass
   * - ``make sim-scan`` on ``8_final.v``
     - ``scan_tb: PASS, 8 chains shifted``, 0 mismatches
     - ``scan_tb: PASS, 8 chains shifted``, 0 mismatches
   * - ``make sim-poweroff-netlist`` on ``8_final.v``
     - POWER-OFF PASS
     - POWER-OFF PASS; 113 nets leave the switched domain, 113 always-on
       inputs checked
   * - ``make check-floorplan``, ``make check-floorplan-routed``
     - pass; utilization 54.6% and 56.1%, strip 43.9% and 46.0%
     - pass; utilization 55.3% and 56.9%, strip 44.1% and 46.0%
   * - ``make check-supplies``
     - PASS at every stage from ``5_place`` to ``8_final``
     - PASS at every stage from ``5_place`` to ``8_final``
   * - ``make check-vt``
     - SLVT 1.7% of 102,588 cells (limit 28%)
     - SLVT 5.2% of 105,827 cells (limit 28%)
   * - ``make check-upf``
     - PASS
     - PASS
   * - Hand-off views against the flat routed block
     - every port figure within 5 ps
     - every port figure within 5 ps

Planted faults
~~~~~~~~~~~~~~

A record run plants no fault. The six faults of
``tests/cases/faults/README.rst`` were planted outside the sign-off, each in a fresh
clone of ``c2b24e7`` holding a copy of the record run's synthesis and layout
of the level, with the ``make`` targets that the sign-off's ``[[fault]]``
entries name. Each check passed on the clean copy and failed (exit 2) on the
damaged one, in both levels:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - What the check printed on the damaged copy
   * - ``clamp_enable_cut.patch``
     - ``make sim-poweroff``
     - ``POWER-OFF FAIL: 20 errors``
   * - ``irq_reset_lost.patch``
     - ``make sim-reset``
     - ``RESET FAIL: 92 errors``
   * - ``make fault-cut-clamp``
     - ``make built-sim-poweroff-netlist``
     - ``POWER-OFF FAIL: 20 errors``
   * - ``make fault-break-chain``
     - ``make built-sim-scan``
     - ``scan_tb: FAIL, 1 of 8 chains broken``
   * - ``make fault-bypass-clamp``
     - ``make built-check-upf``
     - ``FAIL: 1 power intent rules broken``
   * - ``make fault-move-pin``
     - ``make built-check-floorplan``
     - ``FAIL: 1 floorplan rules broken`` (800 MHz), ``FAIL: 2 floorplan
       rules broken`` (937.5 MHz, the pin file too)

Scan chain lengths
------------------

The chain lengths in the integration notes were read on layouts rebuilt with
``make gds handoff`` for each level, side by side at four threads a tool, on
a checkout of ``b19cac8``, whose design, constraint and flow files equal
those of ``c2b24e7``. Both rebuilds took about four minutes. Their figures
equal the record: ``signoff run --only size`` gave 91,684 and 93,138 cells
at synthesis, and ``--only placement,routing`` gave a cell area of
14,834.6 and 15,102.4 um2 and a wire length of 697,638 and 703,136 um. The
chain report of each level (``reports/scan_chains.txt``, copied unchanged to
the hand-off's ``gourami_hts_scan_chains.txt``) gave::

    chain 0 reg_clk   1115
    chain 1 sched_clk 2382    (chains 2 to 5 the same)
    chain 6 sched_clk 2383
    chain 7 sched_clk 2383

The same lengths in both grades, 17,791 scan flip-flops in all, which is the
count that ``make check-floorplan`` printed for the placement of each. The
four flip-flops with an asynchronous set or clear are on no chain.

Not run
-------

No release run (``--release``) of the new layout: it would plant the faults
and compare the figures with the record written here. Release 1.1
(``5635ac9``) stays the last release and builds from its commit.
