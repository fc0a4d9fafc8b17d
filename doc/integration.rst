Gourami-HTS integration
=======================

``gourami_hts`` is delivered as a hard block of 272.16 x 136.08 um in ASAP7. It
has two supplies, VDD for the always-on unit and VDD_SW for the scheduler, and
a common VSS. Every signal pin is on the west edge, and the supplies are
joined through landing pads on M9 that sit under your bumps. The block holds no
power switch and no level shifter. VDD_SW is switched outside the block, and
both supplies run at the same voltage. This document tells you how to place,
supply, clock, reset and test the block. The ports and registers are specified
in the interface document.

Figures marked as read on the layout were read on the signed-off layout of
commit ``6e92504`` (``runs/09_signoff_record.rst``).

Views
-----

``make handoff`` writes the views from the final database
(``build/gourami_hts/layout/8_final.odb``) into
``build/gourami_hts/handoff/``. You can set ``HANDOFF_DB`` to another final
database and ``HANDOFF_DIR`` to another folder. A view is written again only
when one of its inputs changes, and the target fails when a view is missing
or empty. ``make signoff`` runs it after the GDS.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``gourami_hts.gds``
     - the layout, a copy of ``8_final.gds``
   * - ``gourami_hts.lef``
     - the abstract: outline, west-edge signal pins on M4 and M6, the M9
       supply pads, and obstructions
   * - ``gourami_hts.v``
     - the netlist without taps and fill, for timing and simulation
   * - ``gourami_hts_pg.v``
     - the netlist with supply connections, taps and fill, for LVS and
       power-aware tools
   * - ``gourami_hts_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing views, one for each corner
   * - ``gourami_hts_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the parasitics of the routed wires
   * - ``gourami_hts_func.sdc``, ``_off.sdc``, ``_shift.sdc``
     - the constraints of each mode, as the block is timed
   * - ``gourami_hts.upf``
     - the power intent
   * - ``gourami_hts_pins.rst``
     - the order of the signal pins on the west edge
   * - ``gourami_hts_scan_chains.txt``
     - the scan chains and the order of their flip-flops

The abstract holds the block's own wires and cells, merged into obstructions
on every layer it uses, so your router can reach the west pins between them.
The supply pins are the M9 landing pads. Each pad is drawn as three bars of
16 x 1.6 um, 6 um apart.

Each timing view was written in a router session that held its corner alone,
from the functional constraints without their driving cells, so that no other
corner's delays and no driver's delay enter it. The setup and hold constraints
of the views include the block's 5% on-chip variation. Their delay arcs
(clock to output, and the combinational arcs of the register port) do not, so
you apply your own derates to the block as to any cell. The views carry the
clock insertion delay of each clock as ``max_clock_tree_path`` and
``min_clock_tree_path``. Read on the layout, that is about 370 ps for
``sched_clk`` and 150 ps for ``reg_clk`` at SS.

ASAP7 has one set of extraction rules for every corner, so the three SPEF files
carry the same resistances and capacitances. They are written in each corner's
own session and differ only in the order of some nodes.

The mode constraints are written by the router after reading the project's
SDC files on the routed design. They are flat and stand alone, and each port
delay names the register whose clock arrival is nearest the mean as its
reference pin. The timing views were checked against the flat routed block at
its ports, corner by corner. The figures are in ``runs/07_handoff_views.rst``.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Feeds
     - State
     - Voltage
   * - VDD
     - ``u_aon``: register port, command FIFO storage, interrupt capture,
       power sequencer, clamps
     - always on
     - 0.63 V at SS
   * - VDD_SW
     - ``u_core``: the scheduler and all 11 SRAMs
     - switched by your power manager
     - 0.63 V at SS, or off
   * - VSS
     - both
     - common
     - 0 V

The bump sites lie on a 50 um grid aligned to the block's lower left corner,
one at the centre of each 50 um cell. You must give every site a bump of its
own net, because each rail is fed only at its own pads. VDD has one site, next
to the always-on strip.

