# Gourami-HTS reference model

from collections import OrderedDict

NUM_TASKS = 1024
NUM_QUEUES = 256
NUM_NODES = 128
NUM_ELEMENTS = 32
NUM_CLASSES = 4
NUM_LINES = 64
NUM_BANKS = 4

OK = 0
OFF = 1
ERR = 2

FREE = 0
READY = 1
WAITING = 2
RUNNING = 3
SUSPENDED = 4

READY_KIND = 0
PENDING_KIND = 1

FIXED = 0
ROUND_ROBIN = 1
WEIGHTED = 2

IDLE = -1

# Always-on registers
ID = 0x000
PWR_STATUS = 0x001
IRQ_PENDING = 0x002
IRQ_ENABLE = 0x003
IRQ_CTRL = 0x004
IRQ_INFLIGHT = 0x005

# Command registers
CREATE = 0x040
SUSPEND = 0x041
RESUME = 0x042
DELETE = 0x043
QUEUE = 0x044
NODE_LINK = 0x045
NODE_SET = 0x046
WAIT = 0x047
SIGNAL = 0x048
PRIORITY = 0x049
BIND = 0x04A
CLASS = 0x04B

# Switched read registers
ERROR = 0x080
SCHED_STATUS = 0x081
FETCH_BASE = 0x0A0
ELEMENT_BASE = 0x0C0
QUEUE_BASE = 0x100
NODE_BASE = 0x200
BINDING_BASE = 0x300
TASK_BASE = 0x400

ID_VALUE = 0x48545331
CACHE_QUEUES = 8
CACHE_ENTRIES = 4
CHAINS = 8
SETTLED_STATUS = 1 << 8
ALL_ONES = (1 << 64) - 1


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def mask(high, low):
    return ((1 << (high - low + 1)) - 1) << low


def decode(addr):
    """Return (kind, index) for an address, or (None, None) when unmapped."""
    if addr <= IRQ_INFLIGHT:
        return "aon", addr
    if CREATE <= addr <= CLASS:
        return "command", addr
    if addr == ERROR:
        return "error", 0
    if addr == SCHED_STATUS:
        return "status", 0
    if FETCH_BASE <= addr < FETCH_BASE + NUM_ELEMENTS:
        return "fetch", addr - FETCH_BASE
    if ELEMENT_BASE <= addr < ELEMENT_BASE + NUM_ELEMENTS:
        return "element", addr - ELEMENT_BASE
    if QUEUE_BASE <= addr < QUEUE_BASE + NUM_QUEUES:
        return "queue", addr - QUEUE_BASE
    if NODE_BASE <= addr < NODE_BASE + 2 * NUM_NODES:
        return "node", addr - NODE_BASE
    if BINDING_BASE <= addr < BINDING_BASE + NUM_LINES:
        return "binding", addr - BINDING_BASE
    if TASK_BASE <= addr < TASK_BASE + NUM_TASKS:
        return "task", addr - TASK_BASE
    return None, None


class ListOp:
    """One insert into or removal from a list, with its link bank traffic."""

    def __init__(self, kind, queue, task, position, hops, reads, writes, cached):
        self.kind = kind
        self.queue = queue
        self.task = task
        self.position = position
        self.hops = hops
        self.reads = reads
        self.writes = writes
        self.cached = cached

    @property
    def bank_slots(self):
        return len(self.reads) + len(self.writes)

    @property
    def bank_slots_cached(self):
        return len(self.reads) - self.cached + len(self.writes)

    def per_bank(self, with_cache):
        counts = [0] * NUM_BANKS
        skipped = self.cached if with_cache else 0
        for task in self.reads[skipped:]:
            counts[task & 3] += 1
        for task in self.writes:
            counts[task & 3] += 1
        return counts

    def __repr__(self):
        return (f"{self.kind} q{self.queue} t{self.task} pos {self.position} "
                f"hops {self.hops} slots {self.bank_slots}/{self.bank_slots_cached}")


class Commit:
    """Classes whose dispatch inputs one command changed."""

    def __init__(self, name, touched, unpromised):
        self.name = name
        self.touched = touched
        self.unpromised = unpromised


