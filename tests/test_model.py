"""Tests of the reference model against the interface rules."""

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import sfg_model as sfg  # noqa: E402


def line(bank, set_index, tag):
    return sfg.join_address(bank, set_index, tag)


def only(responses):
    assert len(responses) == 1
    return responses[0]


def fill_set(model, bank, set_index, tee=1, first_tag=0x100, op=sfg.RD_SHARED):
    for way in range(sfg.WAYS):
        response = only(model.request(op, tee, way, line(bank, set_index, first_tag + way)))
        assert response.verdict == sfg.GRANT_ALLOC
        assert response.victim_valid == 0
    return [line(bank, set_index, first_tag + way) for way in range(sfg.WAYS)]


def drain_commands(model):
    """Send and complete every command, letting a stalled walker go on."""
    commands = []
    while model.commands:
        command = model.send_command()
        commands.append(command)
        model.complete(command.tid)
        if not model.auto_walk:
            model.walk()
    return commands


# Outcome table
def test_allocate_then_hit_by_owner():
    model = sfg.SfgModel()
    x = line(2, 17, 0xABC)
    first = only(model.request(sfg.RD_SHARED, 3, 7, x))
    assert (first.verdict, first.owner, first.qid) == (sfg.GRANT_ALLOC, 3, 7)
    assert model.line(x).state == sfg.S
    again = only(model.request(sfg.RD_SHARED, 3, 8, x))
    assert (again.verdict, again.owner) == (sfg.GRANT_HIT, 3)
    assert model.line(x).state == sfg.S
    own = only(model.request(sfg.RD_OWN, 3, 9, x))
    assert own.verdict == sfg.GRANT_HIT
    assert model.line(x).state == sfg.M
    gone = only(model.request(sfg.EVICT, 3, 10, x))
    assert gone.verdict == sfg.GRANT_HIT
    assert model.line(x) is None
    missed = only(model.request(sfg.EVICT, 3, 11, x))
    assert (missed.verdict, missed.owner) == (sfg.FILTERED, 0)


def test_read_own_allocates_modified():
    model = sfg.SfgModel()
    x = line(0, 0, 1)
    assert only(model.request(sfg.RD_OWN, 4, 1, x)).verdict == sfg.GRANT_ALLOC
    assert model.line(x).state == sfg.M
    assert model.line(x).owner == 4


def test_ownership_rejection_is_logged():
    model = sfg.SfgModel()
    x = line(1, 200, 0x3_FFFF_FFFF)
    model.request(sfg.RD_OWN, 5, 1, x)
    for op in sfg.DEVICE_OPS:
        response = only(model.request(op, 6, 2, x))
        assert (response.verdict, response.owner) == (sfg.REJECT, 5)
    assert model.line(x).state == sfg.M
    assert [(r.code, r.tee, r.addr) for r in model.log] == [(sfg.LOG_OWNER, 6, x)] * 3


def test_undefined_opcodes_answer_error():
    model = sfg.SfgModel()
    undefined = [op for op in range(16) if op not in sfg.DEVICE_OPS + sfg.SNOOP_OPS]
    for op in undefined:
        response = only(model.request(op, 9, op, line(3, 3, op)))
        assert (response.verdict, response.owner) == (sfg.ERROR, 0)
    assert len(model.log) == sfg.LOG_DEPTH
    assert model.log_lost == len(undefined) - sfg.LOG_DEPTH
    assert all(record.code == sfg.LOG_OPCODE and record.tee == 9 for record in model.log)


@pytest.mark.parametrize("state_op, state", [
    ((sfg.RD_SHARED,), sfg.S),
    ((sfg.RD_OWN, sfg.SNP_CUR), sfg.E),
    ((sfg.RD_OWN,), sfg.M),
])
@pytest.mark.parametrize("snoop, after", [
    (sfg.SNP_DATA, {sfg.S: sfg.S, sfg.E: sfg.S, sfg.M: sfg.S}),
    (sfg.SNP_CUR, {sfg.S: sfg.S, sfg.E: sfg.E, sfg.M: sfg.E}),
    (sfg.SNP_INV, {sfg.S: sfg.I, sfg.E: sfg.I, sfg.M: sfg.I}),
])
def test_snoop_on_every_state(state_op, state, snoop, after):
    model = sfg.SfgModel()
    x = line(1, 5, 0x77)
    for qid, op in enumerate(state_op):
        model.request(op, 2, qid, x)
    assert model.line(x).state == state
    response = only(model.request(snoop, 0, 50, x))
    assert (response.verdict, response.owner, response.victim_state) == (sfg.SNOOP_HIT, 2, state)
    assert response.victim_valid == 0 and response.victim_addr == 0
    found = model.line(x)
    assert (found.state if found else sfg.I) == after[state]