.. list-table::
   :header-rows: 1

   * - Net
     - Sites (x, y in um from the lower left corner)
   * - VDD
     - (25, 75)
   * - VDD_SW
     - (25, 25), (25, 125), (75, 75), (125, 25), (125, 125), (175, 75),
       (225, 25), (225, 125)
   * - VSS
     - (75, 25), (75, 125), (125, 75), (175, 25), (175, 125), (225, 75)

The M8 and M9 straps of the block cover the whole die, so you route no wire
over the block on M8 or M9. Signal wiring inside the block ends at M7.

Power sequence
--------------

The SoC power manager switches VDD_SW and talks to the block through
``pwr_iso_req``, ``pwr_iso_ack`` and ``pwr_wake_req``, all on ``reg_clk``.
VDD and ``reg_clk`` must stay on for the whole time that VDD_SW is off.

To switch VDD_SW off:

#. Raise ``pwr_iso_req``.
#. Wait until ``pwr_iso_ack`` is high. The block has then engaged its clamps,
   holds the scheduler in reset and answers every access to it with OFF.
#. Switch VDD_SW off.

To switch it on again:

#. Switch VDD_SW on and wait until it is stable.
#. Lower ``pwr_iso_req``. ``sched_clk`` must run, because the sequencer probes
   the scheduler through ``sched_clk`` registers before it releases the reset.
#. Wait until ``pwr_iso_ack`` is low. The interface document gives the longest
   wait with both clocks running.
#. Rebuild the queues, the scheduling hierarchy and the interrupt bindings,
   and set ``IRQ_CTRL[0]`` again. The scheduler's state and the node SRAMs are
   lost when VDD_SW is off.

While ``pwr_iso_ack`` is high, ``pwr_wake_req`` rises when an enabled
peripheral interrupt is pending. You use it to start the power-up. Never let
VDD_SW fall while ``pwr_iso_ack`` is low, and hold ``test_mode`` at 0 in
functional operation, because ``test_mode`` holds every clamp open.

Resets
------

Both reset inputs are active low and asynchronous. ``reg_rst_n`` resets the
always-on unit as it falls and is released through a two-stage ``reg_clk``
reset synchronizer. ``sched_rst_n`` is latched in the always-on
unit and read through a ``reg_clk`` synchronizer, and the sequencer then
resets the scheduler through a ``sched_clk`` synchronizer. So ``reg_clk`` must
run for either reset to act, and ``sched_clk`` for the scheduler to leave
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Rules
   * - ``reg_rst_n``
     - the always-on unit, and the scheduler through the sequencer
     - Assert it at power-up of VDD. A low pulse of any length is a full
       reset. The clamps engage at once without a clock. ``reg_ack`` stays
       low while it is low and for two ``reg_clk`` cycles after it rises.
       The scheduler leaves reset only after the sequencer has probed it,
       which needs ``sched_clk``.
   * - ``sched_rst_n``
     - the scheduler, through the sequencer
     - A low pulse of any length is kept. The register port sees it through a
       ``reg_clk`` synchronizer, and from then on answers accesses to the
       scheduler with OFF until the sequencer has brought it up again. The
       exact edge at which the answers change is given in the interface
       document. The always-on registers keep their values.

The SRAMs are not cleared by either reset. You must write a node with
``NODE_SET`` before you link it.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Domain
   * - ``sched_clk``
     - 1,250 ps (800 MHz)
     - 35 ps
     - switched
   * - ``reg_clk``
     - 2,500 ps (400 MHz)
     - 75 ps
     - always on, asynchronous to ``sched_clk``
   * - both, in scan shift
     - 10,000 ps
     -
     - own domain

