# Reference model unit tests

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hts_model as hts
from hts_model import (HtsModel, bits, create_data, queue_data, node_link_data, node_payload,
                       node_set_data, wait_data, priority_data, bind_data, class_data)

PARKING = 126


def write_ok(model, addr, data):
    status = model.write(addr, data)
    assert status == hts.OK, f"write {addr:#x} returned {status}"


def read_ok(model, addr):
    status, data = model.read(addr)
    assert status == hts.OK, f"read {addr:#x} returned {status}"
    return data


def set_node(model, node, children, weights=(), policy=hts.FIXED):
    for half, payload in enumerate(node_payload(children, weights, policy)):
        write_ok(model, hts.NODE_SET, node_set_data(node, half, payload))


def ready_queue(model, queue, parent=PARKING, slot=0):
    write_ok(model, hts.QUEUE, queue_data(queue, hts.READY_KIND, parent, slot))


def pending_queue(model, queue):
    write_ok(model, hts.QUEUE, queue_data(queue, hts.PENDING_KIND))


def create(model, task, prio, ready, pending=None, context=0):
    write_ok(model, hts.CREATE, create_data(task, prio, ready, pending, context))


def list_of(model, queue):
    """Walk a list through QUEUE and TASK reads, as the testbench would."""
    word = read_ok(model, hts.QUEUE_BASE + queue)
    count = bits(word, 12, 2)
    tasks = []
    if count:
        task = bits(word, 22, 13)
        while True:
            tasks.append(task)
            entry = read_ok(model, hts.TASK_BASE + task)
            assert bits(entry, 18, 11) == queue
            if not bits(entry, 29, 29):
                break
            task = bits(entry, 28, 19)
    assert len(tasks) == count, f"queue {queue}: walked {len(tasks)}, count {count}"
    if tasks:
        assert bits(word, 32, 23) == tasks[-1]
    return tasks


def fresh_model():
    """A model with an unused parking node for queues outside every tree."""
    model = HtsModel()
    set_node(model, PARKING, [])
    return model


def keep_elements(model, cls, elements):
    """Move every other element to class 3, which has no root."""
    for element in range(hts.NUM_ELEMENTS):
        write_ok(model, hts.CLASS, class_data(element, cls if element in elements else 3))


def last_hops(model):
    return [op.hops for op in model.list_ops]


def test_order_and_hops():
    model = fresh_model()
    ready_queue(model, 1)
    expected_hops = {10: 0, 11: 1, 12: 2, 13: 3, 14: 4}
    for task, prio in ((10, 9), (11, 5), (12, 5), (13, 1), (14, 5)):
        create(model, task, prio, 1)
        assert last_hops(model) == [expected_hops[task]], (task, last_hops(model))
    assert list_of(model, 1) == [10, 11, 12, 14, 13]

    word = read_ok(model, hts.QUEUE_BASE + 1)
    assert bits(word, 0, 0) == 1 and bits(word, 1, 1) == 0 and bits(word, 40, 33) == 9

    write_ok(model, hts.SUSPEND, 12)
    assert last_hops(model) == [2]
    write_ok(model, hts.SUSPEND, 10)
    assert last_hops(model) == [0]
    write_ok(model, hts.RESUME, 12)
    assert last_hops(model) == [3]
    assert list_of(model, 1) == [11, 14, 12, 13]

    entry = read_ok(model, hts.TASK_BASE + 10)
    assert bits(entry, 2, 0) == hts.SUSPENDED and bits(entry, 29, 11) == 0
    assert bits(entry, 10, 3) == 9 and bits(entry, 37, 30) == 1


def test_dr1_back_to_back_creates():
    model = fresh_model()
    ready_queue(model, 2)
    for task, prio in ((1, 9), (2, 5), (3, 1)):
        create(model, task, prio, 2)
    create(model, 4, 7, 2)
    assert last_hops(model) == [2]
    create(model, 5, 6, 2)
    assert last_hops(model) == [3]
    assert list_of(model, 2) == [1, 4, 5, 2, 3]
    assert bits(read_ok(model, hts.QUEUE_BASE + 2), 12, 2) == 5


