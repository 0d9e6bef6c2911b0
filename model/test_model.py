"""Kingussie-LIR reference model tests."""

import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors  # noqa: E402
from lir_model import *  # noqa: E402,F403

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Burst codes: 1,000 and 2,000 bytes
CBS_1000, PBS_2000 = 0x7D3, 0x7D4


def crc_by_division(key, poly, init):
    """Remainder of key * x^8 + init * x^30 modulo x^8 + poly."""
    value = key << 8 ^ init << 30
    for position in range(37, 7, -1):
        if value >> position & 1:
            value ^= (0x100 | poly) << (position - 8)
    return value


def pipe_with_child(config, default_discard=0, parent_config=None):
    """A pipe whose port default sends every key to child 1."""
    pipe = Pipe()
    for table in range(4):
        pipe.request(request_frame(TARGET_CLEAR, 1, 0, table))
    pipe.child_configs[1] = config
    if parent_config is not None:
        pipe.parent_configs[2] = parent_config
    pipe.default = make_default(0x100, 0x200, 1, default_discard)
    return pipe


def color_of(result):
    return Result.from_word(result).color


class HashTest(unittest.TestCase):

    def test_worked_example(self):
        # Key 3 in table 0: 28 zero bits leave the register at 0. Bit 1 gives
        # f = 0 ^ 1 = 1, so crc = 0x00 ^ 0x07 = 0x07. Bit 0 gives f = 0 ^ 1 = 1,
        # so crc = 0x0E ^ 0x07 = 0x09.
        self.assertEqual(hash0(3), 0x09)

    def test_known_values(self):
        cases = [
            (0x00000000, 0x00, 0xE7),
            (0x00000001, 0x07, 0xC8),
            (0x00000003, 0x09, 0x96),
            (0x20000000, 0xCE, 0x0B),
            (0x3FFFFFFF, 0x74, 0xAF),
            (make_key(1, 1, 100, 0), 0x68, 0x68),
            (make_key(15, 2, 4094, 1), 0x02, 0x16),
        ]
        for key, first, second in cases:
            with self.subTest(key=hex(key)):
                self.assertEqual(hash0(key), first)
                self.assertEqual(hash1(key), second)

    def test_matches_polynomial_division(self):
        for key in (0, 1, 0x15555555, 0x2AAAAAAA, 0x3FFFFFFF, 0x12345678 & 0x3FFFFFFF):
            with self.subTest(key=hex(key)):
                self.assertEqual(hash0(key), crc_by_division(key, 0x07, 0x00))
                self.assertEqual(hash1(key), crc_by_division(key, 0x2F, 0xFF))


class FormatTest(unittest.TestCase):

    def test_burst_codes(self):
        cases = {0x000: 0, 0x00F: 0, 0x010: 1, 0x01F: 32768, 0x105: 512,
                 0x7D3: 1000, 0xFF0: 255, 0xFFF: 8355840}
        for code, size in cases.items():
            with self.subTest(code=hex(code)):
                self.assertEqual(burst_bytes(code), size)

    def test_result_fields(self):
        word = Result(0x1FFF, 0xFFF, RED, 1, 1, 16383, 0x1FFFFF).word()
        self.assertEqual(word, (1 << 64) - 1 - (1 << 37))
        self.assertEqual(Result(0, 0, 0, 0, 0, 1, 0).word(), 1 << 21)
        self.assertEqual(Result(1, 0, 0, 0, 0, 0, 0).word(), 1 << 51)
        self.assertEqual(Result.from_word(Result(5, 6, YELLOW, 0, 1, 7, 8).word()),
                         Result(5, 6, YELLOW, 0, 1, 7, 8))

    def test_descriptor_fields(self):
        descriptor = make_descriptor(make_key(0xF, 2, 0xABC, 0x123), 1500, 3, 0x1ABCDE)
        self.assertEqual(bits(descriptor, 95, 92), 0xF)
        self.assertEqual(bits(descriptor, 91, 90), 2)
        self.assertEqual(bits(descriptor, 89, 78), 0xABC)
        self.assertEqual(bits(descriptor, 77, 66), 0x123)
        self.assertEqual(bits(descriptor, 65, 52), 1500)
        self.assertEqual(bits(descriptor, 51, 50), 3)
        self.assertEqual(bits(descriptor, 20, 0), 0x1ABCDE)

    def test_field_overflow_is_refused(self):
        with self.assertRaises(ValueError):
            make_descriptor(length=16384)
        with self.assertRaises(ValueError):
            make_entry(1 << 30, 0, 0, 0)


