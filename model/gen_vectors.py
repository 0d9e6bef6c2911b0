#!/usr/bin/env python3
"""Kingussie-LIR pipe test vectors."""

import argparse
import copy
import os
import random
import sys
import tempfile

from lir_model import (
    CLEAR_CHILD_CONFIG, CLEAR_HASH0, CLEAR_HASH1, CLEAR_PARENT_CONFIG, GREEN, PIPE_TARGETS,
    RED, STATUS_DONE, TARGET_CHILD_CONFIG, TARGET_CHILD_TOKEN, TARGET_CLEAR, TARGET_DEFAULT,
    TARGET_HASH0, TARGET_HASH1, TARGET_PARENT_CONFIG, TARGET_PARENT_TOKEN, TICK_PERIOD_MIN,
    YELLOW, PipeTimeline, Result, decode_response, hash0, hash1,
    make_child_config, make_default, make_descriptor, make_entry, make_hash_word, make_key,
    make_parent_config, make_token, request_frame,
)

IDLE_WINDOW = 64
LONGEST_TRAIN = 48
HANDLE_MASK = (1 << 21) - 1
EDGE_LENGTHS = (0, 1, 64, 65, 1500, 9216, 16383)


class Scenario:
    """Ring frames, stimulus and the model's expected results of one test."""

    def __init__(self, name, seed, tick_period=TICK_PERIOD_MIN):
        self.name = name
        self.rng = random.Random(seed)
        self.tick_period = tick_period
        self.timeline = PipeTimeline()
        self.frames = []
        self.tag = 0
        self.words = {}
        self.slots = []
        self.train = 0
        self.handle = 0

    # Ring phase
    def send(self, target, write, address=0, value=0):
        length = PIPE_TARGETS[target][1] if write else 0
        words = request_frame(target, write, self.tag, address, value, length)
        self.timeline.submit(words)
        while not self.timeline.responses:
            self.timeline.step()
        _, answer = self.timeline.responses.pop()
        response = decode_response(answer)
        if response.status != STATUS_DONE or response.tag != self.tag:
            raise RuntimeError(f"{self.name}: request {words} answered {response}")
        self.frames.append(words)
        self.tag = (self.tag + 1) % 8
        return response.value

    def clear_all(self):
        for table in (CLEAR_HASH0, CLEAR_HASH1, CLEAR_CHILD_CONFIG, CLEAR_PARENT_CONFIG):
            self.send(TARGET_CLEAR, 1, table)

    def child(self, index, **fields):
        self.send(TARGET_CHILD_CONFIG, 1, index, make_child_config(**fields))

    def parent(self, index, **fields):
        self.send(TARGET_PARENT_CONFIG, 1, index, make_parent_config(**fields))

    def default(self, **fields):
        self.send(TARGET_DEFAULT, 1, 0, make_default(**fields))

    def token(self, index, tc, tp, parent=False):
        target = TARGET_PARENT_TOKEN if parent else TARGET_CHILD_TOKEN
        self.send(target, 1, index, make_token(tc, tp, self.rng.randrange(4096)))

    # Hash tables, built here and written in one pass
    def entries(self, table, address):
        return self.words.setdefault((table, address), [0, 0])

    def place(self, key, table, slot, lif, vrf, child, valid=1):
        address = hash0(key) if table == 0 else hash1(key)
        self.entries(table, address)[slot] = make_entry(key, lif, vrf, child, valid)

    def insert(self, key, lif, vrf, child):
        """Place a key in the first free entry of its four. Return False when all are taken."""
        for table, address in ((0, hash0(key)), (1, hash1(key))):
            entries = self.entries(table, address)
            for slot in (0, 1):
                if not entries[slot] >> 63:
                    entries[slot] = make_entry(key, lif, vrf, child)
                    return True
        return False

    def is_full(self, table, address):
        return all(entry >> 63 for entry in self.words.get((table, address), [0, 0]))

    def write_tables(self):
        for (table, address), (entry0, entry1) in sorted(self.words.items()):
            self.send(TARGET_HASH0 if table == 0 else TARGET_HASH1, 1, address,
                      make_hash_word(entry0, entry1))

    # Stimulus phase
    def idle(self, count=1):
        self.slots += [None] * count
        self.train = 0

    def packet(self, key, length, color=GREEN, gap=1):
        """Send a descriptor gap cycles after the previous slot."""
        if gap > 1:
            self.idle(gap - 1)
        if self.train >= LONGEST_TRAIN:
            self.idle()
        self.slots.append(make_descriptor(key, length, color, self.handle,
                                          self.rng.getrandbits(29)))
        self.handle = (self.handle + 1) & HANDLE_MASK
        self.train += 1

    def idle_ticks(self, ticks):
        self.idle(ticks * self.tick_period)

    def ticks(self):
        return [int(cycle % self.tick_period == self.tick_period - 1)
                for cycle in range(len(self.slots))]

    def run(self, refresh=True):
        """Play the stimulus on a copy of the model. Return the results and the copy."""
        timeline = copy.deepcopy(self.timeline)
        timeline.refresh_enabled = refresh
        results = []
        for tick, descriptor in zip(self.ticks(), self.slots):
            result = timeline.step(tick, descriptor, strict=True)
            if result is not None:
                results.append(result)
        return results, timeline