class HtsModel:

    def __init__(self, num_walks=4):
        self.num_walks = num_walks
        self.failed_commands = 0
        self.dispatch_odds = None
        self.tracking = True
        self.iso_req = 0
        self.powered = True
        self.node_half = [[None, None] for _ in range(NUM_NODES)]
        self._reset_aon()
        self._reset_switched()
        self.sw_ready = True
        self.list_ops = []
        self.commits = []
        self.ambiguous = False

    # Apply resets

    def _reset_aon(self):
        self.irq_pending = 0
        self.irq_enable = 0
        self.irq_ctrl = 0
        self.irq_inflight = 0

    def _reset_switched(self):
        self.t_state = [FREE] * NUM_TASKS
        self.t_prio = [0] * NUM_TASKS
        self.t_ready = [0] * NUM_TASKS
        self.t_pending = [0] * NUM_TASKS
        self.t_pending_known = [False] * NUM_TASKS
        self.t_context = [0] * NUM_TASKS
        self.t_queue = [None] * NUM_TASKS
        self.t_element = [None] * NUM_TASKS
        self.q_created = [False] * NUM_QUEUES
        self.q_kind = [READY_KIND] * NUM_QUEUES
        self.q_list = [[] for _ in range(NUM_QUEUES)]
        self.q_parent = [None] * NUM_QUEUES
        self.n_parent = [None] * NUM_NODES
        self.n_root = [None] * NUM_NODES
        self.n_pointer = [7] * NUM_NODES
        self.n_credit = [15] * NUM_NODES
        self.class_root = [None] * NUM_CLASSES
        self.e_class = [0] * NUM_ELEMENTS
        self.e_task = [None] * NUM_ELEMENTS
        self.e_prio = [0] * NUM_ELEMENTS
        self.e_promise = [False] * NUM_ELEMENTS
        self.e_promise_prio = [0] * NUM_ELEMENTS
        self.b_queue = [0] * NUM_LINES
        self.b_valid = [False] * NUM_LINES
        self.err_valid = False
        self.err_code = 0
        self.err_addr = 0
        self.err_count = 0
        self.err_data = 0
        self.cache = OrderedDict()
        self.irq_pending |= self.irq_inflight
        self.irq_inflight = 0
        self.irq_ctrl = 0

    def sched_reset(self):
        """Pulse sched_rst_n; the sequencer runs PROBE and RELEASE again."""
        self._begin()
        self._reset_switched()
        self.sw_ready = self.powered and not self.iso_req
        self._end()

    def reg_reset(self):
        """Pulse reg_rst_n; the sequencer leaves ISOLATED unless pwr_iso_req is high."""
        self._begin()
        self._reset_aon()
        self._reset_switched()
        self.sw_ready = self.powered and not self.iso_req
        self._end()

    def isolate(self, request, power=False):
        """Drive pwr_iso_req; with power, switch VDD_SW off after isolation or on before release."""
        self._begin()
        if request:
            self.iso_req = 1
            self.sw_ready = False
            self._reset_switched()
            if power:
                self.powered = False
                self.node_half = [[None, None] for _ in range(NUM_NODES)]
        else:
            if power:
                self.powered = True
            self.iso_req = 0
            self.sw_ready = self.powered
            self._convert()
        self._end()

    # Serve port operations

    def write(self, addr, data):
        self._begin()
        status = self._write(addr, data)
        self._end()
        return status

    def read(self, addr):
        self._begin()
        status, data = self._read(addr)
        self._end()
        return status, data

    def pulse_line(self, line):
        """A rising edge on periph_irq[line]."""
        self._begin()
        self.irq_pending |= 1 << line
        self._convert()
        self._end()

    @property
    def core_irq(self):
        value = 0
        for element in range(NUM_ELEMENTS):
            if self.e_promise[element]:
                value |= 1 << element
        return value

    @property
    def pwr_iso_ack(self):
        return self.iso_req

    @property
    def pwr_wake_req(self):
        return int(bool(self.iso_req and (self.irq_pending & self.irq_enable)))

    def defined_bits(self, addr):
        """Bits of a read that the interface defines in the present state."""
        kind, index = decode(addr)
        if kind == "aon":
            if index == ID:
                return ALL_ONES & ~mask(35, 32)
            if index == PWR_STATUS and not self.sw_ready:
                return ALL_ONES & ~mask(4, 4)
            return ALL_ONES
        if kind == "element":
            defined = ALL_ONES & ~mask(27, 1)
            if self.e_task[index] is not None:
                defined |= mask(18, 1)
            if self.e_promise[index]:
                defined |= mask(27, 20)
            return defined | mask(19, 19)
        if kind == "queue":
            defined = ALL_ONES
            if not self.q_created[index]:
                defined &= ~mask(1, 1)
            if not self.q_list[index]:
                defined &= ~mask(40, 33)
            return defined
        if kind == "node":
            half, node = divmod(index, NUM_NODES)
            return ALL_ONES if self.node_half[node][half] is not None else 0
        if kind == "binding":
            return ALL_ONES if self.b_valid[index] else ALL_ONES & ~mask(7, 0)
        if kind == "task":
            if self.t_state[index] == FREE:
                return mask(2, 0) | mask(29, 11)
            defined = ALL_ONES
            if not self.t_pending_known[index]:
                defined &= ~mask(45, 38)
            return defined
        return ALL_ONES

    # Track dispatch inputs

    def _begin(self):
        self.list_ops = []
        self.commits = []
        self.ambiguous = False
        if self.tracking:
            self._before = self._signatures()

    def _commit(self, name):
        if not self.tracking:
            return
        after = self._signatures()
        touched = set()
        unpromised = set()
        for cls in range(NUM_CLASSES):
            if after[cls] != self._before[cls]:
                touched.add(cls)
                if after[cls][2] is None:
                    unpromised.add(cls)
        if touched:
            self.commits.append(Commit(name, touched, unpromised))
        self._before = after

    def _end(self):
        if self._dispatch_now():
            self._dispatch()

    def _dispatch_now(self):
        """Dispatch after every operation, or by chance when testing timing independence."""
        if self.dispatch_odds is None:
            return True
        generator, odds = self.dispatch_odds
        return generator.random() < odds

    def settle(self):
        """Let dispatch reach its fixed point, as the block does while idle."""
        self._dispatch()

    def _signatures(self):
        result = []
        for cls in range(NUM_CLASSES):
            candidate = self.candidate(cls)
            prio = None if candidate is None else candidate[1]
            members = tuple((element, self._effective(element))
                            for element in range(NUM_ELEMENTS) if self.e_class[element] == cls)
            holder = self._promise_holder(cls)
            result.append((prio, members, holder))
        return result

    def _effective(self, element):
        if self.e_promise[element]:
            return self.e_promise_prio[element]
        if self.e_task[element] is not None:
            return self.e_prio[element]
        return IDLE

    def _promise_holder(self, cls):
        for element in range(NUM_ELEMENTS):
            if self.e_promise[element] and self.e_class[element] == cls:
                return element
        return None

    def _decision(self, cls):
        """The promise that dispatch would make for a class now, or None."""
        if not self.sw_ready or self._promise_holder(cls) is not None:
            return None
        candidate = self.candidate(cls)
        if candidate is None:
            return None
        members = [element for element in range(NUM_ELEMENTS) if self.e_class[element] == cls]
        if not members:
            return None
        lowest = min(members, key=lambda element: (self._effective(element), element))
        if candidate[1] > self._effective(lowest):
            return lowest, candidate[1]
        return None

    def _dispatch(self):
        made = {}
        changed = True
        while changed:
            changed = False
            for cls in range(NUM_CLASSES):
                decision = self._decision(cls)
                if decision is not None:
                    element, prio = decision
                    self.e_promise[element] = True
                    self.e_promise_prio[element] = prio
                    made[cls] = decision
                    changed = True
        if self.tracking:
            self._before = self._signatures()
        return made

    # Walk the hierarchy

    def node_policy(self, node):
        half0 = self.node_half[node][0]
        return 0 if half0 is None else bits(half0, 53, 52)

    def node_child(self, node, slot):
        half, position = divmod(slot, 4)
        payload = self.node_half[node][half]
        if payload is None:
            return None
        child = (payload >> (9 * position)) & 0x1FF
        return child >> 8, child & 0xFF

    def node_weight(self, node, slot):
        half, position = divmod(slot, 4)
        payload = self.node_half[node][half]
        if payload is None:
            return 1
        return max(1, bits(payload, 36 + 4 * position + 3, 36 + 4 * position))

    def _slot_eligible(self, node, slot, known):
        child = self.node_child(node, slot)
        if child is None:
            return False
        kind, number = child
        if kind == 1:
            return (self.q_parent[number] == (node, slot) and self.q_created[number]
                    and self.q_kind[number] == READY_KIND and len(self.q_list[number]) > 0)
        if number >= NUM_NODES or self.n_parent[number] != (node, slot):
            return False
        return self.node_eligible(number, known)

    def node_eligible(self, node, known=None):
        """Eligible state of a node; known caches the nodes already decided in one walk."""
        if known is None:
            known = {}
        if node not in known:
            known[node] = False
            known[node] = any(self._slot_eligible(node, slot, known) for slot in range(8))
        return known[node]

    def _pick(self, node, eligible):
        policy = self.node_policy(node)
        pointer = self.n_pointer[node]
        following = [(pointer + step) % 8 for step in range(1, 9)]
        if policy == ROUND_ROBIN:
            return next(slot for slot in following if slot in eligible)
        if policy == WEIGHTED:
            if pointer in eligible and self.n_credit[node] < self.node_weight(node, pointer):
                return pointer
            return next(slot for slot in following if slot in eligible)
        return min(eligible)

    def walk(self, cls):
        """The queue that the walk of a class ends in and the (node, slot) pairs taken."""
        node = self.class_root[cls]
        known = {}
        if node is None or not self.node_eligible(node, known):
            return None
        path = []
        # Stop at four node levels, as the tree walker does
        for _ in range(4):
            eligible = [slot for slot in range(8) if self._slot_eligible(node, slot, known)]
            if not eligible:
                return None
            slot = self._pick(node, eligible)
            path.append((node, slot))
            kind, number = self.node_child(node, slot)
            if kind == 1:
                return number, path
            node = number
        return None

    def candidate(self, cls):
        """(task, priority, queue, path) of the class candidate, or None."""
        walked = self.walk(cls)
        if walked is None:
            return None
        queue, path = walked
        task = self.q_list[queue][0]
        return task, self.t_prio[task], queue, path

    # Insert and remove list entries

    def _cache_insert(self, queue, length, position, hops):
        """Link cache hits of an insert, and the entries cached for its queue after it."""
        # A head insert compares only with the head priority, so the cache saves it nothing.
        count = self.cache.pop(queue, 0)
        hits = min(count, hops) if position > 0 else 0

        # A walk that reads adds each entry it passes below position 4, so an insert at the tail
        # leaves the old tail out.
        if hops > count:
            count = min(position if position < length else length - 1, CACHE_ENTRIES)
        if position < CACHE_ENTRIES and position <= count:
            count = min(count + 1, CACHE_ENTRIES)

        self.cache[queue] = count
        while len(self.cache) > CACHE_QUEUES:
            self.cache.popitem(last=False)
        return hits

    def _insert(self, queue, task):
        entries = self.q_list[queue]
        prio = self.t_prio[task]
        position = len(entries)
        for index, other in enumerate(entries):
            if self.t_prio[other] < prio:
                position = index
                break
        if not entries:
            hops = 0
        elif position < len(entries):
            hops = position + 1
        else:
            hops = len(entries)
        reads = entries[:hops]
        writes = [task] + ([entries[position - 1]] if position > 0 else [])
        cached = self._cache_insert(queue, len(entries), position, hops)
        entries.insert(position, task)
        self.t_queue[task] = queue
        self.list_ops.append(ListOp("insert", queue, task, position, hops, reads, writes, cached))

    def _remove(self, task):
        queue = self.t_queue[task]
        entries = self.q_list[queue]
        position = entries.index(task)
        # Read the removed entry as well, to take its next pointer.
        reads = entries[:position + 1]
        writes = [entries[position - 1]] if position > 0 else []
        # A removal drops the queue's cache entry when it is issued and reads every entry from
        # the banks.
        self.cache.pop(queue, None)
        del entries[position]
        self.t_queue[task] = None
        self.list_ops.append(ListOp("remove", queue, task, position, position, reads, writes, 0))

    # Decode register writes

    def _write(self, addr, data):
        kind, index = decode(addr)
        if kind == "aon":
            if index == IRQ_PENDING:
                self.irq_pending &= ~data & ALL_ONES
            elif index == IRQ_ENABLE:
                self.irq_enable = data & ALL_ONES
                self._convert()
            elif index == IRQ_CTRL:
                self.irq_ctrl = data & 1
                self._convert()
            else:
                return ERR
            return OK
        if kind != "command":
            return ERR
        if not self.sw_ready:
            return OFF
        self._command(addr, data & ALL_ONES)
        return OK

    def _error(self, code, addr, data):
        self.failed_commands += 1
        if not self.err_valid:
            self.err_valid = True
            self.err_code = code
            self.err_addr = addr & 0x3F
            self.err_data = data & 0xFFFFFFFF
        self.err_count = min(self.err_count + 1, 0xFFFF)

    def _queue_is(self, queue, kind):
        return self.q_created[queue] and self.q_kind[queue] == kind

    def _command(self, addr, data):
        handler = {
            CREATE: self._create, SUSPEND: self._suspend, RESUME: self._resume,
            DELETE: self._delete, QUEUE: self._queue, NODE_LINK: self._node_link,
            NODE_SET: self._node_set, WAIT: self._wait, SIGNAL: self._signal,
            PRIORITY: self._priority, BIND: self._bind, CLASS: self._class,
        }[addr]
        code = handler(data)
        if code:
            self._error(code, addr, data)
        self._commit(f"{addr:#x}")

    def _create(self, data):
        task = bits(data, 9, 0)
        prio = bits(data, 17, 10)
        ready = bits(data, 25, 18)
        start_pending = bits(data, 26, 26)
        pending = bits(data, 34, 27)
        if self.t_state[task] != FREE:
            return 1
        if not self._queue_is(ready, READY_KIND):
            return 2
        if start_pending and not self._queue_is(pending, PENDING_KIND):
            return 2
        self.t_prio[task] = prio
        self.t_ready[task] = ready
        self.t_pending[task] = pending
        self.t_pending_known[task] = bool(start_pending)
        self.t_context[task] = bits(data, 63, 35)
        if start_pending:
            self.t_state[task] = WAITING
            self._insert(pending, task)
        else:
            self.t_state[task] = READY
            self._insert(ready, task)
        return 0

    def _suspend(self, data):
        task = bits(data, 9, 0)
        if self.t_state[task] not in (READY, WAITING):
            return 1
        self._remove(task)
        self.t_state[task] = SUSPENDED
        return 0

    def _resume(self, data):
        task = bits(data, 9, 0)
        if self.t_state[task] != SUSPENDED:
            return 1
        self.t_state[task] = READY
        self._insert(self.t_ready[task], task)
        return 0

    def _delete(self, data):
        task = bits(data, 9, 0)
        state = self.t_state[task]
        if state == FREE:
            return 1
        if state in (READY, WAITING):
            self._remove(task)
        elif state == RUNNING:
            element = self.t_element[task]
            self.e_task[element] = None
            self.e_prio[element] = 0
            self.t_element[task] = None
        self.t_state[task] = FREE
        return 0

    def _queue(self, data):
        queue = bits(data, 7, 0)
        kind = bits(data, 8, 8)
        if self.q_list[queue]:
            return 3
        self.q_created[queue] = True
        self.q_kind[queue] = kind
        self.q_parent[queue] = (bits(data, 15, 9), bits(data, 18, 16)) if kind == READY_KIND else None
        self.cache.pop(queue, None)
        return 0

    def _node_link(self, data):
        node = bits(data, 6, 0)
        if self.node_eligible(node):
            return 3
        old_class = self.n_root[node]
        if old_class is not None and self.class_root[old_class] == node:
            self.class_root[old_class] = None
        self.n_root[node] = None
        self.n_parent[node] = None
        if bits(data, 17, 17):
            cls = bits(data, 19, 18)
            previous = self.class_root[cls]
            if previous is not None:
                self.n_root[previous] = None
            self.class_root[cls] = node
            self.n_root[node] = cls
        else:
            self.n_parent[node] = (bits(data, 13, 7), bits(data, 16, 14))
        self.n_pointer[node] = 7
        self.n_credit[node] = 15
        return 0

    def _node_set(self, data):
        node = bits(data, 63, 57)
        half = bits(data, 56, 56)
        self.node_half[node][half] = bits(data, 55, 0)
        return 0

    def _wait(self, data):
        element = bits(data, 4, 0)
        queue = bits(data, 15, 8)
        task = self.e_task[element]
        if task is None:
            return 4
        if not self._queue_is(queue, PENDING_KIND):
            return 2
        self.e_task[element] = None
        self.e_prio[element] = 0
        self.t_element[task] = None
        self.t_state[task] = WAITING
        self.t_pending[task] = queue
        self.t_pending_known[task] = True
        self._insert(queue, task)
        return 0

    def _signal(self, data):
        queue = bits(data, 7, 0)
        if not self._queue_is(queue, PENDING_KIND):
            return 2
        if self.q_list[queue]:
            task = self.q_list[queue][0]
            self._remove(task)
            self.t_state[task] = READY
            self._insert(self.t_ready[task], task)
        return 0

    def _priority(self, data):
        element = bits(data, 4, 0)
        prio = bits(data, 15, 8)
        task = self.e_task[element]
        if task is None:
            return 4
        self.e_prio[element] = prio
        self.t_prio[task] = prio
        return 0

    def _bind(self, data):
        line = bits(data, 5, 0)
        self.b_queue[line] = bits(data, 15, 8)
        self.b_valid[line] = bool(bits(data, 16, 16))
        return 0

    def _class(self, data):
        element = bits(data, 4, 0)
        self.e_promise[element] = False
        self.e_promise_prio[element] = 0
        self.e_class[element] = bits(data, 9, 8)
        return 0

    # Convert interrupt lines

    def _convert(self):
        while self.irq_ctrl and self.sw_ready:
            ready = self.irq_pending & self.irq_enable & ~self.irq_inflight
            if not ready:
                return
            line = (ready & -ready).bit_length() - 1
            self.irq_pending &= ~(1 << line)
            self.irq_inflight |= 1 << line
            if self.b_valid[line]:
                data = self.b_queue[line]
                code = self._signal(data)
                if code:
                    self._error(code, SIGNAL, data)
                self._commit(f"line {line}")
            self.irq_inflight &= ~(1 << line)

    # Serve register reads

    def _read(self, addr):
        kind, index = decode(addr)
        if kind == "aon":
            return OK, self._read_aon(index)
        if kind is None or kind == "command":
            return ERR, 0
        if not self.sw_ready:
            return OFF, 0
        if kind == "error":
            value = 0
            if self.err_valid:
                value = (1 | self.err_code << 1 | self.err_addr << 5
                         | self.err_count << 16 | self.err_data << 32)
            self.err_valid = False
            self.err_code = 0
            self.err_addr = 0
            self.err_count = 0
            self.err_data = 0
            return OK, value
        if kind == "status":
            return OK, SETTLED_STATUS
        if kind == "fetch":
            return OK, self._fetch(index)
        if kind == "element":
            return OK, self._read_element(index)
        if kind == "queue":
            return OK, self._read_queue(index)
        if kind == "node":
            half, node = divmod(index, NUM_NODES)
            payload = self.node_half[node][half]
            return OK, 0 if payload is None else payload
        if kind == "binding":
            return OK, self.b_queue[index] | int(self.b_valid[index]) << 8
        return OK, self._read_task(index)

    def _read_aon(self, index):
        if index == ID:
            return ID_VALUE | self.num_walks << 32 | CACHE_QUEUES << 36 | CHAINS << 40
        if index == PWR_STATUS:
            return (int(self.sw_ready) | self.iso_req << 1 | self.iso_req << 2
                    | 1 << 4 | self.irq_ctrl << 5)
        if index == IRQ_PENDING:
            return self.irq_pending
        if index == IRQ_ENABLE:
            return self.irq_enable
        if index == IRQ_CTRL:
            return self.irq_ctrl
        return self.irq_inflight

    def _read_element(self, element):
        value = self.e_class[element] << 28
        if self.e_task[element] is not None:
            value |= 1 | self.e_task[element] << 1 | self.e_prio[element] << 11
        if self.e_promise[element]:
            value |= 1 << 19 | self.e_promise_prio[element] << 20
        return value

    def _read_queue(self, queue):
        entries = self.q_list[queue]
        value = int(self.q_created[queue]) | self.q_kind[queue] << 1 | len(entries) << 2
        if entries:
            value |= entries[0] << 13 | entries[-1] << 23 | self.t_prio[entries[0]] << 33
        return value

    def _read_task(self, task):
        state = self.t_state[task]
        if state == FREE:
            return 0
        value = (state | self.t_prio[task] << 3 | self.t_ready[task] << 30
                 | self.t_pending[task] << 38 | bits(self.t_context[task], 17, 0) << 46)
        queue = self.t_queue[task]
        if queue is not None:
            value |= queue << 11
            entries = self.q_list[queue]
            position = entries.index(task)
            if position + 1 < len(entries):
                value |= entries[position + 1] << 19 | 1 << 29
        return value

    # Fetch the candidate

    def _fetch(self, element):
        cls = self.e_class[element]
        candidate = self.candidate(cls) if self.e_promise[element] else None
        self.e_promise[element] = False
        self.e_promise_prio[element] = 0
        if candidate is None:
            self._commit(f"fetch {element}")
            return 0
        task, prio, queue, path = candidate
        self._remove(task)
        previous = self.e_task[element]
        self.t_state[task] = RUNNING
        self.t_element[task] = element
        self.e_task[element] = task
        self.e_prio[element] = prio
        for node, slot in path:
            if slot == self.n_pointer[node]:
                self.n_credit[node] = min(self.n_credit[node] + 1, 15)
            else:
                self.n_credit[node] = 1
            self.n_pointer[node] = slot

        # Record what dispatch would promise before the requeue, because it may run between the
        # pop and the requeue. A fetch whose outcome depends on that is marked ambiguous.
        between = self._decision(cls)
        if self.dispatch_odds is not None and self._dispatch_now():
            self._dispatch()
        if previous is not None:
            self.t_element[previous] = None
            self.t_state[previous] = READY
            self._insert(self.t_ready[previous], previous)
        self._commit(f"fetch {element}")
        if between is not None and between != self._decision(cls):
            self.ambiguous = True
        return 1 | task << 1 | prio << 11 | self.t_context[task] << 19

    # Inspect state

    def queue_tasks(self, queue):
        return list(self.q_list[queue])


