Gourami-HTS interface
=====================

This document specifies what you see at the ports and registers of
``gourami_hts``. It is complete enough to verify the block from: the reference
model (``model/hts_model.py``) implements exactly these rules, and the
testbench checks the RTL against it.

Ports
-----

All signal pins are on the west edge of the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``sched_clk``
     - in
     - 1
     -
     - scheduler clock, 800 MHz, switched domain
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 400 MHz, always-on domain, asynchronous to ``sched_clk``
   * - ``sched_rst_n``
     - in
     - 1
     - async
     - switched domain reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - always-on reset, active low; also resets the switched domain
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - access request, held until acknowledged
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - register address, one 64-bit register per address
   * - ``reg_wdata``
     - in
     - 64
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - the access completes in this cycle
   * - ``reg_rdata``
     - out
     - 64
     - reg_clk
     - read data, valid while ``reg_ack`` is high on a read
   * - ``reg_status``
     - out
     - 2
     - reg_clk
     - outcome of the access, valid while ``reg_ack`` is high
   * - ``periph_irq``
     - in
     - 64
     - reg_clk
     - peripheral interrupt lines, captured on a rising edge
   * - ``pwr_iso_req``
     - in
     - 1
     - reg_clk
     - power manager asks to isolate the switched domain
   * - ``pwr_iso_ack``
     - out
     - 1
     - reg_clk
     - switched domain isolated and held in reset, high in ISOLATED, PROBE and
       RELEASE (also after a ``sched_rst_n``). VDD_SW may be switched off only
       after the power manager has raised ``pwr_iso_req`` and seen
       ``pwr_iso_ack`` high
   * - ``pwr_wake_req``
     - out
     - 1
     - reg_clk
     - an enabled peripheral interrupt is pending while isolated
   * - ``core_irq``
     - out
     - 32
     - sched_clk
     - interrupt of each processing element, a level
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode; holds every clamp open
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - chain 0 is always-on on ``reg_clk``, chains 1 to 7 are switched on ``sched_clk``
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - chain outputs; 1 to 7 pass clamps

In functional operation ``test_mode`` and ``scan_en`` are 0. A scan input
drives nothing until the chains are stitched, and the RTL ties every
``scan_out`` to 0 (the switched ones through their clamps).

Register port
-------------

An access starts when ``reg_req`` is high at a rising edge of ``reg_clk`` and
completes at the first rising edge at which ``reg_ack`` is also high. While
``reg_req`` is high and ``reg_ack`` is low, you must hold ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable. A new access may start in the cycle
after the previous one completes, so ``reg_req`` can stay high for
back-to-back transfers. ``reg_rdata`` and ``reg_status`` are valid only in the
cycle where ``reg_ack`` is high; ``reg_rdata`` is 0 for writes and for reads
that do not return OK.

.. list-table:: Acknowledge timing
   :header-rows: 1

   * - Access
     - Completes
   * - write that goes to the command FIFO
     - in the first cycle in which the registered not-full flag is set, so one
       write every ``reg_clk`` cycle while the FIFO has room
   * - write to an always-on register, or answered OFF or ERR
     - in the first cycle of the request
   * - read of an always-on register, or answered OFF or ERR
     - in the second cycle of the request
   * - read of a switched register
     - when its response returns from the switched domain

.. list-table:: ``reg_status``
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - the access was done; a posted write was queued
   * - 1
     - OFF
     - the access needs the switched domain, which is isolated, powered off or
       in reset; nothing was done
   * - 2
     - ERR
     - unmapped address, a write to a read-only register, or a read of a
       write-only register; nothing was done
   * - 3
     -
     - never returned

Writes to the command registers are posted: OK means only that the command was
queued. A command that fails inside the scheduler changes nothing and is
recorded in ``ERROR`` (see below).