# Scenario rules

def check_rules(ticks, slots):
    """Raise ValueError when a stimulus breaks the rules of the vector format."""
    last_tick = None
    train = 0
    for cycle, (tick, descriptor) in enumerate(zip(ticks, slots)):
        train = train + 1 if descriptor is not None else 0
        if train >= IDLE_WINDOW:
            raise ValueError(f"no idle slot in the {IDLE_WINDOW} cycles up to {cycle}")
        if tick:
            if last_tick is not None and cycle - last_tick < TICK_PERIOD_MIN:
                raise ValueError(f"ticks in cycles {last_tick} and {cycle} are too close")
            last_tick = cycle


# Keys

def random_key(rng):
    tags = rng.choice((0, 1, 2, 2))
    outer = rng.randrange(1, 4095) if tags else 0
    inner = rng.randrange(1, 4095) if tags == 2 else 0
    return make_key(rng.randrange(16), tags, outer, inner)


def search_key(rng, used, table=None, address=None):
    """Draw a new key, hashing to address in table when given."""
    while True:
        key = random_key(rng)
        if key in used:
            continue
        if table is not None and (hash0(key) if table == 0 else hash1(key)) != address:
            continue
        used.add(key)
        return key


def random_names(rng):
    return rng.randrange(1 << 13), rng.randrange(1 << 12)


def random_length(rng):
    if rng.random() < 0.1:
        return rng.choice(EDGE_LENGTHS)
    return rng.choice((64, 64, 128, 256, 512, 1000, 1500, rng.randrange(16384)))


def random_color(rng):
    return rng.choice((GREEN, GREEN, GREEN, YELLOW, RED, 3))


# Lookup scenario

LOOKUP_CHILDREN = {
    0: dict(cir=0, pir=0, cbs=0, pbs=0, enable=0),
    1: dict(cir=0, pir=0, cbs=0, pbs=0, enable=0, aware=1),
    2: dict(cir=0, pir=0, cbs=0, pbs=0, enable=0, aware=1, drop_red=1),
    3: dict(cir=4095, pir=4095, cbs=0xFFF, pbs=0xFFF),
    4: dict(cir=4095, pir=4095, cbs=0xFFF, pbs=0xFFF, aware=1, drop_red=1),
    5: dict(cir=0, pir=0, cbs=0, pbs=0, enable=0, aware=1),
}