The hold uncertainty is 8 ps on both. The port budgets below are the share of
the period that the block leaves you outside it. They count from the mean
clock arrival at the block's registers, so your clock must arrive at the
block's clock pin the insertion delay of the views earlier than at your own
registers, or you time the block with its views.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay you may use
     - Output delay you may use
     - Driver assumed
     - Load assumed
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, ``reg_status``
     - ``reg_clk``
     - 900 ps
     - 900 ps
     - BUFx2
     - 4 fF
   * - ``periph_irq``, ``pwr_iso_req``, ``pwr_iso_ack``, ``pwr_wake_req``
     - ``reg_clk``
     - 1,000 ps
     - 1,000 ps
     - BUFx2
     - 4 fF
   * - ``core_irq``
     - ``sched_clk``
     -
     - 680 ps
     -
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - chain clock
     - 40% of the period
     - 40% of the period
     - BUFx2
     - 4 fF

Note that ``reg_ack`` and ``reg_status`` depend on ``reg_req``, ``reg_we`` and
``reg_addr`` within the same cycle, because an access that is answered at once
completes in the cycle of its request. The timing views hold these as
combinational arcs, so you must time the bridge's request and acknowledge as
one path. ``sched_rst_n``, ``reg_rst_n``, ``test_mode`` and ``scan_en`` need no
budget.

West-edge pins
--------------

The pins were placed next to the logic they serve, not in bus order. The full
order, south to north, is in ``gourami_hts_pins.rst``, which
``scripts/pin_order.py`` reads from the final DEF. Read on the layout, the ports
span the edge as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Pins
     - Lowest y (um)
     - Highest y (um)
     - Layers
   * - ``scan_in``
     - input
     - 8
     - 2.220
     - 133.836
     - M4, M6
   * - ``core_irq``
     - output
     - 32
     - 7.308
     - 35.340
     - M4, M6
   * - ``scan_out``
     - output
     - 8
     - 26.508
     - 112.428
     - M4
   * - ``reg_wdata``
     - input
     - 64
     - 30.736
     - 101.648
     - M4, M6
   * - ``periph_irq``
     - input
     - 64
     - 43.212
     - 88.428
     - M4, M6
   * - ``reg_we``, ``reg_req``, ``reg_addr``, ``reg_ack``, ``reg_status``,
       ``sched_rst_n``, ``reg_rst_n``, ``pwr_iso_req``, ``test_mode``,
       ``pwr_wake_req``
     - both
     - 22
     - 43.884
     - 45.840
     - M4, M6
   * - ``reg_rdata``
     - output
     - 64
     - 46.668
     - 83.724
     - M4, M6
   * - ``pwr_iso_ack``
     - output
     - 1
     - 46.956
     - 46.956
     - M4
   * - ``sched_clk``, ``reg_clk``
     - input
     - 2
     - 67.088
     - 67.212
     - M6, M4
   * - ``scan_en``
     - input
     - 1
     - 82.956
     - 82.956
     - M4

Scan
----

The block has eight scan chains of rising-edge scan flip-flops. Each
flip-flop's output is inverted (ASAP7's ``SDFH`` has only ``QN``), so a chain
inverts once for every flip-flop in it.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Domain
     - Flip-flops
   * - 0
     - ``reg_clk``
     - always on
     - 1,115
   * - 1 to 5
     - ``sched_clk``
     - switched
     - 2,382 each
   * - 6 and 7
     - ``sched_clk``
     - switched
     - 2,383 each

Both grades have these lengths, read from the chain reports of their layouts
of commit ``c2b24e7``. To shift, hold ``scan_en`` and ``test_mode`` at 1 and
run both clocks at up to 100 MHz. ``test_mode`` opens the clamps, so both
supplies must be on, and the outputs of chains 1 to 7 pass their clamps.
Four flip-flops have an asynchronous set or clear and are on no chain: the
two stages of the always-on reset synchronizer, the clamp enable and the
switched-reset latch. ``gourami_hts_scan_chains.txt`` lists each chain's
ports, length and flip-flops in shift order.

``make sim-scan`` shifts every chain of a netlist in the simulator with the
kit's cell models (``tools/scan.mk``). Set ``SCAN_NETLIST`` to the netlist and
``SCAN_CHAINS`` to its chain list, for example::

   make sim-scan SCAN_NETLIST=build/gourami_hts/handoff/gourami_hts.v \
       SCAN_CHAINS=build/gourami_hts/handoff/gourami_hts_scan_chains.txt