No port accepts a transfer while the logic behind it is in reset. While
``reg_rst_n`` is low, or during the first two ``reg_clk`` cycles after it
rises, ``reg_ack`` stays low. While the switched domain is in reset for any
reason (``sched_rst_n``, ``reg_rst_n``, or the sequencer during power-up),
isolated or off, every access that needs it completes with OFF, and a switched
read that is outstanding when this starts is answered OFF. A read takes its
answer in its first cycle, and the port forces OFF and ``PWR_STATUS[0]`` to 0
in the cycle of the acknowledge. A switched read therefore completes with OFF,
and ``PWR_STATUS[0]`` reads 0, in every cycle in which a write would get OFF,
even if the read data was taken a cycle earlier. At the end of an OFF period
the answer of the first cycle stands. A switched read whose first cycle is
answered OFF completes with OFF in its second cycle even when the switched
domain is ready by then, and a ``PWR_STATUS`` read can return ``[0]`` = 0 in
the first cycle in which the port answers normally. How the port follows
``sched_rst_n`` is given under Resets.

``reg_ack`` stays low while ``reg_rst_n`` is low and for two full cycles after
it rises, so the first access can complete at the fourth rising edge of
``reg_clk`` after the release. ERR takes precedence over OFF: an unmapped
address, a write of a read register or a read of a command register gets ERR
even while the switched domain is off.

Register map
------------

Addresses are in units of 64-bit registers. Unlisted addresses return ERR.
A field given as ``[h:l]`` is a bit range of the 64-bit data; bits that are
not listed read as 0 and are ignored on writes.

.. list-table:: Always-on registers (served while the switched domain is off)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``[31:0]`` 0x48545331, ``[35:32]`` NUM_WALKS, ``[39:36]`` link cache
       ways (8), ``[47:40]`` chains (8)
   * - 0x001
     - ``PWR_STATUS``
     - RO
     - ``[0]`` switched domain ready, ``[1]`` ``pwr_iso_req``, ``[2]``
       ``pwr_iso_ack``, ``[3]`` sequencer in reset release, ``[4]`` command
       FIFO empty, ``[5]`` conversion enable
   * - 0x002
     - ``IRQ_PENDING``
     - RW1C
     - ``[63:0]`` captured peripheral lines; write 1 to clear a line
   * - 0x003
     - ``IRQ_ENABLE``
     - RW
     - ``[63:0]`` lines that may wake the block and be converted
   * - 0x004
     - ``IRQ_CTRL``
     - RW
     - ``[0]`` conversion enable; cleared by isolation and by any switched
       domain reset, and held at 0 while the switched domain is not ready (a
       write then completes OK and has no effect)
   * - 0x005
     - ``IRQ_INFLIGHT``
     - RO
     - ``[63:0]`` lines sent to the scheduler whose signal is not done yet

.. list-table:: Command registers (switched, write only, posted)
   :header-rows: 1

   * - Address
     - Command
     - Fields of the write data
   * - 0x040
     - ``CREATE``
     - ``[9:0]`` task, ``[17:10]`` priority, ``[25:18]`` ready queue,
       ``[26]`` start pending, ``[34:27]`` pending queue, ``[63:35]`` context
   * - 0x041
     - ``SUSPEND``
     - ``[9:0]`` task
   * - 0x042
     - ``RESUME``
     - ``[9:0]`` task
   * - 0x043
     - ``DELETE``
     - ``[9:0]`` task
   * - 0x044
     - ``QUEUE``
     - ``[7:0]`` queue, ``[8]`` kind (0 ready, 1 pending), ``[15:9]``
       parent node, ``[18:16]`` slot
   * - 0x045
     - ``NODE_LINK``
     - ``[6:0]`` node, ``[13:7]`` parent node, ``[16:14]`` slot, ``[17]``
       root, ``[19:18]`` class
   * - 0x046
     - ``NODE_SET``
     - ``[55:0]`` payload, ``[56]`` half, ``[63:57]`` node
   * - 0x047
     - ``WAIT``
     - ``[4:0]`` element, ``[15:8]`` pending queue
   * - 0x048
     - ``SIGNAL``
     - ``[7:0]`` pending queue
   * - 0x049
     - ``PRIORITY``
     - ``[4:0]`` element, ``[15:8]`` new priority
   * - 0x04A
     - ``BIND``
     - ``[5:0]`` interrupt line, ``[15:8]`` pending queue, ``[16]`` valid
   * - 0x04B
     - ``CLASS``
     - ``[4:0]`` element, ``[9:8]`` class

