Hand-off views and power intent check
=====================================

``make handoff`` and ``make check-upf`` were run on the routed layout of commit
``4d1a718`` (the frozen RTL), built by ``make gds`` in a separate checkout, with
``HANDOFF_DB`` pointing at its ``8_final.odb`` and ``HANDOFF_DIR`` at a scratch
folder. That layout had not been through sign-off.

::

    make handoff HANDOFF_DB=CHECKOUT/build/gourami_hts/layout/8_final.odb HANDOFF_DIR=SCRATCH
    make check-upf HANDOFF_DB=CHECKOUT/build/gourami_hts/layout/8_final.odb HANDOFF_DIR=SCRATCH

Views
-----

From an empty folder the target took 2 min 40 s on one job (4 router threads).
Run again with nothing changed, it took 5.3 s, most of it the sums of the
database. The listing it printed:

::

    gourami_hts.gds                    145219380
    gourami_hts.v                       17912804
    gourami_hts_pg.v                    30209218
    gourami_hts.upf                         2493
    gourami_hts.lef                      4490404
    gourami_hts_pins.rst                   19648
    gourami_hts_scan_chains.txt          1146984
    gourami_hts_SS.spef                128893048
    gourami_hts_SS.lib                    895135
    gourami_hts_TT.spef                128893105
    gourami_hts_TT.lib                    889900
    gourami_hts_FF.spef                128893288
    gourami_hts_FF.lib                    912622
    gourami_hts_func.sdc                  211128
    gourami_hts_off.sdc                   211196
    gourami_hts_shift.sdc                 211332

The kit has one set of extraction rules (``rcx_patterns.rules``) for every
corner. The three SPEF files were extracted in their corners' own sessions and
carry the same total capacitance on all 102,700 nets. They differ only in the
numbering of a few coupling nodes.

An emptied copy of the UPF view was seen to fail the target once (``FAIL
handoff: HANDOFF_DIR/gourami_hts.upf is missing or empty``, exit 2).

Timing views against the flat design
------------------------------------

