"""Transaction-level reference model of the Jaipur-SFG snoop filter guard."""

from collections import deque
from dataclasses import dataclass, field

BANKS = 4
SETS = 256
WAYS = 12
TEES = 16
TRACKER_DEPTH = 24
PARK_DEPTH = 8
BANK_QUEUE_DEPTH = 4
WRITE_BUFFER_DEPTH = 3
NEW_STREAK_LIMIT = 3
OLD_WAIT_LIMIT = 16
LOG_DEPTH = 8
NODE_ID = 0x01
FRAME_BYTES = 7

# Opcodes
RD_SHARED = 1
RD_OWN = 2
EVICT = 3
SNP_DATA = 9
SNP_INV = 10
SNP_CUR = 11
DEVICE_OPS = (RD_SHARED, RD_OWN, EVICT)
SNOOP_OPS = (SNP_DATA, SNP_INV, SNP_CUR)

# Verdicts
FILTERED = 0
SNOOP_HIT = 1
GRANT_HIT = 2
GRANT_ALLOC = 3
REJECT = 4
RETRY = 5
ERROR = 6

# Line states
I, S, E, M = 0, 1, 2, 3

# TEE interface states
UNLOCKED, LOCKED, RUN, TEE_ERROR = 0, 1, 2, 3

# Command opcodes
CMD_EVICT = 0
CMD_FLUSH = 1

# Error log codes
LOG_OWNER = 1
LOG_OPCODE = 2
LOG_CMP_MISMATCH = 3
LOG_CMP_IDLE = 4
LOG_CMP_STATUS = 5
LOG_PARITY = 6

# Ring status
RING_DONE = 0x00
RING_BAD_REGISTER = 0x01
RING_BAD_COMMAND = 0x02
RING_CORE_RESET = 0x03

# Register addresses
REG_ID = 0x00
REG_STATUS = 0x01
REG_RETRY_COUNT = 0x02
REG_TEE_STATE = 0x10
REG_LOG_STATUS = 0x20
REG_LOG_RECORD_LOW = 0x21
REG_LOG_RECORD_HIGH = 0x22
REG_LOG_POP = 0x23
ID_VALUE = 0x5346_4701

ADDR_MASK = (1 << 46) - 1


def split_address(addr):
    return addr & 3, (addr >> 2) & 0xFF, addr >> 10


def join_address(bank, set_index, tag):
    return (tag << 10) | (set_index << 2) | bank


@dataclass
class Entry:
    tag: int = 0
    state: int = I
    owner: int = 0


@dataclass
class Request:
    op: int
    tee: int
    qid: int
    addr: int
    replayed: bool = False


@dataclass
class Response:
    verdict: int
    owner: int
    qid: int
    victim_valid: int = 0
    victim_state: int = 0
    victim_addr: int = 0


@dataclass
class Command:
    op: int
    tid: int
    tee: int
    addr: int


@dataclass
class TrackerEntry:
    addr: int
    tee: int
    sent: bool = False


@dataclass
class LogRecord:
    code: int
    tee: int
    addr: int

    def low_word(self):
        return self.addr & 0xFFFF_FFFF

    def high_word(self):
        return ((self.addr >> 32) & 0x3FFF) | (self.tee << 16) | (self.code << 24)


class Lfsr:
    """Victim choice used when the caller gives none: a 16-bit Galois LFSR per bank."""

    def __init__(self, seed=0xACE1):
        self.value = seed

    def next_way(self, valid_ways):
        bit = self.value & 1
        self.value >>= 1
        if bit:
            self.value ^= 0xB400
        return valid_ways[self.value % len(valid_ways)]


@dataclass
class Walker:
    tee: int
    set_index: int = 0
    bank: int = 0
    way: int = 0
    rewalk: bool = False


