Rebuild of the frozen design and the faults it showed
======================================================

The design was rebuilt from an empty ``build/`` four times before the final
run, each time with ``make gds`` in a checkout of its own (about 8 minutes from
synthesis to ``7_eco``). Each rebuild was judged by the project's own checks
and by part of the sign-off.

.. list-table::
   :header-rows: 1

   * - Layout
     - Judged by
     - Found
     - Fixed in
   * - ``4d1a718`` (frozen RTL, locked outline goals)
     - whole sign-off run, stopped after 21 checks; ``check_floorplan.tcl`` on
       ``7_eco``; ``make check-upf``; the power-off simulation of its netlist
     - strip at 50.8% after routing; 35 signals reach VDD past the clamps
     - ``674f753``, ``c173388``
   * - frozen RTL with those two fixes
     - ``check_floorplan.tcl`` on ``7_eco``, ``make check-upf``
     - nothing
     -
   * - ``159985b`` (RTL with LF-4 and LF-5)
     - ``signoff run --only slack,electrical``
     - 20 pins of the scan-enable tree over the slew limit at SS
     - ``621e4c0``
   * - ``621e4c0``
     - ``signoff run --only slack,electrical``
     - nothing
     -

Sign-off on the frozen design's layout
--------------------------------------

The whole run on the layout of ``4d1a718`` passed every check it reached.
``rtl`` and ``gatesim`` passed every item of their own and failed only on the
rows that ``signoff/pending`` still held for them::

    PASS  lvs          7 of 7 items passed, 826 s
    PASS  crossings    17 of 17 items passed, 1966 s
    PASS  equiv        6 of 6 items passed, 2942 s
    FAIL  rtl          6 of 7 items passed, 3885 s
    PASS  electrical   19 of 19 items passed, 5527 s
    PASS  slack        63 of 63 items passed, 5536 s
    PASS  ir           3 of 3 items passed, 5501 s
    FAIL  gatesim      24 of 25 items passed, 6570 s
            fail pending/*: nothing fails under the pending row gourami_hts:rtl: remove the row
            fail pending/*: nothing fails under the pending row gourami_hts:gatesim: remove the row

The run was stopped before ``drc``, ``clocks`` and ``mutants`` to start the
run on the final layout.

Always-on strip
---------------

The strip was sized at its 50% limit without the port buffers, which
placement puts next to the west-edge pins. The ``reg_clk`` tree and hold repair
then took it over the limit::

    FAIL strip_density          50.8 % of 11.83 um x 133.92 um, limit 50 %

The floorplan now counts the 264 port buffers and sizes the strip at 46%.

.. list-table::
   :header-rows: 1

   * - Strip
     - Width
     - Placed
     - Routed
   * - sized at 50% without port buffers
     - 11.83 um
     - 48.7%
     - 50.8%
   * - port buffers counted, sized at 46%
     - 13.23 um
     - 43.9%
     - 45.7%

Isolation
---------

``make check-upf`` and the power-off simulation of the routed netlist both
found signals from VDD_SW reaching VDD past the clamps::

    FAIL isolation      295 crossings, 113 of 113 clamps fed from VDD_SW, 35 signals from VDD_SW reach VDD past the clamps
    ERROR: ... u_aon/u_clamp.g_bit[71].u_and (AND2x2_ASAP7_75t_R) reading net2906 is x, not the clamp value

The rule that gives repair buffers a domain counted no clamp input as an
always-on input, so the buffers on three clamp-enable nets, which drive 65 of
the 111 main clamps, went to VDD_SW. The 64 inverters that synthesis left at
the top ahead of ``core_irq``, and the port buffers after them, were never in
the strip. The floorplan check's ``domain_drivers`` rule skipped every clamp
input and every output port, so it passed. The rule now counts a clamp's
enable and gives the top cells the domain of what feeds them, and
``domain_drivers`` looks at clamp enables and output ports. On the old layout
it now fails::

    FAIL domain_drivers         15981 always-on inputs and output ports, 97 driven from the switched domain outside a clamp

and on the rebuilt one ``domain_drivers`` and ``check-upf`` pass with 0
faults.

Scan-enable slew
----------------

On the layout of ``159985b`` sign-off found the scan-enable net ``net67``, an
INVx2 driving 19 inverters over about 20 x 16 um, over the slew limit::

    u_core/rebuffer78/A                     0.320000    0.334553   -0.014553 (VIOLATED)

The flow's constraints hold ``scan_en`` at 0, which leaves the tree without a
slew, so its repair never saw the net (79 ps in the flow against 335 ps in
sign-off). With the test inputs freed of case analysis, the flow's own count on
the same layout showed 28 pins over their limit. Every repair of slew, load and
fanout now runs with the test inputs free.

.. list-table::
   :header-rows: 1

   * - Layout
     - Slew over the limit (SS)
     - Setup, func SS
     - Hold, func FF
   * - ``159985b``
     - 20 pins, worst -14.6 ps
     - +17.4 ps
     - +10.8 ps
   * - ``621e4c0``
     - none
     - +17.4 ps
     - +10.8 ps

The worst hold path at FF runs from ``periph_irq[8]`` into its synchronizer's
first stage, at +10.8 ps against +12.9 ps on the layout of the first complete
run. It is a port input, not an SRAM input; the tree's leaf skew of 15 ps
between the port budget's reference register and the synchronizer eats most of
the hold repair's 15 ps margin.