Each corner's session writes its view and then times the flat routed design
with the SPEF it has just written. A second session times the view alone as
the one cell of a top. Both use port delays of 0 at the clock ports, no clock
uncertainty, the loads of the constraints, no driving cells and the 5% derates.
An input's setup constraint is then the period less its setup slack, its hold
constraint its negated hold slack, and an output's arrival its clock-to-output
delay. The table gives, for each group of ports, the worst figure and its port,
and the largest difference between the view and the flat timing with its port.

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports
     - Figure
     - Worst port
     - Flat (ps)
     - View (ps)
     - Largest view - flat (ps)
     - At port
   * - SS
     - register port in
     - setup
     - ``reg_addr[11]``
     - 710.1
     - 710.1
     - +0.1
     - ``reg_addr[5]``
   * - SS
     - register port in
     - hold
     - ``reg_wdata[30]``
     - 83.2
     - 83.2
     - 0.0
     - ``reg_wdata[33]``
   * - SS
     - ``periph_irq``, ``pwr_iso_req``
     - setup
     - ``pwr_iso_req``
     - 108.7
     - 108.7
     - 0.0
     - ``periph_irq[0]``
   * - SS
     - ``periph_irq``, ``pwr_iso_req``
     - hold
     - ``periph_irq[35]``
     - 78.6
     - 78.6
     - 0.0
     - ``periph_irq[0]``
   * - SS
     - register port out
     - output, late
     - ``reg_ack``
     - 631.8
     - 632.3
     - +0.7
     - ``reg_status[0]``
   * - SS
     - register port out
     - output, early
     - ``reg_status[1]``
     - 80.9
     - 80.9
     - -0.1
     - ``reg_status[0]``
   * - SS
     - ``pwr_iso_ack``, ``pwr_wake_req``
     - output, late
     - ``pwr_wake_req``
     - 791.3
     - 791.8
     - +0.5
     - ``pwr_wake_req``
   * - SS
     - ``pwr_iso_ack``, ``pwr_wake_req``
     - output, early
     - ``pwr_wake_req``
     - 282.9
     - 282.8
     - -0.1
     - ``pwr_wake_req``
   * - SS
     - ``core_irq``
     - output, late
     - ``core_irq[28]``
     - 754.6
     - 755.5
     - +0.8
     - ``core_irq[28]``
   * - SS
     - ``core_irq``
     - output, early
     - ``core_irq[5]``
     - 346.8
     - 346.5
     - -0.3
     - ``core_irq[22]``
   * - TT
     - register port in
     - setup
     - ``reg_addr[11]``
     - 478.8
     - 478.8
     - +0.1
     - ``reg_addr[10]``
   * - TT
     - register port in
     - hold
     - ``reg_wdata[17]``
     - 63.8
     - 63.8
     - 0.0
     - ``reg_addr[0]``
   * - TT
     - ``periph_irq``, ``pwr_iso_req``
     - setup
     - ``pwr_iso_req``
     - 65.3
     - 65.3
     - 0.0
     - ``periph_irq[0]``
   * - TT
     - ``periph_irq``, ``pwr_iso_req``
     - hold
     - ``periph_irq[16]``
     - 62.2
     - 62.2
     - 0.0
     - ``periph_irq[0]``
   * - TT
     - register port out
     - output, late
     - ``reg_ack``
     - 437.2
     - 437.4
     - +0.4
     - ``reg_rdata[42]``
   * - TT
     - register port out
     - output, early
     - ``reg_status[1]``
     - 60.4
     - 60.4
     - -0.1
     - ``reg_status[0]``
   * - TT
     - ``pwr_iso_ack``, ``pwr_wake_req``
     - output, late
     - ``pwr_wake_req``
     - 532.5
     - 532.8
     - +0.3
     - ``pwr_iso_ack``
   * - TT
     - ``pwr_iso_ack``, ``pwr_wake_req``
     - output, early
     - ``pwr_wake_req``
     - 199.0
     - 198.9
     - -0.1
     - ``pwr_wake_req``
   * - TT
     - ``core_irq``
     - output, late
     - ``core_irq[28]``
     - 534.6
     - 534.8
     - +0.6
     - ``core_irq[0]``
   * - TT
     - ``core_irq``
     - output, early
     - ``core_irq[5]``
     - 244.1
     - 244.0
     - -0.2
     - ``core_irq[0]``
   * - FF
     - register port in
     - setup
     - ``reg_addr[11]``
     - 349.3
     - 349.3
     - +0.1
     - ``reg_addr[5]``
   * - FF
     - register port in
     - hold
     - ``reg_wdata[17]``
     - 51.5
     - 51.5
     - 0.0
     - ``reg_addr[0]``
   * - FF
     - ``periph_irq``, ``pwr_iso_req``
     - setup
     - ``pwr_iso_req``
     - 43.7
     - 43.7
     - 0.0
     - ``periph_irq[45]``
   * - FF
     - ``periph_irq``, ``pwr_iso_req``
     - hold
     - ``periph_irq[50]``
     - 51.4
     - 51.4
     - 0.0
     - ``periph_irq[0]``
   * - FF
     - register port out
     - output, late
     - ``reg_ack``
     - 326.2
     - 326.4
     - +0.3
     - ``reg_ack``
   * - FF
     - register port out
     - output, early
     - ``reg_status[1]``
     - 48.2
     - 48.2
     - -0.1
     - ``reg_status[0]``
   * - FF
     - ``pwr_iso_ack``, ``pwr_wake_req``
     - output, late
     - ``pwr_wake_req``
     - 384.5
     - 384.8
     - +0.4
     - ``pwr_wake_req``
   * - FF
     - ``pwr_iso_ack``, ``pwr_wake_req``
     - output, early
     - ``pwr_wake_req``
     - 151.5
     - 151.4
     - -0.1
     - ``pwr_wake_req``
   * - FF
     - ``core_irq``
     - output, late
     - ``core_irq[28]``
     - 408.0
     - 408.2
     - +0.6
     - ``core_irq[0]``
   * - FF
     - ``core_irq``
     - output, early
     - ``core_irq[5]``
     - 185.0
     - 184.8
     - -0.2
     - ``core_irq[23]``

Every figure agrees within 0.8 ps, and the check passes at its limit of 5 ps
(``HANDOFF_TOLERANCE_PS``). The setup and hold constraints agree to 0.1 ps,
because the view tabulates them against the input transition and the ports
are driven ideally in both. The output arrivals of the view are up to 0.8 ps
later at the late end and 0.3 ps earlier at the early end, because the view
interpolates its delay tables between loads of 2.88, 5.76 and 11.52 fF, where
the flat timing computes the 4 and 10 fF loads directly. An output arrival of
the register port may come through its combinational arcs from an input, which
the view holds as such.

In the first comparison the view was timed without derates, and its output
arrivals were about 5% early at the late end (``pwr_wake_req`` 754.1 ps against
791.3 ps, ``core_irq[28]`` -35.2 ps) and 5% late at the early end, while the
constraints agreed. The views carry the block's derates in their setup and
hold constraints but not in their delay arcs, so a top applies its own
derates to them. The view is now timed with the derates of the constraints,
and ``doc/integration.rst`` tells the reader so.

The comparison was seen to fail once on a bad input, the SS flat timing against
the FF view: ``FAIL compare: 10 differences over 5 ps or missing figures``,
the largest ``core_irq[28]`` at -346.4 ps.

Power intent
------------