# Encode command data

def create_data(task, prio, ready, pending=None, context=0):
    data = task | prio << 10 | ready << 18 | (context & 0x1FFFFFFF) << 35
    if pending is not None:
        data |= 1 << 26 | pending << 27
    return data


def queue_data(queue, kind, parent=0, slot=0):
    return queue | kind << 8 | parent << 9 | slot << 16


def node_link_data(node, parent=0, slot=0, root=False, cls=0):
    return node | parent << 7 | slot << 14 | int(root) << 17 | cls << 18


def node_payload(children, weights=(), policy=FIXED):
    """Both halves of a node; children are (kind, number) per slot, None for an unused slot."""
    halves = [0, 0]
    for slot in range(8):
        child = children[slot] if slot < len(children) else None
        kind, number = child if child is not None else (0, NUM_NODES - 1)
        weight = weights[slot] if slot < len(weights) else 0
        half, position = divmod(slot, 4)
        halves[half] |= (kind << 8 | number) << (9 * position) | weight << (36 + 4 * position)
    halves[0] |= policy << 52
    return halves


def node_set_data(node, half, payload):
    return payload | half << 56 | node << 57


def wait_data(element, queue):
    return element | queue << 8


def priority_data(element, prio):
    return element | prio << 8


def bind_data(line, queue, valid=True):
    return line | queue << 8 | int(valid) << 16


def class_data(element, cls):
    return element | cls << 8
