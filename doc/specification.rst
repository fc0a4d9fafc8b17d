Gourami-HTS specification
=========================

Gourami-HTS is the hardware task scheduler of the application processor. It
keeps 1,024 tasks in priority-ordered ready and pending lists, walks a
scheduling hierarchy of up to four levels for each of four processor classes,
and interrupts the processing element that should run the chosen task. It is
the only interrupt source of the 32 processing elements, and every peripheral
interrupt is turned into a scheduler signal by it. The behaviour seen at the
ports is specified in the interface document; this document gives the
structure that implements it.

The block is built in ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C),
with about 91,000 cells and 11 SRAMs, as one flat level with two power
domains. The floorplan, power grid and bumps are given in the floorplan
document, and the constraints in the constraints document.

Level, domains and clocks
-------------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Supply
     - Clock
     - Contents
   * - ``u_aon``
     - ``hts_aon``
     - VDD
     - ``reg_clk``
     - register port, 8-entry asynchronous command FIFO (storage and write
       side), response capture, interrupt capture, power sequencer, clamps
       (``u_aon.u_clamp``)
   * - ``u_core``
     - ``hts_core``
     - VDD_SW
     - ``sched_clk``
     - everything else, and all 11 SRAMs

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``sched_clk``
     - 1.25 ns (800 MHz)
     - switched
   * - ``reg_clk``
     - 2.5 ns (400 MHz)
     - always-on, asynchronous to ``sched_clk``
   * - both, in shift
     - 10 ns (100 MHz)
     - own domain

Every scanned flip-flop uses a synchronous reset, because no ASAP7 scan
flip-flop has an asynchronous one. The switched domain's reset passes a
two-stage synchronizer (``hts_sync``) on ``sched_clk``. The always-on reset
passes a two-stage reset synchronizer (``hts_reset_sync``) on ``reg_clk``,
whose stages ``reg_rst_n`` clears and sets asynchronously. The reset therefore
asserts as ``reg_rst_n`` falls, so a low pulse of any length resets the
always-on unit, and it is released at the second rising edge of ``reg_clk``
after ``reg_rst_n`` rises. The always-on registers take it at the next
rising edge, so it also gates ``reg_ack``, ``pwr_wake_req``, the port's
pushes and register writes and ``PWR_STATUS[0]`` directly from the moment it
asserts. A fall close to a clock edge can leave some always-on registers
unresolved at that edge. The reset then holds for at least two more edges,
and every output of the unit is gated by it, clamped or passed through a
synchronizer in the meantime.

Four always-on flip-flops are set or cleared asynchronously and kept out of
scan: the two stages of the reset synchronizer, the clamp enable, set by
``reg_rst_n`` so that the clamps hold with no clock running, and the
switched-reset latch, cleared by ``sched_rst_n`` so that a reset pulse of any
length reaches the always-on unit.

The switched domain's reset is the sequencer's reset hold alone, passed
through the switched reset synchronizer. ``reg_rst_n`` asserts the hold, so a
reset of the always-on domain holds the switched domain in reset too. A
``sched_rst_n`` fall reaches the switched domain through the latch, its
``reg_clk`` synchronizer and the sequencer, which leaves READY or RELEASE for
PROBE and asserts the hold. Apart from its own hold, only that synchronizer
reads the latch, so every ``reg_clk`` flip-flop and every port output sees
``sched_rst_n`` through it. The switched domain therefore enters reset a few
cycles after the port has started to answer OFF, and the interface document
gives the answers edge by edge.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - always-on unit
     - ``hts_aon``
     - port, FIFO write side and storage, response capture, 64-line capture,
       sequencer, wake request
   * - clamps
     - ``hts_clamp``
     - one library AND2 (clamp to 0) per signal leaving the switched domain
   * - switched top
     - ``hts_core``
     - reset synchronizer, units below, scan ports of chains 1 to 7
   * - command decoder
     - ``hts_cmd``
     - FIFO read side, 16-entry command queue, decode, busy table, issue,
       read responses, interrupt-line bindings
   * - list walks
     - ``hts_walk`` x NUM_WALKS
     - ordered insert and removal, one hop a cycle
   * - link cache
     - ``hts_link_cache``
     - first four link entries of the eight queues most recently inserted into
   * - link arbiter
     - ``hts_link_arb``
     - per-bank arbitration of walk requests onto the four link banks
   * - queue table
     - ``hts_qtab``
     - heads, tails and counts in SRAM; created, non-empty and head priority
       of every queue in flip-flops
   * - descriptor store
     - ``hts_desc``
     - context, ready queue, priority, state and element of every task
   * - tree walker
     - ``hts_tree``
     - parent, slot and eligible state of every queue and node in
       flip-flops, pointers and credits, one node read per level
   * - dispatch unit
     - ``hts_disp``
     - per-element state, 32-way preemption compare, interrupt registers
   * - SRAM wrappers
     - ``hts_sram_desc``, ``hts_sram_link``, ``hts_sram_qtab``,
       ``hts_sram_node``
     - the macro and its clock gate
   * - cell wrappers
     - ``hts_icg``, ``hts_sync``, ``hts_reset_sync``, ``hts_async_flop``
     - clock gate, synchronizer, reset synchronizer and flip-flop with
       asynchronous set and clear

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
   * - descriptors
     - ``fakeram_256x64``
     - 4
     - bank task[1:0], address task[9:2]
   * - link entries
     - ``fakeram7_256x32``
     - 4
     - bank task[1:0], address task[9:2]
   * - queue heads, tails, counts
     - ``fakeram7_256x34``
     - 1
     - address queue
   * - scheduler nodes
     - ``fakeram7_128x64``
     - 2
     - half 0 and half 1, address node