@pytest.mark.parametrize("snoop", sfg.SNOOP_OPS)
def test_snoop_miss_is_filtered(snoop):
    model = sfg.SfgModel()
    response = only(model.request(snoop, 0, 1, line(0, 9, 9)))
    assert (response.verdict, response.owner, response.victim_state) == (sfg.FILTERED, 0, 0)


# Allocation and eviction
def test_lowest_invalid_way_first():
    model = sfg.SfgModel()
    lines = fill_set(model, 0, 4)
    model.request(sfg.EVICT, 1, 99, lines[7])
    model.request(sfg.EVICT, 1, 99, lines[3])
    x = line(0, 4, 0x999)
    assert only(model.request(sfg.RD_SHARED, 1, 100, x)).verdict == sfg.GRANT_ALLOC
    assert model.find_way(x) == 3


def test_full_set_evicts_the_chosen_way():
    model = sfg.SfgModel(choose_victim=lambda bank, set_index, ways: 5)
    lines = fill_set(model, 3, 250, tee=6, op=sfg.RD_OWN)
    x = line(3, 250, 0x555)
    response = only(model.request(sfg.RD_SHARED, 2, 12, x))
    assert response.verdict == sfg.GRANT_ALLOC
    assert (response.victim_valid, response.victim_state, response.victim_addr) == (1, sfg.M, lines[5])
    command = model.send_command()
    assert (command.op, command.tee, command.addr) == (sfg.CMD_EVICT, 6, lines[5])
    assert model.find_way(x) == 5


def test_allocation_without_tracker_entry_retries():
    model = sfg.SfgModel(tracker_depth=2)
    fill_set(model, 0, 0)
    for tag in (0x900, 0x901):
        assert only(model.request(sfg.RD_SHARED, 1, 1, line(0, 0, tag))).victim_valid == 1
    before = [(e.tag, e.state) for e in model.directory[0][0]]
    response = only(model.request(sfg.RD_SHARED, 1, 2, line(0, 0, 0x902)))
    assert (response.verdict, response.owner) == (sfg.RETRY, 0)
    assert [(e.tag, e.state) for e in model.directory[0][0]] == before


# Pending lines, wait slot and completions
def evicted_line(model, bank=1, set_index=8, tee=4):
    model.choose_victim = lambda b, s, ways: 0
    lines = fill_set(model, bank, set_index, tee=tee)
    response = only(model.request(sfg.RD_SHARED, tee, 40, line(bank, set_index, 0xF00)))
    assert response.victim_addr == lines[0]
    return lines[0], model.send_command()


def test_snoop_of_pending_line_is_answered_at_once():
    model = sfg.SfgModel()
    victim, command = evicted_line(model)
    for snoop in sfg.SNOOP_OPS:
        response = only(model.request(snoop, 0, 1, victim))
        assert (response.verdict, response.owner, response.victim_state) == (sfg.SNOOP_HIT, 4, 0)


def test_wait_slot_then_retry_then_replay():
    model = sfg.SfgModel()
    victim, command = evicted_line(model)
    assert model.request(sfg.RD_OWN, 4, 60, victim) == []
    other = line(1, 8, 0xF01)
    assert only(model.request(sfg.RD_SHARED, 4, 61, victim)).verdict == sfg.RETRY
    snoop = only(model.request(sfg.SNP_INV, 0, 62, victim))
    assert snoop.verdict == sfg.SNOOP_HIT
    released = model.complete(command.tid)
    response = only(released)
    assert (response.qid, response.verdict) == (60, sfg.GRANT_ALLOC)
    assert response.victim_valid == 1
    assert model.line(victim).state == sfg.M
    assert model.find_way(other) is None