``scripts/scan_vectors.py`` writes the cell models in every threshold voltage
and the chain list that the testbench reads. No ATPG patterns are delivered.

Power intent check
------------------

``make check-upf`` reads ``flow/gourami_hts.upf`` into the router and holds it
against the final database (``UPF_CHECK_DB``), its DEF and the
specification. It fails unless every rule below holds.

.. list-table::
   :header-rows: 1

   * - Rule
     - Requirement
   * - ``upf_read``
     - the router holds both domains and both isolation strategies of the file
   * - ``spec_domains``
     - each instance is in the domain whose primary supply the
       specification's table gives it
   * - ``domains``
     - every cell under ``u_aon`` and ``u_core`` is on its domain's primary
       power and ground
   * - ``grid``
     - the supply nets of the file are exactly the DEF's special nets, each
       wired, of the right use, with its ports on M9
   * - ``power_states``
     - every ON state is the specification's 0.63 V, VDD_SW may be off, VDD is
       never off, and the power-state table covers both states of VDD_SW
   * - ``isolation``
     - every net from a VDD_SW cell into a VDD cell or an output port ends at
       the A input of a clamp named in the file, every named clamp is an AND2
       on VDD in the strip and is fed from VDD_SW, and each strategy clamps
       to 0

The router cannot take the clamps as the isolation cells, so the script keeps
the clamp lists of ``set_isolation -instance`` itself (``tools/README.rst``).
The supplies get the voltages of their ON states. Cells that the layout adds at
the top scope (port buffers, clock trees, taps) take the supply of the region
they are placed in. The script counts them, and the isolation rule catches any
of them that carries a switched signal into the always-on domain.

The 937.5 MHz grade
-------------------

The grade ``gourami_hts_938`` is the same block for SoCs whose ``sched_clk``
runs at 937.5 MHz (1,066.7 ps). It is built from the same RTL, and its
abstract has the same outline, the same signal pins in the same places, the
same M9 landing pads and the same UPF, so one top floorplan takes either
grade. Build its views with ``make LEVEL=gourami_hts_938 handoff``, which
writes the same file names into ``build/gourami_hts_938/handoff/``. The cell
in its Liberty and netlists is still ``gourami_hts``.

What differs for you:

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz grade
     - 937.5 MHz grade
   * - ``sched_clk`` period
     - 1,250 ps
     - 1,066.7 ps
   * - ``core_irq`` output delay you may use
     - 680 ps
     - 680 ps, now of a 1,066.7 ps cycle
   * - ``sched_clk`` insertion delay in the SS view
     - about 370 ps
     - about 330 to 340 ps
   * - Crossing bound inside the block
     - 1,250 ps
     - 1,066.7 ps
   * - Timing views, netlists, SPEF, scan chain order
     - the 800 MHz layout's
     - the grade's own; use them as a set

The register port, the peripheral interrupts, the power control and scan
shift keep their clocks and budgets, so the bridge and the power manager see
no difference. The scan chains have the same ports and lengths, but another
order of flip-flops, so test patterns are made for each grade from its own
``gourami_hts_scan_chains.txt``. The grade draws more power at the storm
workload, because logic power scales with the clock and its SRAMs count at
3.52 and 2.34 mW, so its supply figures are those of its own sign-off run.

Known limits
------------

* The SRAM views are typical only. Their timing inside the views carries a 10%
  derate and is an estimate.
* The timing views leave out the block's crossing bounds, which end on
  registers inside it, and they were written without driving cells at the
  ports.
* The UPF gives every supply 0.63 V, the voltage of the SS corner at which the
  block is signed off. The kit's TT views are at 0.7 V and its FF views at
  0.77 V.
* VDD_SW is switched outside the block. The block has no power switch, no
  retention and no level shifter.
