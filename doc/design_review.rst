Design review
=============

The plan was reviewed against the requirements before design work started,
and again later by reading the plan and the requirements. Each finding below
was worked through as a concrete case, and the plan was changed as its fix
says. The last column names the test or run that covers the case; the
testbench runs are the ``+test=`` entries of ``design.json``, and the vector
files are in ``tests/cases``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - high
     - Ready queue A(9) B(5) C(1). Creates X(7) and Y(6) start two walks one
       cycle apart, both read A before either writes A.next, and X is lost
       while the count says 5. A wait and a signal on one pending queue
       collide on its head word the same way.
     - The decoder keeps a busy table of the queue and task of every active
       operation, holds a command that names a busy one, and holds a read
       until every earlier operation is done.
     - ``review.hex`` (both collisions, a read after posted creates);
       ``random_mix_1.hex`` and ``random_mix_2.hex`` end by reading every list
       and count
   * - DR-2
     - high
     - 37 commands pass, both FIFO pointers read 5, then power-off. At
       power-on the read pointer is 0 and the write pointer still 5, so five
       stale commands replay. A ``sched_rst_n`` pulse does the same.
     - One reset for both halves of every crossing: while the switched domain
       is in reset for any reason, the FIFO write side, its synchronizers and
       the response capture are held in reset, and the read pointer clamps
       to 0.
     - ``+test=power`` (power-off after 37 and after 27 commands),
       ``+test=sched_reset`` (pulse with three commands queued)
   * - DR-3
     - high
     - The sequencer waits for "ready" through a clamp that is still engaged:
       clamped to 0 it waits for ever, clamped to 1 it opens the clamps onto
       power-up values.
     - The ready echo has its own clamp, opened when ``pwr_iso_req`` falls.
       The sequencer sees "in reset", releases the reset, then sees "ready"
       before opening the other clamps.
     - ``+test=power`` (``sched_clk`` starting 0, 20 and 200 ns after
       ``pwr_iso_req`` falls)
   * - DR-4
     - high
     - A ``sched_rst_n`` pulse during an outstanding ``FETCH`` loses the
       response, or writes are acknowledged into a decoder in reset. After
       ``reg_rst_n`` the first access is acknowledged while the switched side
       is still in reset.
     - While the switched domain is not ready, every access that needs it,
       an outstanding read included, completes with OFF.
     - ``+test=sched_reset``, ``+test=reg_reset`` (access in the first cycle
       after each reset)
   * - DR-5
     - high
     - Line 9 is bound to pending queue 40. The block sleeps, line 9 pulses
       and wakes it, and the line is converted at once into the freshly reset
       scheduler, so the signal is dropped and the handler waits for ever.
     - Conversion is enabled by an always-on bit that isolation clears. Lines
       stay pending and readable until software rebuilds and sets it.
     - ``review.hex`` (bind, wait, power off, pulse, power on, rebuild, set
       the bit)
   * - DR-6
     - medium
     - The clamp enable is a synchronous-reset flop, so from power-up until
       the third ``reg_clk`` edge, or while ``reg_clk`` is stopped, every
       switched output is unknown.
     - The clamp enable is a non-scan flip-flop set asynchronously by
       ``reg_rst_n``.
     - Four-state power-off simulation from time 0 with ``reg_clk`` stopped
       for 100 ns (``make sim-poweroff``)
   * - DR-7
     - high
     - A class root is fixed priority over N1, whose leaves are empty, and
       N2, which holds a ready task. With a non-empty bit per queue only, the
       walker enters N1 and finds nothing; backtracking can read 85 nodes.
     - An eligible bit for every node and a parent index for every queue and
       node in flip-flops, updated upward; the walker masks children, one read
       per level.
     - ``review.hex`` (that case); random trees in ``random_mix_*.hex``
       against the model
   * - DR-8
     - medium
     - e0 runs priority 5 and e1 priority 3. T1(9) interrupts e1. Before e1
       fetches, T2(8) arrives, dispatch still sees e1 at 3 and picks it again,
       and T2 waits while e0 runs 5.
     - Dispatch records the promised priority until the fetch, keeps one
       promise per class, and compares again after every fetch.
     - ``review.hex`` (both e1 and e0 are interrupted)
   * - DR-9
     - high
     - Four conflict-free walks use all four bank slots every cycle, and each
       16-hop insert also needs two writes, so (16 + 2) / 4 = 4.5 cycles per
       insert against 4.0.
     - See RC-6: the link cache takes the first four reads of a walk off the
       banks.
     - ``+test=workload`` (``FIGURE insert_interval_cycles``); the model's
       bank-slot count in ``storm_setup.hex``
   * - DR-10
     - high
     - The 96 um height gives 2 x 4 bump sites at 50 um. With one for VDD,
       VDD_SW or VSS has three, each feeding about 6,100 um2 at 1.4 W/mm2 or
       more, which scales to 2.8% to 5.8% against 2.4%.
     - VDD straps only over the strip and its bump, the rest of M8 and M9 to
       VDD_SW and VSS at the widest straps, descriptor SRAMs under VDD_SW
       bumps, several feed points per pad, and the grid analysed at the
       floorplan.
     - Grid analysis at the floorplan (``make ir-early``), then the sign-off
       IR check on the storm workload
   * - DR-11
     - medium
     - The always-on strip held the 16-entry queue, the bindings and the
       capture state: about 1,860 flops, 58 to 66% of a 15 x 96 um strip, the
       densest region and the one with every pin.
     - The 16-entry queue moves to the decoder behind an 8-entry asynchronous
       FIFO, bindings are switched state, and the strip width comes from the
       synthesized always-on area at no more than 50% density.
     - Synthesis reports of ``u_aon``; the floorplan check reports the
       region's density
   * - DR-12
     - medium
     - With a registered four-phase handshake the port takes one write every
       2 to 4 ``reg_clk`` cycles, so the queue may never back-pressure and the
       throughput measurement never starts.
     - The port accepts a write in every ``reg_clk`` cycle from a registered
       not-full flag, and the workload asserts that the queue fills.
     - ``+test=review`` (cycles per accepted write), ``+test=workload``
       (back-pressure assertion)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - RC-1
     - high
     - Ready list R holds A(9) then B(3). A create of U(5) walks R. A
       following ``SIGNAL`` names only pending queue P, which is free, and
       its pop yields T(6), whose ready queue is also R. Both walks write
       A.next and U is lost. ``SUSPEND`` and ``DELETE`` name a task, not its
       queue, and have the same gap.
     - Every queue an operation will change, the popped task's ready queue
       and a named task's current queue included, is reserved before the
       first access to that list; the list ends A, T, U, B.
     - ``review.hex``
   * - RC-2
     - high
     - VDD_SW is back but ``sched_clk`` has not restarted. The echo register
       powered up as 1, the clamp gave 0 while off, so the synchronizer holds
       0 when the echo clamp opens. The sequencer takes the stale 0 as "in
       reset", releases the reset, then takes the random 1 as "ready".
     - With the reset still asserted and the echo clamp open, a probe bit
       goes through ``sched_clk`` registers and must return 1 and then 0, and
       the echo must read low, before the reset is released.
     - ``+test=power`` (``sched_clk`` starting 200 ns late)
   * - RC-3
     - high
     - A one-cycle ``sched_rst_n`` pulse falls between two ``reg_clk`` edges,
       so the always-on side misses it and five old commands replay, or the
       port hangs. A long reset is seen about two ``reg_clk`` cycles late,
       and writes in between are acknowledged and lost.
     - ``sched_rst_n`` is latched asynchronously in the always-on unit. The
       port answers OFF at once, both halves of every crossing are reset, and
       the sequencer runs PROBE and RELEASE again.
     - ``+test=sched_reset`` (one-cycle pulse, access in the first cycle
       after the reset)
   * - RC-4
     - high
     - Line 7 is converted and its pending bit cleared just before isolation,
       and the FIFO entry is abandoned, so the line is neither pending nor
       delivered and no wake request rises. After a ``sched_rst_n`` alone,
       captured lines are converted into a scheduler with no bindings.
     - An injected line stays marked in flight until the decoder reports its
       signal done. Isolation and every switched reset return marked lines to
       pending and clear the conversion bit.
     - ``+test=power`` (line returned to pending), ``+test=sched_reset``
   * - RC-5
     - high
     - A signal into an empty ready queue under a four-level tree took 13
       cycles from the decoder, 14 from entry into the switched domain,
       against 12: the eligible bits took four serial steps before the root
       read.
     - Two ancestor levels a cycle, the root read overlapping the last
       update, the command queue bypassed when empty; latency counted from
       entry into the switched domain.
     - ``+test=workload`` (``FIGURE signal_latency_excess_cycles``)
   * - RC-6
     - high
     - A 16-hop insert makes 18 bank accesses and four single-port banks serve
       four a cycle, so 4.5 cycles per insert is certain before the RTL, and
       neither more walks nor write buffering changes it.
     - A write-through link cache holds the first four entries of the eight
       most recently walked queues in flip-flops, so a 16-hop insert needs 12
       bank reads and 2 writes, 3.5 cycles.
     - ``+test=workload`` (``FIGURE insert_interval_cycles``); the model's
       bank-slot count with and without the cache