def test_completion_errors_are_logged_and_entry_retired():
    model = sfg.SfgModel()
    victim, command = evicted_line(model)
    model.complete(command.tid, status=0, tee=command.tee ^ 1, addr_low=command.addr & 0x1F)
    assert model.tracker[command.tid] is None
    record = model.log[-1]
    assert (record.code, record.tee, record.addr) == (sfg.LOG_CMP_MISMATCH, command.tee ^ 1, victim)


def test_bad_status_and_mismatch_logs_mismatch_only():
    model = sfg.SfgModel()
    _, command = evicted_line(model)
    model.complete(command.tid, status=2, tee=command.tee, addr_low=(command.addr + 1) & 0x1F)
    assert [r.code for r in model.log] == [sfg.LOG_CMP_MISMATCH]


def test_bad_status_is_logged():
    model = sfg.SfgModel()
    victim, command = evicted_line(model)
    model.complete(command.tid, status=3)
    assert [(r.code, r.addr) for r in model.log] == [(sfg.LOG_CMP_STATUS, victim)]


@pytest.mark.parametrize("tid", [0, 23, 24, 31])
def test_completion_for_no_sent_command(tid):
    model = sfg.SfgModel()
    model.complete(tid, tee=7)
    assert [(r.code, r.tee, r.addr) for r in model.log] == [(sfg.LOG_CMP_IDLE, 7, tid)]


def test_completion_before_command_sent_changes_nothing():
    model = sfg.SfgModel()
    model.choose_victim = lambda b, s, ways: 0
    lines = fill_set(model, 0, 1)
    model.request(sfg.RD_SHARED, 1, 3, line(0, 1, 0xEEE))
    tid = model.commands[0].tid
    model.complete(tid, tee=1, addr_low=lines[0] & 0x1F)
    assert model.tracker[tid] is not None
    assert model.log[-1].code == sfg.LOG_CMP_IDLE
    assert only(model.request(sfg.SNP_DATA, 0, 4, lines[0])).verdict == sfg.SNOOP_HIT


def test_index_reused_only_after_completion():
    model = sfg.SfgModel(choose_victim=lambda b, s, ways: 0)
    fill_set(model, 2, 2)
    seen = set()
    for tag in range(0x500, 0x500 + 5):
        model.request(sfg.RD_SHARED, 1, 1, line(2, 2, tag))
        command = model.send_command()
        assert command.tid not in seen
        seen.add(command.tid)


# Error log
def test_log_keeps_oldest_and_counts_losses():
    model = sfg.SfgModel()
    for index in range(300):
        model.add_log(sfg.LOG_OWNER, index & 0xF, index)
    status, held = model.ring_access(0, sfg.REG_LOG_STATUS)
    assert (status, held) == (sfg.RING_DONE, 8 | 255 << 8)
    _, low = model.ring_access(0, sfg.REG_LOG_RECORD_LOW)
    assert low == 0
    model.ring_access(1, sfg.REG_LOG_POP)
    _, low = model.ring_access(0, sfg.REG_LOG_RECORD_LOW)
    _, high = model.ring_access(0, sfg.REG_LOG_RECORD_HIGH)
    assert low == 1 and high == (1 << 16) | (sfg.LOG_OWNER << 24)


def test_empty_log_reads_zero():
    model = sfg.SfgModel()
    assert model.ring_access(0, sfg.REG_LOG_RECORD_LOW) == (sfg.RING_DONE, 0)
    assert model.ring_access(0, sfg.REG_LOG_RECORD_HIGH) == (sfg.RING_DONE, 0)
    assert model.ring_access(1, sfg.REG_LOG_POP) == (sfg.RING_DONE, 0)


def test_log_record_fields():
    record = sfg.LogRecord(sfg.LOG_CMP_STATUS, 0xA, 0x2ABC_1234_5678)
    assert record.low_word() == 0x1234_5678
    assert record.high_word() == 0x2ABC | 0xA << 16 | 5 << 24