class MarkingTest(unittest.TestCase):

    def test_color_aware_table(self):
        length = 500
        above, below = 1000, 100
        cases = [
            (GREEN, above, above, GREEN, 500, 500),
            (GREEN, below, above, YELLOW, below, 500),
            (GREEN, above, below, RED, above, below),
            (GREEN, below, below, RED, below, below),
            (YELLOW, above, above, YELLOW, above, 500),
            (YELLOW, below, above, YELLOW, below, 500),
            (YELLOW, above, below, RED, above, below),
            (YELLOW, below, below, RED, below, below),
            (RED, above, above, RED, above, above),
            (RED, below, above, RED, below, above),
            (RED, above, below, RED, above, below),
            (RED, below, below, RED, below, below),
            (GREEN, length, length, GREEN, 0, 0),
            (YELLOW, 0, length, YELLOW, 0, 0),
        ]
        for color, tc, tp, expected, tc_after, tp_after in cases:
            with self.subTest(color=color, tc=tc, tp=tp):
                self.assertEqual(mark(tc, tp, length, color), (expected, tc_after, tp_after))

    def test_zero_length_is_green_on_empty_bucket(self):
        self.assertEqual(mark(0, 0, 0, GREEN), (GREEN, 0, 0))

    def test_ingress_color_three_is_red(self):
        pipe = pipe_with_child(make_child_config(10, 10, 0xFFF, 0xFFF, aware=1))
        self.assertEqual(color_of(pipe.process(make_descriptor(0, 64, 3), 0)), RED)

    def test_blind_child_ignores_ingress(self):
        pipe = pipe_with_child(make_child_config(10, 10, 0xFFF, 0xFFF))
        self.assertEqual(color_of(pipe.process(make_descriptor(0, 64, RED), 0)), GREEN)

    def test_disabled_child_passes_color_to_parent(self):
        child = make_child_config(0, 0, 0, 0, enable=0, aware=1, parent=1, parent_index=2)
        pipe = pipe_with_child(child, parent_config=make_parent_config(0, 0, CBS_1000, PBS_2000))
        self.assertEqual(color_of(pipe.process(make_descriptor(0, 600, YELLOW), 0)), YELLOW)
        self.assertFalse(pipe.written[1])
        self.assertEqual(pipe.tokens[CHILD_COUNT + 2], (1000, 1400, 0))

    def test_child_then_parent(self):
        # child yellow (Tc 1,000 < 1,200), parent red (Tp 1,000 < 1,200)
        child = make_child_config(0, 0, CBS_1000, PBS_2000, parent=1, parent_index=2)
        parent = make_parent_config(0, 0, CBS_1000, CBS_1000)
        pipe = pipe_with_child(child, parent_config=parent)
        result = Result.from_word(pipe.process(make_descriptor(0, 1200, GREEN), 0))
        self.assertEqual(result.color, RED)
        self.assertEqual(pipe.tokens[1], (1000, 800, 0))
        self.assertEqual(pipe.tokens[CHILD_COUNT + 2], (1000, 1000, 0))

    def test_red_packet_still_writes_stamp(self):
        pipe = pipe_with_child(make_child_config(100, 100, CBS_1000, PBS_2000, aware=1))
        pipe.store(1, 0, 0, 0)
        pipe.process(make_descriptor(0, 64, RED), 5)
        self.assertEqual(pipe.tokens[1], (500, 500, 5))


