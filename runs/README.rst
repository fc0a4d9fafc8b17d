Runs
====

Each row is a run that decided something. Slack is at SS with OCV and the
locked uncertainties; before the clock trees the clocks are ideal and the
parasitics are placement estimates. Area is standard-cell area without the
SRAMs (5,311 um2 in the layout). A record of each run is in the file named in
the last column. ``signoff.csv`` holds the figures of the whole run with
``--record`` (``09_signoff_record.rst``), which later runs are compared with.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS ``sched_clk`` (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - working tree of 05:50
     - synthesis
     - -893 (ideal), -291 estimated
     - not run
     - not run
     - not run
     - not run
     - 13,794
     - ``01_first_synthesis.rst``
   * - NUM_WALKS 4, 5, 6
     - ``777ecf5`` (5 and 6 in scratch copies)
     - synthesis
     - -319, -255, -304 (ideal)
     - not run
     - not run
     - not run
     - not run
     - 12,481 at 4
     - ``01_first_synthesis.rst``
   * - CI, placement
     - ``777ecf5``
     - detailed placement
     - +12.5
     - 0
     - not run
     - not run
     - not run
     - 12,481 before scan swap
     - ``02_placement.rst``
   * - first pass to GDS
     - working tree of 06:46
     - GDS
     - +6.8 (extracted, flow's timing)
     - 0
     - +13.4 (flow's timing)
     - 0
     - 0 router markers
     - 14,866 routed
     - ``03_routing.rst``
   * - first whole sign-off
     - GDS of 07:31
     - stopped after coverage (memory)
     - +31.5 (func SS)
     - 0 in func
     - +12.8 (off FF)
     - 0
     - five non-stock rules in 26 windows
     - 14,866 routed
     - ``04_signoff_1.rst``
   * - CI, placement with port buffers
     - ``0d14972``
     - detailed placement
     - -11.1
     - -0.039
     - not run
     - not run
     - not run
     - 12,464 at synthesis
     - ``02_placement.rst``
   * - electrical and slack on the fixed layout
     - ``0d14972`` flow, netlist before freeze
     - GDS
     - +25.6 (func SS)
     - 0
     - +14.3 (func FF)
     - 0
     - not run
     - about 14,900
     - ``05_signoff_2.rst``
   * - first complete whole sign-off
     - ``0d14972`` flow, netlist of 06:43
     - GDS, SIGNOFF FAIL (gatesim, rtl, record)
     - +25.6 (func SS)
     - 0
     - +12.9 (FF)
     - 0
     - 0 beyond stock markers in 79 windows
     - 14,676
     - ``06_signoff_full.rst``
   * - hand-off views and power intent check
     - layout of ``4d1a718``
     - views from ``8_final``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``07_handoff_views.rst``
   * - rebuild of the frozen design, whole sign-off stopped after 21 checks
     - ``4d1a718``
     - GDS; strip at 50.8%, 35 unclamped signals
     - passed (slack 63 of 63)
     - 0
     - passed
     - 0
     - not run
     - about 14,900
     - ``08_rebuild_and_fixes.rst``
   * - slack and electrical on the RTL with LF-4 and LF-5
     - ``159985b``
     - GDS; 20 scan-enable pins over the slew limit
     - +17.4 (func SS)
     - 0
     - +10.8 (func FF)
     - 0
     - not run
     - about 14,900
     - ``08_rebuild_and_fixes.rst``
   * - slack and electrical with the test inputs free in repair
     - ``621e4c0``
     - GDS, no slew over the limit
     - +17.4 (func SS)
     - 0
     - +10.8 (func FF)
     - 0
     - not run
     - about 14,900
     - ``08_rebuild_and_fixes.rst``
   * - CI, placement
     - ``6e92504``
     - detailed placement, CI PASS in 20 min
     - +11.2
     - 0
     - not run
     - not run
     - not run
     - 12,512 at synthesis
     - ``09_signoff_record.rst``
   * - whole sign-off with the record
     - ``6e92504``, ``make signoff`` on a clean clone
     - SIGNOFF PASS, 28 checks
     - +17.4 (func SS), +39.8 ``sched_clk``
     - 0
     - +10.8 (FF)
     - 0
     - 0 beyond stock markers in 79 windows
     - 14,735
     - ``09_signoff_record.rst``
   * - release run, six faults planted
     - ``e3c7837``, ``make signoff`` on a clean clone with ``--release``
     - SIGNOFF PASS, 29 checks; own checks pass
     - +17.4 (func SS), +39.8 ``sched_clk``
     - 0
     - +10.8 (FF)
     - 0
     - 0 beyond stock markers in 79 windows
     - 14,735
     - ``11_release.rst``
   * - 937.5 MHz baseline: the release layout at 1,066.7 ps
     - ``f516afd``, release parasitics
     - timing only
     - -147.5 (tree walker); hop loop and ``core_irq`` -74.0
     - not summed; 4,837 endpoints under 183.3 ps at 1,250 ps
     - +10.8 (FF)
     - as released
     - as released
     - 14,735
     - ``12_grade_938_baseline.rst``
   * - 937.5 MHz run 1: own pins
     - ``d3fa6d7``
     - GDS, sign-off slack and electrical pass
     - +14.3 (func SS, sign-off)
     - 0
     - +13.3 (FF, sign-off)
     - 0 after repair
     - 0
     - not read
     - ``13_grade_938_closure.rst``
   * - 937.5 MHz run 2: 800 MHz pins
     - ``605dd76``
     - GDS, sign-off slack and electrical pass, routed domain rule fails
     - +6.9 (func SS, sign-off)
     - 0
     - +10.9 (FF, sign-off)
     - 0 after repair
     - 0
     - not read
     - ``13_grade_938_closure.rst``
   * - 937.5 MHz run 3: clamp inputs restored
     - ``40f60ea``
     - GDS, routed floorplan check passes
     - +0.6 (flow's extraction)
     - 0
     - +11.7 (flow's extraction)
     - 0 after repair
     - 0
     - not read
     - ``13_grade_938_closure.rst``
   * - 937.5 MHz whole sign-off with the record
     - ``40f60ea``, ``make LEVEL=gourami_hts_938 signoff`` on a clean clone
     - SIGNOFF PASS, 28 checks
     - +6.9 (func SS)
     - 0
     - +10.9 (FF)
     - 0
     - 0 beyond stock markers in 79 windows
     - 15,191
     - ``14_grade_938_signoff.rst``
   * - 937.5 MHz release run of release 1.1, six faults planted
     - ``5635ac9``, ``make LEVEL=gourami_hts_938 signoff`` on a clean clone
       with ``--release``
     - SIGNOFF PASS, 30 checks, the lock among them; 6 of 6 faults caught;
       record 22 of 22; own checks pass
     - +6.9 (func SS)
     - 0
     - +10.9 (FF)
     - 0
     - 0 beyond stock markers in 79 windows
     - 15,191
     - ``15_release_1_1.rst``
   * - 800 MHz release run of release 1.1, second attempt, not finished
     - ``5635ac9``, ``make signoff`` on a clean clone with ``--release``
     - 22 checks passed, the lock among them, to drc; stopped at the session's
       end before mutants, the constraint checks, faults and record; no verdict
     - +17.4 (func SS, first path of the report, not judged)
     - 0
     - +10.8 (FF, first path of the report, not judged)
     - 0
     - 0 beyond stock markers in 79 windows
     - not read
     - ``15_release_1_1.rst``
   * - 800 MHz release run of release 1.1, six faults planted
     - ``5635ac9``, ``make signoff`` on a clean clone with ``--release``,
       alone on the machine
     - SIGNOFF PASS, 30 checks, the lock among them; 6 of 6 faults caught;
       record 22 of 22; own checks pass
     - +17.4 (func SS)
     - 0
     - +10.8 (FF)
     - 0
     - 0 beyond stock markers in 79 windows
     - 14,735
     - ``15_release_1_1.rst``
   * - 800 MHz record run of the new layout (LF-10, LF-11)
     - ``c2b24e7``, ``make signoff`` on a clean clone with ``--record``
     - SIGNOFF PASS, 28 checks, the lock among them; record written; own
       checks pass
     - +27.0 (func SS)
     - 0
     - +11.8 (FF)
     - 0
     - 0 violations
     - 14,835
     - ``16_lf10_lf11_layout.rst``
   * - 937.5 MHz record run of the new layout (LF-10, LF-11)
     - ``c2b24e7``, ``make LEVEL=gourami_hts_938 signoff`` on a clean clone
       with ``--record``
     - SIGNOFF PASS, 28 checks, the lock among them; record written; own
       checks pass
     - +14.7 (func SS)
     - 0
     - +11.4 (FF)
     - 0
     - 0 violations
     - 15,102
     - ``16_lf10_lf11_layout.rst``
   * - Rebuild of both grades to read the scan chain lengths
     - ``b19cac8`` (design files of ``c2b24e7``), ``make gds handoff``
     - hand-off views; chain 0 1,115 flip-flops, chains 1 to 5 2,382, chains
       6 and 7 2,383 in both grades; cell area and wire length equal the
       record
     - not read
     - not read
     - not read
     - 0
     - not read
     - 14,835 and 15,102
     - ``16_lf10_lf11_layout.rst``