# Registers
@pytest.mark.parametrize("address, write, status", [
    (sfg.REG_ID, 0, sfg.RING_DONE), (sfg.REG_ID, 1, sfg.RING_BAD_REGISTER),
    (sfg.REG_STATUS, 1, sfg.RING_BAD_REGISTER), (sfg.REG_LOG_STATUS, 1, sfg.RING_BAD_REGISTER),
    (sfg.REG_LOG_RECORD_LOW, 1, sfg.RING_BAD_REGISTER), (sfg.REG_LOG_POP, 0, sfg.RING_BAD_REGISTER),
    (0x03, 0, sfg.RING_BAD_REGISTER), (0x24, 1, sfg.RING_BAD_REGISTER), (0xFF, 0, sfg.RING_BAD_REGISTER),
    (sfg.REG_RETRY_COUNT, 1, sfg.RING_DONE), (0x1F, 1, sfg.RING_DONE),
])
def test_register_access_rules(address, write, status):
    model = sfg.SfgModel()
    assert model.ring_access(write, address, 0xFFFF_FFFF)[0] == status


def test_registers_read_back():
    model = sfg.SfgModel()
    assert model.ring_access(0, sfg.REG_ID) == (0, sfg.ID_VALUE)
    assert model.ring_access(0, sfg.REG_STATUS) == (0, 1)
    model.ring_access(1, sfg.REG_TEE_STATE + 9, 0xFFFF_FFFE)
    assert model.ring_access(0, sfg.REG_TEE_STATE + 9) == (0, sfg.RUN)
    assert model.ring_access(2, sfg.REG_ID) == (sfg.RING_BAD_COMMAND, 0)
    model.assert_core_reset()
    assert model.ring_access(0, sfg.REG_ID) == (sfg.RING_CORE_RESET, 0)
    model.release_core_reset()
    assert model.ring_access(0, sfg.REG_TEE_STATE + 9) == (0, sfg.UNLOCKED)


# Lock flush
def populate(model, rng, tees=(1, 2, 3), count=600):
    for qid in range(count):
        tee = rng.choice(tees)
        addr = line(rng.randrange(4), rng.randrange(8), rng.randrange(40))
        model.request(rng.choice((sfg.RD_SHARED, sfg.RD_OWN)), tee, qid, addr)
    while model.commands:
        model.complete(model.send_command().tid)


def test_flush_order_and_no_line_left():
    model = sfg.SfgModel()
    populate(model, random.Random(1))
    owned = model.lines_of(2)
    assert owned
    model.ring_access(1, sfg.REG_TEE_STATE + 2, sfg.LOCKED)
    flushes = drain_commands(model)
    assert all(c.op == sfg.CMD_FLUSH and c.tee == 2 for c in flushes)
    order = [(sfg.split_address(c.addr)[1], sfg.split_address(c.addr)[0]) for c in flushes]
    assert order == sorted(order)
    assert sorted(c.addr for c in flushes) == sorted(owned)
    assert model.lines_of(2) == []


def test_only_lock_or_run_exit_starts_a_flush():
    model = sfg.SfgModel()
    model.request(sfg.RD_SHARED, 1, 0, line(0, 0, 1))
    for new in (sfg.TEE_ERROR, sfg.UNLOCKED, sfg.RUN, sfg.RUN):
        model.ring_access(1, sfg.REG_TEE_STATE + 1, new)
        assert not model.commands
    model.ring_access(1, sfg.REG_TEE_STATE + 1, sfg.TEE_ERROR)
    assert [c.op for c in drain_commands(model)] == [sfg.CMD_FLUSH]
    model.request(sfg.RD_SHARED, 1, 0, line(0, 0, 2))
    model.ring_access(1, sfg.REG_TEE_STATE + 1, sfg.LOCKED)
    assert len(drain_commands(model)) == 1
    model.request(sfg.RD_SHARED, 1, 0, line(0, 0, 3))
    model.ring_access(1, sfg.REG_TEE_STATE + 1, sfg.LOCKED)
    model.ring_access(1, sfg.REG_TEE_STATE + 1, sfg.UNLOCKED)
    assert not model.commands