Every macro is single-ported, reads and writes in one cycle, and returns read
data after the clock edge. Each wrapper gates the macro's clock with an ICG
enabled by the access, so the read data hold between accesses. The fakeram
views are typical-only; their timing carries a 10% derate and their power is
an estimate. ``fakeram7_128x64`` ships without a model, so the project's own
(``rtl/macros/fakeram7_128x64.sv``) stands in for simulation.

.. list-table:: Link entry (``fakeram7_256x32``)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - next task
   * - ``[10]``
     - next valid
   * - ``[18:11]``
     - priority key
   * - ``[26:19]``
     - queue
   * - ``[31:27]``
     - 0

.. list-table:: Queue word (``fakeram7_256x34``)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - head
   * - ``[19:10]``
     - tail
   * - ``[30:20]``
     - count
   * - ``[31]``
     - kind
   * - ``[33:32]``
     - 0

The created bit, the non-empty bit and the head priority of each queue are
kept in flip-flops of ``hts_qtab``, so the decoder and the tree walker see
them without an SRAM read.

.. list-table:: Descriptor (``fakeram_256x64``)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[28:0]``
     - context
   * - ``[36:29]``
     - ready queue
   * - ``[44:37]``
     - priority
   * - ``[47:45]``
     - state
   * - ``[55:48]``
     - pending queue of the last create or wait
   * - ``[60:56]``
     - element, while RUNNING
   * - ``[63:61]``
     - 0

The hop loop
------------

A hop reads a link entry, compares its priority key with the task's, and
arbitrates the next address onto any of the four link banks, all in one
``sched_clk`` cycle. The budget at SS with 5% OCV is about 240 ps for the SRAM
read (218 ps plus 10%), 40 ps to steer the read data to its walk, 100 ps for
the compare, 30 ps for the next-address select, 90 ps for the arbitration,
60 ps for the address multiplexer, 30 ps of wire, 55 ps of SRAM setup and
35 ps of uncertainty: about 700 ps of the 1,250 ps period. The four link banks
therefore face the walks and the arbiter across one channel.

A 16-hop insert makes 16 link reads and 2 link writes (the predecessor and the
new entry). Four single-port banks serve four accesses a cycle, so the banks
alone would allow one insert every 4.5 cycles against the target of 4.0. The
link cache removes the first four reads of an insert into a recently used
queue. It holds up to four leading entries (task and link word) of each of
the eight queues most recently inserted into, in flip-flops, with a count of
the entries held. A walk checks every cached entry in its first cycle. It
lands without a bank read when its place is among them, or behind the last
entry of a list that is cached whole, and otherwise starts reading at the
first entry that is not cached. A 16-hop insert into a queue with four cached
entries then takes 12 bank reads and 2 writes, 3.5 bank cycles. An insert at
the head compares only with the head priority and does not use the cache.

Only inserts fill the cache. An insert that misses takes an empty way, or else
the least recently used one, with no entries in it, and every insert counts as
a use for the replacement order. As it walks, an insert adds each entry that
it reads and passes at positions 0 to 3, so an insert at the tail leaves the
old tail out. An insert that lands at a position from 0 to 3, among the cached
entries or directly behind them, writes the new entry there, links its
predecessor to it and shifts the entries behind it down by one. The count
rises by one up to 4, and an entry pushed past position 3 is lost. An insert
at position 4 or later leaves the entries as they are, apart from the new link
of entry 3 when it lands at position 4. A removal drops the queue's way when
it is issued and reads every entry from the banks, and creating a queue drops
its way too.