.. list-table:: Switched read registers (read only)
   :header-rows: 1

   * - Address
     - Name
     - Fields of the read data
   * - 0x080
     - ``ERROR``
     - ``[0]`` valid, ``[4:1]`` code, ``[10:5]`` command address bits
       ``[5:0]``, ``[31:16]`` errors since last read (saturating), ``[63:32]``
       write data ``[31:0]`` of the first failing command; the read clears it
   * - 0x081
     - ``SCHED_STATUS``
     - ``[4:0]`` commands waiting in the 16-entry queue, not counting this
       read, ``[8]`` idle (the command FIFO empty, no command queued or
       active)
   * - 0x0A0 + e
     - ``FETCH`` (e = 0 to 31)
     - ``[0]`` valid, ``[10:1]`` task, ``[18:11]`` priority, ``[47:19]``
       context; has side effects
   * - 0x0C0 + e
     - ``ELEMENT`` (e = 0 to 31)
     - ``[0]`` running, ``[10:1]`` running task, ``[18:11]`` running
       priority, ``[19]`` promised, ``[27:20]`` promised priority, ``[29:28]``
       class
   * - 0x100 + q
     - ``QUEUE`` (q = 0 to 255)
     - ``[0]`` created, ``[1]`` kind, ``[12:2]`` count, ``[22:13]`` head,
       ``[32:23]`` tail, ``[40:33]`` head priority
   * - 0x200 + 128 h + n
     - ``NODE`` (half h, node n)
     - ``[55:0]`` payload of that half
   * - 0x300 + l
     - ``BINDING`` (l = 0 to 63)
     - ``[7:0]`` pending queue, ``[8]`` valid
   * - 0x400 + t
     - ``TASK`` (t = 0 to 1023)
     - ``[2:0]`` state, ``[10:3]`` current priority, ``[18:11]`` current
       queue, ``[28:19]`` next task, ``[29]`` next valid, ``[37:30]`` ready
       queue, ``[45:38]`` pending queue of the last create or wait, ``[63:46]``
       context ``[17:0]``

A read of a command register or a write of a read register returns ERR. A
field that has no meaning in the current state reads as an unspecified value,
and the testbench masks it: the running task and priority of an idle element,
the promised priority without a promise, the kind of a queue that was never
created, the head, tail and head priority of an empty queue, the queue of an
invalid binding, the descriptor fields of a FREE task, the current queue, next
task and next valid of a RUNNING or SUSPENDED task, the task, priority and
context of a FETCH that returns valid 0, a node half never written since
VDD_SW came on, ``ID[35:32]``, and ``PWR_STATUS[4]`` while the switched domain
is not ready. ``PWR_STATUS[3]`` is 1 only in RELEASE.

Tasks, queues and lists
-----------------------

There are 1,024 tasks, 256 queues, 128 scheduler nodes, 32 processing
elements and 4 processor classes. A priority is 0 to 255, and a larger value
runs first. An element with no running task has the idle priority, which is
below 0.

.. list-table:: Task states (``TASK[2:0]``)
   :header-rows: 1

   * - Code
     - State
     - On a list
   * - 0
     - FREE
     - no
   * - 1
     - READY
     - its ready queue
   * - 2
     - WAITING
     - a pending queue
   * - 3
     - RUNNING
     - no; held by one element
   * - 4
     - SUSPENDED
     - no

Each queue holds a singly linked list, ordered by priority from the head. A
task is inserted after every task of equal or higher priority, so tasks of
equal priority leave in the order they arrived. The number of list entries
that an insert or removal reads before it finds its place is its hop count:
an insert into an empty list has 0 hops, and one that lands behind the first
k entries of a list of more than k entries has k + 1 hops (the entry it lands
in front of is read too). Landing at the end of a list of n entries takes n
hops. Removing the head takes 0 hops; removing the entry at position k
(counted from 0) takes k hops to find its predecessor.

Scheduling hierarchy
--------------------