@pytest.mark.parametrize("tee", range(sfg.TEES))
def test_flush_start_for_every_transition(tee):
    model = sfg.SfgModel(auto_walk=False)
    for old in range(4):
        for new in range(4):
            model.tee_state[tee] = old
            model.pending_mask = 0
            model.ring_access(1, sfg.REG_TEE_STATE + tee, new)
            starts = (new == sfg.LOCKED and old != sfg.LOCKED) or (old == sfg.RUN and new != sfg.RUN)
            assert model.pending_mask == (1 << tee if starts else 0), (old, new)
            assert model.tee_state == [new if t == tee else 0 for t in range(sfg.TEES)]


def test_tee_state_write_changes_one_entry():
    model = sfg.SfgModel(auto_walk=False)
    expected = [sfg.UNLOCKED] * sfg.TEES
    for tee in range(sfg.TEES):
        for _ in range(3):
            expected[tee] = (expected[tee] + 1) % 4
            model.ring_access(1, sfg.REG_TEE_STATE + tee, expected[tee])
            assert [model.ring_access(0, sfg.REG_TEE_STATE + t)[1] for t in range(sfg.TEES)] == expected


def test_park_queue_full_answers_retry_and_counts():
    model = sfg.SfgModel(auto_walk=False)
    model.ring_access(1, sfg.REG_TEE_STATE + 5, sfg.LOCKED)
    assert model.status_word() >> 16 == 1 << 5
    for qid in range(sfg.PARK_DEPTH):
        assert model.request(sfg.RD_SHARED, 5, qid, line(0, qid, 1)) == []
    for qid in range(3):
        assert only(model.request(sfg.RD_OWN, 5, 100 + qid, line(1, 1, 1))).verdict == sfg.RETRY
    snoop = only(model.request(sfg.SNP_DATA, 0, 200, line(0, 0, 1)))
    assert snoop.verdict == sfg.FILTERED
    other = only(model.request(sfg.RD_SHARED, 6, 201, line(2, 2, 2)))
    assert other.verdict == sfg.GRANT_ALLOC
    assert model.ring_access(0, sfg.REG_RETRY_COUNT) == (0, 3)
    replayed = model.walk()
    assert [r.qid for r in replayed] == list(range(sfg.PARK_DEPTH))
    assert model.ring_access(1, sfg.REG_RETRY_COUNT) == (0, 0)
    assert model.ring_access(0, sfg.REG_RETRY_COUNT) == (0, 0)


def test_two_tees_lock_during_one_walk():
    model = sfg.SfgModel(auto_walk=False)
    populate(model, random.Random(2), tees=(2, 5, 7))
    model.ring_access(1, sfg.REG_TEE_STATE + 5, sfg.LOCKED)
    model.walk(limit=300)
    assert model.status_word() & 0x3E == 0x2 | 5 << 2
    model.ring_access(1, sfg.REG_TEE_STATE + 2, sfg.LOCKED)
    model.ring_access(1, sfg.REG_TEE_STATE + 7, sfg.LOCKED)
    parked = model.request(sfg.RD_SHARED, 2, 900, line(0, 0, 0x3F))
    assert parked == []
    model.walk(limit=1)
    assert model.park
    model.walk()
    flushes = drain_commands(model)
    tees = [c.tee for c in flushes]
    assert tees == sorted(tees, key=[5, 2, 7].index)
    assert model.lines_of(5) == [] and model.lines_of(7) == []
    assert model.lines_of(2) == [line(0, 0, 0x3F)]
    assert not model.park and model.responses[-1].qid == 900


def test_run_exit_during_own_walk_walks_again():
    model = sfg.SfgModel(auto_walk=False)
    model.ring_access(1, sfg.REG_TEE_STATE + 3, sfg.RUN)
    model.request(sfg.RD_SHARED, 3, 0, line(0, 0, 1))
    model.ring_access(1, sfg.REG_TEE_STATE + 3, sfg.LOCKED)
    model.walk(limit=500)
    model.ring_access(1, sfg.REG_TEE_STATE + 3, sfg.RUN)
    model.ring_access(1, sfg.REG_TEE_STATE + 3, sfg.UNLOCKED)
    model.walk(limit=sfg.SETS * sfg.BANKS * sfg.WAYS)
    assert model.walker is not None and model.walker.tee == 3
    model.walk()
    assert model.walker is None and model.pending_mask == 0