The cache takes one update a cycle, inserts first. A fill that loses is lost
and the count stops there, and an insert that loses drops its way. A way held
by a walk is never replaced, and the replacement order follows a cycle late.
Under concurrent walks the cache can therefore hold fewer entries, or other
queues, than the order of the commands gives.

The reference model counts the bank slots of every insert and removal with
and without the cache. It follows the rules above but takes every update in
command order. It also counts one read for a head insert, which the RTL does
not make, and one for the removal of a head with a successor, where the RTL
reads the successor's entry as well for the new head priority.

NUM_WALKS is the sizing parameter. It was planned at 4 and is set within 4 to
6 from the first synthesis to come nearest the planned size (see Size).

Decoder and concurrency
-----------------------

The FIFO's read side moves commands into the 16-entry queue on ``sched_clk``.
The decoder takes commands in order. It keeps a busy table of the queue and
the task of every active operation, and does not issue a command whose task
or queue is busy. An operation that moves a task between lists (``SIGNAL``,
``FETCH`` with a preempted task, ``WAIT``) finishes with the first list, frees
it, and then reserves the second, waiting while that one is busy; the task
stays reserved throughout. No operation holds two queues at once, so the busy
table cannot deadlock. ``SUSPEND`` and ``DELETE`` look up the task's current
queue in its descriptor and reserve it before the first list access. A read
waits until no operation is active, and the decoder issues nothing behind it
until its response is sent. A ``SIGNAL`` holds the decoder from its pop until
its ready queue is known and reserved, so a later command can't overtake its
insert.

A ``FETCH`` runs in this order: the tree's answer and the pointer commit, the
pop of the candidate, the requeue of the element's previous task, the
element update (after the queue events of both), and then the response. The
queue table raises a queue event only for a ready queue, in the cycle of its
queue-table write; walk writes take the queue table's port ahead of the
decoder. The response channel sends a pending read answer ahead of line-done
reports, and those one at a time, lowest line first.

.. list-table:: Decoder to tree walker and dispatch
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``qev_valid``, ``qev_queue[7:0]``, ``qev_nonempty``
     - to tree
     - in the cycle a queue's count or head changes: its new non-empty state;
       at most one a cycle
   * - ``hp_queue[7:0]`` / ``hp_nonempty``, ``hp_prio[7:0]``
     - lookup
     - non-empty bit and head priority of a queue, from flip-flops, in the
       same cycle
   * - ``cfg_valid``, ``cfg_op[3:0]``, ``cfg_data[63:0]`` /
       ``cfg_done``, ``cfg_err[3:0]``
     - to tree
     - ``QUEUE`` (after the decoder's own checks), ``NODE_LINK``,
       ``NODE_SET`` and ``CLASS``; done with an error code, 0 for none
   * - ``fetch_req``, ``fetch_elem[4:0]`` / ``fetch_ack``, ``fetch_ok``,
       ``fetch_queue[7:0]``
     - to tree
     - asked once the decoder is idle; answered once the class's walk is
       settled, with the queue whose head to pop
   * - ``fetch_done``, ``fetch_elem[4:0]``, ``fetch_task[9:0]``,
       ``fetch_prio[7:0]``, ``fetch_valid``
     - to dispatch
     - the pop is done: the element runs the task, the promise is cleared and
       the walk's nodes advance (with ``fetch_valid`` 0, only the promise is
       cleared)
   * - ``elem_query[4:0]`` / ``elem_running``, ``elem_task[9:0]``,
       ``elem_prio[7:0]``
     - lookup
     - an element's running task, in the same cycle
   * - ``eset_valid``, ``eset_op[1:0]``, ``eset_elem[4:0]``,
       ``eset_prio[7:0]``
     - to dispatch
     - make the element idle (``WAIT``, ``DELETE`` of a running task) or set
       its running priority (``PRIORITY``)
   * - ``rd_valid``, ``rd_addr[11:0]`` / ``rd_done``, ``rd_data[63:0]``
     - to tree
     - ``ELEMENT`` and ``NODE`` reads

Eligibility and dispatch
------------------------

A queue event updates the eligible state of the queue's ancestors two levels
a cycle, and marks the class at the top of the chain dirty. The tree walker
walks one dirty class at a time, one node read a cycle, masks each node's
children by their eligible bits, and at the leaf looks up the queue's head
priority. The candidate of each class (queue, priority, and the slot taken at
each level) is kept for dispatch and for the pointer update at a fetch. The
dispatch unit compares a class's candidate with the effective priority of
every element of the class and registers the lowest; the interrupt register
of that element is set in the next cycle. The interrupt registers sit at the
west edge of the switched region, next to their clamps.