class RefillTest(unittest.TestCase):

    def test_elapsed_wraps_and_clamps(self):
        self.assertEqual(elapsed_ticks(100, 4000), 196)
        self.assertEqual(elapsed_ticks(3000, 0), 2048)
        self.assertEqual(elapsed_ticks(2048, 0), 2048)
        self.assertEqual(elapsed_ticks(2047, 0), 2047)
        self.assertEqual(elapsed_ticks(0, 1), 2048)
        self.assertEqual(elapsed_ticks(7, 7), 0)

    def test_refill_across_wrap(self):
        self.assertEqual(refill(0, 0, 4000, 100, 3, 5, 10000, 10000), (588, 980))

    def test_clamp_at_burst(self):
        self.assertEqual(refill(900, 1900, 0, 10, 100, 100, 1000, 2000), (1000, 2000))
        self.assertEqual(refill(0, 0, 0, 2048, 4095, 4095, 8355840, 8355840),
                         (8355840, 8355840))

    def test_written_value_above_burst_clamps_at_once(self):
        pipe = pipe_with_child(make_child_config(0, 0, CBS_1000, PBS_2000))
        pipe.request(request_frame(TARGET_CHILD_TOKEN, 1, 0, 1, make_token(5000, 6000), 4))
        token = decode_response(pipe.request(request_frame(TARGET_CHILD_TOKEN, 0, 1, 1)))
        self.assertEqual(token_fields(token.value), (1000, 2000, 0))

    def test_unwritten_bucket_reads_full(self):
        pipe = pipe_with_child(make_child_config(7, 9, CBS_1000, PBS_2000))
        self.assertEqual(pipe.read_token(1, 300), make_token(1000, 2000, 300))
        self.assertFalse(pipe.written[1])

    def test_refresh_keeps_long_idle_exact(self):
        timelines = []
        for refresh in (True, False):
            pipe = pipe_with_child(make_child_config(1, 2, 0xFA5, 0xFA6))
            timeline = PipeTimeline(pipe)
            timeline.refresh_enabled = refresh
            timeline.submit(request_frame(TARGET_CHILD_TOKEN, 1, 0, 1, make_token(0, 0), 4))
            timeline.step()
            for cycle in range(16 * 5000):
                timeline.step(cycle % 16 == 15, strict=True)
            timeline.submit(request_frame(TARGET_CHILD_TOKEN, 0, 1, 1))
            timeline.step()
            timelines.append(timeline)
        refreshed, plain = (decode_response(timeline.responses[-1][1]).value
                            for timeline in timelines)
        self.assertEqual(token_fields(refreshed), (5000, 10000, 5000 % 4096))
        self.assertEqual(token_fields(plain), (904, 1808, 904))
        self.assertEqual(timelines[0].refresh_overruns, 0)

    def test_refresh_skips_unwritten_and_disabled(self):
        pipe = pipe_with_child(make_child_config(1, 1, CBS_1000, PBS_2000, enable=0))
        pipe.refresh(1, 10)
        self.assertFalse(pipe.written[1])
        pipe.store(1, 5, 5, 0)
        pipe.refresh(1, 10)
        self.assertEqual(pipe.tokens[1], (5, 5, 0))
        pipe.refresh(CHILD_COUNT + 3, 10)
        self.assertFalse(pipe.written[CHILD_COUNT + 3])


class ForwardingTest(unittest.TestCase):
    """Packets at distances 1 to 4 on one bucket see each other as if finished."""

    def run_pair(self, distance, tick_between, parent):
        if parent:
            child = make_child_config(0, 0, 0, 0, enable=0, parent=1, parent_index=2)
            pipe = pipe_with_child(child, parent_config=make_parent_config(
                100, 200, CBS_1000, PBS_2000))
            bucket = CHILD_COUNT + 2
        else:
            pipe = pipe_with_child(make_child_config(100, 200, CBS_1000, PBS_2000))
            bucket = 1
        pipe.store(bucket, 600, 1200, 0)
        timeline = PipeTimeline(pipe)
        timeline.tick_count = 0
        results = []
        slots = [make_descriptor(0, 500)] + [None] * (distance - 1) + [make_descriptor(0, 150)]
        for index, descriptor in enumerate(slots):
            result = timeline.step(tick_between and index == 0, descriptor)
            if result is not None:
                results.append(color_of(result))
        return results, pipe.tokens[bucket]

    def test_distances(self):
        for parent in (False, True):
            for distance in range(1, 5):
                with self.subTest(parent=parent, distance=distance):
                    # same tick: 100 left after the first, so the second is yellow
                    colors, state = self.run_pair(distance, False, parent)
                    self.assertEqual(colors, [GREEN, YELLOW])
                    self.assertEqual(state, (100, 550, 0))
                    # one tick later: Tc 200, Tp 900 before the second
                    colors, state = self.run_pair(distance, True, parent)
                    self.assertEqual(colors, [GREEN, GREEN])
                    self.assertEqual(state, (50, 750, 1))


    def test_control_writer_and_reader(self):
        for distance in range(1, 5):
            with self.subTest(distance=distance):
                pipe = pipe_with_child(make_child_config(100, 200, CBS_1000, PBS_2000))
                timeline = PipeTimeline(pipe)
                timeline.submit(request_frame(TARGET_CHILD_TOKEN, 1, 1, 1,
                                              make_token(120, 130), 4))
                for _ in range(distance):
                    timeline.step()
                colors = [color_of(timeline.step(descriptor=make_descriptor(0, 125)))]
                for _ in range(distance - 1):
                    timeline.step()
                timeline.submit(request_frame(TARGET_CHILD_TOKEN, 0, 2, 1))
                timeline.step()
                read = decode_response(timeline.responses[-1][1]).value
                # Tc 120 < 125 gives yellow, and only Tp is debited
                self.assertEqual(colors, [YELLOW])
                self.assertEqual(token_fields(read), (120, 5, 0))


