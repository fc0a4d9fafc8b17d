Release 1.0: the release run
============================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
``e3c7837`` with an empty ``build/``, at the default thread and job counts of
the record run (four threads a tool, ``-j 4``). It built synthesis, every
layout stage, the GDS and the hand-off views from 20:04 to 20:13 on
2026-12-20, ran ``signoff run signoff/gourami_hts.toml --release -j 4`` from
20:13 to 23:05, then the project's own checks, and exited 0 at 23:11. The
whole run took 3 hours 7 minutes. CI (``.ci/run``) passed on a clean clone of
the same commit in 22 minutes.

::

    PASS  equiv        6 of 6 items passed, 1320 s
    PASS  crossings    17 of 17 items passed, 3730 s
    PASS  rtl          6 of 6 items passed, 3799 s
    PASS  coverage     3 of 3 items passed, 5134 s
    PASS  slack        63 of 63 items passed, 5343 s
    PASS  ir           3 of 3 items passed, 7761 s
    PASS  gatesim      24 of 24 items passed, 8707 s
    PASS  drc          3 of 3 items passed, 9109 s
    PASS  mutants      2 of 2 items passed, 9652 s
    PASS  clocks       24 of 24 items passed, 9985 s
    PASS  faults       6 of 6 items passed, 316 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gourami_hts: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The clone stood outside the folder that holds the locked limits, so the
run's lock check found no lock to compare with and read N/A.
``signoff run signoff/gourami_hts.toml --only lock`` in a clean clone of the
same commit beside the lock gave ``PASS lock 2 of 2 items passed``, and
``signoff lock`` gave ``LOCK PASS``. The lock check is therefore not part of
the release run's own verdict.

Comparison with the record
--------------------------

All 20 recorded figures are equal to the record run's
(``runs/09_signoff_record.rst``) to the digits kept in ``runs/signoff.csv``. The layout figures (cells, cell area, wire length,
utilization) are the same, so the flow rebuilt the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record run (``6e92504``)
     - Release run (``e3c7837``)
   * - Setup slack, worst (func and off, SS)
     - +17.4 ps
     - +17.4 ps
   * - Hold slack, worst (FF)
     - +10.8 ps
     - +10.8 ps
   * - Hold slack at SS
     - +37.4 ps
     - +32.8 ps
   * - Setup slack, shift at SS
     - +5.77 ns
     - +2.38 ns (output budget, ``reg_addr[11]`` to ``reg_ack``); +5.50 ns
       into a register (``reg_addr[0]`` to ``u_aon/u_port.rdata[30]``)
   * - Power at the storm workload
     - 55.5 mW
     - 55.5 mW
   * - IR drop, VDD / VDD_SW / VSS
     - 0.44% / 1.17% / 1.21%
     - 0.44% / 1.17% / 1.21%
   * - Clock skew, port skew, latency (SS)
     - 21.0 ps, 6.9 ps, 390 ps
     - 21.0 ps, 6.9 ps, 390 ps
   * - Mutants, all and control
     - 100%, 85.0%
     - 100%, 90.0%
   * - Lines and branches covered
     - 99.2%, 98.7%
     - 99.2%, 98.7%

Two per-mode figures of the record run's table differ. Hold at SS is set by
``u_core/u_tree.queue_slot[141][1]`` into the scan input of
``u_core/u_tree.queue_parent[13][0]`` (+32.8 ps), where that table gave
``u_aon/u_irq.u_irq_sync.stage2[10]`` to ``stage2[59]`` at +37.4 ps, and the
shift figure is the output budget of ``reg_ack``. The record run's own figures
are the same as these. Its table had taken the first path of each timing
report, which is the worst of one path group only, and it has since been
corrected (``runs/09_signoff_record.rst``, Correction of the table). The worst
hold, +10.8 ps at FF, is unchanged.

Control mutant 102 is now caught by ``+test=lists``, which raises the control
score from 17 to 18 of 20; mutants 96 and 108 still survive
(``doc/design_review.rst``, LF-8).

Planted faults
--------------

The release run planted the six faults of ``tests/cases/faults/README.rst``,
each in a copy of the project and its build, and each own check passed on the
clean copy and failed on the damaged one:

::

    pass clamp_enable_cut: the command exited with 2 and printed 'POWER-OFF FAIL'
    pass clamp_bypassed: the command exited with 2 and printed 'power intent rules broken'
    pass scan_chain_broken: the command exited with 2 and printed 'scan_tb: FAIL'
    pass irq_reset_lost: the command exited with 2 and printed 'RESET FAIL'
    pass pin_off_west_edge: the command exited with 2 and printed 'floorplan rules broken'
    pass clamp_enable_cut_netlist: the command exited with 2 and printed 'POWER-OFF FAIL'

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the release layout
   * - ``make sim-reset``, ``make sim-poweroff``
     - RESET PASS, POWER-OFF PASS
   * - ``make sim-powerup``
     - 20 of 20 seeds pass
   * - ``make sim-scan`` on ``8_final.v``
     - PASS, 8 chains shifted, 0 mismatches
   * - ``make sim-poweroff-netlist`` on ``8_final.v``
     - POWER-OFF PASS; 113 nets leave the switched domain, 113 always-on
       inputs checked
   * - ``make check-floorplan``, ``make check-floorplan-routed``
     - 10 of 10 rules pass on ``5_place`` and on ``7_eco``; strip 44.1% and
       46.0%
   * - ``make check-supplies``
     - PASS at every stage from ``5_place`` to ``8_final``
   * - ``make check-vt``
     - SLVT 6.2% of 102,519 cells (limit 28%)
   * - ``make check-upf``
     - 6 of 6 rules pass

Not run
-------

The lock was not compared inside the release run, as above. The DRC deck ran
on the sign-off's sample of 79 of the die's 392 windows.