def test_walk_waits_for_the_tees_waiting_request():
    model = sfg.SfgModel(auto_walk=False)
    victim, command = evicted_line(model, tee=4)
    model.request(sfg.RD_SHARED, 4, 70, victim)
    model.ring_access(1, sfg.REG_TEE_STATE + 4, sfg.LOCKED)
    model.walk()
    assert model.walker.set_index == 0 and not model.commands
    released = model.complete(command.tid)
    assert only(released).verdict == sfg.GRANT_ALLOC
    model.walk()
    assert model.lines_of(4) == []


def test_walker_waits_for_tracker_entries():
    model = sfg.SfgModel(tracker_depth=2, auto_walk=False)
    for set_index in range(4):
        model.request(sfg.RD_SHARED, 1, set_index, line(0, set_index, 1))
    model.ring_access(1, sfg.REG_TEE_STATE + 1, sfg.LOCKED)
    model.walk()
    assert len(model.commands) == 2 and model.walker is not None
    first = model.send_command()
    model.complete(first.tid)
    model.walk()
    assert len(model.commands) == 2


def test_random_traffic_with_walks_leaves_no_walked_lines():
    rng = random.Random(7)
    model = sfg.SfgModel()
    for step in range(4000):
        roll = rng.random()
        if roll < 0.01:
            tee = rng.randrange(1, 4)
            model.ring_access(1, sfg.REG_TEE_STATE + tee, rng.choice((sfg.LOCKED, sfg.RUN)))
        elif roll < 0.2 and model.commands:
            command = model.send_command()
            model.complete(command.tid)
        else:
            op = rng.choice(sfg.DEVICE_OPS + sfg.SNOOP_OPS)
            model.request(op, rng.randrange(1, 4), step, line(rng.randrange(4), rng.randrange(4), rng.randrange(30)))
        for entry in model.tracker:
            if entry is not None:
                assert model.find_way(entry.addr) is None
    while model.commands:
        model.complete(model.send_command().tid)
    assert all(entry is None for entry in model.tracker)


# Resets
def test_core_reset_clears_core_state():
    model = sfg.SfgModel()
    model.request(sfg.RD_SHARED, 1, 0, line(0, 0, 1))
    model.ring_access(1, sfg.REG_TEE_STATE + 1, sfg.RUN)
    model.add_log(sfg.LOG_OWNER, 1, 1)
    model.assert_core_reset()
    assert model.request(sfg.RD_SHARED, 1, 0, line(0, 0, 1)) == []
    model.release_core_reset()
    assert model.line(line(0, 0, 1)) is None
    assert model.tee_state == [sfg.UNLOCKED] * sfg.TEES
    assert not model.log


# Ring framing
def run_ring(node, frames, cycles=80):
    stream = []
    for frame in frames:
        stream += [(byte, 1) for byte in frame] + [(0, 0)] * 3
    stream += [(0, 0)] * cycles
    return [node.cycle(data, valid) for data, valid in stream]


def frames_out(trace):
    frames, current = [], []
    for data, valid in trace:
        if valid:
            current.append(data)
        elif current:
            frames.append(current)
            current = []
    return frames


def test_ring_forwards_other_nodes_one_cycle_late():
    node = sfg.RingNode(sfg.SfgModel())
    frame = [0x05, 0x01, 0x10, 1, 2, 3, 4, 5, 6]
    trace = run_ring(node, [frame])
    assert trace[0] == (0, 0)
    assert [data for data, _ in trace[1:1 + len(frame)]] == frame
    assert frames_out(trace) == [frame]