class LookupTest(unittest.TestCase):

    def setUp(self):
        self.pipe = pipe_with_child(make_child_config(0, 0, 0, 0, enable=0, aware=1, drop_red=1))
        self.key = make_key(3, 2, 100, 200)

    def put(self, table, slot, lif, valid=1):
        address = hash0(self.key) if table == 0 else hash1(self.key)
        word = self.pipe.hash_tables[table][address]
        entry = make_entry(self.key, lif, 0x10, 1, valid)
        self.pipe.hash_tables[table][address] = (word & ~((1 << 64) - 1 << 64 * slot)
                                                 | entry << 64 * slot)

    def lif(self):
        return Result.from_word(self.pipe.process(make_descriptor(self.key, 64), 0)).lif

    def test_compare_order(self):
        self.put(1, 1, 4)
        self.assertEqual(self.lif(), 4)
        self.put(1, 0, 3)
        self.assertEqual(self.lif(), 3)
        self.put(0, 1, 2)
        self.assertEqual(self.lif(), 2)
        self.put(0, 0, 1)
        self.assertEqual(self.lif(), 1)
        self.put(0, 0, 1, valid=0)
        self.assertEqual(self.lif(), 2)

    def test_miss_uses_default(self):
        self.put(0, 0, 1, valid=0)
        result = Result.from_word(self.pipe.process(make_descriptor(self.key, 64, 0, 77), 0))
        self.assertEqual(result, Result(0x100, 0x200, GREEN, 0, 0, 64, 77))

    def test_zero_key_misses_empty_words(self):
        result = Result.from_word(self.pipe.process(make_descriptor(0, 64), 0))
        self.assertEqual(result.hit, 0)

    def test_drop_rules(self):
        self.pipe.default |= 1 << 33
        self.assertEqual(Result.from_word(self.pipe.process(make_descriptor(self.key, 1), 0)).drop, 1)
        self.put(0, 0, 1)
        self.assertEqual(Result.from_word(self.pipe.process(make_descriptor(self.key, 1), 0)).drop, 0)
        self.assertEqual(Result.from_word(
            self.pipe.process(make_descriptor(self.key, 1, RED), 0)).drop, 1)
        self.pipe.child_configs[1] &= ~(1 << 61)
        self.assertEqual(Result.from_word(
            self.pipe.process(make_descriptor(self.key, 1, RED), 0)).drop, 0)

    def test_reserved_bits_not_read(self):
        first = self.pipe.process(make_descriptor(self.key, 64, 0, 5), 0)
        second = self.pipe.process(make_descriptor(self.key, 64, 0, 5, (1 << 29) - 1), 0)
        self.assertEqual(first, second)

    def test_uncleared_table_is_refused(self):
        with self.assertRaises(UndefinedRead):
            Pipe().process(make_descriptor(self.key, 64), 0)