def build_lookup(name, seed, discard, cycles):
    scenario = Scenario(name, seed, tick_period=17)
    rng = scenario.rng
    scenario.clear_all()
    for index, fields in LOOKUP_CHILDREN.items():
        scenario.child(index, **fields)
    scenario.default(lif=0x1FFF, vrf=0xABC, child=5, discard=discard)

    used = {0}
    hits = []
    misses = [0]

    def entry_names():
        return (*random_names(rng), rng.randrange(5))

    def fresh_key():
        """Draw a key whose two words hold nothing yet."""
        while True:
            key = search_key(rng, used)
            if (0, hash0(key)) not in scenario.words and (1, hash1(key)) not in scenario.words:
                return key

    # one word address holding four colliding keys
    address = rng.randrange(256)
    for _ in range(4):
        key = search_key(rng, used, 0, address)
        scenario.insert(key, *entry_names())
        hits.append(key)

    # two overflow keys sharing a table 1 word
    address = rng.randrange(256)
    for _ in range(2):
        key = search_key(rng, used, 1, address)
        for _ in range(2):
            filler = search_key(rng, used, 0, hash0(key))
            scenario.insert(filler, *entry_names())
            hits.append(filler)
        scenario.insert(key, *entry_names())
        hits.append(key)

    # background keys, some of which find their four entries taken
    for _ in range(120):
        key = search_key(rng, used)
        (hits if scenario.insert(key, *entry_names()) else misses).append(key)

    # the same key invalid, then valid in two places with different names
    key = fresh_key()
    scenario.place(key, 0, 0, *entry_names(), valid=0)
    scenario.place(key, 0, 1, *entry_names())
    scenario.place(key, 1, 0, *entry_names())
    hits.append(key)

    # a key found in table 1 entry 1 behind its own invalid copy
    key = fresh_key()
    scenario.place(key, 1, 0, *entry_names(), valid=0)
    scenario.place(key, 1, 1, *entry_names())
    hits.append(key)

    # a key present only as invalid entries
    key = fresh_key()
    scenario.place(key, 0, 0, *entry_names(), valid=0)
    scenario.place(key, 1, 1, *entry_names(), valid=0)
    misses.append(key)

    # misses probing full words
    full = [address for (table, address) in scenario.words
            if table == 0 and scenario.is_full(0, address)]
    for address in full[:6]:
        misses.append(search_key(rng, used, 0, address))
    for _ in range(20):
        misses.append(search_key(rng, used))

    scenario.write_tables()

    while len(scenario.slots) < cycles:
        if rng.random() < 0.3:
            scenario.idle(rng.choice((1, 1, 2, 5, 20)))
        pool = hits if rng.random() < 0.65 else misses
        scenario.packet(rng.choice(pool), random_length(rng), random_color(rng))
    return scenario


# Policing scenario

def policing_children():
    return {
        1: dict(cir=100, pir=300, cbs=0x804, pbs=0x805),
        2: dict(cir=150, pir=300, cbs=0x405, pbs=0x406, aware=1, drop_red=1,
                parent=1, parent_index=0),
        3: dict(cir=80, pir=160, cbs=0x0A7, pbs=0x0A8, aware=1, parent=1, parent_index=0),
        4: dict(cir=300, pir=600, cbs=0xFA3, pbs=0xFA4, drop_red=1, parent=1, parent_index=1),
        5: dict(cir=0, pir=0, cbs=0, pbs=0, enable=0, aware=1, drop_red=1,
                parent=1, parent_index=1),
        6: dict(cir=0, pir=0, cbs=0, pbs=0, enable=0, drop_red=1, parent=1, parent_index=2),
        7: dict(cir=10, pir=20, cbs=0x000, pbs=0x640, aware=1, drop_red=1),
        8: dict(cir=4095, pir=4095, cbs=0xFFF, pbs=0xFFF, parent=1, parent_index=3),
        9: dict(cir=20, pir=40, cbs=0x204, pbs=0x205, aware=1, parent=1, parent_index=0),
        10: dict(cir=400, pir=100, cbs=0x806, pbs=0x804, drop_red=1),
        11: dict(cir=200, pir=500, cbs=0x606, pbs=0x607, aware=1, drop_red=1, parent=1,
                 parent_index=3, reserved=0x2A),
        12: dict(cir=500, pir=900, cbs=0x806, pbs=0x807, parent=1, parent_index=2),
        13: dict(cir=0, pir=0, cbs=0, pbs=0, enable=0, aware=1, drop_red=1),
        50: dict(cir=60, pir=120, cbs=0x603, pbs=0x604, drop_red=1, parent=1, parent_index=1),
    }


POLICING_PARENTS = {
    0: dict(cir=200, pir=400, cbs=0x108, pbs=0x109),
    1: dict(cir=50, pir=150, cbs=0xC03, pbs=0xC04, unused=0x3FF, reserved=0x3F),
    2: dict(cir=0, pir=0, cbs=0xBB3, pbs=0xBB4),
    3: dict(cir=250, pir=700, cbs=0x7D4, pbs=0x7D5, unused=0x155),
}

SHARED_PARENTS = ((2, 3, 9), (4, 5, None), (8, 11), (6, 12))


