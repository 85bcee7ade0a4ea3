import io
import random
import sys
import time
import traceback
from contextlib import redirect_stderr, redirect_stdout
from pathlib import Path

sys.dont_write_bytecode = True

import lpm_model as model
from lpm_model import (ABSENT, DELETE, DONE, EXISTS, FIND, FULL, FULL_SLOT, INSERT, KEY_BITS, NODE_WORD,
                       RESERVED, SLOTS, WAIT, Engine, ModelError, Response, allocation_slot, is_leaf, leaf_link,
                       left_of, link_slot, pad, right_of, tested_bit)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def ipv4(text):
    address, length = text.split("/")
    return model.parse_key(address, dotted=True), int(length)


# REFERENCE TABLE
class Table:
    def __init__(self):
        self.routes = {}
        self.default = None
        self.length_count = [0] * (KEY_BITS + 1)

    def copy(self):
        other = Table()
        other.routes = dict(self.routes)
        other.default = self.default
        other.length_count = list(self.length_count)
        return other

    def size(self):
        return len(self.routes) + (self.default is not None)

    def slot(self, prefix, length):
        if length == 0:
            return self.default
        return self.routes.get((prefix, length))

    def add(self, prefix, length, slot):
        if length == 0:
            self.default = slot
            return
        self.routes[(prefix, length)] = slot
        self.length_count[length] += 1

    def remove(self, prefix, length):
        if length == 0:
            self.default = None
            return
        del self.routes[(prefix, length)]
        self.length_count[length] -= 1

    def match(self, key):
        for length in range(KEY_BITS, 0, -1):
            if self.length_count[length]:
                slot = self.routes.get((pad(key, length), length))
                if slot is not None:
                    return slot, True
        if self.default is not None:
            return self.default, True
        return 0, False

    def used_slots(self):
        slots = set(self.routes.values())
        if self.default is not None:
            slots.add(self.default)
        return slots


def expected_response(table, op, key, length):
    if op == RESERVED or length > KEY_BITS:
        return Response(ABSENT, 0)
    present = table.slot(pad(key, length), length)
    if op == FIND:
        return Response(EXISTS, present) if present is not None else Response(ABSENT, 0)
    if op == DELETE:
        return Response(DONE, present) if present is not None else Response(ABSENT, 0)
    if present is not None:
        return Response(EXISTS, present)
    if table.size() == SLOTS:
        return Response(FULL, 0)
    return Response(DONE, None)


def apply_response(table, op, key, length, response):
    expected = expected_response(table, op, key, length)
    if expected.slot is None:
        assert response.status == DONE, "insert %016x/%d answered %s" % (key, length, response)
        assert response.slot not in table.used_slots(), "insert reused live slot %d" % response.slot
        table.add(pad(key, length), length, response.slot)
    else:
        assert response == expected, "%016x/%d op %d: %s, expected %s" % (key, length, op, response, expected)
        if op == DELETE and response.status == DONE:
            table.remove(pad(key, length), length)