def test_ring_read_write_and_short_frames():
    model = sfg.SfgModel()
    node = sfg.RingNode(model)
    write = [0x01, 0x01, 0x12, 0x02, 0, 0, 0, 0xAA]
    read = [0x01, 0x00, 0x12, 0, 0, 0, 0]
    short = [0x01, 0x00, 0x00, 0, 0, 0]
    trace = run_ring(node, [write])
    trace += run_ring(node, [short])
    trace += run_ring(node, [read])
    assert frames_out(trace) == [[0, 0, 0x12, 0, 0, 0, 0], [0, 0, 0x12, 2, 0, 0, 0]]
    assert model.tee_state[2] == sfg.RUN


def test_ring_reset_keeps_a_handed_write():
    model = sfg.SfgModel()
    node = sfg.RingNode(model)
    for byte in [0x01, 0x01, 0x13, 0x01, 0, 0, 0]:
        node.cycle(byte, 1)
    node.reset()
    trace = run_ring(node, [])
    assert frames_out(trace) == []
    assert model.tee_state[3] == sfg.LOCKED


def test_tee_stays_held_while_it_has_parked_requests():
    model = sfg.SfgModel(auto_walk=False)
    model.request(sfg.RD_SHARED, 4, 0, line(0, 0, 1))
    model.ring_access(1, sfg.REG_TEE_STATE + 2, sfg.LOCKED)
    model.ring_access(1, sfg.REG_TEE_STATE + 4, sfg.LOCKED)
    assert model.request(sfg.RD_SHARED, 2, 1, line(1, 1, 1)) == []
    while model.walker is None or model.walker.tee == 2:
        model.walk(limit=1)
    assert model.walker.tee == 4
    assert model.request(sfg.RD_OWN, 2, 2, line(1, 1, 1)) == []
    assert [r.qid for r in model.park] == [1, 2]
    replayed = model.walk()
    assert [(r.qid, r.verdict) for r in replayed] == [(1, sfg.GRANT_ALLOC), (2, sfg.GRANT_HIT)]


def test_parked_evict_after_flush_is_filtered():
    model = sfg.SfgModel(auto_walk=False)
    x = line(0, 5, 1)
    assert only(model.request(sfg.RD_SHARED, 1, 1, x)).verdict == sfg.GRANT_ALLOC
    model.ring_access(1, sfg.REG_TEE_STATE + 1, sfg.LOCKED)
    assert model.request(sfg.EVICT, 1, 2, x) == []
    model.walk(limit=5 * sfg.BANKS * sfg.WAYS + 1)
    flush = model.send_command()
    assert (flush.op, flush.tee, flush.addr) == (sfg.CMD_FLUSH, 1, x)
    model.complete(flush.tid)
    granted = only(model.request(sfg.RD_SHARED, 0, 3, x))
    assert (granted.verdict, granted.owner) == (sfg.GRANT_ALLOC, 0)
    replayed = only(model.walk())
    assert (replayed.qid, replayed.verdict, replayed.owner) == (2, sfg.FILTERED, 0)
    assert model.line(x).owner == 0 and not model.log
    fresh = only(model.request(sfg.EVICT, 1, 4, x))
    assert (fresh.verdict, fresh.owner) == (sfg.REJECT, 0)
    assert [(r.code, r.tee, r.addr) for r in model.log] == [(sfg.LOG_OWNER, 1, x)]


def test_replayed_reads_of_another_tees_line_are_rejected():
    model = sfg.SfgModel(auto_walk=False)
    x = line(2, 9, 3)
    model.request(sfg.RD_OWN, 4, 1, x)
    model.ring_access(1, sfg.REG_TEE_STATE + 6, sfg.LOCKED)
    assert model.request(sfg.RD_SHARED, 6, 2, x) == []
    replayed = only(model.walk())
    assert (replayed.verdict, replayed.owner) == (sfg.REJECT, 4)
    assert [(r.code, r.tee) for r in model.log] == [(sfg.LOG_OWNER, 6)]


def test_ring_drops_a_frame_while_busy():
    model = sfg.SfgModel()
    node = sfg.RingNode(model, response_delay=6)
    first = [0x01, 0x01, 0x19, 0x03, 0, 0, 0]
    second = [0x01, 0x01, 0x1A, 0x03, 0, 0, 0]
    trace = [node.cycle(byte, 1) for byte in first]
    trace.append(node.cycle(0, 0))
    trace += [node.cycle(byte, 1) for byte in second]
    trace += [node.cycle(0, 0) for _ in range(40)]
    assert frames_out(trace) == [[0, 0, 0x19, 0, 0, 0, 0]]
    assert model.tee_state[9] == sfg.TEE_ERROR and model.tee_state[10] == sfg.UNLOCKED


