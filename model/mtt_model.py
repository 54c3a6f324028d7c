# Chital-MTT reference model

from collections import deque
from dataclasses import dataclass, field

# Status codes
OK = 0
LENGTH = 1
VARIANT = 2
DOMAIN = 3
RIGHTS = 4
BOUNDS = 5
ABORTED = 6

# Fault causes
KEY_INVALID = 1
PAGE_INVALID = 2
READ_ONLY = 3
KEY_BUS_ERROR = 4
TABLE_BUS_ERROR = 5

# Access types
LOCAL_READ = 0
LOCAL_WRITE = 1
REMOTE_READ = 2
REMOTE_WRITE = 3

# Commands
NOP = 0
ENABLE = 1
SET_DOMAIN = 2
SET_KEY_BASE = 3
SET_AXI_ATTR = 4
INV_KEY = 5
INV_XLATE = 6
FLUSH_LINES = 7
RESOLVE = 8

RETRY = 0
ABORT = 1

PAGE_BYTES = 4096
LINE_BYTES = 32
PARK_SLOTS = 512
QUEUES = 1024


def field_get(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def field_put(value, low, width):
    if value < 0 or value >= (1 << width):
        raise ValueError(f"{value:#x} does not fit {width} bits")
    return value << low


# Request word
def request_word(queue, key_index, variant, address, length, access):
    return (field_put(queue, 0, 10) | field_put(variant, 10, 8) | field_put(key_index, 18, 24)
            | field_put(address, 42, 64) | field_put(length, 106, 20) | field_put(access, 126, 2))


@dataclass
class Request:
    queue: int
    key_index: int
    variant: int
    address: int
    length: int
    access: int
    port: int = 0
    slot: int = -1

    @classmethod
    def from_word(cls, word, port=0):
        return cls(field_get(word, 0, 10), field_get(word, 18, 24), field_get(word, 10, 8),
                   field_get(word, 42, 64), field_get(word, 106, 20), field_get(word, 126, 2), port)

    @property
    def key(self):
        return (self.key_index << 8) | self.variant

    @property
    def is_write(self):
        return self.access in (LOCAL_WRITE, REMOTE_WRITE)


# Response word
def response_word(queue, status, address, length, access, attributes):
    return (field_put(queue, 0, 10) | field_put(status, 10, 4) | field_put(address, 14, 52)
            | field_put(length, 66, 20) | field_put(access, 86, 2) | field_put(attributes, 88, 8))


def decode_response(word):
    return {"queue": field_get(word, 0, 10), "status": field_get(word, 10, 4),
            "address": field_get(word, 14, 52), "length": field_get(word, 66, 20),
            "access": field_get(word, 86, 2), "attributes": field_get(word, 88, 8)}


# Event record
def event_word(queue, slot, cause, access, key, address, length, tag=0):
    return (field_put(queue, 0, 10) | field_put(slot, 10, 9) | field_put(cause, 19, 3)
            | field_put(access, 22, 2) | field_put(key, 24, 32)
            | field_put(address & ((1 << 48) - 1), 56, 48) | field_put(length, 104, 20)
            | field_put(tag, 124, 4))


def decode_event(word):
    return {"queue": field_get(word, 0, 10), "slot": field_get(word, 10, 9),
            "cause": field_get(word, 19, 3), "access": field_get(word, 22, 2),
            "key": field_get(word, 24, 32), "address": field_get(word, 56, 48),
            "length": field_get(word, 104, 20), "tag": field_get(word, 124, 4)}


# Key table entry
@dataclass
class KeyEntry:
    valid: int
    rights: int
    variant: int
    domain: int
    start_page: int
    size: int
    table_page: int

    def word(self):
        return (field_put(self.rights, 0, 4) | field_put(self.valid, 4, 1) | field_put(self.variant, 8, 8)
                | field_put(self.domain, 16, 12) | field_put(self.start_page, 28, 36)
                | field_put(self.size, 64, 24) | field_put(self.table_page, 88, 40))

    @classmethod
    def from_word(cls, word):
        return cls(field_get(word, 4, 1), field_get(word, 0, 4), field_get(word, 8, 8),
                   field_get(word, 16, 12), field_get(word, 28, 36), field_get(word, 64, 24),
                   field_get(word, 88, 40))


# Translation table entry
@dataclass
class PageEntry:
    valid: int
    writable: int
    attributes: int
    physical_page: int

    def word(self):
        return (field_put(self.valid, 0, 1) | field_put(self.writable, 1, 1)
                | field_put(self.attributes, 8, 8) | field_put(self.physical_page, 24, 40))

    @classmethod
    def from_word(cls, word):
        return cls(field_get(word, 0, 1), field_get(word, 1, 1), field_get(word, 8, 8),
                   field_get(word, 24, 40))


class HostMemory:
    """Host memory as 32-byte lines; unwritten bytes read as 0."""

    def __init__(self):
        self.lines = {}
        self.bus_errors = {}

    def read_line(self, address):
        return self.lines.get(address // LINE_BYTES, 0)

    def write_bits(self, address, low, width, value):
        line = address // LINE_BYTES
        mask = ((1 << width) - 1) << low
        self.lines[line] = (self.lines.get(line, 0) & ~mask) | ((value << low) & mask)

    def inject_bus_error(self, address, count=1):
        line = address // LINE_BYTES
        self.bus_errors[line] = self.bus_errors.get(line, 0) + count

    def take_bus_error(self, address):
        line = address // LINE_BYTES
        if self.bus_errors.get(line, 0) > 0:
            self.bus_errors[line] -= 1
            return True
        return False


@dataclass
class Outcome:
    status: int = OK
    address: int = 0
    length: int = 0
    attributes: int = 0
    cause: int = 0

    @property
    def faults(self):
        return self.cause != 0


@dataclass
class QueueState:
    domain: int = 0
    parked: deque = field(default_factory=deque)
    faulted: bool = False
    tag: int = 0


class MttModel:
    """Transaction-level model of what the ports and registers show."""

    def __init__(self):
        self.memory = HostMemory()
        self.reset_core()

    # Reset the core side
    def reset_core(self):
        self.key_base = 0
        self.enabled = False
        self.arcache = 0b0011
        self.arprot = 0
        self.queues = [QueueState() for _ in range(QUEUES)]
        self.key_cache = {}
        self.page_cache = {}
        self.free_slots = deque(range(PARK_SLOTS))
        self.responses = []
        self.events = []
        self.reads = []
        self.faults = 0
        self.dropped = 0

    # Host memory layout helpers
    def key_address(self, key_index):
        return (self.key_base & ~(LINE_BYTES - 1)) + LINE_BYTES * key_index

    def write_key(self, key_index, entry):
        self.memory.write_bits(self.key_address(key_index), 0, 128, entry.word())

    def write_page(self, table_page, relative_page, entry):
        address = table_page * PAGE_BYTES + 8 * relative_page
        self.memory.write_bits(address, 64 * (relative_page % 4), 64, entry.word())

    # Commands
    def command(self, opcode, arg0=0, arg1=0, arg2=0):
        if opcode == ENABLE:
            self.enabled = bool(arg0 & 1)
        elif opcode == SET_DOMAIN:
            self.queues[arg0 & 0x3FF].domain = arg1 & 0xFFF
        elif opcode == SET_KEY_BASE:
            self.key_base = ((arg1 << 32) | arg0) & ~(LINE_BYTES - 1)
        elif opcode == SET_AXI_ATTR:
            self.arcache = arg0 & 0xF
            self.arprot = (arg0 >> 4) & 0x7
        elif opcode == INV_KEY:
            self.key_cache.pop(arg0 & 0xFFFFFF, None)
            self.page_cache = {k: v for k, v in self.page_cache.items() if k[0] != (arg0 & 0xFFFFFF)}
        elif opcode == INV_XLATE:
            self.page_cache = {k: v for k, v in self.page_cache.items() if k[0] != (arg0 & 0xFFFFFF)}
        elif opcode == RESOLVE:
            self.resolve(arg0 & 0x3FF, arg1 & 0x1FF, (arg2 >> 4) & 0xF, arg2 & 1)

    def set_domain(self, queue, domain):
        self.command(SET_DOMAIN, queue, domain)

    # Host reads
    def read(self, address):
        self.reads.append(address)
        if self.memory.take_bus_error(address):
            return None
        return self.memory.read_line(address)

    # Checks on the key entry
    def check_key(self, request, entry, domain):
        if entry.variant != request.variant:
            return Outcome(VARIANT)
        if domain == 0 or entry.domain != domain:
            return Outcome(DOMAIN)
        if not (entry.rights >> request.access) & 1:
            return Outcome(RIGHTS)
        last = request.address + request.length - 1
        if request.address >> 48 or last >> 48:
            return Outcome(BOUNDS)
        first_page = request.address >> 12
        last_page = last >> 12
        if first_page < entry.start_page or last_page - entry.start_page >= entry.size:
            return Outcome(BOUNDS)
        return None

    def page_outcome(self, request, entry):
        offset = request.address % PAGE_BYTES
        granted = min(request.length, PAGE_BYTES - offset)
        return Outcome(OK, (entry.physical_page << 12) | offset, granted, entry.attributes)

    # Look up one request
    def evaluate(self, request, use_cache=True):
        if request.length == 0:
            return Outcome(LENGTH)
        domain = self.queues[request.queue].domain
        if use_cache and request.key_index in self.key_cache:
            key = self.key_cache[request.key_index]
        else:
            line = self.read(self.key_address(request.key_index))
            if line is None:
                return Outcome(cause=KEY_BUS_ERROR)
            key = KeyEntry.from_word(line & ((1 << 128) - 1))
            if not key.valid:
                return Outcome(cause=KEY_INVALID)
        error = self.check_key(request, key, domain)
        if error:
            return error
        if use_cache:
            self.key_cache[request.key_index] = key
        relative = (request.address >> 12) - key.start_page
        cached = self.page_cache.get((request.key_index, relative)) if use_cache else None
        if cached and (cached.writable or not request.is_write):
            return self.page_outcome(request, cached)
        address = key.table_page * PAGE_BYTES + 8 * relative
        line = self.read(address)
        if line is None:
            return Outcome(cause=TABLE_BUS_ERROR)
        page = PageEntry.from_word(field_get(line, 64 * (relative % 4), 64))
        if not page.valid:
            return Outcome(cause=PAGE_INVALID)
        if request.is_write and not page.writable:
            return Outcome(cause=READ_ONLY)
        if use_cache:
            self.page_cache[(request.key_index, relative)] = page
        return self.page_outcome(request, page)

    def outcomes(self, request):
        """Every outcome that the specification allows: cached entries may be used until invalidated."""
        saved = (list(self.reads), dict(self.memory.bus_errors), dict(self.key_cache), dict(self.page_cache))
        allowed = []
        for use_cache in (True, False):
            self.memory.bus_errors = dict(saved[1])
            allowed.append(self.evaluate(request, use_cache=use_cache))
        self.reads, self.memory.bus_errors, self.key_cache, self.page_cache = saved
        return allowed

    # Answer or fault the head of a queue
    def answer(self, request, outcome):
        word = response_word(request.queue, outcome.status, outcome.address, outcome.length,
                             request.access, outcome.attributes)
        self.responses.append((request.port, word))

    def park(self, request):
        if not self.free_slots:
            raise RuntimeError("park store full: the ports would hold ready low")
        request.slot = self.free_slots.popleft()
        self.queues[request.queue].parked.append(request)

    def unpark(self, request):
        self.free_slots.append(request.slot)
        request.slot = -1

    def run_queue(self, queue):
        state = self.queues[queue]
        while state.parked and not state.faulted:
            head = state.parked[0]
            outcome = self.evaluate(head)
            if outcome.faults:
                state.faulted = True
                self.faults = (self.faults + 1) & 0xFFFF
                state.tag = self.faults & 0xF
                self.events.append(event_word(queue, head.slot, outcome.cause, head.access, head.key,
                                              head.address, head.length, state.tag))
                return
            state.parked.popleft()
            self.unpark(head)
            self.answer(head, outcome)

    # Accept a request on a port
    def submit(self, word, port=0):
        if not self.enabled:
            raise RuntimeError("ports are closed")
        if self.park_full():
            raise RuntimeError("park store full: the ports would hold ready low")
        request = Request.from_word(word, port)
        waiting = bool(self.queues[request.queue].parked)
        self.park(request)
        if not waiting:
            self.run_queue(request.queue)
        return request

    def park_full(self):
        return not self.free_slots

    # Fault resolution
    def resolve(self, queue, slot, tag, action):
        state = self.queues[queue]
        if not state.faulted or not state.parked or state.parked[0].slot != slot or state.tag != tag:
            self.dropped = (self.dropped + 1) & 0xFFFF
            return False
        state.faulted = False
        if action == ABORT:
            head = state.parked.popleft()
            self.unpark(head)
            self.answer(head, Outcome(ABORTED))
        self.run_queue(queue)
        return True

    def responses_of(self, queue):
        return [decode_response(word) for _, word in self.responses if field_get(word, 0, 10) == queue]