The router's ``read_upf`` stops with an error at ``set_isolation -instance``, so
it cannot take the library AND2 clamps as the isolation cells
(``tools/logs/read_upf.txt``). OpenROAD's ``read_upf`` stops at the file's first
line and knows no supply command, so it cannot stand in. ``scripts/check_upf.tcl``
passes every other command to the router, keeps the clamp lists, sets each
supply to the voltage of its ON state, and finds in the database every net from
a cell on one supply to a cell or port on the other, with the ports on the top
scope's VDD. The check on the layout, which took 7 s:

::

    PASS upf_read       router holds domains PD_AON PD_CORE and isolations iso_core_echo iso_core_main, 113 clamps named by -instance
    PASS spec_domains   specification gives 2 instances (u_aon VDD u_core VDD_SW), 0 faults
    PASS domains        cells by domain PD_AON 5037 PD_CORE 90888, 0 off their domain's supplies
    PASS grid           supply nets VDD VDD_SW VSS in the DEF's special nets, wired, ports on M9: 0 faults
    PASS power_states   ON at 0.63 0.63 0.0 V against the specification's 0.63 V, VDD_SW may be off, 2 table rows, 0 faults
    FAIL isolation      295 crossings, 113 of 113 clamps fed from VDD_SW, 35 signals from VDD_SW reach VDD past the clamps ...
    FAIL upf: 1 rules broken

The 35 signals are the 32 ``core_irq`` ports and the nets ``net2219``,
``net2906`` and ``net6329``:

* Synthesis buffers each ``core_irq`` bit after its clamp with a pair of
  inverters at the top scope (``_263_`` to ``_326_``), and placement adds an
  output buffer (``output9090`` and on). The floorplan puts only cells named
  under ``u_aon`` in the strip, so these are placed east of it on VDD_SW
  (``core_irq[0]``: clamp ``g_bit[79]`` on VDD, then ``u_core/rebuffer2459``,
  ``_270_`` and ``output9090`` on VDD_SW). With VDD_SW off, ``core_irq`` floats
  instead of reading 0.
* Repair buffers on the enables of 65 of the 111 main clamps
  (``u_core/rebuffer2219``, ``rebuffer2938`` and ``rebuffer6361``, at
  x = 14.09 um, just east of the strip) are on VDD_SW. The domain rule of
  repair cells joins a cell to the strip only if it feeds an always-on cell
  other than a clamp, so a buffer that feeds only clamp enables goes to the
  switched domain. With VDD_SW off, those clamps are not held.

The project's own floorplan check passes this layout. Its ``domain_drivers``
rule leaves out every input of a clamp, the enables too, and it does not look
at the drivers of the output ports. The fix belongs to the floorplan and the
domain rule of repair cells, outside this work: put the top-scope cells on the
path from a clamp to an output port, and every cell on a clamp enable, in the
always-on group.

Failing once
------------

``scripts/bypass_clamp.tcl`` (run by the router with ``BYPASS_STAGE``,
``BYPASS_DIR`` and ``BYPASS_CLAMP`` set) wrote copies of ``5_place`` and
``8_final`` with
the response toggle's clamp (``u_aon/u_clamp.g_bit[74].u_and``) bypassed, so
that ``u_aon/u_resp_sync.stage1`` takes the switched net directly. The
project's floorplan check (``scripts/check_floorplan.tcl``) passes on an
unchanged copy of ``5_place`` and fails on the patched one:

::

    FAIL domain_drivers         15500 always-on inputs, 1 driven from the switched domain outside a clamp {u_aon/u_resp_sync.stage1$_DFF_P_/D<-rebuffer7681}

``make check-upf`` on the patched ``8_final`` reports 36 signals past the
clamps, the new one being ``net7636<-VDD_SW:{{u_aon/u_resp_sync.stage1$_DFF_P_} D}``.
Three patched copies of the UPF failed the other rules. With an OFF state on
VDD and VDD_SW at 0.70 V, ``FAIL power_states ... 2 faults VDD_SW:ON:0.70
{off_states:VDD VDD_SW}``. With PD_CORE on VDD and an extra net ``VDD_RET``,
``spec_domains``, ``domains`` (90,888 cells off their supply) and ``grid``
(``VDD_RET:not_in_def``) failed. With ``-clamp_value 1``, the isolation rule
listed ``iso_core_main:clamp_value_1 iso_core_echo:clamp_value_1``.
``upf_read`` was not seen to fail.

Not done
--------

* The isolation faults above are not fixed, so ``make check-upf`` fails on
  this layout. The sense of the clamp enables is not checked structurally,
  because synthesis merged their logic with the sequencer's, and is left to
  the power-off simulation.
* ``check-upf`` is not part of ``make signoff``.
* The views were not read by another tool, and no top was built with them.
  The abstract was not checked against the GDS.
* The SDC of each mode was written from the routed design at SS and was not
  timed again on its own.