class ControlTest(unittest.TestCase):

    def setUp(self):
        self.pipe = pipe_with_child(make_child_config(100, 100, CBS_1000, PBS_2000))

    def ask(self, target, write, address=0, value=0, length=None, now=0):
        if length is None:
            length = PIPE_TARGETS[target][1] if write else 0
        frame = request_frame(target, write, 5, address, value, length)
        return decode_response(self.pipe.request(frame, now))

    def test_hash_word_round_trip(self):
        word = (1 << 128) - 3
        self.assertEqual(self.ask(TARGET_HASH1, 1, 0x1FF, word), Response(1, STATUS_DONE, 0, 5, 0))
        self.assertEqual(self.pipe.hash_tables[1][0xFF], word)
        self.assertEqual(self.ask(TARGET_HASH1, 0, 0xFF), Response(0, STATUS_DONE, 8, 5, word))

    def test_default_keeps_34_bits(self):
        self.ask(TARGET_DEFAULT, 1, 0, (1 << 48) - 1)
        self.assertEqual(self.ask(TARGET_DEFAULT, 0).value, (1 << 34) - 1)

    def test_parent_address_ignores_high_bits(self):
        self.ask(TARGET_PARENT_CONFIG, 1, 0x47, 0x1234)
        self.assertEqual(self.pipe.parent_configs[7], 0x1234)

    def test_token_write_and_read(self):
        self.ask(TARGET_CHILD_TOKEN, 1, 1, make_token(100, 200, 0xFFF), now=10)
        self.assertEqual(self.pipe.tokens[1], (100, 200, 10))
        self.assertEqual(self.ask(TARGET_CHILD_TOKEN, 0, 1, now=12).value,
                         make_token(300, 400, 12))
        self.assertEqual(self.pipe.tokens[1], (100, 200, 10))

    def test_clear(self):
        self.pipe.hash_tables[0][9] = 5
        self.ask(TARGET_CLEAR, 1, 0x100)
        self.assertEqual(self.pipe.hash_tables[0], [0] * HASH_WORDS)
        self.ask(TARGET_CLEAR, 1, 3)
        self.assertEqual(self.pipe.parent_configs, [0] * PARENT_COUNT)

    def test_bad_requests(self):
        cases = [
            (TARGET_CLEAR, 0, 0),
            (TARGET_HASH0, 1, 4),
            (TARGET_HASH0, 0, 8),
            (TARGET_DEFAULT, 1, 4),
            (TARGET_CLEAR, 1, 1),
        ]
        before = [self.pipe.hash_tables[0][:], self.pipe.default]
        for target, write, length in cases:
            with self.subTest(target=target, write=write, length=length):
                response = self.ask(target, write, 0, (1 << 16 * length) - 1, length)
                self.assertEqual(response, Response(write, STATUS_BAD, 0, 5, 0))
        self.assertEqual([self.pipe.hash_tables[0], self.pipe.default], before)

    def test_short_frame_gets_no_response(self):
        frame = request_frame(TARGET_HASH0, 1, 0, 0, 0, 8)
        self.assertIsNone(self.pipe.request(frame[:-1]))

    def test_busy_while_clear_runs(self):
        timeline = PipeTimeline(self.pipe)
        timeline.submit(request_frame(TARGET_CLEAR, 1, 1, 2))
        timeline.submit(request_frame(TARGET_DEFAULT, 0, 2))
        self.assertEqual(decode_response(timeline.responses[0][1]).status, STATUS_BUSY)
        for _ in range(255):
            timeline.step(descriptor=None)
        self.assertTrue(timeline.busy)
        timeline.step()
        self.assertFalse(timeline.busy)
        self.assertEqual(timeline.responses[-1], (255 + PIPE_LATENCY, [0x0C01]))


class FrameTest(unittest.TestCase):

    def test_request_header(self):
        frame = request_frame(TARGET_CHILD_TOKEN, 1, 6, 0x1234, 0x1111222233334444, 4, hop=3)
        self.assertEqual(frame, [0x3626, 0x1234, 0x4444, 0x3333, 0x2222, 0x1111])
        self.assertEqual(decode_request(frame),
                         Request(3, 1, 4, 4, 6, 0x1234, 0x1111222233334444))

    def test_response_header(self):
        self.assertEqual(response_frame(0, STATUS_BAD, 7), [0x0987])
        self.assertEqual(decode_response([0x0C0A, 0xBEEF]), Response(1, 0, 1, 2, 0xBEEF))
        with self.assertRaises(ValueError):
            decode_response([0x1800])