Found later
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - LF-1
     - medium
     - A ready queue is created again as a pending queue. The tree keeps its
       old parent slot, so after a ``NODE_SET`` of that parent names it, a
       task waiting on it is promised and ``core_irq`` rises.
     - The decoder sends ``QUEUE`` commands of both kinds to the tree, and a
       pending one leaves its slot.
     - ``+test=requeue``, which found it
   * - LF-2
     - medium
     - A ``NODE_LINK`` is issued while an earlier insert into a queue of its
       subtree is still walking. The tree sees the node as not eligible and
       links it, where the command order makes it eligible and the link
       fails with error 3.
     - The decoder holds ``NODE_LINK`` and ``NODE_SET`` until no walk is
       active.
     - ``+test=review``: a ``NODE_LINK`` directly behind an insert into its
       subtree, and directly behind the ``DELETE`` that empties it, checked
       against the model. A trace build, not committed, showed the command
       held one cycle behind the walk; the bench cannot assert the overlap
       from the ports. With the hold removed, the second case fails.
   * - LF-3
     - low
     - The tree's event-buffer assertion fires at the first ``sched_clk``
       edge of a four-state run, while the synchronized reset is still
       unknown, so every four-state run fails.
     - The assertion waits for a known reset.
     - ``make sim-reset``, which found it
   * - LF-4
     - high
     - ``sched_rst_n`` is latched asynchronously, and the latch output
       reaches the port's OFF decision, and so ``reg_ack``, ``reg_status``
       and the FIFO push, without a synchronizer. A fall near a ``reg_clk``
       edge can leave a ``reg_clk`` flip-flop metastable or move a port
       output inside the cycle.
     - The port, ``PWR_STATUS[0]`` and every push follow the latch's
       two-stage synchronizer. The switched domain is reset by the
       sequencer's reset hold alone, so it enters reset only after the port
       answers OFF. The interface gives the answer at each ``reg_clk`` edge
       after the fall.
     - ``+test=sched_reset``: falls at 11 phases across a ``reg_clk``
       period in mid-traffic, pulses of one cycle and of 0.3 ns, accesses in
       the first cycle after the reset, and a check that the port outputs
       stay steady between edges. The frozen RTL fails it (OFF at edges 1
       and 2, outputs moving inside the cycle).
   * - LF-5
     - medium
     - The probe that gates the release returns 1 then 0, which a probe
       path powering up with that pattern supplies after one ``sched_clk``
       edge, so the release proves only one edge.
     - PROBE needs four round trips (1, 0, 1, 0), each value sent after the
       previous one returned. The path has three unreset registers, so the
       fourth return must have been carried by ``sched_clk``.
     - ``+test=power`` with the path starting at 1, 0, 1 and ``sched_clk``
       stopped, or giving one or two edges; ``make sim-powerup`` from random
       register values for 20 seeds. The frozen RTL releases after one edge
       and fails every seed.
   * - LF-6
     - high
     - Repair buffers on three clamp-enable nets (65 of 111 main clamps),
       the inverters that synthesis placed at the top ahead of
       ``core_irq``, and the ``core_irq`` port buffers were given to the
       switched domain. With VDD_SW off those clamps and ``core_irq`` are
       unknown. The floorplan check skipped every clamp input and no output
       port.
     - A clamp's enable counts as an always-on input when repair cells are
       given a domain, and cells at the top get the domain of what feeds
       them. The floorplan check looks at clamp enables and output ports.
     - ``make check-upf`` and ``make sim-poweroff-netlist``, which found it;
       ``make check-floorplan-routed`` now fails the old layout with 97
       faults
   * - LF-7
     - low
     - The always-on strip was sized at its 50% limit without the port
       buffers, and reached 50.8% after the ``reg_clk`` tree and hold repair.
     - The port buffers are counted and the strip is sized at 46%.
     - ``make check-floorplan-routed``, which found it
   * - LF-8
     - low
     - Four mutants survived the bench: the echo clamp held open while
       isolated, a link cache entry written to every position, a cache way
       never allocated, and a commit without a candidate. The saturation of
       the ``ERROR`` count at 0xFFFF was never simulated.
     - Tests only, from the ports, since the bench may not reach inside the
       design. ``+test=power`` stops ``sched_clk`` with the probe in flight
       and checks that the next power-up is not shortened, which catches
       the echo clamp mutant. ``+test=lists`` adds inserts among entries
       that a walk has just filled and a forced eviction, and
       ``+test=review`` saturates the count with 65,537 failing commands.
     - A second attempt on the other three times each against a bound of
       the specification. ``+test=lists`` fills eight queues and times
       tail inserts into each in the order of their last walks, against the
       link slots of the hop loop with the cache plus a cycle an insert (92
       cycles more than the head inserts on every queue). With the way-4
       comparator of the victim select stuck at 0 (mutant 102, way 4 never
       allocated) the first queue takes 124 against a bound of 100, so 102
       is caught. ``+test=review`` adds a ``FETCH`` that finds no candidate
       after a four-node walk, with a ``SIGNAL`` written right behind it and
       held to the 12-cycle latency bound (excess 7).

       Mutants 96 and 108 still survive and are listed in the README.
       Mutant 96 (``hts_link_cache.sv`` line 175, the position-3 compare of
       a fill stuck at 1) writes slot 3 of a way at every fill. A walk reads
       slot 3 only when the way's count is 4, and the count reaches 4 only
       by a fill at position 3 or an insert at positions 0 to 3 with the
       count at 3, both of which write slot 3 correctly in the same cycle.
       The extra writes happen only while the count is 3 or less, so they
       are overwritten before any read, and no port can show them.
       Mutant 108 (``hts_cmd.sv`` line 769, ``fetch_ok && lookup_nonempty``
       stuck at 1) raises a commit of depth 0 after a ``FETCH`` that found
       no candidate. It writes no pointer or credit and holds the tree
       walker for 4 cycles while the fetched class is walked again, which
       again finds nothing. A command from the port reaches the decoder
       after that window closes (cycle 1681 against a window of 1672 to 1676
       in a trace build, not committed), so the ``SIGNAL`` above is not
       delayed. Only a peripheral line's ``SIGNAL`` queued behind the
       ``FETCH`` can fall in the window. It came 3 cycles later on the
       mutant in one trial, but the interface bounds latency only without
       contention and gives no cycle count from a line to the command queue,
       so the bench has no bound to hold it to. Neither mutant was proved
       equivalent.
   * - LF-9
     - low
     - The specification says that an insert or removal below position 4
       drops the queue's link cache entry. The RTL shifts the cached entries
       on an insert below position 4 and keeps the way. The reference model
       follows the specification. A second reading of the RTL found that
       every removal drops the way at any position and reads no cached
       entry, and that a way holds a count of up to four entries, so it can
       hold fewer.
     - The RTL is frozen, so the specification and the model were brought to
       it. The hop loop section of the specification now gives the count,
       the entries an insert adds as it walks, the shift on an insert at
       positions 0 to 3, the unchanged entries at position 4 or later, the
       drop on every removal, and the updates that concurrent walks lose.
       The reference model keeps the count for each queue, and uses no
       cached entry for a removal or a head insert. A 16-hop insert into a
       cached queue still counts 14 bank slots against 18 (3.50 bank cycles
       an insert), and the model's slot counts for the bench's timed inserts
       do not change.
     - ``python3 model/test_model.py``, 20 of 20, with the cache test
       rewritten for inserts at positions 0 and 2 that keep the way, a
       removal at position 17 that drops it, and a short list.
       ``python3 model/gen_vectors.py`` writes the same vectors. A trace
       build of the bench, not committed, logged the bank reads and cached
       count of every walk and the cache's lost updates and evictions on
       ``review.hex``, ``random_mix_1.hex`` and ``random_mix_2.hex``. The
       count at the start of an insert equals the model's for 122 of 124,
       1,310 of 1,353 and 1,342 of 1,389 inserts. Each insert with fewer
       entries follows a lost fill, a lost insert or an eviction in the log,
       and the other 10 are queues that the model evicted and the RTL kept.
       Off the head, the model's bank reads now equal the trace's for 154
       of 156 list operations in ``review.hex``, against 74 before. Found
       by reading the RTL for mutant 96.
   * - LF-10
     - high
     - The block is READY with a promise on element 0, line 0 pending and
       enabled, and a write of ``IRQ_ENABLE`` held through a ``reg_rst_n``
       pulse across one ``reg_clk`` edge or none. The always-on reset came
       from a two-stage synchronizer of ``reg_rst_n``, so it asserted only at
       the second edge after the fall, and never for a pulse that no edge
       sampled. ``reg_ack`` and ``pwr_wake_req`` rose with ``reg_rst_n``,
       the held write completed at the first edge after the release and was
       then cleared, and the clamps opened on the old promise for a few
       cycles. A pulse of 0.2 to 0.8 ns between two edges reset the switched
       domain alone and kept every always-on register.
     - The always-on reset is a two-stage reset synchronizer whose stages
       ``reg_rst_n`` clears and sets asynchronously (``hts_reset_sync``),
       kept out of scan. It asserts as ``reg_rst_n`` falls, is released at
       the second edge after the rise, and gates ``reg_ack``,
       ``pwr_wake_req``, the port's pushes and writes and
       ``PWR_STATUS[0]`` directly.
     - ``+test=reg_reset``: 16 pulses across 0, 1, 2 and 3 rising edges at
       several phases, each with a promise out, an enabled line pending and
       a held write, with the outputs watched between clock edges. Failed
       before the mend in every case across 0 to 2 edges.
   * - LF-11
     - low
     - Node 40 is the root of class 0 with node 41 in slot 0 over ready
       queue 42, which holds task 10. A ``NODE_SET`` of node 40 then names
       node 169 (child 0x0A9) in slot 0. The ``NODE_SET`` lookup matched a
       node child by bits [6:0] alone, so node 169 counted as node 41, and a
       FETCH returned task 10. ``NODE_LINK`` compares all nine bits, so the
       outcome depended on the order of the commands.
     - The ``NODE_SET`` lookup takes a node child numbered 128 or more as
       naming no node, so its slot stays ineligible and no attached bit
       changes.
     - ``+test=tree``, last step: the FETCH returns valid 0 and a
       ``NODE_LINK`` of node 40 completes without error. Failed before the
       mend.

