"""Kingussie-LIR reference model."""

from collections import deque
from typing import NamedTuple

GREEN, YELLOW, RED = 0, 1, 2

HASH_WORDS = 256
CHILD_COUNT = 256
PARENT_COUNT = 64
BUCKET_COUNT = CHILD_COUNT + PARENT_COUNT
PIPE_COUNT = 8

TICK_WRAP = 4096
ELAPSED_CLAMP = 2048
REFRESH_TICKS = 4
TICK_PERIOD_RESET = 833
TICK_PERIOD_MIN = 16
PIPE_LATENCY = 11
TOP_LATENCY = 13
IDENTITY = 0x4B494E474C495201

STATUS_DONE, STATUS_BUSY, STATUS_NOT_READY, STATUS_BAD = 0, 1, 2, 3

# Pipe ring targets: (address bits, write words, read words)
TARGET_HASH0, TARGET_HASH1 = 0, 1
TARGET_CHILD_CONFIG, TARGET_PARENT_CONFIG = 2, 3
TARGET_CHILD_TOKEN, TARGET_PARENT_TOKEN = 4, 5
TARGET_DEFAULT, TARGET_CLEAR = 6, 7
PIPE_TARGETS = {
    TARGET_HASH0: (8, 8, 8),
    TARGET_HASH1: (8, 8, 8),
    TARGET_CHILD_CONFIG: (8, 4, 4),
    TARGET_PARENT_CONFIG: (6, 4, 4),
    TARGET_CHILD_TOKEN: (8, 4, 4),
    TARGET_PARENT_TOKEN: (6, 4, 4),
    TARGET_DEFAULT: (0, 3, 3),
    TARGET_CLEAR: (2, 0, None),
}

# Root ring targets
TARGET_IDENTITY, TARGET_TICK_PERIOD, TARGET_COUNTER = 0, 1, 2
ROOT_TARGETS = {
    TARGET_IDENTITY: (0, None, 4),
    TARGET_TICK_PERIOD: (0, 1, 1),
    TARGET_COUNTER: (5, None, 5),
}
COUNTER_PAIRS = 3 * PIPE_COUNT

# Clear table numbers
CLEAR_HASH0, CLEAR_HASH1, CLEAR_CHILD_CONFIG, CLEAR_PARENT_CONFIG = 0, 1, 2, 3


class UndefinedRead(Exception):
    """A RAM word was read before anything wrote it."""


class RefreshOverrun(Exception):
    """A refresh came due while the previous one still waited."""


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def _field(value, width, name):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value} does not fit in {width} bits")
    return value


# Hashes