class SfgModel:
    """Directory, tracker, wait slots, walker with park queue, TEE table, registers and error log.

    Requests take effect at once in call order, which is the order of effect that the
    specification fixes for one set. Choices that the specification leaves free (the
    victim when every way is valid, the tracker index) come from callbacks.
    """

    def __init__(self, tracker_depth=TRACKER_DEPTH, choose_victim=None, choose_tid=None,
                 auto_walk=True):
        self.tracker_depth = tracker_depth
        self.lfsr = [Lfsr(0xACE1 + bank) for bank in range(BANKS)]
        self.choose_victim = choose_victim or (lambda bank, set_index, ways: self.lfsr[bank].next_way(ways))
        self.choose_tid = choose_tid or (lambda free: free[0])
        self.auto_walk = auto_walk
        self.in_reset = False
        self.reset_core()

    # Core reset
    def reset_core(self):
        self.directory = [[[Entry() for _ in range(WAYS)] for _ in range(SETS)] for _ in range(BANKS)]
        self.tracker = [None] * self.tracker_depth
        self.wait_slot = [None] * BANKS
        self.commands = deque()
        self.park = deque()
        self.retry_count = 0
        self.tee_state = [UNLOCKED] * TEES
        self.pending_mask = 0
        self.walker = None
        self.log = deque()
        self.log_lost = 0
        self.responses = deque()
        self.initialized = True

    def assert_core_reset(self):
        self.in_reset = True
        self.reset_core()
        self.initialized = False

    def release_core_reset(self):
        self.in_reset = False
        self.initialized = True

    # Lookups
    def find_way(self, addr):
        bank, set_index, tag = split_address(addr)
        for way, entry in enumerate(self.directory[bank][set_index]):
            if entry.state != I and entry.tag == tag:
                return way
        return None

    def line(self, addr):
        way = self.find_way(addr)
        if way is None:
            return None
        bank, set_index, _ = split_address(addr)
        return self.directory[bank][set_index][way]

    def pending_entry(self, addr):
        for tid, entry in enumerate(self.tracker):
            if entry is not None and entry.addr == addr:
                return tid, entry
        return None

    def lines_of(self, tee):
        lines = []
        for bank in range(BANKS):
            for set_index in range(SETS):
                for entry in self.directory[bank][set_index]:
                    if entry.state != I and entry.owner == tee:
                        lines.append(join_address(bank, set_index, entry.tag))
        return lines

    def held(self, tee):
        """A TEE stays held while it has parked requests, so that none is overtaken."""
        active = self.walker is not None and self.walker.tee == tee
        parked = any(request.tee == tee for request in self.park)
        return active or parked or bool(self.pending_mask >> tee & 1)

    # Error log
    def add_log(self, code, tee, addr):
        if len(self.log) >= LOG_DEPTH:
            self.log_lost = min(self.log_lost + 1, 255)
        else:
            self.log.append(LogRecord(code, tee, addr & ADDR_MASK))

    # Requests
    def request(self, op, tee, qid, addr):
        """Apply one transferred request and return the responses that it releases."""
        responses = self.dispatch(Request(op, tee & 0xF, qid & 0x3FFF, addr & ADDR_MASK))
        self.responses.extend(responses)
        return responses

    def dispatch(self, request, replay=False):
        if self.in_reset:
            return []
        if request.op not in DEVICE_OPS and request.op not in SNOOP_OPS:
            self.add_log(LOG_OPCODE, request.tee, request.addr)
            return [Response(ERROR, 0, request.qid)]
        if request.op in DEVICE_OPS and not replay and self.held(request.tee):
            if len(self.park) < PARK_DEPTH:
                self.park.append(request)
                return []
            self.retry_count = min(self.retry_count + 1, 0xFFFF)
            return [Response(RETRY, 0, request.qid)]
        return self.lookup(request)

    def lookup(self, request, from_wait_slot=False):
        bank, set_index, tag = split_address(request.addr)
        pending = self.pending_entry(request.addr)
        if pending is not None:
            _, entry = pending
            if request.op in SNOOP_OPS:
                return [Response(SNOOP_HIT, entry.tee, request.qid)]
            if self.wait_slot[bank] is None or from_wait_slot:
                request.replayed = True
                self.wait_slot[bank] = request
                return []
            return [Response(RETRY, 0, request.qid)]

        ways = self.directory[bank][set_index]
        way = self.find_way(request.addr)
        if request.op in SNOOP_OPS:
            if way is None:
                return [Response(FILTERED, 0, request.qid)]
            entry = ways[way]
            before = entry.state
            if request.op == SNP_DATA and entry.state in (E, M):
                entry.state = S
            elif request.op == SNP_CUR and entry.state == M:
                entry.state = E
            elif request.op == SNP_INV:
                entry.state = I
            return [Response(SNOOP_HIT, entry.owner, request.qid, victim_state=before)]

        if way is not None:
            entry = ways[way]
            if entry.owner != request.tee and request.op == EVICT and request.replayed:
                # The line was written back, by the walk of its TEE or while the
                # evict waited, before another TEE took it
                return [Response(FILTERED, 0, request.qid)]
            if entry.owner != request.tee:
                self.add_log(LOG_OWNER, request.tee, request.addr)
                return [Response(REJECT, entry.owner, request.qid)]
            if request.op == RD_OWN:
                entry.state = M
            elif request.op == EVICT:
                entry.state = I
            return [Response(GRANT_HIT, request.tee, request.qid)]

        if request.op == EVICT:
            return [Response(FILTERED, 0, request.qid)]
        new_state = S if request.op == RD_SHARED else M
        invalid = [w for w, entry in enumerate(ways) if entry.state == I]
        if invalid:
            ways[invalid[0]] = Entry(tag, new_state, request.tee)
            return [Response(GRANT_ALLOC, request.tee, request.qid)]
        free = self.free_tids()
        if not free:
            return [Response(RETRY, 0, request.qid)]
        victim_way = self.choose_victim(bank, set_index, list(range(WAYS)))
        victim = ways[victim_way]
        victim_addr = join_address(bank, set_index, victim.tag)
        self.insert_command(CMD_EVICT, victim.owner, victim_addr, free)
        ways[victim_way] = Entry(tag, new_state, request.tee)
        return [Response(GRANT_ALLOC, request.tee, request.qid, 1, victim.state, victim_addr)]

    # Tracker and commands
    def free_tids(self):
        return [tid for tid, entry in enumerate(self.tracker) if entry is None]

    def insert_command(self, op, tee, addr, free):
        tid = self.choose_tid(free)
        self.tracker[tid] = TrackerEntry(addr, tee)
        self.commands.append(Command(op, tid, tee, addr))

    def send_command(self):
        """The DCOH takes the oldest command."""
        command = self.commands.popleft()
        self.tracker[command.tid].sent = True
        return command

    def complete(self, tid, status=0, tee=None, addr_low=None):
        """Transfer one completion and return the responses that it releases."""
        if self.in_reset:
            return []
        entry = self.tracker[tid] if tid < self.tracker_depth else None
        if tee is None and entry is not None:
            tee = entry.tee
        if addr_low is None and entry is not None:
            addr_low = entry.addr & 0x1F
        tee = (tee or 0) & 0xF
        if entry is None or not entry.sent:
            self.add_log(LOG_CMP_IDLE, tee, tid)
            return []
        if tee != entry.tee or (addr_low or 0) != entry.addr & 0x1F:
            self.add_log(LOG_CMP_MISMATCH, tee, entry.addr)
        elif status != 0:
            self.add_log(LOG_CMP_STATUS, tee, entry.addr)
        self.tracker[tid] = None

        responses = []
        bank = entry.addr & 3
        waiting = self.wait_slot[bank]
        if waiting is not None and waiting.addr == entry.addr:
            self.wait_slot[bank] = None
            responses += self.lookup(waiting, from_wait_slot=True)
        if self.auto_walk:
            responses += self.run_walker()
        self.responses.extend(responses)
        return responses

    # Registers
    def ring_access(self, command, address, data=0):
        """One register access from the ring; returns (status, read data)."""
        if self.in_reset:
            return RING_CORE_RESET, 0
        if command not in (0, 1):
            return RING_BAD_COMMAND, 0
        write = command == 1
        data &= 0xFFFF_FFFF
        responses = []
        if address == REG_ID and not write:
            result = ID_VALUE
        elif address == REG_STATUS and not write:
            result = self.status_word()
        elif address == REG_RETRY_COUNT:
            result = 0 if write else self.retry_count
            if write:
                self.retry_count = 0
        elif REG_TEE_STATE <= address < REG_TEE_STATE + TEES:
            tee = address - REG_TEE_STATE
            result = 0 if write else self.tee_state[tee]
            if write:
                responses = self.write_tee_state(tee, data & 3)
        elif address == REG_LOG_STATUS and not write:
            result = len(self.log) | (self.log_lost << 8)
        elif address == REG_LOG_RECORD_LOW and not write:
            result = self.log[0].low_word() if self.log else 0
        elif address == REG_LOG_RECORD_HIGH and not write:
            result = self.log[0].high_word() if self.log else 0
        elif address == REG_LOG_POP and write:
            if self.log:
                self.log.popleft()
            result = 0
        else:
            return RING_BAD_REGISTER, 0
        self.responses.extend(responses)
        return RING_DONE, result

    def status_word(self):
        active = self.walker is not None
        tee = self.walker.tee if active else 0
        return int(self.initialized) | int(active) << 1 | tee << 2 | self.pending_mask << 16

    # Lock flush
    def write_tee_state(self, tee, new_state):
        old_state = self.tee_state[tee]
        self.tee_state[tee] = new_state
        locks = new_state == LOCKED and old_state != LOCKED
        leaves_run = old_state == RUN and new_state != RUN
        if not (locks or leaves_run):
            return []
        if self.walker is not None and self.walker.tee == tee:
            self.walker.rewalk = True
        self.pending_mask |= 1 << tee
        if self.auto_walk:
            return self.run_walker()
        return []

    def walk_ready(self, tee):
        return all(slot is None or slot.tee != tee for slot in self.wait_slot)

    def walker_step(self):
        """Visit one way of the active walk. Returns False when the walker can make no progress."""
        if self.walker is None:
            if not self.pending_mask:
                return False
            tee = min(t for t in range(TEES) if self.pending_mask >> t & 1)
            self.walker = Walker(tee)
        walk = self.walker
        if not self.walk_ready(walk.tee):
            return False
        if walk.set_index == SETS:
            self.finish_walk()
            return True
        entry = self.directory[walk.bank][walk.set_index][walk.way]
        if entry.state != I and entry.owner == walk.tee:
            free = self.free_tids()
            if not free:
                return False
            addr = join_address(walk.bank, walk.set_index, entry.tag)
            self.insert_command(CMD_FLUSH, walk.tee, addr, free)
            entry.state = I
        walk.way += 1
        if walk.way == WAYS:
            walk.way = 0
            walk.bank += 1
            if walk.bank == BANKS:
                walk.bank = 0
                walk.set_index += 1
        return True

    def finish_walk(self):
        walk = self.walker
        self.walker = None
        if walk.rewalk:
            self.pending_mask |= 1 << walk.tee
        else:
            self.pending_mask &= ~(1 << walk.tee)

    def run_walker(self, limit=None):
        """Run the walker until it stalls or every walk is done, then replay parked requests."""
        steps = 0
        while limit is None or steps < limit:
            if not self.walker_step():
                break
            steps += 1
        return self.replay_parked()

    def walk(self, limit=None):
        """Advance the walker by hand when auto_walk is off."""
        responses = self.run_walker(limit)
        self.responses.extend(responses)
        return responses

    def replay_parked(self):
        responses = []
        while self.park and self.walker is None and not self.pending_mask:
            request = self.park.popleft()
            request.replayed = True
            responses += self.dispatch(request, replay=True)
        return responses



