937.5 MHz grade: the whole sign-off run with the record
=======================================================

``make LEVEL=gourami_hts_938 signoff SIGNOFF_FLAGS=--record`` ran in a clean
clone of commit ``40f60ea`` beside the locked limits, with an empty
``build/``, at four threads a tool and ``-j 4``. It built synthesis, every
layout stage, the GDS and the hand-off views of the grade from 06:09 to
06:25 on 2026-12-21, ran ``signoff run signoff/gourami_hts_938.toml
--record -j 4`` from 06:25 to 09:43, then the project's own checks,
and exited 0 at 09:47, 3 hours 37 minutes after it began. CI ran beside it for part of the time, so
the times are longer than the release run's.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 1096 s
    PASS  lvs          7 of 7 items passed, 1352 s
    PASS  crossings    17 of 17 items passed, 3491 s
    PASS  electrical   19 of 19 items passed, 6271 s
    PASS  slack        63 of 63 items passed, 6278 s
    PASS  coverage     3 of 3 items passed, 7038 s
    PASS  power        4 of 4 items passed, 7379 s
    PASS  rtl          6 of 6 items passed, 8119 s
    PASS  bench        16 of 16 items passed, 9282 s
    PASS  ir           3 of 3 items passed, 9898 s
    PASS  gatesim      24 of 24 items passed, 10636 s
    PASS  drc          3 of 3 items passed, 11125 s
    PASS  mutants      2 of 2 items passed, 11715 s
    PASS  clocks       24 of 24 items passed, 11966 s
    PASS  sdc          30 of 30 items passed, 11966 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gourami_hts_938: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clone stood beside the locked limits, so the lock check ran and passed.
The run wrote the grade's 20 figures into ``runs/signoff.csv`` under
``gourami_hts_938``, beside the 800 MHz grade's, which it left as they were.
No check is pending, and ``signoff/pending`` stays empty.

Timing
------

Worst slack at each corner, in ps (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the run's output, the worst path over every path group):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +6.9
     - +158.3
     - +202.9
     - +34.4
     - +21.2
     - +10.9
   * - off
     - +6.9
     - +199.6
     - +304.0
     - +34.4
     - +21.2
     - +10.9
   * - shift
     - +2,498
     - +2,564
     - +2,599
     - +34.4
     - +21.2
     - +10.9

The worst setup path at SS runs from the read data of descriptor bank 1 to
the write data of bank 3 (``u_core/u_desc.u_bank_1.u_macro`` to
``u_core/u_desc.u_bank_3.u_macro``), and the worst hold at FF from
``u_core/u_cmd.new_word[63]`` into the write data of descriptor bank 3. Both
touch an SRAM whose view is typical only, so they are estimates. Hold at FF keeps more than the 4 to 6 ps that flat
timing at a top can take from a block. No register is clocked more than
25 ps from its clock's mean arrival (``make LEVEL=gourami_hts_938
report-groups`` on the same layout), so no register received skew and no
hold was moved by it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz, release run
     - 937.5 MHz, this run
   * - Setup slack, worst (func and off, SS)
     - +17.4 ps
     - +6.9 ps
   * - Hold slack, worst (FF)
     - +10.8 ps
     - +10.9 ps
   * - Power at the storm workload (SRAMs, clock, leakage)
     - 55.5 mW (27.9, 7.2, 1.6)
     - 66.1 mW (32.6, 8.8, 1.7)
   * - IR drop, VDD / VDD_SW / VSS
     - 0.44% / 1.17% / 1.21%
     - 0.44% / 1.38% / 1.44%
   * - Clock skew, port skew, clock slew, latency (SS)
     - 21.0 ps, 6.9 ps, 32.4 ps, 390 ps
     - 13.6 ps, 3.6 ps, 32.9 ps, 349 ps
   * - Cells at synthesis, routed without fill
     - 91,581, 102,519
     - 92,386, 106,523
   * - Cell area, wire length
     - 14,735 um2, 669,848 um
     - 15,191 um2, 700,715 um
   * - Utilization (routed)
     - 55.9%
     - 57.1%
   * - DRC markers, stock rules only
     - 45,858 in 79 windows
     - 46,249 in 79 windows, 0 violations
   * - Insert interval, signal latency less hops
     - 3.70 cycles, 10 cycles
     - 3.67 cycles, 10 cycles
   * - Mutants, all and control
     - 100%, 90.0%
     - 100%, 90.0%
   * - Lines and branches covered
     - 99.2%, 98.7%
     - 99.2%, 98.7%

The power is that of the command storm, with the SRAMs topped up to 3.52 mW
(256x64) and 2.34 mW (the others). The IR pictures are
``doc/images/ir_938_VDD.png``, ``ir_938_VDD_SW.png`` and ``ir_938_VSS.png``
(``make LEVEL=gourami_hts_938 ir-maps``).

Own checks
----------

After the sign-off run, ``make signoff`` ran the project's own checks on the
same layout, and all passed: the four-state reset simulation (``RESET
PASS``), the power-off simulation of the RTL and of the routed netlist
(``POWER-OFF PASS``, 113 nets leaving the switched domain, 113 always-on
inputs checked), the power-up run from 20 random starts, the scan shift
through all 8 chains of the routed netlist (``scan_tb: PASS``), the floorplan
check placed and routed (11 of 11 rules, the pin file among them), the supply
count at six stages, the SLVT share (14.9% of 106,523 cells) and the power
intent check (``PASS upf``). The hand-off views matched the flat routed block
within 1.1 ps at every port and corner.

The planted faults run only in a release run. Four of them damage the layout
and were planted by hand in a scratch copy of the grade's routed layout
(``LAYOUT_DIR`` set to the copy), each making its check fail with the
expected message:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - What the check printed
   * - ``make LEVEL=gourami_hts_938 fault-cut-clamp``
     - ``built-sim-poweroff-netlist``
     - ``POWER-OFF FAIL: 20 errors``
   * - ``make LEVEL=gourami_hts_938 fault-break-chain``
     - ``built-sim-scan``
     - ``scan_tb: FAIL, 1 of 8 chains broken``
   * - ``make LEVEL=gourami_hts_938 fault-bypass-clamp``
     - ``built-check-upf``
     - ``FAIL: 1 power intent rules broken``
   * - ``make LEVEL=gourami_hts_938 fault-move-pin``
     - ``built-check-floorplan``
     - ``FAIL: 2 floorplan rules broken`` (pins and pin file)

The two RTL patches are the same for both grades, since the RTL is. The
sign-off has not planted any fault in this grade yet.