def crc8(key, poly, init):
    crc = init
    for position in range(29, -1, -1):
        feedback = (crc >> 7) ^ ((key >> position) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= poly
    return crc


def hash0(key):
    return crc8(key, 0x07, 0x00)


def hash1(key):
    return crc8(key, 0x2F, 0xFF)


def burst_bytes(code):
    return bits(code, 11, 4) << bits(code, 3, 0)


# Descriptor and result

def make_key(port=0, tag_count=0, outer_vid=0, inner_vid=0):
    return (_field(port, 4, "port") << 26 | _field(tag_count, 2, "tag count") << 24
            | _field(outer_vid, 12, "outer VID") << 12 | _field(inner_vid, 12, "inner VID"))


def make_descriptor(key=0, length=0, color=GREEN, handle=0, reserved=0):
    return (_field(key, 30, "key") << 66 | _field(length, 14, "length") << 52
            | _field(color, 2, "color") << 50 | _field(reserved, 29, "reserved") << 21
            | _field(handle, 21, "handle"))


def descriptor_key(descriptor):
    return bits(descriptor, 95, 66)


class Result(NamedTuple):
    lif: int
    vrf: int
    color: int
    drop: int
    hit: int
    length: int
    handle: int

    def word(self):
        return (self.lif << 51 | self.vrf << 39 | self.color << 37 | self.drop << 36
                | self.hit << 35 | self.length << 21 | self.handle)

    @classmethod
    def from_word(cls, word):
        return cls(bits(word, 63, 51), bits(word, 50, 39), bits(word, 38, 37),
                   bits(word, 36, 36), bits(word, 35, 35), bits(word, 34, 21),
                   bits(word, 20, 0))


# Table words

def make_entry(key, lif, vrf, child, valid=1):
    return (_field(valid, 1, "valid") << 63 | _field(key, 30, "key") << 33
            | _field(lif, 13, "LIF") << 20 | _field(vrf, 12, "VRF") << 8
            | _field(child, 8, "child"))


def make_hash_word(entry0=0, entry1=0):
    return entry1 << 64 | entry0


def make_default(lif, vrf, child, discard=0):
    return (_field(discard, 1, "discard") << 33 | _field(lif, 13, "LIF") << 20
            | _field(vrf, 12, "VRF") << 8 | _field(child, 8, "child"))


def make_child_config(cir, pir, cbs, pbs, enable=1, aware=0, drop_red=0,
                      parent=0, parent_index=0, reserved=0):
    return (_field(enable, 1, "enable") << 63 | _field(aware, 1, "aware") << 62
            | _field(drop_red, 1, "drop red") << 61 | _field(parent, 1, "parent") << 60
            | _field(parent_index, 6, "parent index") << 54
            | _make_rates(cir, pir, cbs, pbs) | _field(reserved, 6, "reserved"))


def make_parent_config(cir, pir, cbs, pbs, unused=0, reserved=0):
    return (_field(unused, 10, "unused") << 54 | _make_rates(cir, pir, cbs, pbs)
            | _field(reserved, 6, "reserved"))


def _make_rates(cir, pir, cbs, pbs):
    return (_field(cir, 12, "CIR") << 42 | _field(pir, 12, "PIR") << 30
            | _field(cbs, 12, "CBS") << 18 | _field(pbs, 12, "PBS") << 6)


def config_rates(config):
    """Return CIR, PIR and both bursts in bytes."""
    return (bits(config, 53, 42), bits(config, 41, 30),
            burst_bytes(bits(config, 29, 18)), burst_bytes(bits(config, 17, 6)))


def make_token(tc, tp, stamp=0):
    return (_field(tc, 24, "Tc") << 40 | _field(tp, 24, "Tp") << 16
            | _field(stamp, 12, "stamp"))


def token_fields(token):
    return bits(token, 63, 40), bits(token, 39, 16), bits(token, 11, 0)


# Metering

def elapsed_ticks(now, stamp):
    return min((now - stamp) % TICK_WRAP, ELAPSED_CLAMP)


def refill(tc, tp, stamp, now, cir, pir, cbs, pbs):
    elapsed = elapsed_ticks(now, stamp)
    return min(tc + elapsed * cir, cbs), min(tp + elapsed * pir, pbs)


def mark(tc, tp, length, color):
    """Color-aware two-rate marking. Return the color and the debited buckets."""
    if color == RED or tp < length:
        return RED, tc, tp
    if color == YELLOW or tc < length:
        return YELLOW, tc, tp - length
    return GREEN, tc - length, tp - length


# Ring frames

def value_words(value, count):
    return [(value >> (16 * index)) & 0xFFFF for index in range(count)]


def words_value(words):
    return sum(word << (16 * index) for index, word in enumerate(words))


class Request(NamedTuple):
    hop: int
    write: int
    target: int
    length: int
    tag: int
    address: int
    value: int


class Response(NamedTuple):
    write: int
    status: int
    length: int
    tag: int
    value: int


def request_frame(target, write, tag, address=0, value=0, length=0, hop=0):
    header = (_field(hop, 4, "hop") << 12 | _field(write, 1, "write") << 10
              | _field(target, 3, "target") << 7 | _field(length, 4, "length") << 3
              | _field(tag, 3, "tag"))
    return [header, _field(address, 16, "address")] + value_words(value, length)


def decode_request(words):
    """Return the request, or None when the word count disagrees with the header."""
    header = words[0]
    if bits(header, 11, 11):
        raise ValueError("frame is a response")
    length = bits(header, 6, 3)
    if len(words) != 2 + length:
        return None
    return Request(bits(header, 15, 12), bits(header, 10, 10), bits(header, 9, 7),
                   length, bits(header, 2, 0), words[1], words_value(words[2:]))


def response_frame(write, status, tag, value=0, length=0):
    header = 1 << 11 | write << 10 | status << 7 | length << 3 | tag
    return [header] + value_words(value, length)


def decode_response(words):
    header = words[0]
    if not bits(header, 11, 11) or bits(header, 15, 12):
        raise ValueError(f"bad response header {header:04x}")
    length = bits(header, 6, 3)
    if len(words) != 1 + length:
        raise ValueError(f"response has {len(words) - 1} data words, header says {length}")
    return Response(bits(header, 10, 10), bits(header, 9, 7), length,
                    bits(header, 2, 0), words_value(words[1:]))


def check_request(request, targets):
    """Return True when the request is well formed for the node's target table."""
    if request.target not in targets:
        return False
    _, write_words, read_words = targets[request.target]
    if request.write:
        return write_words is not None and request.length == write_words
    return read_words is not None and request.length == 0


def _address(request, targets):
    return request.address & ((1 << targets[request.target][0]) - 1)


# Pipe

class Pipe:
    """One pipe with sequential semantics: each call sees every earlier call's effect."""

    def __init__(self):
        self.hash_tables = [[None] * HASH_WORDS, [None] * HASH_WORDS]
        self.child_configs = [None] * CHILD_COUNT
        self.parent_configs = [None] * PARENT_COUNT
        self.tokens = [None] * BUCKET_COUNT
        self.core_reset()

    def core_reset(self):
        self.written = [False] * BUCKET_COUNT
        self.default = 0

    @staticmethod
    def _read(memory, index, name):
        word = memory[index]
        if word is None:
            raise UndefinedRead(f"{name}[{index}] read before it was written")
        return word

    # Lookup
    def lookup(self, key):
        """Return LIF, VRF, child index, hit and the default's discard bit."""
        words = (self._read(self.hash_tables[0], hash0(key), "hash table 0"),
                 self._read(self.hash_tables[1], hash1(key), "hash table 1"))
        for word in words:
            for entry in (bits(word, 63, 0), bits(word, 127, 64)):
                if bits(entry, 63, 63) and bits(entry, 62, 33) == key:
                    return bits(entry, 32, 20), bits(entry, 19, 8), bits(entry, 7, 0), 1, 0
        default = self.default
        return (bits(default, 32, 20), bits(default, 19, 8), bits(default, 7, 0), 0,
                bits(default, 33, 33))

    # Buckets
    def bucket_config(self, bucket):
        if bucket < CHILD_COUNT:
            return self._read(self.child_configs, bucket, "child configuration")
        return self._read(self.parent_configs, bucket - CHILD_COUNT, "parent configuration")

    def bucket_state(self, bucket, now):
        """Return Tc and Tp refilled to time now."""
        cir, pir, cbs, pbs = config_rates(self.bucket_config(bucket))
        if not self.written[bucket]:
            return cbs, pbs
        tc, tp, stamp = self.tokens[bucket]
        return refill(tc, tp, stamp, now % TICK_WRAP, cir, pir, cbs, pbs)

    def store(self, bucket, tc, tp, now):
        self.tokens[bucket] = (tc, tp, now % TICK_WRAP)
        self.written[bucket] = True

    def meter(self, bucket, length, color, now):
        tc, tp = self.bucket_state(bucket, now)
        color, tc, tp = mark(tc, tp, length, color)
        self.store(bucket, tc, tp, now)
        return color

    # Descriptor
    def process(self, descriptor, now):
        """Return the result word of one descriptor at tick count now."""
        key = descriptor_key(descriptor)
        length = bits(descriptor, 65, 52)
        ingress = min(bits(descriptor, 51, 50), RED)
        lif, vrf, child, hit, discard = self.lookup(key)

        config = self._read(self.child_configs, child, "child configuration")
        color = ingress if bits(config, 62, 62) else GREEN
        if bits(config, 63, 63):
            color = self.meter(child, length, color, now)
        if bits(config, 60, 60):
            color = self.meter(CHILD_COUNT + bits(config, 59, 54), length, color, now)

        drop = int((not hit and discard == 1) or (color == RED and bits(config, 61, 61) == 1))
        return Result(lif, vrf, color, drop, hit, length, bits(descriptor, 20, 0)).word()

    # Refresh
    def refresh(self, bucket, now):
        if not self.written[bucket]:
            return
        if bucket < CHILD_COUNT and not bits(self.bucket_config(bucket), 63, 63):
            return
        tc, tp = self.bucket_state(bucket, now)
        self.store(bucket, tc, tp, now)

    # Control operations
    def read_token(self, bucket, now):
        tc, tp = self.bucket_state(bucket, now)
        return make_token(tc, tp, now % TICK_WRAP)

    def write_token(self, bucket, token, now):
        tc, tp, _ = token_fields(token)
        self.store(bucket, tc, tp, now)

    def clear_word(self, table, index):
        if table in (CLEAR_HASH0, CLEAR_HASH1):
            self.hash_tables[table][index] = 0
        elif table == CLEAR_CHILD_CONFIG:
            self.child_configs[index] = 0
        else:
            self.parent_configs[index] = 0

    @staticmethod
    def clear_size(table):
        return PARENT_COUNT if table == CLEAR_PARENT_CONFIG else HASH_WORDS

    def slot_actions(self, request):
        """Split a checked request into one action a slot. The last returns the read value."""
        address = _address(request, PIPE_TARGETS)
        target, write, value = request.target, request.write, request.value

        if target == TARGET_CLEAR:
            return [lambda now, index=index: self.clear_word(address, index)
                    for index in range(self.clear_size(address))]

        if target in (TARGET_HASH0, TARGET_HASH1):
            memory, index, name = self.hash_tables[target], address, "hash table"
        elif target == TARGET_CHILD_CONFIG:
            memory, index, name = self.child_configs, address, "child configuration"
        elif target == TARGET_PARENT_CONFIG:
            memory, index, name = self.parent_configs, address, "parent configuration"
        elif target == TARGET_DEFAULT:
            def default_action(now):
                if write:
                    self.default = bits(value, 33, 0)
                    return 0
                return self.default
            return [default_action]
        else:
            bucket = address + (CHILD_COUNT if target == TARGET_PARENT_TOKEN else 0)

            def token_action(now):
                if write:
                    self.write_token(bucket, value, now)
                    return 0
                return self.read_token(bucket, now)
            return [token_action]

        def memory_action(now):
            if write:
                memory[index] = value
                return 0
            return self._read(memory, index, name)
        return [memory_action]

    def request(self, words, now=0):
        """Run one ring request to completion at time now. Return the response words."""
        request = decode_request(words)
        if request is None:
            return None
        if not check_request(request, PIPE_TARGETS):
            return response_frame(request.write, STATUS_BAD, request.tag)
        value = 0
        for action in self.slot_actions(request):
            value = action(now)
        return pipe_response(request, value)


def pipe_response(request, value):
    if request.write:
        return response_frame(1, STATUS_DONE, request.tag)
    length = PIPE_TARGETS[request.target][2]
    return response_frame(0, STATUS_DONE, request.tag, value, length)


class PipeTimeline:
    """Cycle-level view of a pipe at its own ports.

    Each cycle loads a descriptor, else one slot of a waiting control operation,
    else a waiting refresh. A refresh comes due each time the tick count reaches
    a multiple of four. Results and responses carry the cycle in which they leave.
    """

    def __init__(self, pipe=None):
        self.pipe = pipe if pipe is not None else Pipe()
        self.refresh_enabled = True
        self.clear_state()

    def core_reset(self):
        self.pipe.core_reset()
        self.clear_state()

    def clear_state(self):
        self.cycle = 0
        self.tick_count = 0
        self.operation = None
        self.refresh_pending = False
        self.refresh_cursor = 0
        self.refresh_overruns = 0
        self.refreshes = 0
        self.responses = []

    @property
    def busy(self):
        return self.operation is not None

    def submit(self, words):
        """Hand a request frame with hop 0 to the node. Return False when it is discarded."""
        request = decode_request(words)
        if request is None:
            return False
        if self.operation is not None:
            self.responses.append((self.cycle, response_frame(request.write, STATUS_BUSY,
                                                              request.tag)))
        elif not check_request(request, PIPE_TARGETS):
            self.responses.append((self.cycle, response_frame(request.write, STATUS_BAD,
                                                              request.tag)))
        else:
            self.operation = (request, deque(self.pipe.slot_actions(request)))
        return True

    def step(self, tick=False, descriptor=None, strict=False):
        """Advance one cycle. Return the result word of this cycle's descriptor or None."""
        now = self.tick_count
        result = None

        # load the slot
        if descriptor is not None:
            result = self.pipe.process(descriptor, now)
        elif self.operation is not None:
            request, actions = self.operation
            value = actions.popleft()(now)
            if not actions:
                self.responses.append((self.cycle + PIPE_LATENCY, pipe_response(request, value)))
                self.operation = None
        elif self.refresh_pending:
            self.pipe.refresh(self.refresh_cursor, now)
            self.refresh_cursor = (self.refresh_cursor + 1) % BUCKET_COUNT
            self.refresh_pending = False
            self.refreshes += 1

        # count the tick
        if tick:
            self.tick_count = (self.tick_count + 1) % TICK_WRAP
            if self.tick_count % REFRESH_TICKS == 0 and self.refresh_enabled:
                if self.refresh_pending:
                    self.refresh_overruns += 1
                    if strict:
                        raise RefreshOverrun(f"refresh overrun in cycle {self.cycle}")
                self.refresh_pending = True

        self.cycle += 1
        return result


# Top

class TimeBase:
    """Tick generator. A tick is generated in cycles T - 1, 2T - 1 and so on."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.period = TICK_PERIOD_RESET
        self.count = 0

    def write_period(self, value):
        self.period = max(value & 0xFFFF, TICK_PERIOD_MIN)
        self.count = 0

    def step(self):
        tick = self.count >= self.period - 1
        self.count = 0 if tick else self.count + 1
        return tick

    @staticmethod
    def ticks_before(cycle, period=TICK_PERIOD_RESET):
        """Ticks generated before a cycle at a period fixed since reset."""
        return cycle // period


class Top:
    """lir_top: eight pipes, the time base, the root node and its counters."""

    def __init__(self):
        self.pipes = [PipeTimeline() for _ in range(PIPE_COUNT)]
        self.time_base = TimeBase()
        self.core_reset()

    def core_reset(self):
        self.time_base.core_reset()
        for pipe in self.pipes:
            pipe.core_reset()
        self.cycle = 0
        self.counters = [[0, 0] for _ in range(COUNTER_PAIRS)]
        self.root_responses = []

    @property
    def tick_count(self):
        return self.pipes[0].tick_count

    def count(self, pipe, result):
        fields = Result.from_word(result)
        pair = self.counters[3 * pipe + fields.color]
        pair[0] = (pair[0] + 1) % (1 << 32)
        pair[1] = (pair[1] + fields.length) % (1 << 48)

    def counter_value(self, index):
        if index >= COUNTER_PAIRS:
            return 0
        packets, octets = self.counters[index]
        return octets << 32 | packets

    def ring(self, words):
        """Send one frame into ring_in. Return the frame that leaves ring_out at once, if any.

        Responses from pipes appear later, see responses().
        """
        header = words[0]
        if bits(header, 11, 11):
            return list(words)
        hop = bits(header, 15, 12)
        if hop > PIPE_COUNT:
            return [header - ((PIPE_COUNT + 1) << 12)] + list(words[1:])
        if hop > 0:
            self.pipes[hop - 1].submit([header - (hop << 12)] + list(words[1:]))
            return None
        response = self.root_request(words)
        if response is not None:
            self.root_responses.append((self.cycle, response))
        return None

    def root_request(self, words):
        request = decode_request(words)
        if request is None:
            return None
        if not check_request(request, ROOT_TARGETS):
            return response_frame(request.write, STATUS_BAD, request.tag)
        if request.target == TARGET_TICK_PERIOD and request.write:
            self.time_base.write_period(request.value)
            return response_frame(1, STATUS_DONE, request.tag)
        if request.target == TARGET_IDENTITY:
            value = IDENTITY
        elif request.target == TARGET_TICK_PERIOD:
            value = self.time_base.period
        else:
            value = self.counter_value(_address(request, ROOT_TARGETS))
        length = ROOT_TARGETS[request.target][2]
        return response_frame(0, STATUS_DONE, request.tag, value, length)

    def responses(self):
        """Return and forget every response ready by now, as (cycle, words)."""
        ready = [item for item in self.root_responses if item[0] <= self.cycle]
        self.root_responses = [item for item in self.root_responses if item[0] > self.cycle]
        for pipe in self.pipes:
            ready += [item for item in pipe.responses if item[0] <= self.cycle]
            pipe.responses = [item for item in pipe.responses if item[0] > self.cycle]
        return sorted(ready, key=lambda item: item[0])

    def step(self, descriptors=()):
        """Advance one cycle at the pins.

        descriptors maps a pipe number to the descriptor sampled in this cycle,
        or lists one entry a pipe with None for no descriptor.
        Return (pipe, cycle of res_valid, result word) for each of them.
        """
        if not isinstance(descriptors, dict):
            descriptors = dict(enumerate(descriptors))
        tick = self.time_base.step()
        results = []
        for number, pipe in enumerate(self.pipes):
            result = pipe.step(tick, descriptors.get(number))
            if result is not None:
                self.count(number, result)
                results.append((number, self.cycle + TOP_LATENCY, result))
        self.cycle += 1
        return results