@dataclass
class BankOp:
    set_index: int
    writes: bool = False
    name: object = None


class BankIssue:
    """Issue order of one bank, cycle by cycle, for the bound on waiting work.

    Each cycle offers at most one new request of the bank. An operation keeps its set busy
    from issue through E5 and, if it writes, until its write leaves the write buffer. Responses
    are taken to leave at E5, so room for them never holds back an issue, and the wait slot and
    the walker are left out.
    """

    STAGES = 4

    def __init__(self):
        self.stages = [None] * self.STAGES
        self.at_e5 = None
        self.queue = deque()
        self.buffer = deque()
        self.streak = 0
        self.head_waited = 0
        self.write_waited = 0

    def busy(self, set_index):
        ops = self.stages + [self.at_e5]
        return (any(op is not None and op.set_index == set_index for op in ops)
                or set_index in self.buffer)

    def cycle(self, new=None):
        """Offer one new request (or none) and return what the bank issued: ('new', op),
        ('queued', op), ('write', set) or None."""
        in_flight = sum(op is not None for op in self.stages + [self.at_e5])
        head_old = self.head_waited == OLD_WAIT_LIMIT
        write_old = self.write_waited == OLD_WAIT_LIMIT
        force = len(self.buffer) == WRITE_BUFFER_DEPTH and self.stages[-1] is not None
        new_ok = (new is not None and not self.busy(new.set_index)
                  and all(op.set_index != new.set_index for op in self.queue))
        head = self.queue[0] if self.queue else None
        head_ok = head is not None and not self.busy(head.set_index) and (in_flight <= 1 or head_old)
        old_first = self.streak == NEW_STREAK_LIMIT
        pick_new = new_ok and not (force or (old_first and (head_ok or write_old)))

        issued = None
        if pick_new:
            issued = ("new", new)
        elif force or write_old:
            issued = ("write", self.buffer[0])
        elif head_ok:
            issued = ("queued", head)
        elif self.buffer:
            issued = ("write", self.buffer[0])

        # A forced write keeps the count, so forced writes and new requests
        # together can't shut old work out
        if pick_new:
            self.streak = min(self.streak + 1, NEW_STREAK_LIMIT)
        elif not force:
            self.streak = 0
        picked_head = issued is not None and issued[0] == "queued"
        picked_write = issued is not None and issued[0] == "write"
        self.head_waited = 0 if head is None or picked_head else min(self.head_waited + 1, OLD_WAIT_LIMIT)
        self.write_waited = 0 if not self.buffer or picked_write else min(self.write_waited + 1, OLD_WAIT_LIMIT)

        if picked_head:
            self.queue.popleft()
        if picked_write:
            self.buffer.popleft()
        if new is not None and not pick_new:
            self.queue.append(new)
        leaving = self.stages[-1]
        if leaving is not None and leaving.writes:
            self.buffer.append(leaving.set_index)
        self.at_e5 = leaving
        lookup = issued[1] if issued is not None and issued[0] != "write" else None
        self.stages = [lookup] + self.stages[:-1]
        return issued