# Issue order of one bank
HEAD_WAIT_BOUND = sfg.OLD_WAIT_LIMIT + sfg.NEW_STREAK_LIMIT + 1


def run_bank(bank, offers):
    """Offer one request (or None) per cycle and return the cycle in which each named one issued."""
    issued_at = {}
    for cycle, op in enumerate(offers):
        issued = bank.cycle(op)
        assert len(bank.queue) <= sfg.BANK_QUEUE_DEPTH
        if issued is not None and issued[0] != "write":
            issued_at[issued[1].name] = cycle
    return issued_at


def test_queued_request_is_not_held_by_a_flood():
    bank = sfg.BankIssue()
    offers = [sfg.BankOp(1, name="first"), sfg.BankOp(1, name="waiting")]
    offers += [sfg.BankOp(2 + index % 250, name=index) for index in range(2000)]
    issued_at = run_bank(bank, offers + [None] * 8)
    assert issued_at["first"] == 0
    assert issued_at["waiting"] <= 1 + HEAD_WAIT_BOUND
    assert len(issued_at) == len(offers)
    assert max(issued_at[index] - (index + 2) for index in range(2000)) <= sfg.BANK_QUEUE_DEPTH * HEAD_WAIT_BOUND


def test_lone_write_leaves_under_a_flood():
    bank = sfg.BankIssue()
    offers = [sfg.BankOp(7, writes=True, name="write")]
    offers += [sfg.BankOp(8 + index % 240, name=index) for index in range(6)]
    offers += [sfg.BankOp(7, name="same set")]
    offers += [sfg.BankOp(8 + index % 240, name=index) for index in range(6, 2000)]
    writes = []
    for cycle, op in enumerate(offers):
        issued = bank.cycle(op)
        if issued == ("write", 7):
            writes.append(cycle)
        elif issued is not None and issued[0] == "queued" and issued[1].name == "same set":
            same_set_at = cycle

    # The write enters the buffer at E5, four cycles after its issue
    assert len(writes) == 1 and writes[0] <= 4 + HEAD_WAIT_BOUND
    assert writes[0] < same_set_at <= writes[0] + HEAD_WAIT_BOUND


def test_old_work_waits_for_a_free_cycle_or_a_streak():
    rng = random.Random(5)
    bank = sfg.BankIssue()
    waits = []
    for cycle in range(20000):
        op = None
        if len(bank.queue) < 2 and rng.random() < 0.8:
            op = sfg.BankOp(rng.randrange(12), writes=rng.random() < 0.3, name=cycle)
        free = op is not None and not bank.busy(op.set_index) and all(
            queued.set_index != op.set_index for queued in bank.queue)
        force = len(bank.buffer) == sfg.WRITE_BUFFER_DEPTH and bank.stages[-1] is not None
        streak = bank.streak
        issued = bank.cycle(op)
        if free and not force and streak < sfg.NEW_STREAK_LIMIT:
            assert issued == ("new", op)
        if issued is not None and issued[0] != "write":
            waits.append(cycle - issued[1].name)
    assert max(waits) <= sfg.BANK_QUEUE_DEPTH * HEAD_WAIT_BOUND


def test_spread_traffic_issues_at_once():
    rng = random.Random(9)
    bank = sfg.BankIssue()
    recent = []
    for cycle in range(20000):
        op = None
        if rng.random() < 0.25 and sum(1 for c, _ in recent if c >= cycle - 4) < 2:
            used = {s for c, s in recent if c >= cycle - 8}
            op = sfg.BankOp(rng.choice([s for s in range(sfg.SETS) if s not in used]),
                            writes=rng.random() < 0.3, name=cycle)
            recent.append((cycle, op.set_index))
        issued = bank.cycle(op)
        if op is not None:
            assert issued == ("new", op), cycle
        recent = [(c, s) for c, s in recent if c >= cycle - 8]
