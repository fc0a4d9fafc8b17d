Gourami-HTS timing constraints
==============================

``gourami_hts`` is timed flat, in three modes, from the SDC files in
``constraints/``. The 937.5 MHz grade differs only in its period, which also
sets its crossing bound, as its own section below gives. The files are in
picoseconds and femtofarads. Each mode has one file that you read with
``read_sdc``. It creates the clocks, sets the case analysis of the mode and
then sources the shared files in this order:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Modes
   * - ``gourami_hts_environment.sdc``
     - drivers, loads and derates
     - all
   * - ``gourami_hts_ports.sdc``
     - functional port budgets
     - func, off
   * - ``gourami_hts_shift_ports.sdc``
     - functional port budgets in scan shift
     - shift
   * - ``gourami_hts_scan_ports.sdc``
     - scan port budgets
     - all
   * - ``gourami_hts_crossings.sdc``
     - clock-domain crossings and reset inputs
     - all

The layout flow reads the func mode file. The scan flip-flops keep their
shift checks under ``scan_en`` 0, so the flow repairs hold on the shift paths
too.

Port delays count from the mean clock arrival at the registers, so the same
files serve before and after the clock tree. The flow must set
``::clock_tree_built`` to 1 and read the mode file again between clock tree
synthesis and timing repair. The mode file then marks the clocks as
propagated, and each port delay gets the register nearest the mean arrival as
its reference pin.

Modes and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``sched_clk``
     - ``reg_clk``
     - Case analysis
   * - func
     - 1250 ps
     - 2500 ps
     - ``scan_en`` 0, ``test_mode`` 0
   * - off
     - 1250 ps
     - 2500 ps
     - ``scan_en`` 0, ``test_mode`` 0, clamp enable engaged
   * - shift
     - 10000 ps
     - 10000 ps
     - ``scan_en`` 1, ``test_mode`` 1

The setup uncertainty is 35 ps on ``sched_clk`` and 75 ps on ``reg_clk``, and
the hold uncertainty is 8 ps on both, in every mode. The two clocks stay
asynchronous in shift too, because every scan chain stays within its domain.

In the off mode the clamp enable flip-flop (``u_aon/u_seq.u_clamp_flop``) is
held set by case analysis on its ``QN`` pin. Both clamp groups are then
engaged, so no path leaves the switched domain. VDD_SW may only be off while
this flip-flop is set.

Derates
-------

Cell and net delays are derated by 5% early and late in every mode. The
SRAMs (``fakeram*``) have typical views only, so their cell delays are
derated by 10%. Their timing is therefore an estimate.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
     - Driver
     - Load
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, ``reg_status``
     - ``reg_clk``
     - 900 ps
     - 900 ps
     - BUFx2
     - 4 fF
   * - ``periph_irq``, ``pwr_iso_req``, ``pwr_iso_ack``, ``pwr_wake_req``
     - ``reg_clk``
     - 1000 ps
     - 1000 ps
     - BUFx2
     - 4 fF
   * - ``core_irq``
     - ``sched_clk``
     - 
     - 680 ps
     - 
     - 10 fF
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``reg_clk``
     - 40%
     - 40%
     - BUFx2
     - 4 fF
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``sched_clk``
     - 40%
     - 40%
     - BUFx2
     - 4 fF
   * - ``sched_clk``, ``reg_clk``
     - 
     - 
     - 
     - BUFx4
     - 
   * - ``sched_rst_n``, ``reg_rst_n``, ``test_mode``, ``scan_en``
     - 
     - 
     - 
     - BUFx2
     - 

The functional budgets, drivers and loads are the specification's, held in
``signoff/gourami_hts.limits.toml``. Every minimum delay is 0. The scan ports
carry no specified budget, so they get 40% of their chain's clock period in
every mode, which is 4000 ps in shift. In shift the functional ports keep the
share of the period that they have in functional operation: 36% on the
register port, 40% on the peripheral interrupts and power control, and 54.4%
on ``core_irq``. ``signoff/gourami_hts.toml`` holds these budgets for sign-off.

Crossings and exceptions
------------------------

The two clocks are asynchronous and never grouped. Every path between them,
and every path from a reset input, is bounded by ``set_max_delay 1250
-ignore_clock_latency`` (one ``sched_clk`` period from the launching clock
pin) and has its hold check removed by ``set_false_path -hold``. Paths from the
resets through the asynchronous set and clear pins of the four always-on
flip-flops (the two stages of the reset synchronizer, the clamp enable and
the switched-reset latch) are bounded by the same exception. Neither reset
reaches a data pin or an output directly. The assertion of ``reg_rst_n``
reaches ``reg_ack``, ``pwr_wake_req`` and the always-on registers only
through the set arc of the synchronizer's second stage, which the timer does
not follow, and the synchronizer's release is an ordinary ``reg_clk`` path.
There are no other false paths and no multicycle paths.