.. list-table:: Signal latency budget, in ``sched_clk`` cycles
   :header-rows: 1

   * - Step
     - Cycles
   * - decode, queue-table read of the pending queue
     - 1
   * - head link and descriptor read, pop
     - 2
   * - ready-queue insert
     - 1 plus hops
   * - eligible update (4 levels, 2 a cycle)
     - 2
   * - tree walk (4 node reads, root read overlapping the last eligible update)
     - 4
   * - leaf head priority, candidate register
     - 1
   * - preemption compare
     - 1
   * - interrupt register
     - 1

The sum is 12 plus hops when the decoder takes the command in the cycle it
enters the switched domain, which it does when the command queue is empty.

Power domains and isolation
---------------------------

VDD_SW comes from its own regulator and is switched by the SoC power
manager. VSS is common. Every signal leaving ``u_core`` passes a clamp in
``u_aon.u_clamp``: ``core_irq``, the FIFO read pointer, the response toggle,
kind and data, the ready echo, the probe return and the scan outputs of
chains 1 to 7. All clamp to 0. The ready echo and the probe return have a
clamp enable of their own, opened in PROBE. The UPF (``flow/gourami_hts.upf``)
gives the two domains, their supplies, their power states and the clamp
instances.

The sequence on ``pwr_iso_req`` and the behaviour of the port while isolated
are given in the interface document. The sequencer sends a probe bit to
``u_core``, where a two-stage synchronizer and a return flop, none of them
reset, send it back. It sends 1, 0, 1 and 0, each value after the previous one
has returned, and releases the reset only after the fourth has returned with
the echo reading "in reset". The three registers can hold at most three values
at power-up that were never sent, so the fourth match proves that ``sched_clk``
runs with VDD_SW on, and that the echo has been clocked since the clamp opened,
so a random power-up value of the echo register cannot pass as a reset. The
count is ``PROBE_TRIPS`` in ``hts_aon_seq``, one more than the registers on the
path, and must follow them if that path changes.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - FIFO write pointer (Gray, 4 bits)
     - ``reg_clk``
     - ``sched_clk``
     - two-stage synchronizer
   * - FIFO read pointer (Gray, 4 bits)
     - ``sched_clk``
     - ``reg_clk``
     - clamp, two-stage synchronizer
   * - FIFO word
     - ``reg_clk``
     - ``sched_clk``
     - held data, qualified by the write pointer
   * - response toggle
     - ``sched_clk``
     - ``reg_clk``
     - clamp, two-stage synchronizer
   * - response kind and data
     - ``sched_clk``
     - ``reg_clk``
     - held data, qualified by the toggle
   * - response acknowledge toggle
     - ``reg_clk``
     - ``sched_clk``
     - two-stage synchronizer
   * - ready echo, probe return
     - ``sched_clk``
     - ``reg_clk``
     - clamp, two-stage synchronizer
   * - probe, reset hold
     - ``reg_clk``
     - ``sched_clk``
     - two-stage synchronizer
   * - ``sched_rst_n``
     - port
     - ``reg_clk``
     - asynchronous latch in ``u_aon``, read only by a two-stage synchronizer
   * - ``reg_rst_n``
     - port
     - ``reg_clk``
     - two-stage reset synchronizer in ``u_aon``, set asynchronously and
       released on ``reg_clk``

Size
----

The plan estimated 47,000 cells. The first synthesis of the whole RTL gave
103,207 cells with NUM_WALKS at 4, and after the decoder, walks and tree were
restructured for timing the RTL gives about 91,000. Most of the size is the
flip-flop state that the plan asks for: the parent, slot, eligible mask,
pointer and credit of every queue and node in the tree walker (about 7,300
flip-flops and 32,000 cells), the created, non-empty and head-priority bits
of every queue in the queue table (about 13,500 cells), the link cache (about
6,000 to 9,000 cells) and the per-element state of the dispatch unit (about
6,000 cells). These unit figures come from syntheses with each unit kept
apart, on RTL from before the last restructure, and are approximate.

.. list-table:: Cells at synthesis by NUM_WALKS (commit 777ecf5, ``make synth``)
   :header-rows: 1

   * - NUM_WALKS
     - Cells
     - Logic cells
     - Flip-flops
     - ``sched_clk`` slack, ideal clocks
   * - 4
     - 91,052
     - 90,566
     - 17,791
     - -319 ps
   * - 5
     - 91,270
     - 90,941
     - 18,018
     - -255 ps
   * - 6
     - 93,988
     - 93,678
     - 18,245
     - -304 ps