class TopTest(unittest.TestCase):

    def setUp(self):
        self.top = Top()

    def root(self, target, write=0, address=0, value=0):
        length = (ROOT_TARGETS[target][1] or 0) if write else 0
        self.top.ring(request_frame(target, write, 1, address, value, length))
        return decode_response(self.top.responses()[-1][1])

    def test_identity(self):
        self.top.ring(request_frame(TARGET_IDENTITY, 0, 3))
        self.assertEqual(self.top.responses(), [(0, [0x0823, 0x5201, 0x4C49, 0x4E47, 0x4B49])])

    def test_root_bad_requests(self):
        self.assertEqual(self.root(TARGET_IDENTITY, 1).status, STATUS_BAD)
        self.top.ring(request_frame(3, 0, 1))
        self.assertEqual(decode_response(self.top.responses()[-1][1]).status, STATUS_BAD)
        self.top.ring(request_frame(TARGET_COUNTER, 1, 1, 0, 0, 5))
        self.assertEqual(decode_response(self.top.responses()[-1][1]).status, STATUS_BAD)

    def test_tick_period_floor(self):
        self.assertEqual(self.root(TARGET_TICK_PERIOD).value, 833)
        self.root(TARGET_TICK_PERIOD, 1, 0, 5)
        self.assertEqual(self.root(TARGET_TICK_PERIOD).value, 16)
        self.root(TARGET_TICK_PERIOD, 1, 0, 100)
        self.assertEqual(self.root(TARGET_TICK_PERIOD).value, 100)

    def test_time_base(self):
        ticks = [cycle for cycle in range(3000) if self.top.time_base.step()]
        self.assertEqual(ticks, [832, 1665, 2498])
        self.assertEqual(TimeBase.ticks_before(832), 0)
        self.assertEqual(TimeBase.ticks_before(833), 1)

    def test_period_write_restarts_count(self):
        base = TimeBase()
        for _ in range(500):
            base.step()
        base.write_period(20)
        self.assertEqual([cycle for cycle in range(45) if base.step()], [19, 39])

    def test_descriptor_stamp_and_counters(self):
        pipe = self.top.pipes[2].pipe
        for table in range(4):
            pipe.request(request_frame(TARGET_CLEAR, 1, 0, table))
        pipe.child_configs[0] = make_child_config(0, 0, 0x013, 0x014)
        self.root(TARGET_TICK_PERIOD, 1, 0, 16)
        outputs = []
        for cycle in range(17):
            descriptors = {2: make_descriptor(0, 6)} if cycle in (15, 16) else {}
            outputs += self.top.step(descriptors)
        # rates are zero, so the second slot finds only 2 bytes left in Tc
        self.assertEqual([(pipe_number, cycle, color_of(result))
                          for pipe_number, cycle, result in outputs],
                         [(2, 28, GREEN), (2, 29, YELLOW)])
        self.assertEqual(pipe.tokens[0], (2, 4, 1))
        self.assertEqual(self.root(TARGET_COUNTER, 0, 3 * 2 + GREEN).value, 6 << 32 | 1)
        self.assertEqual(self.root(TARGET_COUNTER, 0, 3 * 2 + YELLOW).value, 6 << 32 | 1)
        self.assertEqual(self.root(TARGET_COUNTER, 0, 0x20 + 3 * 2 + YELLOW).value, 6 << 32 | 1)
        self.assertEqual(self.root(TARGET_COUNTER, 0, 24).value, 0)

    def test_counters_wrap(self):
        self.top.counters[5] = [(1 << 32) - 1, (1 << 48) - 10]
        self.top.count(1, Result(0, 0, RED, 0, 0, 16, 0).word())
        self.assertEqual(self.top.counter_value(5), 6 << 32)

    def test_hop_routing(self):
        frame = request_frame(TARGET_DEFAULT, 1, 4, 0, make_default(1, 2, 3), 3, hop=4)
        self.assertIsNone(self.top.ring(frame))
        self.assertTrue(self.top.pipes[3].busy)
        passing = request_frame(TARGET_DEFAULT, 0, 5, hop=9)
        self.assertEqual(self.top.ring(passing), request_frame(TARGET_DEFAULT, 0, 5))
        self.top.step()
        self.assertEqual(self.top.pipes[3].pipe.default, make_default(1, 2, 3))


class VectorTest(unittest.TestCase):

    def test_rules_catch_bad_stimulus(self):
        with self.assertRaises(ValueError):
            gen_vectors.check_rules([0] * 64, [1] * 64)
        ticks = [0] * 40
        ticks[10] = ticks[25] = 1
        with self.assertRaises(ValueError):
            gen_vectors.check_rules(ticks, [None] * 40)
        ticks[25] = 0
        ticks[26] = 1
        gen_vectors.check_rules(ticks, [1] * 39 + [None])
        gen_vectors.check_rules([0] * 64, [1] * 63 + [None])

    def test_check_finds_stale_file(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_vectors.generate(folder, quiet=True)
            self.assertTrue(gen_vectors.check(folder))
            path = os.path.join(folder, "pipe_police.expect.hex")
            with open(path, "a") as handle:
                handle.write("0000000000000000\n")
            self.assertFalse(gen_vectors.check(folder))

    def test_committed_vectors_are_current(self):
        self.assertTrue(gen_vectors.check(os.path.join(REPOSITORY, "tests", "cases")))


if __name__ == "__main__":
    unittest.main(verbosity=2)
