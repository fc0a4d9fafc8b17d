937.5 MHz grade: closure
========================

The grade closed on its first synthesis at the new period, with the 800 MHz
flow unchanged but for the level's settings. Two later runs changed the
layout for integration, not for timing: the first kept the grade's own pins,
the second took the 800 MHz pins, and the third mended a clamp whose inputs
repair had swapped. No RTL was changed, no useful skew was used, and no
limit was relaxed.

Synthesis at 1,066.7 ps
-----------------------

``make LEVEL=gourami_hts_938 synth`` reads the grade's functional
constraints, so synthesis aims at 1,066.7 ps. Against the 800 MHz netlist it
moved logic into SLVT and added little area:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - SLVT cells
     - Cell area (um2)
     - Estimated miss
   * - 800 MHz, at 1,250 ps
     - 91,581
     - 5,928 (6.5%)
     - 12,511.5
     - 118 ps
   * - 937.5 MHz, at 1,066.7 ps
     - 92,386
     - 11,358 (12.3%)
     - 12,638.4
     - 111 ps

In both netlists the estimate's worst path runs from the clamp enable
flip-flop through the clamps to ``core_irq``. It is a crossing bounded at one
``sched_clk`` period, which the layout meets with 148 ps to spare in the
grade. The grade's netlist of the placed stage, with scan, is equal to the
RTL (``make LEVEL=gourami_hts_938 equiv EQUIV_SCAN=1`` on ``5_place.v``:
``Verdict: EQUIVALENT (exit 0)``).

The layouts
-----------

The flow repairs timing after the clock tree, at global routing and on the
routed design. Placement itself repairs only electrical limits, so its slack
below is with ideal clocks before any timing repair. Slack is the flow's own
at SS: placement estimates at the clock tree stage, global routes, and its
own extraction after routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement (ideal)
     - Hop loop (ideal)
     - Clock tree
     - Global route
     - Routed, after ECO
     - Sign-off slack, func SS
   * - 1: own pins, strip from the grade's area (13.34 um)
     - -215.4
     - -51.3
     - +0.3
     - +19.3
     - not routed
     - not run
   * - 1: own pins, strip 13.23 um
     - -196.9
     - +15.0
     - -53.7
     - +11.9
     - +1.7
     - +14.3 ps, hold +13.3 ps at FF
   * - 2: 800 MHz pins
     - -200.9
     - -9.7
     - +4.3
     - +3.3
     - +0.6
     - +6.9 ps, hold +10.9 ps at FF
   * - 3: 800 MHz pins, clamp inputs restored
     - -200.9
     - -9.7
     - +4.3
     - +3.3
     - +0.6
     - in the whole run (``14_grade_938_signoff.rst``)

Run 1 first sized the always-on strip from the grade's own always-on area,
which gave 13.34 um against the 800 MHz grade's 13.23 um. The strip stands as
released, so the grade now sets its width (``aon_strip_width``). With that,
run 1 routed clean and passed sign-off's slack and electrical checks
(``signoff run signoff/gourami_hts_938.toml --only slack,electrical``):
setup +14.3 ps at SS, +159.9 ps at TT and +200.8 ps at FF, hold +35.0, +22.4
and +13.3 ps, shift +2.47 ns.

Its signal pins, though, were placed by the floorplan for the grade's netlist
and differed from the 800 MHz order along the whole west edge. Either grade
must fit one top, so run 2 takes the 800 MHz pins from a pin file
(``flow/gourami_hts_938/pins.tcl``, written by ``make LEVEL=gourami_hts_938
pins`` from the 800 MHz floorplan). The grade's floorplan DEF then has the
same PINS section as the 800 MHz one, and the floorplan check gained the
rule ``pin_file``. Run 2 passed sign-off's slack and electrical checks with
setup +6.9 ps at SS, +160.9 ps at TT and +205.3 ps at FF, hold +34.4, +21.2 and
+10.9 ps, and shift +2.50 ns.

Run 2's routed floorplan check failed one rule::

    FAIL domain_drivers  15440 always-on inputs and output ports, 1 driven from the switched domain outside
                         a clamp {u_aon/u_clamp.g_bit\[85\].u_and/B<-rebuffer1406}

Repair at global routing had swapped the two inputs of that clamp, so that
the inverter behind ``u_disp.irq[6]`` fed its enable pin. The AND2 computes
the same, but the power intent, the domain rules and the power-off
simulation name the clamp's data pin, and the inverter kept the switched
domain. Every repair stage now puts a clamp's switched signal back on its
data pin before the new cells get their domains, and the routed ECO reroutes
the nets of a cell whose pins changed nets. Run 3 restored that one clamp at
global routing (``1 clamps had their inputs swapped by repair, and got them
back``) and reached the same routed slack. Its routed floorplan check passes
all eleven rules.

Run 3's layout
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, routed without fill
     - 106,523
   * - SLVT share, routed (``make LEVEL=gourami_hts_938 check-vt``)
     - 14.9% (15,830 cells), limit 28%
   * - Utilization, placed and routed
     - 55.1%, 57.1%
   * - Strip density, placed and routed
     - 44.3%, 46.2% of 13.23 um, limit 50%
   * - Detailed routing
     - 0 violations
   * - Registers more than 25 ps from their clock's mean arrival
     - none, at SS and FF

Run 2's layout, timed by group on the parasitics of its sign-off check
(``make LEVEL=gourami_hts_938 report-groups``), shows where the margin is
thin. These are the script's figures, with the kit's Liberty:

.. list-table::
   :header-rows: 1

   * - Group
     - Baseline, SS (ps)
     - Run 2, SS (ps)
     - Run 2, TT (ps)
     - Run 2, FF (ps)
   * - Descriptor store
     - -112.5
     - +6.5
     - +199.4
     - +303.9
   * - Decoder
     - -143.7
     - +6.8
     - +216.0
     - +326.6
   * - Tree walker
     - -147.5
     - +9.4
     - +204.6
     - +311.0
   * - Dispatch
     - -146.7
     - +12.9
     - +252.9
     - +362.4
   * - List walks
     - -107.5
     - +28.0
     - +241.4
     - +353.5
   * - Link cache
     - -112.4
     - +36.0
     - +244.3
     - +353.9
   * - ``core_irq`` port budget
     - -74.0
     - +45.8
     - +135.1
     - +185.9
   * - Hop loop
     - -74.0
     - +52.7
     - +237.8
     - +342.3
   * - Crossings
     - -16.5
     - +148.3
     - +407.6
     - +498.0
   * - Hold, worst group
     - +32.8
     - +34.4
     - +21.0
     - +11.0

The interrupt registers needed no earlier clock. SLVT and sizing alone took
``core_irq`` from -74.0 to +45.8 ps, and the hop loop from -74.0 to +52.7 ps.
The thinnest paths now start at descriptor bank 1's read data and end in the
other descriptor banks, the decoder's queue and the tree walker's node
address.

Not done
--------

The grade needed none of the three attempts that a miss would have called
for, so none was made. Useful skew, an earlier clock for the interrupt
registers and a higher repair effort remain unused.