def build_police(name, seed, cycles):
    scenario = Scenario(name, seed)
    rng = scenario.rng
    scenario.clear_all()
    for index, fields in POLICING_PARENTS.items():
        scenario.parent(index, **fields)
    for index, fields in policing_children().items():
        scenario.child(index, **fields)
    scenario.default(lif=0x0123, vrf=0x456, child=50)
    scenario.token(9, 100, 300)
    scenario.token(3, 100, 20000, parent=True)
    scenario.token(1, 1500, 1500, parent=True)

    used = {0}
    keys = {}
    for child in policing_children():
        if child == 50:
            continue
        keys[child] = [search_key(rng, used) for _ in range(rng.choice((1, 2)))]
        for key in keys[child]:
            scenario.insert(key, *random_names(rng), child)
    keys[None] = [search_key(rng, used) for _ in range(4)]
    scenario.write_tables()

    def key_of(child):
        return rng.choice(keys[child])

    def police_length():
        if rng.random() < 0.1:
            return rng.choice(EDGE_LENGTHS)
        return rng.choice((64, 128, 256, 512, 700, 1000, 1500))

    # early packets at time 0 against written and unwritten buckets
    for child in (8, 11, 9, 1):
        scenario.packet(key_of(child), police_length(), random_color(rng))

    while len(scenario.slots) < cycles:
        pattern = rng.random()
        if pattern < 0.35:
            child = rng.choice([child for child in keys if child is not None])
            for _ in range(rng.randrange(4, 13)):
                scenario.packet(key_of(child), police_length(), random_color(rng),
                                gap=rng.randrange(1, 5))
        elif pattern < 0.65:
            group = rng.choice(SHARED_PARENTS)
            for _ in range(rng.randrange(4, 13)):
                scenario.packet(key_of(rng.choice(group)), police_length(),
                                random_color(rng), gap=rng.randrange(1, 5))
        elif pattern < 0.85:
            for _ in range(rng.randrange(8, 40)):
                scenario.packet(key_of(rng.choice(list(keys))), police_length(),
                                random_color(rng), gap=rng.choice((1, 1, 2, 3)))
        else:
            scenario.idle_ticks(rng.choice((1, 2, 3, 8, 30)))
    return scenario


# Wrap scenario

def build_wrap(name, seed):
    scenario = Scenario(name, seed)
    rng = scenario.rng
    scenario.clear_all()
    scenario.parent(0, cir=1, pir=3, cbs=0xC84, pbs=0xC85)
    children = {
        1: dict(cir=2, pir=4, cbs=0xFA5, pbs=0xFA6, drop_red=1),
        2: dict(cir=4095, pir=4095, cbs=0xFFF, pbs=0xFFF, parent=1, parent_index=0),
        3: dict(cir=3, pir=5, cbs=0xFA5, pbs=0xFA6, aware=1),
        4: dict(cir=1, pir=2, cbs=0xFA5, pbs=0xFA6),
        5: dict(cir=4, pir=8, cbs=0xFA6, pbs=0xFA7),
        6: dict(cir=900, pir=1800, cbs=0x805, pbs=0x806, aware=1),
    }
    for index, fields in children.items():
        scenario.child(index, **fields)
    scenario.default(lif=0x0AAA, vrf=0x555, child=6)
    scenario.token(3, 0, 0)
    scenario.token(5, 0, 0)
    scenario.token(0, 0, 0, parent=True)

    used = {0}
    keys = {child: search_key(rng, used) for child in children}
    for child, key in keys.items():
        scenario.insert(key, *random_names(rng), child)
    scenario.write_tables()

    def until(tick):
        """Idle up to the start of the given tick, with light traffic on child 6."""
        target = tick * scenario.tick_period
        while len(scenario.slots) < target:
            if rng.random() < 0.02:
                scenario.packet(keys[6], random_length(rng), random_color(rng))
            else:
                scenario.idle(min(16, target - len(scenario.slots)))

    def burst(child, lengths):
        for length in lengths:
            scenario.packet(keys[child], length, GREEN, gap=rng.randrange(1, 5))

    # drain children 1 and 2 (and parent 0) early
    until(5)
    burst(1, [1000] * 12)
    burst(2, [1000] * 4)

    # probe after more than 2,048 idle ticks
    until(2100)
    burst(5, [8390, 30, 1000])
    burst(1, [4000, 1000, 500, 64])
    until(2400)
    burst(2, [2400, 800, 64])

    # probe across the wrap
    until(4096 + 300)
    burst(1, [4600, 64, 1000])
    burst(5, [9150, 64])
    burst(2, [1900, 200, 64])
    burst(3, [7000, 1000, 64, 16383])
    burst(4, [7900, 100, 64])
    until(4096 + 330)
    return scenario