def test_signal_meets_insert():
    model = fresh_model()
    ready_queue(model, 3)
    pending_queue(model, 40)
    create(model, 1, 9, 3)
    create(model, 2, 3, 3)
    create(model, 6, 6, 3, pending=40)
    create(model, 5, 5, 3)
    write_ok(model, hts.SIGNAL, 40)
    assert [op.kind for op in model.list_ops] == ["remove", "insert"]
    assert list_of(model, 3) == [1, 6, 5, 2]
    assert list_of(model, 40) == []
    entry = read_ok(model, hts.TASK_BASE + 6)
    assert bits(entry, 2, 0) == hts.READY and bits(entry, 45, 38) == 40


def test_bank_slots_and_cache():
    model = fresh_model()
    ready_queue(model, 8)
    tasks = [4 * index for index in range(17)]
    for index, task in enumerate(tasks[:15]):
        create(model, task, 250 - index, 8)
    create(model, tasks[15], 1, 8)
    create(model, tasks[16], 100, 8)
    op = model.list_ops[0]
    assert op.hops == 16 and op.position == 15
    assert op.bank_slots == 18 and op.bank_slots_cached == 14
    assert op.per_bank(False) == [18, 0, 0, 0]

    # Evict the queue by walking eight others
    for queue in range(20, 28):
        ready_queue(model, queue)
        for index in range(5):
            create(model, 300 + 5 * (queue - 20) + index, 1, queue)
        assert model.list_ops[0].position == 4
    create(model, 4 * 20, 101, 8)
    op = model.list_ops[0]
    assert op.hops == 16 and op.bank_slots_cached == 18

    # Keep the entry through inserts at positions 0 to 3
    create(model, 4 * 21, 102, 8)
    assert model.list_ops[0].bank_slots_cached == 14
    create(model, 4 * 23, 249, 8)
    op = model.list_ops[0]
    assert op.position == 2 and op.cached == 3 and op.bank_slots_cached == 2
    create(model, 4 * 24, 255, 8)
    assert model.list_ops[0].position == 0 and model.list_ops[0].cached == 0
    create(model, 4 * 25, 104, 8)
    op = model.list_ops[0]
    assert op.hops == 18 and op.cached == 4 and op.bank_slots_cached == 16

    # Drop the entry by removing behind position 4
    write_ok(model, hts.DELETE, 4 * 25)
    op = model.list_ops[0]
    assert op.position == 17 and op.cached == 0 and op.bank_slots_cached == 19
    create(model, 4 * 26, 105, 8)
    op = model.list_ops[0]
    assert op.hops == 18 and op.cached == 0 and op.bank_slots_cached == 20
    create(model, 4 * 22, 103, 8)
    assert model.list_ops[0].hops == 19 and model.list_ops[0].cached == 4

    # Count the entries of a short list
    ready_queue(model, 9)
    create(model, 401, 9, 9)
    create(model, 405, 5, 9)
    assert model.list_ops[0].hops == 1 and model.list_ops[0].cached == 1
    create(model, 409, 7, 9)
    assert model.list_ops[0].position == 1 and model.list_ops[0].cached == 2
    write_ok(model, hts.SUSPEND, 405)
    create(model, 413, 1, 9)
    assert model.list_ops[0].hops == 2 and model.list_ops[0].cached == 0
    create(model, 417, 1, 9)
    op = model.list_ops[0]
    assert op.hops == 3 and op.cached == 1 and op.bank_slots_cached == 4


def class0_tree(model, policy, weights=()):
    """Root node 0 of class 0 over ready queues 10, 11 and 12 in slots 0 to 2."""
    set_node(model, 0, [(1, 10), (1, 11), (1, 12)], weights, policy)
    write_ok(model, hts.NODE_LINK, node_link_data(0, root=True, cls=0))
    for slot in range(3):
        ready_queue(model, 10 + slot, 0, slot)