A class has one root node. A node has up to eight child slots, each naming
a node or a ready queue, and a policy. The walk of a class starts at its root
and at each node picks one eligible child, down to a ready queue. A queue is
eligible when it is not empty; a node is eligible when any child in one of its
slots is eligible (the eligible state of a child in a slot counts only if
that child's own ``QUEUE`` or ``NODE_LINK`` command named this node and slot).

``NODE_SET`` writes one half of a node. Half 0 holds ``[53:52]`` policy
(0 fixed priority, 1 round robin, 2 weighted), ``[51:36]`` weights of slots 3
to 0 (4 bits each, slot 0 lowest), and ``[35:0]`` children of slots 3 to 0
(9 bits each, slot 0 lowest). Half 1 holds ``[51:36]`` weights of slots 7 to 4
and ``[35:0]`` children of slots 7 to 4. A child is ``[8]`` kind (0 node, 1
queue) and ``[7:0]`` its number.

.. list-table:: Node policies
   :header-rows: 1

   * - Policy
     - Pick among eligible slots
   * - fixed priority
     - the lowest slot
   * - round robin
     - the first eligible slot after the node's pointer, wrapping
   * - weighted
     - the slot at the node's pointer while its credit is below its weight
       (weight 0 counts as 1), else the first eligible slot after it; a
       pointer on an ineligible slot moves as for round robin

``NODE_LINK`` sets the pointer to 7 and the credit to 15, so the first pick
of either policy is the lowest eligible slot. The pointer and credit of a node
change only when an element fetches a task picked through it: the pointer
moves to the slot taken, and the credit becomes 1 if the slot changed, else
one more, up to 15. Walks by themselves change nothing, so
the pick of a class is a function of the lists, the eligible state and the
pointers.

The candidate of a class is the head task of the queue its walk ends in, if
the root is eligible. The pointers move on every node of a fetched walk,
fixed-priority nodes included.

A class's tree must have at most four node levels above a queue. In a deeper
tree the eligible state of the nodes above the fourth level is unspecified,
and with it the candidate of the class and the outcome of ``NODE_LINK`` for
those nodes. Nodes must not be linked in a loop (a node in a slot of its own,
or two nodes in slots of each other), and the eligible state of nodes in a
loop is unspecified.

Dispatch
--------

Each element has a class (``CLASS``, 0 after reset), a running task and
priority, and a promise. The effective priority of an element is its promised
priority while it has a promise, else its running priority, else idle.

Dispatch runs whenever a list, a pointer, an element or a class changes. A
class with no outstanding promise whose candidate priority is above the lowest
effective priority among its elements promises the candidate to that element
(the lowest-numbered one on a tie): it records the candidate's priority as the
promised priority and raises ``core_irq[e]``. A class has at most one
outstanding promise, so a second ready task waits until the promised element
fetches, and dispatch then compares again.

Dispatch takes a few cycles to follow a change: after a change to an
element, a promise or a class, that class is compared again within about six
``sched_clk`` cycles.

``core_irq[e]`` is a level. It rises when element e gets a promise and falls
when e reads ``FETCH``, when a ``CLASS`` command moves e, or at reset.

Commands
--------

Commands take effect in the order in which they were written, as seen from any
later read: a read waits until every earlier command has finished. Commands to
different tasks and queues may run at the same time and finish out of order,
which you can only see in when ``core_irq`` rises.

.. list-table::
   :header-rows: 1

   * - Command
     - Requires (else the error code)
     - Outcome
   * - ``CREATE``
     - task FREE (1); ready queue created and ready kind (2); with start
       pending, pending queue created and pending kind (2)
     - context, priority, ready queue and pending queue stored; inserted into the pending
       queue (WAITING) or the ready queue (READY)
   * - ``SUSPEND``
     - task READY or WAITING (1)
     - removed from its list; SUSPENDED
   * - ``RESUME``
     - task SUSPENDED (1)
     - inserted into its ready queue at its priority; READY
   * - ``DELETE``
     - task not FREE (1)
     - removed from its list, or from the element running it, which becomes
       idle; FREE
   * - ``QUEUE``
     - queue empty (3); for a ready queue, parent node below 128 and slot
       below 8
     - queue created, empty, of the given kind; a ready queue joins the parent
       slot, and a pending queue leaves any slot it had
   * - ``NODE_LINK``
     - node not eligible (3)
     - node leaves its old slot or root role and joins the parent slot, or
       becomes the root of the class in place of the old root; its pointer and
       credit are reset
   * - ``NODE_SET``
     - none
     - half of the node written; pointer and credit are kept, and policy 3
       acts as fixed priority
   * - ``WAIT``
     - element running a task (4); queue created and pending kind (2)
     - the running task is inserted into the pending queue at its priority and
       becomes WAITING; the element becomes idle
   * - ``SIGNAL``
     - queue created and pending kind (2)
     - if the queue is not empty its head is removed and inserted into its
       ready queue, READY; an empty queue is left as it is
   * - ``PRIORITY``
     - element running a task (4)
     - running priority and the task's priority set to the new value
   * - ``BIND``
     - none
     - binding of the line set
   * - ``CLASS``
     - none
     - element moves to the class; a promise it holds is withdrawn, even if
       the class is unchanged
   * - ``FETCH`` read
     - none
     - see below

``FETCH`` of element e with a promise takes the current candidate of e's class
(which may differ from the task promised, if the lists changed meanwhile),
removes it from its list, makes it e's running task (RUNNING) at its priority,
clears the promise and lowers ``core_irq[e]``. The task that e ran before, if
any, is inserted into its ready queue at its priority and becomes READY. The
nodes of the walk move their pointers and credits. The read returns valid 1
with the new task. Without a promise, or if the class has no candidate, the
read returns valid 0 and clears the promise and ``core_irq[e]``.

When a command breaks several rules, the error is that of the first rule in
the order of the Requires column. ``ERROR`` keeps the first failing command
in command order, its count includes that command and saturates at 0xFFFF,
and every read clears all its fields (a read with nothing recorded returns 0).
A line whose binding names a queue that is not a created pending queue records
error 2 as a ``SIGNAL``.

.. list-table:: Error codes (``ERROR[4:1]``)
   :header-rows: 1

   * - Code
     - Meaning
   * - 1
     - task in the wrong state
   * - 2
     - queue not created, or of the wrong kind
   * - 3
     - queue or node not empty, or eligible
   * - 4
     - element not running a task

Where two requests meet
-----------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two commands on one task or one queue
     - executed in the order written; the second waits for the first
   * - a command and a later read
     - the read sees every earlier command done
   * - a ``SIGNAL`` whose head task goes to a ready queue with an insert in
       flight
     - the signal's insert waits until that insert is done; both tasks end in
       priority order, and equal priorities in command order
   * - ``SUSPEND`` or ``DELETE`` of a task in a list with another operation in
       flight
     - waits until that list is free
   * - two walks on one link bank in one cycle
     - one waits a cycle; no effect on the outcome
   * - a promise and a ``PRIORITY`` or ``CLASS`` command for the same element
     - the order is free; a ``FETCH`` after both returns the class's candidate
       at that time
   * - two ready tasks for one class
     - one promise at a time; the second is promised after the fetch
   * - several changes to a class without a promise, or a ``FETCH`` whose
       requeue follows its pop
     - dispatch may run between them, so which element gets the promise
       depends on timing; the order is free, and the testbench settles
       between such changes
   * - a port write and an interrupt line conversion
     - both are queued, in either order
   * - ``pwr_iso_req`` or ``sched_rst_n`` and an outstanding read
     - the read completes with OFF once the port answers OFF, which is from
       the next cycle after ``pwr_iso_req`` rises and from edge 4 after
       ``sched_rst_n`` falls (see Resets)
   * - a signal from a line and ``pwr_iso_req``
     - the line returns to pending unless its signal was done

Peripheral interrupts
---------------------

Each line of ``periph_irq`` passes a two-stage synchronizer, and a rising edge
sets its bit in ``IRQ_PENDING``. While ``IRQ_CTRL[0]`` is set and the switched
domain is ready, the lowest pending line that is enabled and not in flight is
sent to the scheduler as a ``SIGNAL`` of its bound pending queue: its pending
bit is cleared and its ``IRQ_INFLIGHT`` bit set. The in-flight bit is cleared
when the scheduler reports that signal done (a line with no valid binding is
done at once and changes nothing). On isolation and on any switched domain
reset, every in-flight line returns to pending and ``IRQ_CTRL[0]`` is
cleared, so lines are converted again only after software has rebuilt the
queues and bindings and set the bit.

A line converts in a cycle in which the port's FIFO write is held off, so
a stream of port writes can't starve the lines; in that cycle a port write is
not acknowledged. A line that is high while ``reg_rst_n`` is released is not
captured until it falls and rises again.

``pwr_wake_req`` is high while ``pwr_iso_ack`` is high and any line is both
pending and enabled, and low while the always-on unit is in reset (see
Resets).

Power sequence
--------------

.. list-table::
   :header-rows: 1

   * - State
     - Clamps
     - Switched reset
     - ``pwr_iso_ack``
     - Left when
   * - ISOLATED
     - all engaged
     - held
     - 1
     - ``pwr_iso_req`` is low
   * - PROBE
     - ready echo open, rest engaged
     - held
     - 1
     - the probe has made four round trips through ``sched_clk`` registers,
       and the echo reads "in reset"
   * - RELEASE
     - ready echo open, rest engaged
     - released
     - 1
     - the echo reads "ready"
   * - READY
     - open
     - released
     - 0
     - ``pwr_iso_req`` rises (to ISOLATED), or a switched reset is seen (to
       PROBE)

``reg_rst_n`` puts the sequencer in ISOLATED, and the clamp enable is set
asynchronously by it, so the clamps hold from time 0 with no clock running.
When ``pwr_iso_req`` rises in any state, the sequencer goes to ISOLATED in the
next cycle: it engages the clamps, holds the switched domain and the always-on
side of every crossing in reset, answers an outstanding read with OFF, clears
``IRQ_CTRL[0]`` and raises ``pwr_iso_ack``. VDD_SW may be switched off once
``pwr_iso_ack`` is high, and must be on and stable before ``pwr_iso_req``
falls. With both clocks running, ``pwr_iso_ack`` falls within 40 ``reg_clk``
cycles after ``pwr_iso_req`` falls.

In PROBE the sequencer drives the probe to 1 and waits until the synchronized
return reads 1, then sends 0, 1 and 0 in the same way, each value only after
the previous one has come back. The probe passes three ``sched_clk`` registers
that have no reset (a two-stage synchronizer and the return flop). At power-up
they can hold at most three values that were never sent, so the fourth return
can only be a value that ``sched_clk`` has carried through them. The sequencer
goes to RELEASE when the fourth value has returned, the echo reads "in reset"
and no ``sched_rst_n`` is seen. If ``sched_clk`` is stopped, or runs for only
one or two edges, the sequencer stays in PROBE until it runs. Every entry into
PROBE, from RELEASE or READY on a reset or a lost echo, starts the four round
trips again.

While the clamps are engaged every switched output is held: ``core_irq`` at 0,
the ready echo at 0 (in reset), the FIFO read pointer at 0, the response
handshake and data at 0, and the switched scan outputs at 0. In test mode the
clamps are open.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``reg_rst_n`` low
     - the always-on unit resets (pending lines, enables and conversion bit
       cleared, sequencer to ISOLATED), and the switched domain is held in
       reset until the sequencer releases it
   * - ``sched_rst_n`` low
     - the switched domain resets (every task FREE, queues not created,
       nodes unlinked, elements idle in class 0, bindings cleared). By edge 4
       after the fall, as given below, the always-on unit answers switched
       accesses OFF, drops the command FIFO, answers an outstanding read OFF,
       returns in-flight lines to pending, clears ``IRQ_CTRL[0]`` and runs
       PROBE and RELEASE again. The always-on registers keep their values.

The always-on unit takes a fall of ``reg_rst_n`` asynchronously, so a low pulse
of any length is a full reset, even one that no rising edge of ``reg_clk``
samples. From the fall, ``reg_ack`` and ``pwr_wake_req`` are low, the clamps
are engaged and ``pwr_iso_ack`` is high. The always-on registers are cleared
at the first rising edge of ``reg_clk`` after the fall, or after the release
if the pulse spans none, and the reset holds until the second rising edge
after ``reg_rst_n`` rises. The sequencer then starts from ISOLATED, so
``pwr_iso_ack`` stays high until it has run PROBE and RELEASE again. An access
that you hold through the reset is the only change to the registers. It
completes at the fourth rising edge after the release at the earliest, and an
always-on write completes exactly there.

The always-on unit latches a fall of ``sched_rst_n`` asynchronously, so a low
pulse of any length is kept, and reads the latch only through a two-stage
``reg_clk`` synchronizer. Nothing else in the block reads ``sched_rst_n``. The
port's answers, ``PWR_STATUS[0]`` and the pushes into the command FIFO follow
the synchronized copy. The switched domain is reset by the sequencer's reset
hold alone, and the sequencer leaves READY (or RELEASE) for PROBE in the cycle
after the synchronized copy rises, so the switched domain enters reset only after the
port has started to answer OFF. The sequencer holds that reset for the whole of
PROBE, so a pulse of any length resets the switched domain fully, and while
``sched_rst_n`` stays low the sequencer stays in PROBE.

Edge 1 is the first rising edge of ``reg_clk`` after ``sched_rst_n`` falls.
An access is then answered by the edge at which it is acknowledged.

.. list-table:: Accesses after a fall of ``sched_rst_n``
   :header-rows: 1

   * - Acknowledged at
     - Answer
   * - edge 1 or 2
     - as if no reset had come. A command write gets OK when the FIFO has
       room, and its command is then discarded with the FIFO or undone by the
       reset of the switched domain. A switched read gets its data with OK, or
       OFF.
   * - edge 3
     - either answer, because the first synchronizer stage may resolve either
       way when the fall is close to edge 1
   * - edge 4 and later
     - OFF for every access that needs the switched domain, and
       ``PWR_STATUS[0]`` reads 0, until the sequencer has run PROBE and
       RELEASE again after ``sched_rst_n`` has risen. A read still outstanding
       completes with OFF.

An access in the same ``reg_clk`` cycle as the fall is acknowledged at edge 1,
so it gets the answer of a running domain. No command is pushed into the FIFO
in a cycle in which the port answers OFF. Every access completes exactly once,
and the port outputs change only after rising edges of ``reg_clk``, when
``reg_rst_n`` falls, or when you change ``reg_req``, ``reg_we``, ``reg_addr``
or ``reg_wdata``, never because ``sched_rst_n`` moved.

The node and descriptor SRAMs are not cleared by reset: a node must be written
by ``NODE_SET`` before it is linked, and a task's descriptor is written by its
``CREATE``. Node payloads survive isolation and ``sched_rst_n`` while VDD_SW
stays on, and are lost when it is switched off.

Latency and throughput
----------------------

The signal latency is counted in ``sched_clk`` cycles from the cycle in which
the ``SIGNAL`` enters the switched domain to the cycle in which ``core_irq``
rises at the port, without contention. A command enters the switched domain
when the command FIFO's write pointer, after its two-stage synchronizer,
shows it; this is 3 ``sched_clk`` edges at the least after the ``reg_clk`` edge
that acknowledged the write. The testbench takes the count from that edge,
subtracts 3, and subtracts the hops of the ready-queue insert as the model
counts them. The bound is 12 cycles plus one per hop.

The insert interval is measured by the workload run at the port: a sustained
stream of ``CREATE`` commands, each a 16-hop insert, spread over at least four
ready queues whose tasks are placed so that the walks meet on no link bank,
written back to back so that the FIFO and the command queue fill and
``reg_ack`` is held low (the run asserts that it is). The interval is the
number of ``sched_clk`` cycles between the first and the last acknowledged
write of the measurement window, divided by the number of writes in between.
The bound is 4.0 cycles.