class RingNode:
    """Byte-level framing of the ring node, one call per ring_clk cycle."""

    def __init__(self, model, response_delay=4):
        self.model = model
        self.response_delay = response_delay
        self.reset()

    def reset(self):
        self.forward = (0, 0)
        self.frame = []
        self.in_frame = False
        self.forwarding = False
        self.busy = False
        self.countdown = None
        self.output = deque()
        self.pending_output = []

    def cycle(self, data, frame):
        out_data, out_frame = self.forward
        if self.output and not out_frame:
            out_data, out_frame = self.output.popleft(), 1
            if not self.output:
                self.busy = False

        self.forward = (0, 0)
        if frame:
            if not self.in_frame:
                self.in_frame = True
                self.frame = []
                self.forwarding = data != NODE_ID
            if self.forwarding:
                self.forward = (data & 0xFF, 1)
            else:
                self.frame.append(data & 0xFF)
                if len(self.frame) == FRAME_BYTES and not self.busy:
                    self.busy = True
                    self.countdown = self.response_delay
                    self.access()
        else:
            self.in_frame = False

        if self.countdown is not None:
            if self.countdown == 0:
                self.countdown = None
                self.output.extend(self.pending_output)
            else:
                self.countdown -= 1
        return out_data, out_frame

    def access(self):
        """The access is made when the seventh byte arrives, so a later ring reset cannot undo it."""
        _, command, address, *payload = self.frame
        data = int.from_bytes(bytes(payload), "little")
        status, result = self.model.ring_access(command, address, data)
        self.pending_output = [0x00, status, address] + list(result.to_bytes(4, "little"))