No setting comes near 47,000, so NUM_WALKS stays at 4, the nearest, and the
planned size is corrected to 91,000 cells (within the 94,000 of the
specification's limits). Four walks already meet the insert interval (3.70
cycles), and more don't improve it, because operations on one queue are
serial and a 16-hop insert occupies its queue for about 15 cycles, which
holds four queues near 3.7 cycles an insert.

Scan
----

Chain 0 holds the always-on flip-flops on ``reg_clk``; chains 1 to 7 hold the
switched ones on ``sched_clk``. Flip-flops are swapped for scan flip-flops
after the floorplan and stitched by location after the first global
placement. The two stages of the always-on reset synchronizer, the clamp
enable and the switched-reset latch are not scanned. No
chain ends on the first stage of a synchronizer. Clock gates take
``scan_en`` as their test enable, and ``test_mode`` holds the clamps open.

RTL freeze
----------

The RTL was frozen at the content of commit ``3c5125b``, and the outline was
fixed at the same time (see the floorplan document). The last change to
``rtl/`` mends LF-10 and LF-11 of the design review, the always-on reset and
the node number in ``NODE_SET``. An RTL change needs a reason from a sign-off
report, a review finding or a failing test, and its commit message names that
reason.

Speed grade 937.5 MHz
---------------------

The second grade, level ``gourami_hts_938``, runs ``sched_clk`` at 937.5 MHz
(1,066.7 ps), one eighth of the LPDDR5X 7500 MT/s data rate, for SoCs with
the faster memory. It is built from the same frozen RTL. Everything else
stands as in the 800 MHz grade: the outline and its signal pins, the strip,
the SRAM placement, grid and bumps, the UPF and clamps, the three modes,
``reg_clk`` at 400 MHz, shift at 100 MHz, the uncertainties, SS, TT and FF
with 5% OCV, the port budgets, the SLVT share, the IR limit, the cycle targets
and the ceiling of 94,000 cells at synthesis. Only synthesis, the threshold
voltage mix, sizing and placement differ. The grade has its own design
description (``designs/gourami_hts_938.json``), constraints, sign-off
configuration and build folder, and the 800 MHz grade builds as released.

The budgets at 1,066.7 ps come from the release layout, timed at the new
period on its own parasitics (``runs/12_grade_938_baseline.rst``):

.. list-table::
   :header-rows: 1

   * - Path
     - Measured on the release layout
     - At 1,066.7 ps
   * - Hop loop
     - +135.7 ps after placement at 1,250 ps, about 1,114 ps with
       uncertainty; -74.0 ps routed at 1,066.7 ps
     - 48 to 90 ps must come out of the walk logic and wire (about 780 ps),
       because the SRAM read (240 ps), its setup (55 ps) and the
       uncertainty are fixed, and launch and capture are the same bank's
       clock pin
   * - Tree walker
     - +39.8 ps routed at 1,250 ps, 1,210 ps with uncertainty
     - 144 ps short routed and 172 ps placed
   * - ``core_irq``
     - 365 to 396 ps from the mean register arrival to the pin
     - 1,066.7 - 680 - 35 = 352 ps remain for clock-to-output, the clamp
       and the wire
   * - Every ``sched_clk`` path
     - 4,837 endpoints with less than 183.3 ps of slack at 1,250 ps
     - 74 to 148 ps short at SS in every unit of the switched domain

Since the deficit is spread over the whole switched domain, the grade is made
by synthesis at the new period, which puts more of the logic in SLVT, and by
repair at the slow corner, without useful skew. The share of SLVT cells stays
under 28%, about 28,700 cells.

Every crossing of the grade, in both directions, is bounded at one
``sched_clk`` period, 1,066.7 ps, because the read pointer can advance in
consecutive ``sched_clk`` cycles. Every path from a reset input has the same
bound, and the grade adds no exception of its own (see the constraints
document).

Logic power scales with the clock. The SRAMs count at the specification's
figures scaled to 937.5 MHz: 3.52 mW for each 256x64 and 2.34 mW for each
smaller SRAM, 30.5 mW in all, so the drop on VDD_SW and VSS rises from 1.17%
to about 1.4% by estimate.

Useful skew moves hold. A register whose clock is moved and that follows
another in a scan chain gets its hold repaired with the rest, and each grade
run lists every register whose clock lies more than 25 ps, the tree's skew
limit, from its clock's mean, with its hold slack at SS and FF. The hold at FF
keeps the 4 to 6 ps that flat timing at a top can take from a block.
