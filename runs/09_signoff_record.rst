Whole sign-off run with the record, on the layout of the final RTL
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``6e92504`` with an empty ``build/``: synthesis, the layout stages to GDS, the
hand-off views, then ``signoff run signoff/gourami_hts.toml --record -j 4``
from 14:17 to 17:47, then the project's own checks. A first attempt with
``--record --release`` stopped at once (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so the
release run is a separate one. CI (``.ci/run``) passed on a clean clone of the
same commit in 20 minutes.

::

    PASS  lvs          7 of 7 items passed, 1021 s
    PASS  crossings    17 of 17 items passed, 1071 s
    PASS  rtl          6 of 6 items passed, 4753 s
    PASS  electrical   19 of 19 items passed, 6525 s
    PASS  slack        63 of 63 items passed, 6543 s
    PASS  power        4 of 4 items passed, 8196 s
    PASS  ir           3 of 3 items passed, 9389 s
    PASS  gatesim      24 of 24 items passed, 10657 s
    PASS  drc          3 of 3 items passed, 10947 s
    PASS  mutants      2 of 2 items passed, 11555 s
    PASS  clocks       24 of 24 items passed, 12595 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gourami_hts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing
------

.. list-table:: Worst slack in ps, every mode and corner
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +17.4
     - +85.7
     - +122.3
     - +32.8
     - +20.2
     - +10.8
   * - off
     - +17.4
     - +85.7
     - +122.3
     - +32.8
     - +20.2
     - +10.8
   * - shift
     - +2,379
     - +2,481
     - +2,537
     - +32.8
     - +20.2
     - +10.8

TNS is 0 in every mode and corner. The worst setup path of func and off at
SS and FF is the bounded asynchronous path from ``reg_rst_n`` to
``pwr_wake_req`` (+17.4 ps at SS, +122.3 ps at FF), which passes the
crossing bound of one ``sched_clk`` period. The worst ``sched_clk`` path at SS
runs from ``u_core/u_tree.upper_node[4]`` to ``u_core/u_tree.has_candidate[1]``
(+39.8 ps), and the worst ``reg_clk`` path from ``reg_addr[11]`` to
``reg_ack`` (+278.7 ps). The worst hold path is ``periph_irq[8]`` into
``u_aon/u_irq.u_irq_sync.stage1[8]`` at TT and FF (+20.2 ps, +10.8 ps), and
``u_core/u_tree.queue_slot[141][1]`` into the scan input of
``u_core/u_tree.queue_parent[13][0]`` at SS (+32.8 ps), the same in every
mode. In shift mode the worst setup path at every corner is the output budget
from ``reg_addr[11]`` to ``reg_ack``. The bounded path from ``reg_rst_n`` to
``pwr_wake_req`` has +5,767 ps there, and the worst path into a register
+5,498 ps (``reg_addr[0]`` to ``u_aon/u_port.rdata[30]``).

Hold at FF was +12.9 ps on the layout of the first complete run. It is now a
port input into its synchronizer, not an SRAM input, and the 2.1 ps it lost
come from the 15 ps spread between the port budget's reference register and
the synchronizer's leaf of the ``reg_clk`` tree.

Correction of the table
-----------------------

The table first gave +37.4 ps for hold at SS in every mode and +5,767,
+5,836 and +5,872 ps for shift setup. Each of those figures was the first
path of the run's timing report for its mode and corner, and those reports
list the worst paths of each path group in turn. Hold opens with the
``reg_clk`` group and setup with the ``path delay`` group, so the first path
is the worst of one group only. Every other figure of the table is a first
path too, and there the first group holds the worst path. The run's own
figures in ``report.json`` were right, and ``runs/signoff.csv`` holds only
the overall worst setup and hold, which did not change. The lines below come from the run's
sign-off output (``build/signoff/gourami_hts``):

::

    timing/shift/SS/setup.rpt, first path
    Startpoint: reg_rst_n (input port clocked by reg_clk)
    Endpoint: pwr_wake_req (output port clocked by reg_clk)
    Path Group: path delay
                                            5.7674   slack (MET)

    report.json, slack check
    output_setup/shift/SS  2.3787 ns (at least 0), reg_addr[11] to reg_ack
    hold/func/SS           0.032793 ns (at least 0), u_core/u_tree.queue_slot[141][1]$_DFFE_PP_/QN
                           to u_core/u_tree.queue_parent[13][0]$_DFFE_PP_/SI

.. list-table:: Corrected figures, in ps
   :header-rows: 1

   * - Figure
     - First path
     - Worst path
     - Report
   * - Hold SS, func, off and shift
     - +37.4
     - +32.8
     - ``timing/func/SS/hold.rpt``, ``timing/off/SS/hold.rpt``,
       ``timing/shift/SS/hold.rpt``
   * - Setup SS, shift
     - +5,767
     - +2,379
     - ``timing/shift/SS/setup.rpt``
   * - Setup TT, shift
     - +5,836
     - +2,481
     - ``timing/shift/TT/setup.rpt``
   * - Setup FF, shift
     - +5,872
     - +2,537
     - ``timing/shift/FF/setup.rpt``

The worst path of each report equals the run's figure for that mode and
corner in ``report.json`` (``hold_slack_func_SS_ns`` 0.032793,
``setup_slack_shift_SS_ns`` 2.378709). The release run read a DEF with the
same checksum, its 18 setup and hold reports are the same as this run's byte
for byte, and its 63 slack items match. No timing was run again for the
correction.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Die
     - 272.16 x 136.08 um, 37,036 um2, aspect 2.00
     - the run's goals
   * - Cells
     - 91,581 at synthesis (17,793 flip-flops, 11 SRAMs); 102,519 routed
       without fill
     - ``make synth``, ``make check-vt``
   * - SLVT share
     - 6.5% at synthesis, 6.2% routed (limit 28%)
     - same
   * - Utilization
     - 54.6% placed, 55.9% routed
     - ``make check-floorplan``, ``make check-floorplan-routed``
   * - Always-on strip density
     - 44.1% placed, 46.0% routed (limit 50%)
     - same
   * - Clock trees at the flow's estimate
     - ``sched_clk`` mean 447 ps over 16,676 registers, -10.9 to +5.3 ps
       about it; ``reg_clk`` 174 ps, -2.4 to +1.4 ps; SRAM clocks within
       10 ps of the register mean
     - ``6_clock``
   * - Clocks at sign-off
     - latency 390 ps (``sched_clk``) and 156 ps (``reg_clk``) at SS, skew 21.0 ps, port skew 6.9 ps, clock slew 32.4 ps (24 of 24 items)
     - the run's ``clocks`` check
   * - Power, storm workload
     - 55.5 mW
     - the run's ``power`` check
   * - IR drop
     - VDD 0.44%, VDD_SW 1.17%, VSS 1.21% (limit 2.4%)
     - ``10_ir_drop.rst``
   * - DRC
     - 0 markers beyond the 15 rules that stock blocks break, in 79 of 392
       windows
     - the run's ``drc`` check
   * - Mutants
     - 100% of all, 85.0% of control (survivors 96, 102, 108)
     - the run's ``mutants`` check
   * - Coverage
     - 99.2% of lines, 98.7% of branches
     - the run's ``coverage`` check
   * - Timing views against the flat routed block
     - within 1.2 ps at the ports, every corner
     - ``make handoff``

Project checks
--------------

The project's own checks ran on the same layout, from the same clone:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make sim-scan`` on ``8_final.v``
     - PASS, 8 chains shifted, 0 mismatches
   * - ``make sim-reset``, ``make sim-poweroff``
     - RESET PASS, POWER-OFF PASS
   * - ``make sim-poweroff-netlist`` on ``8_final.v``
     - POWER-OFF PASS; 113 nets leave the switched domain, 113 always-on
       inputs checked
   * - ``make sim-powerup``
     - 20 of 20 seeds pass
   * - ``make check-floorplan``, ``make check-floorplan-routed``
     - 10 of 10 rules pass on ``5_place`` and on ``7_eco``
   * - ``make check-supplies``
     - PASS at every stage from ``5_place`` to ``8_final``
   * - ``make check-vt``
     - PASS, SLVT 6.2% of 102,519 cells
   * - ``make check-upf``
     - PASS, 224 crossings, 113 clamps, 0 signals past them

The run wrote 20 figures to ``runs/signoff.csv`` (setup slack 17.4 ps, hold
slack 10.75 ps, power 55.5 mW, 91,581 cells at synthesis, die 37,035.5 um2),
which later runs and CI compare with. Not run: the release run (``signoff run
--release``), which needs this record first and takes as long again.