# Files

def write_scenario(directory, scenario, results):
    ring = ["00000"]
    for frame in scenario.frames:
        ring += [f"1{word:04x}" for word in frame] + ["00000", "00000"]
    stimulus = [f"{tick << 97 | (descriptor is not None) << 96 | (descriptor or 0):025x}"
                for tick, descriptor in zip(scenario.ticks(), scenario.slots)]
    expect = [f"{result:016x}" for result in results]

    for suffix, lines, width in (("ring", ring, 5), ("stim", stimulus, 25),
                                 ("expect", expect, 16)):
        path = os.path.join(directory, f"{scenario.name}.{suffix}.hex")
        with open(path, "w") as handle:
            handle.write(f"{len(lines):0{width}x}\n")
            handle.write("".join(line + "\n" for line in lines))


def hit_positions(scenario):
    """Count the descriptors matched at each of the four compare positions."""
    counts = [0, 0, 0, 0]
    for descriptor in scenario.slots:
        if descriptor is None:
            continue
        key = descriptor >> 66
        words = (scenario.words.get((0, hash0(key)), [0, 0]),
                 scenario.words.get((1, hash1(key)), [0, 0]))
        for position, entry in enumerate(words[0] + words[1]):
            if entry >> 63 and (entry >> 33) & ((1 << 30) - 1) == key:
                counts[position] += 1
                break
    return counts


def summary(results):
    fields = [Result.from_word(result) for result in results]
    colors = [sum(1 for field in fields if field.color == color) for color in (GREEN, YELLOW, RED)]
    return (f"{len(fields)} results, {sum(field.hit for field in fields)} hits, "
            f"green/yellow/red {colors[0]}/{colors[1]}/{colors[2]}, "
            f"{sum(field.drop for field in fields)} dropped")


def scenarios():
    return [
        lambda: build_lookup("pipe_lookup", 11, discard=0, cycles=3000),
        lambda: build_lookup("pipe_discard", 11, discard=1, cycles=1200),
        lambda: build_police("pipe_police", 23, cycles=5000),
        lambda: build_wrap("pipe_wrap", 37),
    ]


def generate(directory, quiet=False):
    os.makedirs(directory, exist_ok=True)
    for build in scenarios():
        scenario = build()
        check_rules(scenario.ticks(), scenario.slots)
        results, timeline = scenario.run()
        if scenario.name == "pipe_wrap":
            unrefreshed, _ = scenario.run(refresh=False)
            changed = sum(1 for a, b in zip(results, unrefreshed) if a != b)
            if not changed:
                raise RuntimeError("pipe_wrap does not depend on refresh")
        write_scenario(directory, scenario, results)
        if not quiet:
            print(f"{scenario.name}: {len(scenario.frames)} ring frames, "
                  f"{len(scenario.slots)} cycles, {timeline.refreshes} refreshes, "
                  f"{summary(results)}, hits by position {hit_positions(scenario)}")


def check(directory):
    """Regenerate into a scratch folder and compare with the files in directory."""
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, quiet=True)
        stale = []
        for name in sorted(os.listdir(scratch)):
            path = os.path.join(directory, name)
            with open(os.path.join(scratch, name)) as fresh:
                wanted = fresh.read()
            if not os.path.exists(path):
                stale.append(f"{name} missing")
                continue
            with open(path) as present:
                if present.read() != wanted:
                    stale.append(f"{name} differs")
    for line in stale:
        print(f"stale: {line}")
    print("vectors up to date" if not stale else f"{len(stale)} vector files stale")
    return not stale


def main():
    parser = argparse.ArgumentParser(description="Generate the pipe test vectors.")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    parser.add_argument("--check", action="store_true",
                        help="compare the folder with fresh output instead of writing")
    arguments = parser.parse_args()
    if arguments.check:
        return 0 if check(arguments.out) else 1
    generate(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