Each reset input also has an input delay of 0 on the clock of the domain that
it resets (``reg_rst_n`` on ``reg_clk``, ``sched_rst_n`` on ``sched_clk``).
The bound replaces the setup check that this delay gives, but without it the
timer reports the first stage of the always-on reset synchronizer as
unconstrained.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Bounded at
     - Reason
   * - FIFO write pointer
     - ``reg_clk`` to ``sched_clk``
     - first stage of ``u_core/u_cmd.u_queue.u_wptr_sync``
     - Gray code into a two-stage synchronizer, so its bits must arrive
       within one period of each other
   * - FIFO word
     - ``reg_clk`` to ``sched_clk``
     - from ``u_aon/u_fifo.storage``
     - held in storage from its write until after the write pointer that
       exposes it has passed its synchronizer
   * - response acknowledge toggle
     - ``reg_clk`` to ``sched_clk``
     - first stage of ``u_core/u_cmd.u_ack_sync``
     - one bit into a two-stage synchronizer
   * - probe
     - ``reg_clk`` to ``sched_clk``
     - first stage of ``u_core/u_probe_sync``
     - one bit into a two-stage synchronizer
   * - reset hold
     - ``reg_clk`` to ``sched_clk``
     - first stage of ``u_core/u_reset_sync``
     - the switched domain's only reset, into its synchronizer
   * - clamp controls
     - ``reg_clk`` to ``sched_clk``
     - from ``u_aon/u_seq.u_clamp_flop`` and ``u_aon/u_seq.ready``
     - the clamps open only after the switched domain has left reset with its
       read pointer at 0, and engage before it is reset again, so the FIFO
       word select does not change and ``core_irq`` is 0
   * - FIFO read pointer
     - ``sched_clk`` to ``reg_clk``
     - first stage of ``u_aon/u_fifo.u_rptr_sync``
     - Gray code through its clamp into a two-stage synchronizer
   * - response toggle
     - ``sched_clk`` to ``reg_clk``
     - first stage of ``u_aon/u_resp_sync``
     - through its clamp into a two-stage synchronizer
   * - response kind, status and data
     - ``sched_clk`` to ``reg_clk``
     - from ``u_core/u_cmd.resp_*``
     - held from the toggle until the acknowledge toggle returns
   * - ready echo, probe return
     - ``sched_clk`` to ``reg_clk``
     - first stage of ``u_aon/u_echo_sync``
     - through their own clamp into a two-stage synchronizer
   * - ``sched_rst_n``
     - input
     - from the port
     - asynchronous, into the always-on latch that it clears
       asynchronously, read by the sequencer through a two-stage synchronizer
   * - ``reg_rst_n``
     - input
     - from the port
     - asynchronous, into the clear and set of the always-on reset
       synchronizer and the set of the clamp enable

Every exception has its reason in a comment right above it, and each hold
false path repeats it in a short comment after it. The case analysis of each
mode is given above.

The 937.5 MHz grade
-------------------

The grade ``gourami_hts_938`` has its own func and off files in
``constraints/gourami_hts_938/``. Like the 800 MHz files, each creates the
clocks, here ``sched_clk`` at 1066.7 ps, and sets the case analysis of its
mode. They keep ``reg_clk``, the uncertainties and the environment, port and
scan files of the 800 MHz level, and source the grade's crossing file. Shift uses ``gourami_hts_shift.sdc`` as it stands,
because both clocks run at 10000 ps there in either grade.

The grade's crossing file sources ``gourami_hts_crossings.sdc``, so every
crossing in the table above is bounded at one ``sched_clk`` period, 1066.7 ps,
in both directions. A ``reg_clk`` bound would not do for the pointers,
because the read pointer can advance in consecutive ``sched_clk`` cycles, and
a write side that samples it up to 2500 ps late can see a value two steps
apart. The grade adds no exception of its own.

Names
-----

The exceptions name flat leaf cells and pins, never module pins. They keep
``u_aon/`` and ``u_core/`` as the first level, because synthesis keeps the two
power domains as modules, and match the inner levels with ``?`` so that a
flattened name (``u_aon/u_fifo.storage``) and a hierarchical one
(``u_aon/u_fifo/storage``) both match. If you rename a synchronizer, the FIFO
storage, the response registers or the clamp enable, change the crossing file
too. A pattern that matches nothing fails sign-off.