# INVARIANTS
def check_engine(engine, table):
    assert engine.pending is None, "command still in progress"
    assert engine.route_count == table.size(), "route count %d, table %d" % (engine.route_count, table.size())
    assert engine.default_present == (table.default is not None), "default register"
    if table.default is not None:
        assert engine.default_slot == table.default, "default slot"

    # slot accounting
    allocated = {allocation_slot(number) for number in range(engine.high_water)}
    full_entries = set()
    node_entries = set()
    for entry in engine.quarantine:
        if entry is None:
            continue
        kinds = full_entries if entry.kind == FULL_SLOT else node_entries
        assert entry.slot not in full_entries | node_entries, "two entries for slot %d" % entry.slot
        kinds.add(entry.slot)

    free = set()
    slot = engine.free_head
    for position in range(engine.free_count):
        assert slot not in free, "free list loops at slot %d" % slot
        a = engine.a[slot]
        assert left_of(a) == right_of(a) and not is_leaf(left_of(a)), "free slot %d word %x" % (slot, a)
        free.add(slot)
        slot = link_slot(left_of(a))
    assert free == engine.free_slots, "free list differs from its shadow"

    route_slots = {slot: route for route, slot in table.routes.items()}
    assert len(route_slots) == len(table.routes), "two routes share a slot"
    live = table.used_slots()
    groups = [live, free, full_entries]
    assert sum(len(group) for group in groups) == len(allocated), "slots lost or counted twice"
    assert set().union(*groups) == allocated, "slot accounting"

    # covers
    stack = []
    for (prefix, length), slot in sorted(table.routes.items()):
        while stack and not (stack[-1][1] < length and pad(prefix, stack[-1][1]) == stack[-1][0]):
            stack.pop()
        cover = stack[-1][2] if stack else slot
        prefix_read, length_read, cover_read = engine.route(slot)
        assert (prefix_read, length_read) == (prefix, length), "slot %d holds another route" % slot
        assert cover_read == cover, "slot %d cover %d, expected %d" % (slot, cover_read, cover)
        stack.append((prefix, length, slot))

    # tree
    longest = {}
    for prefix, length in table.routes:
        longest[prefix] = max(length, longest.get(prefix, 0))
    nodes = set()
    host_classes = set()
    leaves = {}
    ancestors = {}
    if not table.routes:
        assert not engine.root_valid, "root valid in an empty table"
    else:
        assert engine.root_valid, "root empty"
        work = [(engine.root_link, -1, 0, 0, ())]
        while work:
            link, last_test, mask, value, hosts = work.pop()
            slot = link_slot(link)
            assert slot not in free and slot not in full_entries, "link to released slot %d" % slot
            if is_leaf(link):
                assert slot in route_slots, "leaf link to slot %d without a route" % slot
                prefix, length = route_slots[slot]
                assert prefix & mask == value, "leaf %d off its path" % slot
                assert longest[prefix] == length, "leaf %d is not its class's longest" % slot
                assert prefix not in leaves, "class of slot %d has two leaves" % slot
                leaves[prefix] = slot
                ancestors[prefix] = hosts
                continue
            assert slot not in node_entries, "link to spliced node word %d" % slot
            assert slot not in nodes, "node %d reached twice" % slot
            assert slot in route_slots, "node %d hosted outside a route" % slot
            host = route_slots[slot][0]
            assert host not in host_classes, "class hosts two nodes"
            host_classes.add(host)
            nodes.add(slot)
            a = engine.a[slot]
            test = tested_bit(a)
            assert left_of(a) != right_of(a) and test > last_test, "node %d malformed" % slot
            bit = 1 << (KEY_BITS - 1 - test)
            work.append((left_of(a), test, mask | bit, value, hosts + (host,)))
            work.append((right_of(a), test, mask | bit, value | bit, hosts + (host,)))
        assert len(leaves) == len(longest), "%d leaves for %d classes" % (len(leaves), len(longest))

        # a class's node lies above the class's leaf, which keeps a relocation into a spliced slot safe
        for prefix in host_classes:
            assert prefix in ancestors[prefix], "node of class %016x is not above its leaf" % prefix
        assert len(nodes) == len(longest) - 1, "%d nodes for %d classes" % (len(nodes), len(longest))

    # every node word with unequal links outside the quarantine is in the tree
    for slot in allocated:
        a = engine.a[slot]
        if a is None or left_of(a) == right_of(a) or slot in full_entries or slot in node_entries:
            continue
        assert slot in nodes, "slot %d has a live-looking node word outside the tree" % slot


def check_lookups(engine, table, keys):
    for key in keys:
        walk = engine.lookup(key)
        assert (walk.slot, walk.hit) == table.match(key), \
            "lookup %016x gave %s, expected %s" % (key, (walk.slot, walk.hit), table.match(key))