Speed grade 937.5 MHz
---------------------

The plan's section on the second grade was reviewed with the release's
measured figures, and its budgets were recomputed. The period, the
``reg_clk`` port budgets, scan shift at 10 ns, the SLVT ceiling (about 28,700
cells), the cell ceiling, IR at the scaled power and the cycle targets were
found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - SG-1
     - high
     - The plan gave the hop loop about 700 ps and 360 ps spare. The release
       measured it at +135.7 ps after placement at 1,250 ps, about 1,114 ps
       with uncertainty, so about -48 ps at 1,066.7 ps (-69 to -91 ps on
       earlier placements). Launch and capture are the same bank's clock
       pin, so useful skew cannot help.
     - The measured figure and deficit are stated, and the hop loop is on
       the closure list: SLVT and sizing of its cells, and the walks held
       between the banks.
     - The release layout at 1,066.7 ps (``runs/12_grade_938_baseline.rst``,
       -74.0 ps routed) and the grade's placed and routed hop loop slack in
       the runs table (``runs/13_grade_938_closure.rst``)
   * - SG-2
     - medium
     - ``core_irq`` has 352 ps from the mean register arrival at
       1,066.7 ps. The release layout took 365 to 396 ps (754.6 ps from the
       clock pin less 359 to 390 ps of tree), with the derates of the
       unshared branches on top.
     - On the closure list: SLVT and upsizing of the interrupt registers,
       clamps and output buffers, and an earlier clock for the 32 registers
       within the sign-off's 30 ps spread for port registers if sizing does
       not close it.
     - ``core_irq`` slack on the baseline (-74.0 ps) and on each grade run;
       sign-off's port budget and clock items
   * - SG-3
     - medium
     - Bounding each crossing from the clock that it protects gives the Gray
       read pointer into ``reg_clk`` 2,500 ps. The pointer can advance in
       consecutive ``sched_clk`` cycles (3 to 4, 0010 to 0110), and with up
       to 2,500 ps of skew ``reg_clk`` can sample 0111, see room and
       overwrite an unread command.
     - Every pointer and one-bit crossing, in both directions, is bounded at
       the shorter period, 1,066.7 ps. No reset reaches an output through a
       path that the timer follows (LF-10), so no exception takes the
       ``reg_clk`` bound.
     - The grade's crossing constraints with their reasons (the constraints
       document); sign-off's crossings, exceptions and slack checks in the
       grade's whole run (``runs/14_grade_938_signoff.rst``)
   * - SG-4
     - low
     - +39.8 ps at 1,250 ps is 1,210 ps with uncertainty, not 1,175 ps, so a
       target set from 1,175 ps falls 35 ps short.
     - The deficits are stated as 144 ps routed and 172 ps placed, and every
       ``sched_clk`` path with less than 183 ps of slack at 1,250 ps is
       listed from the release layout.
     - The baseline listing, 4,837 endpoints by unit
       (``runs/12_grade_938_baseline.rst``)
   * - SG-5
     - low
     - "Hold does not depend on the period" fails once useful skew is used.
       The release's worst SS hold (+32.8 ps) is a tree-walker scan path,
       and a capture clock delayed by more than that fails hold until it is
       repaired.
     - Skew on scan-chained registers is capped or its hold repair budgeted,
       and SS and FF hold are reported for every register that receives
       skew.
     - Hold at SS and FF in each grade run, and the list of registers whose
       clock lies more than 25 ps from their clock's mean, with their hold
       slack (``make report-groups``; none on the grade's layouts)
