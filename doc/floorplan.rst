Floorplan, power grid and bumps
===============================

Gourami-HTS is laid out as one flat level on a 2:1 die with its short edge to
the west. The signal pins enter an always-on strip along the west edge, and
the switched region east of it follows the data flow: decoder and dispatch,
then the queue table and the tree walker's node SRAMs, the hop cluster in the
middle, and the descriptor SRAMs at the east end. The layout scripts are in
``flow/gourami_hts/`` and their settings in ``flow/gourami_hts/setup.tcl``.
The figures below are those of the current synthesized netlist (90,891 cells)
unless a row says otherwise.

Running the flow
----------------

Each stage is a make target and saves the router's database and a DEF in
``build/gourami_hts/layout/``. A stage runs again only when the content of one
of its inputs changes (its script, the settings, the flow procedures, the
netlist, the constraints, the UPF or an earlier stage's inputs).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``make floorplan``
     - ``flow/gourami_hts/floorplan.tcl``
     - ``1_floorplan``: die, rows, strip, SRAMs, pins, taps
   * - ``make scan``
     - ``flow/gourami_hts/scan.tcl``
     - ``2_scan``: every flip-flop swapped for its scan twin
   * - ``make grid``
     - ``flow/gourami_hts/pdn.tcl``
     - ``3_grid``: power grid, bump pads and supply pins
   * - ``make ir``
     - ``scripts/grid_ir.tcl``
     - ``reports/ir.rpt``: drop on each rail with estimated currents
   * - ``make global``
     - ``flow/gourami_hts/global_place.tcl``
     - ``4_global``: timing-driven global placement
   * - ``make stitch``
     - ``flow/gourami_hts/stitch.tcl``
     - ``4_stitch``: scan chains stitched by location
   * - ``make place``
     - ``flow/gourami_hts/place.tcl``
     - ``5_place`` and ``5_place.v`` (no taps): repair and detailed placement
   * - ``make clock``
     - ``flow/gourami_hts/clock.tcl``
     - ``6_clock``: clock trees, then setup and hold repair
   * - ``make groute``
     - ``flow/gourami_hts/global_route.tcl``
     - ``7_groute``: global routes, repair on routed lengths, antenna check
   * - ``make route``
     - ``flow/gourami_hts/route.tcl``
     - ``7_route``: detailed routes
   * - ``make eco``
     - ``flow/gourami_hts/eco.tcl``
     - ``7_eco``: repair of what the routed design still misses
   * - ``make final``
     - ``flow/gourami_hts/final.tcl``
     - ``8_final`` and ``8_final.v`` (no taps or fill): fill and decaps
   * - ``make gds``
     - ``scripts/def_to_gds.py``
     - ``8_final.gds``, the DEF merged with the cells' layouts
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.tcl``
     - ``reports/check_floorplan.rpt``
   * - ``make check-supplies``
     - ``scripts/count_supplies.tcl``
     - ``reports/supplies_STAGE.rpt`` for each stage from ``5_place`` on
   * - ``make image``, ``make image-routed``
     - ``scripts/layout_image.tcl``
     - ``build/gourami_hts/gourami_hts_placed.png`` and ``_routed.png``
   * - ``make ci-layout``
     -
     - placement and the floorplan check, as CI runs them
   * - ``make signoff``
     -
     - every stage to the GDS, the sign-off run in ``build/signoff/gourami_hts``,
       then the reset, power-off and scan simulations and both layout checks

The tools that run each script are named in ``tools/README.rst``. You can
point the flow at another netlist or constraint file with ``LAYOUT_NETLIST``
and ``LAYOUT_SDC``, and at another folder with ``LAYOUT_DIR``.

Every stage stops with an error when the constraints give a warning while
they are read (a name that matches nothing), when ``check_setup`` reports an
unconstrained endpoint, an unclocked register or a loop, when an SRAM is
unplaced, off the grid, outside the core or overlapping another, or when a
supply pin is unconnected or on the wrong domain's net. The grid stage also
requires each supply net to be in one piece.

Outline
-------

The core is sized from the synthesized cell area at 56% utilization, where
utilization counts standard cells, taps and SRAMs over the core area. Scan
swapping and timing repair are added before the division, because both grow
the cells after the outline is set.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Standard cells
     - 12,442 um2
     - synthesized netlist
   * - Scan swap growth
     - 1,297 um2
     - 17,787 flip-flops, SDFH less DFFHQN width
   * - Repair allowance
     - 8% of the above
     - ``repair_allowance``
   * - SRAMs
     - 5,311 um2
     - 4 x 16.72 x 42, 4 x 8.36 x 42, 8.93 x 42, 2 x 16.72 x 21.6
   * - Core area target
     - 35,979 um2
     - (cells + growth) x 1.08 + SRAMs, over 0.56
   * - Core
     - 270.0 x 133.92 um
     - rounded up to whole row pairs (0.54 um)
   * - Die
     - 272.16 x 136.08 um
     - 1.08 um margin on each side, width twice the height

The plan's 5,000 um2 of cells gives a core near 96 x 192 um by the same rule.
Because the netlist is more than twice that size, the die followed it until
the outline was frozen at RTL freeze, which sets ``die_size`` to the width and
height in microns.

The frozen outline comes from the routed design that the second whole
sign-off run judges (``8_final`` of ``runs/05_signoff_2.rst``, without fill): 14,866 um2 of standard cells, 150 um2 of taps
and 5,311 um2 of SRAM, 20,327 um2 in all. At 56% that needs 36,299 um2 of
core, which on the 2:1 shape is 269.4 x 134.7 um. The nearest core of whole
row pairs with the 1.08 um margin is 270.0 x 133.92 um (56.2%), the next one
up 271.08 x 134.46 um (55.8%). The first is kept, so the die is fixed at
272.16 x 136.08 um, 0.0370 mm2.

Always-on strip
---------------

The strip holds ``u_aon`` at no more than 50% placement density. It is an
exclusive region of the full core height with its own rows, separated from the
switched rows by a gap of 1.08 um (20 sites) of empty sites, so that the VDD and
VDD_SW rails and wells stay apart.

Its width is sized at 46% rather than at the 50% limit. Placement puts a buffer
on every signal port next to its west-edge pin, so these buffers are counted in
the strip. The ``reg_clk`` tree and hold repair add cells there after
placement, which the sizing cannot count, and the 4 points left below the limit
take them. Sized at 50% without the port buffers, the strip of 11.83 um reached
50.8% after routing. The figures below are those of the layout of commit
``6e92504`` (``make check-floorplan`` and ``make check-floorplan-routed``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``hts_aon`` cells
     - 628.6 um2
   * - With scan growth, 8% repair, end caps and 264 port buffers
     - 815.0 um2
   * - Width at 46% over 133.92 um
     - 13.23 um (245 sites)
   * - Density after placement
     - 44.1%
   * - Density after routing
     - 46.0%

The 937.5 MHz grade keeps the 800 MHz strip of 13.23 um (``aon_strip_width``
in its settings), although its own always-on area would give 13.34 um. Its
strip is 44.3% full placed and 46.2% routed.

Synthesis can leave cells at the top, outside both units, such as the 64
inverters that drove ``core_irq`` from its clamps in the netlist of the frozen
RTL (the netlist of the final RTL has none). The floorplan gives such cells a
domain, and repair buffers are given one before each detailed placement, by
one rule. A cell
outside the units that is fed from a port or the always-on domain and feeds a
port or an always-on input joins the strip, where a clamp's data input (its A
pin) does not count as an always-on input but its enable (B) does. Repair may
swap the two inputs of a clamp for speed, so each repair stage first puts the
switched signal back on A. Every other
new cell belongs to the switched region, so that a signal from ``u_core``
reaches the always-on domain only through a clamp, and the clamp enables and
the output ports are driven from VDD. When the rule counted no clamp input at
all and left the top cells out, the buffers on three clamp-enable nets (65 of
the 111 main clamps) and the 32 ``core_irq`` paths after their clamps were put
on VDD_SW, which would have left them unknown with VDD_SW off.

SRAM columns
------------

The SRAMs are found by their master names and placed in five columns. Each
column is a stack centred on the core height, with 0.96 um (20 M4 tracks)
between the SRAMs of a stack, and each stack's back edges line up, so that a
narrower SRAM leaves its notch on the pin side. Abutted SRAMs left the pin at
the top of the lower one too close to the upper one's edge for the router. All fakeram pins
are on the left edge on M4, so ``R0`` faces them west and ``MY`` east.

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - SRAMs
     - Orientation
     - Pins face
   * - Queue table and nodes
     - node halves, queue table on top
     - ``R0``
     - west, to the decoder and tree walker
   * - Link banks 0 and 2
     - ``fakeram7_256x32``
     - ``MY``
     - east, to the hop channel
   * - Link banks 1 and 3
     - ``fakeram7_256x32``
     - ``R0``
     - west, to the hop channel
   * - Descriptor banks 0 and 2
     - ``fakeram_256x64``
     - ``MY``
     - east, to the descriptor channel
   * - Descriptor banks 1 and 3
     - ``fakeram_256x64``
     - ``R0``
     - west, to the descriptor channel

Channels and halos
------------------

The width left after the strip, the gap, the five columns and two back-to-back
gaps of 1.08 um is shared between the three logic channels in the ratio
4 : 3 : 1.5.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Holds
   * - Decoder
     - 87.7 um
     - decoder, response path, dispatch with its interrupt registers along the
       strip, tree walker
   * - Hop
     - 65.9 um
     - walks, link arbiter and link cache, between the four link banks
   * - Descriptor
     - 33.0 um
     - descriptor store
   * - Back-to-back gaps
     - 1.08 um
     - nothing, blocked

Rows are cut 2.16 um above and below each SRAM (eight rows) and 3.24 um at its
sides, which is the same halo plus 1.08 um kept clear for pin access. The
back-to-back gaps carry hard placement blockages over the height of the stacks.

Each stack's lower edge lies on the die's own 2.16 um grid, which is common to
the rows and the M4 tracks. The core's edge is 1.08 um off that grid, and
stacks snapped from it put every SRAM pin half a track off, where the router
found no access to it.

Pins and taps
-------------

All signal pins are placed by query on the west edge, on M4 and M6. The
937.5 MHz grade takes the 800 MHz pins from ``flow/gourami_hts_938/pins.tcl``
instead, so that either grade fits the same top. ``make LEVEL=gourami_hts_938
pins`` writes that file from the 800 MHz floorplan DEF with
``scripts/pins_from_def.py``. The supply pins are the bump landing pads on M9. Taps (``TAPCELL_ASAP7_75t_R``) are placed
every 25 um in a checkerboard and at both ends of every row, which keeps every
cell within the kit's 30 um of a tap, also in the strip, whose rows are too
short for inner taps.

Power grid
----------

Each domain has its own rails and lower mesh over its region. VSS runs through
both domains. M8 and M9 cover the whole die.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Width
     - Pitch
     - Notes
   * - M1, M2
     - rails of the domain
     - 0.018 um
     - row
     - follow the rows
   * - M5
     - domain and VSS
     - 0.12 um
     - 5.4 um
     - vertical, joined to the SRAMs' M4 pins
   * - M6
     - domain and VSS
     - 0.288 um
     - 5.4 um
     - horizontal
   * - M7
     - domain and VSS
     - 0.544 um
     - 21.6 um (5.4 um in the strip)
     - vertical, ties M6 to M8
   * - M8
     - VSS, VDD_SW, VDD
     - 1.6 um
     - 2.6 um a strap
     - horizontal, VSS and VDD_SW in turn, VDD on every fourth strap from the
       strip to its pad
   * - M9
     - VSS, VDD_SW, VDD
     - 1.6 um
     - 2.6 um a strap
     - vertical, same pattern, broken 1.0 um short of other nets' pads

The straps are 1.0 um apart, the wide-metal spacing of M8 and M9. The via arrays
use cut pitches of 0.078 um on V6, 0.1 um on V7 and 0.114 um on V8, because the
default arrays break the kit's cut spacing above M6.

Bumps
-----

The bump sites lie on a 50 um grid aligned to the die, one at the centre of each
50 um cell, which gives three rows of five on this die (two rows of four on the
planned outline). Each has a 16 x 16 um landing pad on M9, which is also a
supply pin of the block. VDD_SW and VSS alternate in a checkerboard, and VDD
takes the site in the first column and second row, next to the strip.

A pad is joined to the M9 straps of its own net that it covers, and has no V8
array of its own, because such an array overlaps the straps' arrays beneath it.
Any strap that passes a pad closer than 1.0 um without covering it is broken
there, whether of the pad's net or not.

.. list-table::
   :header-rows: 1

   * - Net
     - Sites (x, y in um)
   * - VDD
     - (25, 75)
   * - VDD_SW
     - (25, 25), (25, 125), (75, 75), (125, 25), (125, 125), (175, 75),
       (225, 25), (225, 125)
   * - VSS
     - (75, 25), (75, 125), (125, 75), (175, 25), (175, 125), (225, 75)

Early grid analysis
-------------------

``make ir`` analyses the grid of ``3_grid`` before placement. Each SRAM draws
its stated peak (3.0 mW for each 256x64, 2.0 mW for each smaller one, 26 mW in
all). Logic is estimated from its area at 0.002 mW/um2, which is about 1.2 uW a
flip-flop for its clock and 0.1 uW a gate at an activity of 0.2, at 0.63 V and
800 MHz. For this netlist that is 27.5 mW over 13,738 um2. The current is spread evenly over the rows of each domain with load
cells that are not saved. Each net is fed at its own landing pads, and the
layer and cut resistances are those that sign-off uses, because the platform
gives M8 and M9 none.

The limit is 2.4% of the supply at the peak workload (3% at 1.25 times it).

.. list-table::
   :header-rows: 1

   * - Rail
     - Sites
     - Worst drop
     - Share of 0.63 V
   * - VDD_SW
     - 8
     - 8.75 mV
     - 1.39%
   * - VSS
     - 6
     - 9.08 mV
     - 1.44%
   * - VDD
     - 1
     - 5.03 mV
     - 0.80%

At the planned outline (206.28 x 103.14 um die, eight sites, 5,716 um2 of
logic), the same grid gave 1.50% on VDD_SW with four sites, 1.46% on VSS with
three and 0.54% on VDD, so the eight sites of the 50 um grid meet the limit by
this estimate. It omits the logic's real distribution and the workload's
activity, which sign-off's IR check supplies. A power report at the floorplan
was not used for the logic, because it gave about ten times this figure, almost
all of it internal power of flip-flops before the clock tree exists.

Clock trees
-----------

Both trees are built on the placed design from ``BUFx4``, ``BUFx8`` and
``BUFx12f`` cells with a skew limit of 25 ps, which leaves part of sign-off's
port window (30 ps about the mean arrival) for routing. The tree is priced with
the resistance and capacitance of M5, because the platform's default clock
wire value is far above that layer's. Each SRAM is clocked through its own
clock gate, and the tree balances these gated branches against the registers,
so no SRAM clock pin is moved by hand. The stage logs each SRAM's clock arrival
against the mean of the ``sched_clk`` registers.

After the tree is built, the constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the mean register
arrival. Setup is then repaired at the slow corner and hold at both, with the
slow (SS) and fast (FF) libraries loaded as two corners.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``clock_max_skew``
     - 25 ps
     - below the 30 ps port window
   * - ``setup_margin``
     - 5 ps
     - routed wires and sign-off's extraction read slower than estimates
   * - ``hold_margin``
     - 15 ps
     - the fast corner reads a few ps worse after extraction
   * - ``eco_hold_margin``
     - 5 ps
     - a repair to 0 ps on the ECO's estimates was left at -0.1 ps once extracted
   * - ``slew_margin``, ``cap_margin``
     - 10% of the limit
     - sign-off's extraction found slews up to 3% above the flow's

Routing
-------

Signal nets are routed on M2 to M7 and clock nets on M4 to M7. The global
router keeps room on the crowded lower layers (adjustments of 0.5 on M2, 0.3
on M3, 0.2 on M4 and M5, 0.1 on M6 and M7), and the stage stops if any
overflow is left. Setup, hold and the electrical limits are repaired again on
the routed lengths, and the changed nets are routed again incrementally. ASAP7
has no antenna rules, so the antenna check finds nothing, but the stage still
runs it and repairs with metal bridges if it does.

Detailed routing runs on 8 threads, the other stages on 4. The ECO stage
extracts the routed design and repairs only what fails there (limits, then
hold, then setup). It routes again the nets of every cell that the repair
added, resized or moved. When nothing fails, the database passes through
unchanged. The final stage fills every gap in the rows with decaps and fillers
of all three threshold voltages, because the fill must match the implant of
its neighbours.

The GDS is streamed by KLayout from the final DEF with the platform's layer
map, and each cell's LEF view is replaced by its layout from the kit. The SRAMs
have no layout in the kit and stay as their LEF views, and the stream stops
with an error if any other cell has no layout.

Floorplan check
---------------

``make check-floorplan`` holds the placed design and the settings to the rules
below and fails if one is broken. The placements of both grades, built from
the design files of commit ``c2b24e7``, pass all of them with the figures
below.

.. list-table::
   :header-rows: 1

   * - Rule
     - Requirement
     - 800 MHz
     - 937.5 MHz
   * - ``utilization``
     - within 4 points of 56%, every cell placed
     - 54.6%
     - 55.3%
   * - ``strip_density``
     - at most 50%
     - 43.9%
     - 44.1%
   * - ``strip_members``
     - strip cells in the always-on group and no other
     - 0 faults
     - 0 faults
   * - ``keepouts``
     - no cell in an SRAM halo or a blockage
     - 0 cells
     - 0 cells
   * - ``pins``
     - signal pins on the west edge on M4 or M6, supply pins on M9
     - 266 pins
     - 266 pins
   * - ``macros``
     - 11 SRAMs in the planned columns, order and orientations
     - 0 faults
     - 0 faults
   * - ``signal_layers``
     - signal layers M2 to M7, no signal wire above M7
     - 0 faults
     - 0 faults
   * - ``scan``
     - no plain flip-flop, every scan enable from ``scan_en``, chains within
       their domain once stitched
     - 17,791 scan flip-flops, 8 chains
     - 17,791 scan flip-flops, 8 chains
   * - ``domain_drivers``
     - always-on inputs driven from the always-on domain or a port, or from
       the switched domain into a clamp's data input, and output ports driven
       from the always-on domain
     - 15,795 inputs, 0 faults
     - 15,019 inputs, 0 faults
   * - ``power_intent``
     - the clamps named in ``flow/gourami_hts.upf`` exist and lie in the strip
     - 113 clamps
     - 113 clamps
   * - ``pin_file``
     - where a level has a pin file, every pin of it in place (937.5 MHz grade
       only)
     - no pin file
     - 266 pins of the grade, 0 moved

The chain rule follows each scan input back through buffers to the flip-flop or
port that feeds it. Until the chains are stitched (``scan_stitched`` 0), each
scan input is tied to its flip-flop's own data input, and the rule checks that
instead.