# RANDOM SEQUENCES
def make_bases(rng, count=24):
    bases = [rng.getrandbits(KEY_BITS) for index in range(count // 4)]
    for index in range(count - len(bases)):
        bases.append(rng.choice(bases) ^ (1 << rng.randrange(KEY_BITS)))
    return bases


def random_route(rng, bases):
    if rng.random() < 0.04:
        return rng.getrandbits(KEY_BITS), 0
    length = rng.randint(1, KEY_BITS)
    return pad(rng.choice(bases), length) | (rng.getrandbits(KEY_BITS) >> length), length


def random_command(rng, table, bases, target, growth=0.6):
    roll = rng.random()
    if roll < 0.01:
        return RESERVED, rng.getrandbits(KEY_BITS), rng.randint(0, KEY_BITS)
    if roll < 0.02:
        return rng.choice([FIND, INSERT, DELETE]), rng.getrandbits(KEY_BITS), rng.randint(KEY_BITS + 1, 127)
    routes = list(table.routes)
    if table.default is not None:
        routes.append((0, 0))
    insert_share = growth if table.size() < target else 0.35
    roll = rng.random()
    if roll < insert_share:
        op = INSERT
    elif roll < insert_share + 0.3:
        op = DELETE
    else:
        op = FIND
    if routes and rng.random() < (0.3 if op == INSERT else 0.85):
        prefix, length = rng.choice(routes)
        return op, prefix | (rng.getrandbits(KEY_BITS) >> length), length
    key, length = random_route(rng, bases)
    return op, key, length


def sample_keys(rng, table, bases, count, extra=()):
    keys = list(extra)
    routes = list(table.routes)
    for index in range(count):
        if routes and index % 2 == 0:
            prefix, length = rng.choice(routes)
            keys.append(prefix | (rng.getrandbits(KEY_BITS) >> length))
        elif index % 3 == 0:
            keys.append(rng.getrandbits(KEY_BITS))
        else:
            base = rng.choice(bases)
            keys.append(base ^ (rng.getrandbits(KEY_BITS) >> rng.randint(1, KEY_BITS)))
    return keys


def run_random(seed, commands, target, check_every=1, spread=24, growth=0.6):
    rng = random.Random(seed)
    engine = Engine()
    table = Table()
    bases = make_bases(rng, spread)
    probes = 0
    for number in range(commands):
        op, key, length = random_command(rng, table, bases, target, growth)

        # lookups after every single write answer as the old or the new table
        related = [pad(key, min(length, KEY_BITS)) | (rng.getrandbits(KEY_BITS) >> min(length, KEY_BITS))
                   for count in range(3)]
        keys = sample_keys(rng, table, bases, 3, related)
        old = [table.match(probe) for probe in keys]
        seen = []

        def on_event(event):
            assert event[0] == "write", "unexpected %s" % (event,)
            seen.append([(walk.slot, walk.hit) for walk in map(engine.probe, keys)])

        response = engine.execute(op, key, length, on_event)
        apply_response(table, op, key, length, response)
        new = [table.match(probe) for probe in keys]
        for answers in seen:
            for probe, answer, before, after in zip(keys, answers, old, new):
                assert answer in (before, after), \
                    "seed %d command %d: key %016x answered %s between %s and %s" % (
                        seed, number, probe, answer, before, after)
        probes += len(seen) * len(keys)

        if number % check_every == 0 or number == commands - 1:
            check_engine(engine, table)
            check_lookups(engine, table, sample_keys(rng, table, bases, 6))
    return engine, table, probes


def test_random_sequences():
    probes = 0
    for seed in (1, 2, 3, 4, 5, 6):
        engine, table, count = run_random(seed, 2000, 120)
        probes += count
    assert probes > 20000, "only %d intermediate lookups" % probes


def test_random_large_table():
    engine, table, probes = run_random(7, 8000, 3000, check_every=200, spread=400, growth=0.85)
    assert table.size() > 2500, "table reached only %d routes" % table.size()


# LOOKUPS ACROSS UPDATES
def test_concurrent_lookups():
    for seed in (11, 12, 13, 14):
        rng = random.Random(seed)
        engine = Engine()
        table = Table()
        bases = make_bases(rng)
        versions = [table.copy()]
        active = []
        held = []
        records = []
        state = {"running": 0}

        def begin():
            key = sample_keys(rng, table, bases, 1)[0]
            walk = engine.begin_lookup(key)
            record = [walk, len(versions) - 1, None]
            records.append(record)
            if walk.done:
                record[2] = len(versions) - 1 + state["running"]
                held.append(walk)
            else:
                active.append(record)

        def tick():
            if rng.random() < 0.4 and len(active) + len(held) < 13:
                begin()
            for record in list(active):
                if rng.random() < 0.5:
                    record[0].step()
                    if record[0].done:
                        record[2] = len(versions) - 1 + state["running"]
                        active.remove(record)
                        held.append(record[0])
            for walk in list(held):
                if rng.random() < 0.25:
                    walk.release()
                    held.remove(walk)

        def drain():
            for record in active:
                record[0].run()
                record[2] = len(versions) - 1 + state["running"]
                held.append(record[0])
            active.clear()
            for walk in held:
                walk.release()
            held.clear()

        waits = 0
        for number in range(1000):
            op, key, length = random_command(rng, table, bases, 80)
            command = engine.start(op, key, length)
            state["running"] = 1
            stalled = 0
            while True:
                tick()
                event = command.advance()
                if event is None:
                    break
                if event[0] == "wait":
                    waits += 1
                    stalled += 1
                    if stalled > 30:
                        drain()
            state["running"] = 0
            apply_response(table, op, key, length, command.response)
            versions.append(table.copy())
            for count in range(rng.randint(0, 4)):
                tick()
        drain()
        check_engine(engine, table)

        for walk, first, last in records:
            allowed = {versions[version].match(walk.key) for version in range(first, last + 1)}
            assert (walk.slot, walk.hit) in allowed, \
                "seed %d: lookup %016x gave %s, allowed %s" % (seed, walk.key, (walk.slot, walk.hit), allowed)
        overlapping = sum(1 for walk, first, last in records if last > first)
        assert waits > 50 and overlapping > 1000, "seed %d: %d waits, %d overlaps" % (seed, waits, overlapping)


# DIRECTED SEQUENCES
def run_lines(engine, lines, table=None):
    table = Table() if table is None else table
    for line in lines:
        parsed = model.parse_line(line)
        if parsed is None:
            continue
        name, key, length, expected = parsed
        if name == "lookup":
            walk = engine.lookup(key)
            answer = ["hit" if walk.hit else "miss", str(walk.slot)]
            slot, hit = table.match(key)
            assert answer == ["hit" if hit else "miss", str(slot)], "%s: reference gives %s" % (line, (slot, hit))
        else:
            op = model.OPCODES[name]
            response = engine.execute(op, key, length)
            apply_response(table, op, key, length, response)
            check_engine(engine, table)
            answer = [model.STATUS_NAMES[response.status], str(response.slot)]
        assert expected == answer, "%s: model answers %s" % (line.strip(), " ".join(answer))
    return table


def case_files():
    files = sorted(CASES.glob("*.txt"))
    assert files, "no command lists in %s" % CASES
    return files


def test_case_files():
    for path in case_files():
        try:
            run_lines(Engine(), path.read_text().splitlines())
        except AssertionError as error:
            raise AssertionError("%s: %s" % (path.name, error))


class OrWriteEngine(Engine):
    def store(self, slot, a=None, b=None, c=None, visible=False):
        if a is not None and self.a[slot] is not None:
            a |= self.a[slot]
        if c is not None and self.c[slot] is not None:
            c |= self.c[slot]
        return super().store(slot, a, b, c, visible)


def test_dr2_fails_on_or_writes():
    lines = (CASES / "dr2_link_swap.txt").read_text().splitlines()
    run_lines(Engine(), lines)
    try:
        run_lines(OrWriteEngine(), lines)
    except (AssertionError, ModelError):
        return
    raise AssertionError("the DR-2 list passes on a memory that ORs its writes")


def delete_with_late_lookup(engine, route, key):
    command = engine.start(DELETE, *ipv4(route))
    late = None
    while True:
        event = command.advance()
        if event is None:
            break
        if late is not None:
            late.release()
        late = engine.begin_lookup(key)
    return command.response, late


def quarantine_layout(engine):
    return [None if entry is None else (entry.slot, entry.kind) for entry in engine.quarantine[:3]]


def dr1_with_late_lookup(engine):
    table = run_lines(engine, ["insert 10/8 done 0", "insert 10.1/16 done 1", "insert 20/8 done 2"])

    # each lookup starts after the last write of its delete, before the entries are made
    response, first = delete_with_late_lookup(engine, "20.0.0.0/8", ipv4("20.0.0.0/32")[0])
    assert response == Response(DONE, 2)
    table.remove(*ipv4("20/8"))
    response, late = delete_with_late_lookup(engine, "10.0.0.0/8", ipv4("10.1.0.0/32")[0])
    assert response == Response(DONE, 0)
    table.remove(*ipv4("10/8"))
    assert quarantine_layout(engine) == [(2, FULL_SLOT), (0, FULL_SLOT), (1, NODE_WORD)]
    assert late not in engine.barrier
    first.release()
    run_lines(engine, ["insert 10.1.2/24 done 3"], table)
    assert quarantine_layout(engine) == [None, (0, FULL_SLOT), (1, NODE_WORD)]
    assert left_of(engine.a[1]) != right_of(engine.a[1]), "spliced word already rewritten"

    # slot 1 still looks like a node, but its entry says it is not one
    assert delete_route(engine, table, "10.1/16") == Response(WAIT, 0)
    assert late.run().slot == 1 and late.hit
    late.release()
    assert engine.resume() == Response(DONE, 1)
    table.remove(*ipv4("10.1/16"))
    return table


def test_dr1_spliced_word_in_quarantine():
    engine = Engine()
    table = dr1_with_late_lookup(engine)

    # the full entry takes over the node word entry in place
    assert quarantine_layout(engine) == [(3, NODE_WORD), (0, FULL_SLOT), (1, FULL_SLOT)]
    assert engine.free_slots == {2}
    run_lines(engine, ["find 10.1/16 absent 0", "insert 11/8 done 5"], table)
    assert engine.free_count == 3 and engine.free_slots == {0, 1, 2}
    assert left_of(engine.a[3]) == right_of(engine.a[3]) == leaf_link(3)
    check_engine(engine, table)


class LivenessWithoutQuarantine(Engine):
    def node_word_pending(self, slot):
        return False


def test_dr1_fails_without_quarantine_liveness():
    try:
        dr1_with_late_lookup(LivenessWithoutQuarantine())
    except (AssertionError, ModelError):
        return
    raise AssertionError("the DR-1 sequence passes with a liveness test that ignores the quarantine")


def fill(engine, table, rng, count, default_at=None, shortest=16):
    while table.size() < count:
        if default_at is not None and table.size() == default_at:
            key, length = 0, 0
        else:
            key, length = rng.getrandbits(KEY_BITS), rng.randint(shortest, KEY_BITS)
            if table.slot(pad(key, length), length) is not None:
                continue
        response = engine.execute(INSERT, key, length)
        assert response.status == DONE, "insert %d answered %s" % (table.size(), response)
        table.add(pad(key, length), length, response.slot)


def lookup_every_route(engine, table, rng):
    for prefix, length in table.routes:
        key = prefix | (rng.getrandbits(KEY_BITS) >> length)
        check_lookups(engine, table, [key])


def test_dr3_full_without_default():
    rng = random.Random(31)
    engine = Engine()
    table = Table()
    fill(engine, table, rng, SLOTS)
    assert engine.route_count == SLOTS and table.default is None
    check_engine(engine, table)
    lookup_every_route(engine, table, rng)
    for op, key, length in [(INSERT, rng.getrandbits(KEY_BITS), 40), (INSERT, 0, 0)]:
        assert engine.execute(op, key, length) == Response(FULL, 0)
    prefix, length = next(iter(table.routes))
    assert engine.execute(INSERT, prefix, length) == Response(EXISTS, table.routes[(prefix, length)])
    check_engine(engine, table)


def test_dr3_full_with_default():
    rng = random.Random(32)
    engine = Engine()
    table = Table()
    fill(engine, table, rng, SLOTS, default_at=4000)
    assert table.default is not None and len(table.routes) == SLOTS - 1
    check_engine(engine, table)
    lookup_every_route(engine, table, rng)
    check_lookups(engine, table, [rng.getrandbits(KEY_BITS) for count in range(200)])
    assert engine.execute(INSERT, rng.getrandbits(KEY_BITS), 48) == Response(FULL, 0)
    assert engine.execute(INSERT, 0, 0) == Response(EXISTS, table.default)

    # a delete then an insert with no lookups in flight
    assert engine.execute(DELETE, 0, 0) == Response(DONE, table.default)
    freed = table.default
    table.remove(0, 0)
    key = rng.getrandbits(KEY_BITS)
    assert engine.execute(INSERT, key, 64) == Response(DONE, freed)
    table.add(key, 64, freed)
    assert engine.execute(INSERT, 0, 0) == Response(FULL, 0)
    check_engine(engine, table)


def test_full_table_insert_waits_for_quarantine():
    rng = random.Random(33)
    engine = Engine()
    table = Table()
    fill(engine, table, rng, SLOTS)

    # a finished result still waiting at the port holds the freed slot
    held = engine.begin_lookup(rng.getrandbits(KEY_BITS)).run()
    (prefix, length), slot = next(iter(table.routes.items()))
    assert engine.execute(DELETE, prefix, length) == Response(DONE, slot)
    table.remove(prefix, length)
    late = engine.begin_lookup(prefix)
    key = rng.getrandbits(KEY_BITS)
    assert engine.execute(INSERT, key, 64) == Response(WAIT, 0)
    assert engine.resume() == Response(WAIT, 0)
    late.run()
    late.release()
    assert engine.resume() == Response(WAIT, 0)
    held.release()
    assert engine.resume() == Response(DONE, slot)
    table.add(key, 64, slot)
    assert engine.execute(INSERT, rng.getrandbits(KEY_BITS), 64) == Response(FULL, 0)
    check_engine(engine, table)


def test_two_deletes_share_one_entry_in_full_table():
    rng = random.Random(34)
    engine = Engine()
    table = dr1_with_late_lookup(engine)
    fill(engine, table, rng, SLOTS - 3, shortest=24)
    assert engine.free_slots == {0, 1, 2} and engine.high_water == SLOTS

    # entries retire in entry order and the list pops the last pushed slot first
    keys = [rng.getrandbits(KEY_BITS) for count in range(3)]
    for key, slot in zip(keys, [1, 0, 2]):
        assert engine.execute(INSERT, key, 64) == Response(DONE, slot)
        table.add(key, 64, slot)
    assert engine.execute(INSERT, rng.getrandbits(KEY_BITS), 64) == Response(FULL, 0)
    check_engine(engine, table)
    check_lookups(engine, table, keys + [ipv4("10.1.2.9/32")[0]])


def bank_shares(engine_class):
    engine = engine_class()
    length = 24
    base = ipv4("10.0.0.0/8")[0]
    for index in range(SLOTS):
        response = engine.execute(INSERT, base + (index << (KEY_BITS - length)), length)
        assert response.status == DONE
    rng = random.Random(41)
    counts = [0, 0, 0, 0]
    for count in range(3000):
        key = base + rng.getrandbits(KEY_BITS - length + 13)
        for slot, kind in engine.lookup(key).reads:
            if kind == "node":
                counts[slot & 3] += 1
    return [count / sum(counts) for count in counts]


class IdentityMappingEngine(Engine):
    def slot_of(self, number):
        return number


def test_bank_spread_of_ordered_load():
    shares = bank_shares(Engine)
    assert max(shares) <= 0.35, "node reads per bank %s" % shares
    plain = bank_shares(IdentityMappingEngine)
    assert max(plain) > 0.35, "the check does not see an unmapped counter: %s" % plain


class NoBarrierEngine(Engine):
    def barrier_wait(self):
        self.visible_started = True
        yield from ()


def overlap(engine):
    table = run_lines(engine, ["insert 32/8 done 0", "insert 32.128/16 done 1"])
    versions = [table.copy()]

    # the lookup reads the old root node, then stalls
    key = ipv4("32.192.0.1/32")[0]
    walk = engine.begin_lookup(key)
    walk.step()
    assert walk.reads == [(1, "node")]

    run_lines(engine, ["insert 32.192/10 done 2"], table)
    versions.append(table.copy())
    key_m, length_m = ipv4("32.0.0.0/8")
    command = engine.start(DELETE, key_m, length_m)
    response = command.run()
    blocked = response.status == WAIT
    walk.run()
    walk.release()
    if blocked:
        response = engine.resume()
    assert response == Response(DONE, 0)
    table.remove(key_m, length_m)
    versions.append(table.copy())
    check_engine(engine, table)
    allowed = {version.match(key) for version in versions}
    return (walk.slot, walk.hit), allowed, blocked


def test_overlapping_updates_barrier():
    answer, allowed, blocked = overlap(Engine())
    assert blocked, "the delete did not wait for the lookup"
    assert answer in allowed, "lookup answered %s, allowed %s" % (answer, allowed)
    answer, allowed, blocked = overlap(NoBarrierEngine())
    assert answer not in allowed, "without the barrier the lookup still answered %s" % (answer,)


def insert_routes(engine, table, routes):
    for route in routes:
        key, length = ipv4(route)
        response = engine.execute(INSERT, key, length)
        assert response.status == DONE, "%s answered %s" % (route, response)
        table.add(key, length, response.slot)


def entries_in_use(engine):
    return sum(entry is not None for entry in engine.quarantine)


def delete_route(engine, table, route):
    response = engine.execute(DELETE, *ipv4(route))
    if response.status == DONE:
        table.remove(*ipv4(route))
    return response


def test_delete_waits_for_entry_pair():
    engine = NoBarrierEngine()
    table = Table()
    insert_routes(engine, table, [route for first in range(10, 90, 10) for route in ("%d/8" % first, "%d.1/16" % first)])

    # without the barrier, lookups in flight can fill the quarantine
    held = engine.begin_lookup(0)
    for first in range(10, 80, 10):
        assert delete_route(engine, table, "%d.1/16" % first).status == DONE
    assert entries_in_use(engine) == 7
    assert delete_route(engine, table, "80.1/16") == Response(WAIT, 0)
    held.release()
    assert engine.resume().status == DONE
    table.remove(*ipv4("80.1/16"))
    assert entries_in_use(engine) == 1
    check_engine(engine, table)


def test_command_line():
    path = CASES / "dr2_link_swap.txt"
    output = io.StringIO()
    with redirect_stdout(output):
        assert model.main([str(path)]) == 0
    assert "lookup 0a00000100000000 hit 3" in output.getvalue()

    doctored = Path(__file__).resolve().parent.parent / "build" / "model" / "doctored.txt"
    doctored.parent.mkdir(parents=True, exist_ok=True)
    doctored.write_text(path.read_text().replace("hit 3", "hit 2"))
    with redirect_stdout(io.StringIO()), redirect_stderr(io.StringIO()):
        assert model.main([str(doctored)]) == 1


def test_invalid_commands_change_nothing():
    engine = Engine()
    table = run_lines(engine, ["insert 10/8 done 0"])
    for op, key, length in [(RESERVED, 0, 8), (INSERT, 0, 65), (DELETE, 0x0A << 56, 72), (FIND, 0, 127)]:
        assert engine.execute(op, key, length) == Response(ABSENT, 0)
        assert engine.writes == []
    check_engine(engine, table)


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    failures = 0
    started = time.time()
    for name, test in tests:
        begun = time.time()
        try:
            test()
            print("pass %-45s %6.1f s" % (name, time.time() - begun))
        except Exception:
            failures += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("model tests: %d passed, %d failed, %.0f s" % (len(tests) - failures, failures, time.time() - started))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