def fetch(model, element):
    value = read_ok(model, hts.FETCH_BASE + element)
    if not bits(value, 0, 0):
        return None
    return bits(value, 10, 1), bits(value, 18, 11)


def test_round_robin():
    model = fresh_model()
    keep_elements(model, 0, range(8))
    class0_tree(model, hts.ROUND_ROBIN)
    pending_queue(model, 50)
    for queue in (10, 11, 12):
        for index in range(2):
            create(model, 100 + 10 * (queue - 10) + index, 5, queue)
    assert model.core_irq == 1
    picked = []
    for element in range(6):
        assert model.core_irq == 1 << element, hex(model.core_irq)
        picked.append(fetch(model, element)[0])
        assert model.n_pointer[0] == [0, 1, 2][element % 3] and model.n_credit[0] == 1
    assert picked == [100, 110, 120, 101, 111, 121]
    assert model.core_irq == 0


def test_weighted():
    model = fresh_model()
    keep_elements(model, 0, [0])
    class0_tree(model, hts.WEIGHTED, weights=(2, 0, 3))
    pending_queue(model, 50)
    for queue in (10, 11, 12):
        for index in range(4):
            create(model, 100 + 10 * (queue - 10) + index, 5, queue)
    slots = []
    credits = []
    for _ in range(8):
        task, _prio = fetch(model, 0)
        slots.append((task - 100) // 10)
        credits.append(model.n_credit[0])
        write_ok(model, hts.WAIT, wait_data(0, 50))
    assert slots == [0, 0, 1, 2, 2, 2, 0, 0], slots
    assert credits == [1, 2, 1, 1, 2, 3, 1, 2], credits



def test_weighted_ineligible_pointer():
    model = fresh_model()
    keep_elements(model, 0, [0])
    class0_tree(model, hts.WEIGHTED, weights=(2, 0, 3))
    pending_queue(model, 50)
    for queue in (10, 11, 12):
        for index in range(4):
            create(model, 100 + 10 * (queue - 10) + index, 5, queue)
    for _ in range(4):
        fetch(model, 0)
        write_ok(model, hts.WAIT, wait_data(0, 50))

    # Move a pointer off a slot that turns empty
    assert model.n_pointer[0] == 2 and model.n_credit[0] == 1
    for task in (121, 122, 123):
        write_ok(model, hts.DELETE, task)
    assert fetch(model, 0)[0] == 102
    assert model.n_pointer[0] == 0 and model.n_credit[0] == 1


def test_fixed_priority_dr7():
    model = fresh_model()
    keep_elements(model, 0, [0])
    set_node(model, 0, [(0, 1), (0, 2)])
    set_node(model, 1, [(1, 20), (1, 21)])
    set_node(model, 2, [(1, 22)])
    write_ok(model, hts.NODE_LINK, node_link_data(0, root=True, cls=0))
    write_ok(model, hts.NODE_LINK, node_link_data(1, 0, 0))
    write_ok(model, hts.NODE_LINK, node_link_data(2, 0, 1))
    ready_queue(model, 20, 1, 0)
    ready_queue(model, 21, 1, 1)
    ready_queue(model, 22, 2, 0)
    create(model, 7, 4, 22)
    assert model.walk(0) == (22, [(0, 1), (2, 0)])
    assert model.core_irq == 1
    assert fetch(model, 0) == (7, 4)

    # Count a slot only for its linked child
    create(model, 8, 6, 22)
    write_ok(model, hts.QUEUE, queue_data(20, hts.READY_KIND, 2, 3))
    create(model, 9, 9, 20)
    assert model.walk(0)[0] == 22
    assert write_node_link_error(model, node_link_data(2, 0, 1)) == 3


def write_node_link_error(model, data):
    write_ok(model, hts.NODE_LINK, data)
    return bits(read_ok(model, hts.ERROR), 4, 1)


def test_dispatch_dr8():
    model = fresh_model()
    keep_elements(model, 0, [0, 1])
    class0_tree(model, hts.FIXED)
    pending_queue(model, 50)
    pending_queue(model, 51)
    create(model, 1, 5, 10)
    assert fetch(model, 0) == (1, 5)
    create(model, 2, 3, 10)
    assert model.core_irq == 0b10
    assert fetch(model, 1) == (2, 3)
    assert model.core_irq == 0

    create(model, 11, 9, 10, pending=50)
    create(model, 12, 8, 10, pending=51)
    write_ok(model, hts.SIGNAL, 50)
    assert model.core_irq == 0b10
    element = read_ok(model, hts.ELEMENT_BASE + 1)
    assert bits(element, 19, 19) == 1 and bits(element, 27, 20) == 9 and bits(element, 18, 11) == 3
    write_ok(model, hts.SIGNAL, 51)
    assert model.core_irq == 0b10
    assert fetch(model, 1) == (11, 9)
    assert model.core_irq == 0b01
    assert bits(read_ok(model, hts.ELEMENT_BASE + 0), 27, 20) == 8
    assert list_of(model, 10) == [12, 2]
    assert fetch(model, 0) == (12, 8)
    assert model.core_irq == 0
    assert list_of(model, 10) == [1, 2]


def test_fetch_without_promise_and_class():
    model = fresh_model()
    keep_elements(model, 0, [0, 1])
    class0_tree(model, hts.FIXED)
    assert read_ok(model, hts.FETCH_BASE + 0) == 0
    create(model, 1, 5, 10)
    assert model.core_irq == 1
    write_ok(model, hts.CLASS, class_data(0, 2))
    assert model.core_irq == 0b10
    assert bits(read_ok(model, hts.ELEMENT_BASE + 0), 29, 28) == 2
    write_ok(model, hts.SUSPEND, 1)
    assert fetch(model, 1) is None
    assert model.core_irq == 0


def test_wait_signal_priority_delete():
    model = fresh_model()
    keep_elements(model, 0, [0])
    class0_tree(model, hts.FIXED)
    pending_queue(model, 50)
    create(model, 30, 4, 10, pending=50)
    create(model, 31, 6, 11)
    assert fetch(model, 0) == (31, 6)
    write_ok(model, hts.WAIT, wait_data(0, 50))
    write_ok(model, hts.SIGNAL, 50)
    assert list_of(model, 50) == [30]
    assert fetch(model, 0) == (31, 6)
    write_ok(model, hts.PRIORITY, priority_data(0, 2))
    entry = read_ok(model, hts.TASK_BASE + 31)
    assert bits(entry, 2, 0) == hts.RUNNING and bits(entry, 10, 3) == 2 and bits(entry, 18, 11) == 0
    write_ok(model, hts.DELETE, 31)
    element = read_ok(model, hts.ELEMENT_BASE + 0)
    assert bits(element, 0, 0) == 0
    assert read_ok(model, hts.TASK_BASE + 31) & 7 == hts.FREE


def test_errors():
    model = fresh_model()
    ready_queue(model, 1)
    pending_queue(model, 2)
    create(model, 5, 1, 1)
    cases = [
        (hts.CREATE, create_data(5, 1, 1), 1),
        (hts.CREATE, create_data(6, 1, 2), 2),
        (hts.CREATE, create_data(6, 1, 9), 2),
        (hts.CREATE, create_data(6, 1, 1, pending=1), 2),
        (hts.SUSPEND, 6, 1),
        (hts.RESUME, 5, 1),
        (hts.DELETE, 6, 1),
        (hts.QUEUE, queue_data(1, hts.PENDING_KIND), 3),
        (hts.WAIT, wait_data(3, 2), 4),
        (hts.SIGNAL, 1, 2),
        (hts.SIGNAL, 77, 2),
        (hts.PRIORITY, priority_data(4, 9), 4),
    ]
    for addr, data, code in cases:
        write_ok(model, addr, data)
        error = read_ok(model, hts.ERROR)
        assert bits(error, 0, 0) == 1 and bits(error, 4, 1) == code, (hex(addr), hex(error))
        assert bits(error, 10, 5) == addr & 0x3F and bits(error, 31, 16) == 1
        assert bits(error, 63, 32) == data & 0xFFFFFFFF
    assert read_ok(model, hts.ERROR) == 0

    write_ok(model, hts.RESUME, 5)
    write_ok(model, hts.SIGNAL, 1)
    error = read_ok(model, hts.ERROR)
    assert bits(error, 4, 1) == 1 and bits(error, 10, 5) == 2 and bits(error, 31, 16) == 2

    model.err_count = 0xFFFD
    for _ in range(4):
        write_ok(model, hts.DELETE, 6)
    assert bits(read_ok(model, hts.ERROR), 31, 16) == 0xFFFF


def test_port_status():
    model = fresh_model()
    assert model.read(hts.ID) == (hts.OK, 0x48545331 | 4 << 32 | 8 << 36 | 8 << 40)
    assert model.read(hts.PWR_STATUS) == (hts.OK, 0x11)
    assert model.read(0x006) == (hts.ERR, 0)
    assert model.read(hts.CREATE) == (hts.ERR, 0)
    assert model.write(hts.ERROR, 0) == hts.ERR
    assert model.write(hts.TASK_BASE + 3, 0) == hts.ERR
    assert model.write(hts.ID, 0) == hts.ERR
    assert model.write(hts.IRQ_INFLIGHT, 0) == hts.ERR
    assert model.read(0x340) == (hts.ERR, 0)
    assert model.read(0x800) == (hts.ERR, 0)
    assert model.read(hts.SCHED_STATUS) == (hts.OK, 0x100)


def test_interrupt_lines_and_power_dr5():
    model = fresh_model()
    keep_elements(model, 0, range(32))
    write_ok(model, hts.IRQ_ENABLE, 1 << 9 | 1 << 3)
    write_ok(model, hts.IRQ_CTRL, 1)

    def rebuild():
        class0_tree(model, hts.FIXED)
        pending_queue(model, 40)
        create(model, 70, 12, 10, pending=40)
        write_ok(model, hts.BIND, bind_data(9, 40))

    rebuild()
    model.pulse_line(3)
    assert model.irq_pending == 0 and model.irq_inflight == 0
    model.pulse_line(9)
    assert list_of(model, 10) == [70] and model.core_irq == 1
    assert read_ok(model, hts.BINDING_BASE + 9) == 40 | 1 << 8
    model.pulse_line(12)
    assert model.read(hts.IRQ_PENDING) == (hts.OK, 1 << 12)
    write_ok(model, hts.IRQ_PENDING, 1 << 12)
    assert model.read(hts.IRQ_PENDING) == (hts.OK, 0)

    # Rebuild after power-off and enable conversion
    model.sched_reset()
    rebuild()
    model.isolate(1, power=True)
    assert model.read(hts.PWR_STATUS) == (hts.OK, 0b10110)
    assert model.read(hts.QUEUE_BASE + 10) == (hts.OFF, 0)
    assert model.write(hts.SIGNAL, 40) == hts.OFF
    assert model.read(hts.IRQ_CTRL) == (hts.OK, 0)
    model.pulse_line(9)
    assert model.pwr_wake_req == 1
    model.isolate(0, power=True)
    assert model.read(hts.IRQ_PENDING) == (hts.OK, 1 << 9)
    assert model.defined_bits(hts.NODE_BASE) == 0
    rebuild()
    assert model.core_irq == 0
    write_ok(model, hts.IRQ_CTRL, 1)
    assert model.read(hts.IRQ_PENDING) == (hts.OK, 0)
    assert list_of(model, 40) == [] and list_of(model, 10) == [70]
    assert model.core_irq == 1


def test_resets():
    model = fresh_model()
    write_ok(model, hts.IRQ_ENABLE, 0xF0)
    write_ok(model, hts.IRQ_CTRL, 1)
    ready_queue(model, 1)
    create(model, 4, 3, 1)
    write_ok(model, hts.BIND, bind_data(2, 1))
    model.sched_reset()
    assert read_ok(model, hts.QUEUE_BASE + 1) == 0
    assert read_ok(model, hts.TASK_BASE + 4) == 0
    assert read_ok(model, hts.BINDING_BASE + 2) == 0
    assert model.read(hts.IRQ_ENABLE) == (hts.OK, 0xF0)
    assert model.read(hts.IRQ_CTRL) == (hts.OK, 0)
    assert read_ok(model, hts.NODE_BASE + PARKING) == node_payload([])[0]
    model.reg_reset()
    assert model.read(hts.IRQ_ENABLE) == (hts.OK, 0)


def test_fetch_requeue_ambiguity():
    model = fresh_model()
    keep_elements(model, 0, [0, 1])
    class0_tree(model, hts.FIXED)
    create(model, 1, 3, 10)
    assert fetch(model, 0) == (1, 3)
    create(model, 2, 2, 10)
    assert fetch(model, 1) == (2, 2)
    create(model, 3, 9, 11)
    create(model, 4, 6, 11)
    assert model.core_irq == 0b10

    # Promise 6 to e0 between pop and requeue
    assert fetch(model, 1) == (3, 9)
    assert model.ambiguous
    assert model.core_irq == 0
    assert model.walk(0)[0] == 10

    # Fetch without a requeue
    write_ok(model, hts.DELETE, 1)
    assert model.core_irq == 0b01
    assert fetch(model, 0) == (2, 2)
    assert not model.ambiguous


def test_node_link_behind_insert_lf2():
    model = fresh_model()
    write_ok(model, hts.CLASS, class_data(16, 2))
    set_node(model, 20, [(0, 21)])
    set_node(model, 21, [(1, 140)])
    write_ok(model, hts.NODE_LINK, node_link_data(20, root=True, cls=2))
    ready_queue(model, 140, 21, 0)
    assert read_ok(model, hts.ERROR) == 0

    # The insert comes first in command order, so node 21 is eligible and the link fails
    link = node_link_data(21, 20, 0)
    create(model, 720, 60, 140)
    write_ok(model, hts.NODE_LINK, link)
    assert read_ok(model, hts.ERROR) == link << 32 | 1 << 16 | 0x05 << 5 | 3 << 1 | 1
    assert model.core_irq == 0

    write_ok(model, hts.DELETE, 720)
    write_ok(model, hts.NODE_LINK, link)
    create(model, 721, 70, 140)
    assert model.core_irq == 1 << 16
    assert fetch(model, 16) == (721, 70)
    assert read_ok(model, hts.ERROR) == 0


def test_error_saturation_by_commands():
    model = fresh_model()
    write_ok(model, hts.SUSPEND, 777)
    for index in range(1, 65537):
        write_ok(model, hts.PRIORITY, priority_data(31, index & 0xFF))
    assert read_ok(model, hts.ERROR) == 777 << 32 | 0xFFFF << 16 | 0x01 << 5 | 1 << 1 | 1
    assert read_ok(model, hts.ERROR) == 0
    write_ok(model, hts.PRIORITY, priority_data(30, 9))
    write_ok(model, hts.SUSPEND, 777)
    assert read_ok(model, hts.ERROR) == 0x091E << 32 | 2 << 16 | 0x09 << 5 | 4 << 1 | 1


def test_cache_fill_and_tail_slots():
    model = fresh_model()

    # A walk from the head after the head's removal fills the way, and later inserts land among its entries
    ready_queue(model, 120, 124, 0)
    for index in range(8):
        create(model, 901 + index, 200 - 20 * index, 120)
    write_ok(model, hts.SUSPEND, 901)
    create(model, 909, 50, 120)
    op = model.list_ops[0]
    assert op.hops == 7 and op.cached == 0
    create(model, 910, 150, 120)
    assert model.list_ops[0].position == 2 and model.list_ops[0].cached == 3
    create(model, 911, 130, 120)
    create(model, 912, 170, 120)
    write_ok(model, hts.RESUME, 901)
    assert list_of(model, 120) == [901, 902, 912, 903, 910, 904, 911, 905, 906, 907, 908, 909]

    # Head inserts take two slots, tail inserts behind n tasks n - 2 with the cache and n + 2 without
    ready_queue(model, 122, 124, 1)
    create(model, 940, 5, 122)
    head = []
    for index in range(8):
        create(model, 941 + index, 10 + 10 * index, 122)
        head.append(model.list_ops[0].bank_slots_cached)
    assert head == [2] * 8
    ready_queue(model, 121, 124, 2)
    for index in range(16):
        create(model, 950 + index, 250 - 10 * index, 121)
    cached = []
    uncached = []
    for index in range(8):
        create(model, 966 + index, 90 - 10 * index, 121)
        cached.append(model.list_ops[0].bank_slots_cached)
        uncached.append(model.list_ops[0].bank_slots)
    assert cached == [16 + index - 2 for index in range(8)]
    assert uncached == [16 + index + 2 for index in range(8)]
    assert sum(cached) - sum(head) == 124 and sum(uncached) - sum(head) == 156


def decode_vector(line):
    word = int(line, 16)
    return (bits(word, 209, 206), bits(word, 205, 194), bits(word, 193, 130),
            bits(word, 129, 66), bits(word, 65, 2), bits(word, 1, 0))


def replay(path, seed, odds):
    """Play a vector file against a model whose dispatch runs at random points."""
    model = HtsModel()
    model.dispatch_odds = (random.Random(seed), odds)
    model.tracking = False
    with open(path) as handle:
        lines = handle.read().split()
    for number, line in enumerate(lines):
        op, addr, data, expect, check, status = decode_vector(line)
        where = f"{os.path.basename(path)} vector {number}"
        if op == 0:
            return number
        if op == 1:
            assert model.write(addr, data) == status, where
        elif op == 2:
            got_status, got = model.read(addr)
            assert got_status == status and got & check == expect & check, \
                f"{where}: read {addr:#x} gave {got_status} {got:#x}, expected {status} {expect:#x}"
        elif op == 3:
            model.settle()
        elif op == 4:
            assert model.core_irq == expect & 0xFFFFFFFF, f"{where}: core_irq {model.core_irq:#x}"
        elif op == 5:
            model.pulse_line(bits(data, 5, 0))
        elif op == 6:
            model.isolate(bits(data, 0, 0), bool(bits(data, 1, 1)))
        elif op == 7:
            model.sched_reset()
        elif op == 8:
            model.reg_reset()
        elif op != 9:
            raise AssertionError(f"{where}: unknown op {op}")
    raise AssertionError(f"{path}: no end vector")


def test_vectors_replay():
    cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    names = sorted(name for name in os.listdir(cases) if name.endswith(".hex"))
    assert names, f"no vectors in {cases}"
    for name in names:
        for seed, odds in ((1, 1.0), (2, 0.5), (3, 0.1), (4, 0.0)):
            count = replay(os.path.join(cases, name), seed, odds)
        print(f"  {name}: {count} vectors agree with dispatch at random points")


TESTS = [
    test_order_and_hops,
    test_dr1_back_to_back_creates,
    test_signal_meets_insert,
    test_bank_slots_and_cache,
    test_round_robin,
    test_weighted,
    test_weighted_ineligible_pointer,
    test_fixed_priority_dr7,
    test_dispatch_dr8,
    test_fetch_without_promise_and_class,
    test_wait_signal_priority_delete,
    test_errors,
    test_port_status,
    test_interrupt_lines_and_power_dr5,
    test_resets,
    test_fetch_requeue_ambiguity,
    test_node_link_behind_insert_lf2,
    test_error_saturation_by_commands,
    test_cache_fill_and_tail_slots,
    test_vectors_replay,
]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            line = error.__traceback__.tb_next.tb_lineno if error.__traceback__.tb_next else 0
            print(f"FAIL {test.__name__} at line {line}: {error}")
    print(f"{len(TESTS) - failed} of {len(TESTS)} model tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
