import argparse
import sys
from collections import namedtuple

SLOTS = 8192
KEY_BITS = 64
KEY_MASK = (1 << KEY_BITS) - 1
COLUMN_BITS = 39
COLUMN_MASK = (1 << COLUMN_BITS) - 1
SLOT_MASK = SLOTS - 1
QUARANTINE_ENTRIES = 8
WALK_LIMIT = 200

FIND = 0
INSERT = 1
DELETE = 2
RESERVED = 3
OPCODES = {"find": FIND, "insert": INSERT, "delete": DELETE, "reserved": RESERVED}

DONE = 0
EXISTS = 1
ABSENT = 2
FULL = 3
WAIT = 4                           # model only, never seen at the port
STATUS_NAMES = ["done", "exists", "absent", "full", "wait"]

FULL_SLOT = "full slot"
NODE_WORD = "node word"

Response = namedtuple("Response", "status slot")


class ModelError(Exception):
    pass


# KEYS
def prefix_mask(length):
    return KEY_MASK ^ ((1 << (KEY_BITS - length)) - 1)


def pad(key, length):
    return key & prefix_mask(length)


def first_difference(first, second):
    difference = (first ^ second) & KEY_MASK
    if difference == 0:
        return KEY_BITS
    return KEY_BITS - difference.bit_length()


def key_bit(key, position):
    return (key >> (KEY_BITS - 1 - position)) & 1


def allocation_slot(number):
    bank = (number >> 12) & 1
    for shift in range(0, 12, 2):
        bank ^= (number >> shift) & 3
    return (number & ~3) | bank


# LINKS AND COLUMNS
def leaf_link(slot):
    return (1 << 13) | slot


def node_link(slot):
    return slot


def is_leaf(link):
    return (link >> 13) & 1


def link_slot(link):
    return link & SLOT_MASK


def column_a(test_bit, left, right, prefix_top):
    return (test_bit << 33) | (left << 19) | (right << 5) | prefix_top


def column_b(prefix):
    return (prefix >> 20) & COLUMN_MASK


def column_c(prefix, length, cover):
    return ((prefix & 0xFFFFF) << 19) | ((length - 1) << 13) | cover


def tested_bit(a):
    return (a >> 33) & 63


def left_of(a):
    return (a >> 19) & 0x3FFF


def right_of(a):
    return (a >> 5) & 0x3FFF


def prefix_top(a):
    return a & 31


def length_of(c):
    return ((c >> 13) & 63) + 1


def cover_of(c):
    return c & SLOT_MASK


def with_cover(c, cover):
    return (c & ~SLOT_MASK) | cover


def word_prefix(a, b, c):
    return (prefix_top(a) << 59) | (b << 20) | (c >> 19)


def route_columns(slot, prefix, length, cover):
    unused = leaf_link(slot)
    return column_a(0, unused, unused, prefix >> 59), column_b(prefix), column_c(prefix, length, cover)


def slot_word(a, b, c):
    return (a << 78) | (b << 39) | c


class QuarantineEntry:
    def __init__(self, slot, kind, tokens):
        self.slot = slot
        self.kind = kind
        self.tokens = tokens


class Lookup:
    def __init__(self, engine, key, tracked=True):
        self.engine = engine
        self.key = key & KEY_MASK
        self.reads = []
        self.done = False
        self.slot = 0
        self.hit = False
        self.agreement = 0
        self.next_slot = 0
        self.kind = None

        # root and default registers are sampled when the walk starts
        self.default_present = engine.default_present
        self.default_slot = engine.default_slot
        if tracked:
            engine.in_flight.add(self)
        if engine.root_valid:
            self.next_slot = link_slot(engine.root_link)
            self.kind = "leaf" if is_leaf(engine.root_link) else "node"
        else:
            self.finish_default()

    def finish(self, slot, hit):
        self.slot = slot
        self.hit = hit
        self.done = True

    def finish_default(self):
        if self.default_present:
            self.finish(self.default_slot, True)
        else:
            self.finish(0, False)

    def step(self):
        slot = self.next_slot
        a, b, c = self.engine.lookup_read(slot, self.kind)
        self.reads.append((slot, self.kind))
        if len(self.reads) > WALK_LIMIT:
            raise ModelError("lookup %016x does not end" % self.key)

        if self.kind == "node":
            link = right_of(a) if key_bit(self.key, tested_bit(a)) else left_of(a)
            self.next_slot = link_slot(link)
            self.kind = "leaf" if is_leaf(link) else "node"
            return
        if self.kind == "leaf":
            self.agreement = first_difference(self.key, word_prefix(a, b, c))

        if length_of(c) <= self.agreement:
            self.finish(slot, True)
        elif cover_of(c) == slot:
            self.finish_default()
        else:
            self.next_slot = cover_of(c)
            self.kind = "cover"

    def run(self):
        while not self.done:
            self.step()
        return self

    def release(self):
        self.engine.in_flight.discard(self)


class Command:
    def __init__(self, engine, outcome):
        self.engine = engine
        self.generator = None
        self.response = None
        if isinstance(outcome, Response):
            self.response = outcome
        else:
            self.generator = outcome

    def advance(self):
        if self.response is not None:
            return None
        try:
            return next(self.generator)
        except StopIteration as stop:
            self.response = stop.value
            self.engine.pending = None
            return None

    def run(self, on_event=None):
        while True:
            event = self.advance()
            if event is None:
                return self.response
            if on_event is not None:
                on_event(event)
            if event[0] == "wait":
                return Response(WAIT, 0)


class Engine:
    def __init__(self):
        self.a = [None] * SLOTS
        self.b = [None] * SLOTS
        self.c = [None] * SLOTS
        self.root_valid = False
        self.root_link = 0
        self.default_present = False
        self.default_slot = 0
        self.high_water = 0
        self.free_head = 0
        self.free_count = 0
        self.route_count = 0
        self.quarantine = [None] * QUARANTINE_ENTRIES
        self.in_flight = set()
        self.barrier = set()
        self.free_slots = set()    # shadow of the free list for consistency checks
        self.pending = None
        self.visible_started = False
        self.writes = []

    # ALLOCATION MAPPING
    def slot_of(self, number):
        return allocation_slot(number)

    # MEMORY ACCESS
    def word(self, slot):
        a, b, c = self.a[slot], self.b[slot], self.c[slot]
        if a is None or b is None or c is None:
            raise ModelError("slot %d read before it was written" % slot)
        return a, b, c

    def node_word(self, slot):
        a = self.a[slot]
        if a is None or left_of(a) == right_of(a):
            raise ModelError("walk reached unused node word in slot %d" % slot)
        return a

    def route(self, slot):
        a, b, c = self.word(slot)
        return word_prefix(a, b, c), length_of(c), cover_of(c)

    def lookup_read(self, slot, kind):
        if slot in self.free_slots:
            raise ModelError("lookup read free slot %d" % slot)
        if kind == "node":
            self.node_word(slot)
        return self.word(slot)

    def store(self, slot, a=None, b=None, c=None, visible=False):
        columns = ""
        if a is not None:
            self.a[slot] = a
            columns += "A"
        if b is not None:
            self.b[slot] = b
            columns += "B"
        if c is not None:
            self.c[slot] = c
            columns += "C"
        self.writes.append(("slot", slot, columns, self.a[slot], self.b[slot], self.c[slot]))
        if visible:
            self.barrier = set(self.in_flight)
        return ("write", slot, columns)

    def set_root(self, valid, link):
        self.root_valid = valid
        self.root_link = link
        self.writes.append(("root", valid, link))
        self.barrier = set(self.in_flight)
        return ("write", "root")

    def set_default(self, present, slot):
        self.default_present = present
        self.default_slot = slot
        self.writes.append(("default", present, slot))
        self.barrier = set(self.in_flight)
        return ("write", "default")

    def swap(self, holder, side, link):
        if holder is None:
            return self.set_root(True, link)
        a = self.a[holder]
        left = left_of(a)
        right = right_of(a)
        if side:
            right = link
        else:
            left = link
        return self.store(holder, a=column_a(tested_bit(a), left, right, prefix_top(a)), visible=True)

    # WAITS
    def barrier_wait(self):
        while not self.visible_started and self.barrier & self.in_flight:
            yield ("wait", "barrier")
        self.visible_started = True

    def tokens_wait(self, tokens, reason):
        while tokens & self.in_flight:
            yield ("wait", reason)

    # QUARANTINE
    def free_entries(self):
        return self.quarantine.count(None)

    def node_word_pending(self, slot):
        for entry in self.quarantine:
            if entry is not None and entry.slot == slot and entry.kind == NODE_WORD:
                return True
        return False

    def quarantine_slot(self, slot, kind):
        tokens = frozenset(self.in_flight)
        for index, entry in enumerate(self.quarantine):
            if entry is not None and entry.slot == slot:
                if kind == FULL_SLOT and entry.kind == NODE_WORD:
                    self.quarantine[index] = QuarantineEntry(slot, FULL_SLOT, tokens)
                    return
                raise ModelError("slot %d already has a %s entry" % (slot, entry.kind))
        if None not in self.quarantine:
            raise ModelError("no free quarantine entry for slot %d" % slot)
        self.quarantine[self.quarantine.index(None)] = QuarantineEntry(slot, kind, tokens)

    def retire(self):
        for index, entry in enumerate(self.quarantine):
            if entry is None or entry.tokens & self.in_flight:
                continue
            self.quarantine[index] = None
            slot = entry.slot

            # free list push, test bit and prefix[63:59] written as zero
            if entry.kind == FULL_SLOT:
                link = node_link(self.free_head)
                yield self.store(slot, a=column_a(0, link, link, 0))
                self.free_head = slot
                self.free_count += 1
                self.free_slots.add(slot)
                continue

            # retired node word keeps the route's prefix[63:59]
            link = leaf_link(slot)
            yield self.store(slot, a=column_a(0, link, link, prefix_top(self.a[slot])))

    # ALLOCATION
    def allocate(self):
        while True:
            if self.route_count >= SLOTS:
                return None
            if self.high_water < SLOTS:
                slot = self.slot_of(self.high_water)
                self.high_water += 1
                return slot
            if self.free_count:
                slot = self.free_head
                self.free_head = link_slot(left_of(self.a[slot]))
                self.free_count -= 1
                self.free_slots.discard(slot)
                return slot
            yield ("wait", "slot")
            yield from self.retire()

    # WALKS
    def walk(self, key):
        path = []
        holder = None
        side = 0
        link = self.root_link
        while True:
            path.append((holder, side, link))
            if is_leaf(link):
                return path
            if len(path) > KEY_BITS + 1:
                raise ModelError("walk on %016x does not end" % key)
            holder = link_slot(link)
            a = self.node_word(holder)
            side = key_bit(key, tested_bit(a))
            link = right_of(a) if side else left_of(a)

    def chain_until(self, slot, length):
        while True:
            prefix, route_length, cover = self.route(slot)
            if route_length <= length:
                return slot
            if cover == slot:
                return None
            slot = cover

    # COMMANDS
    def start(self, op, key, length):
        if self.pending is not None:
            raise ModelError("a command is still in progress")
        self.writes = []
        self.visible_started = False
        key &= KEY_MASK
        if length < 0 or length > KEY_BITS or op == RESERVED:
            outcome = Response(ABSENT, 0)
        elif op == FIND:
            outcome = self.find(key, length)
        elif op == INSERT:
            outcome = self.insert(key, length)
        elif op == DELETE:
            outcome = self.delete(key, length)
        else:
            raise ValueError("opcode %r" % op)
        command = Command(self, outcome)
        if command.generator is not None:
            self.pending = command
        return command

    def execute(self, op, key, length, on_event=None):
        return self.start(op, key, length).run(on_event)

    def resume(self, on_event=None):
        return self.pending.run(on_event)

    def find(self, key, length):
        if length == 0:
            if self.default_present:
                return Response(EXISTS, self.default_slot)
            return Response(ABSENT, 0)
        if not self.root_valid:
            return Response(ABSENT, 0)

        prefix = pad(key, length)
        path = self.walk(prefix)
        slot = link_slot(path[-1][2])
        if self.route(slot)[0] != prefix:
            return Response(ABSENT, 0)
        while True:
            route_prefix, route_length, cover = self.route(slot)
            if route_length <= length or cover == slot:
                break
            slot = cover
        if route_length == length:
            return Response(EXISTS, slot)
        return Response(ABSENT, 0)

    def insert(self, key, length):
        yield from self.retire()

        # default route
        if length == 0:
            if self.default_present:
                return Response(EXISTS, self.default_slot)
            slot = yield from self.allocate()
            if slot is None:
                return Response(FULL, 0)
            yield from self.barrier_wait()
            yield self.set_default(True, slot)
            self.route_count += 1
            return Response(DONE, slot)

        # empty tree
        prefix = pad(key, length)
        if not self.root_valid:
            slot = yield from self.allocate()
            if slot is None:
                return Response(FULL, 0)
            a, b, c = route_columns(slot, prefix, length, slot)
            yield self.store(slot, a, b, c)
            yield from self.barrier_wait()
            yield self.set_root(True, leaf_link(slot))
            self.route_count += 1
            return Response(DONE, slot)

        # divergence and cover
        path = self.walk(prefix)
        leaf = link_slot(path[-1][2])
        leaf_prefix, leaf_length, leaf_cover = self.route(leaf)
        difference = first_difference(prefix, leaf_prefix)
        cover = self.chain_until(leaf, min(difference, length))
        if difference == KEY_BITS and cover is not None and self.route(cover)[1] == length:
            return Response(EXISTS, cover)

        slot = yield from self.allocate()
        if slot is None:
            return Response(FULL, 0)
        old_cover = slot if cover is None else cover

        # new class
        if difference < KEY_BITS:
            holder = None
            side = 0
            link = self.root_link
            while not is_leaf(link):
                node = self.node_word(link_slot(link))
                if tested_bit(node) > difference:
                    break
                holder = link_slot(link)
                side = key_bit(prefix, tested_bit(node))
                link = right_of(node) if side else left_of(node)
            if key_bit(prefix, difference):
                left, right = link, leaf_link(slot)
            else:
                left, right = leaf_link(slot), link
            a = column_a(difference, left, right, prefix >> 59)
            yield self.store(slot, a, column_b(prefix), column_c(prefix, length, old_cover))
            yield from self.barrier_wait()
            yield self.swap(holder, side, node_link(slot))

        # longest of its class
        elif length > leaf_length:
            a, b, c = route_columns(slot, prefix, length, leaf)
            yield self.store(slot, a, b, c)
            holder, side, link = path[-1]
            yield from self.barrier_wait()
            yield self.swap(holder, side, leaf_link(slot))

        # inside the class chain
        else:
            a, b, c = route_columns(slot, prefix, length, old_cover)
            yield self.store(slot, a, b, c)
        self.route_count += 1

        # cover sweep
        if difference >= length:
            for number in range(self.high_water):
                other = self.slot_of(number)
                a, b, c = self.a[other], self.b[other], self.c[other]
                if a is None or b is None or c is None:
                    continue
                if length_of(c) <= length or pad(word_prefix(a, b, c), length) != prefix:
                    continue
                expected = other if cover is None else cover
                if cover_of(c) != expected:
                    continue
                yield from self.barrier_wait()
                yield self.store(other, c=with_cover(c, slot), visible=True)

        return Response(DONE, slot)

    def delete(self, key, length):
        yield from self.retire()
        while self.free_entries() < 2:
            yield ("wait", "quarantine")
            yield from self.retire()

        # default route
        if length == 0:
            if not self.default_present:
                return Response(ABSENT, 0)
            slot = self.default_slot
            yield from self.barrier_wait()
            yield self.set_default(False, slot)
            self.route_count -= 1
            self.quarantine_slot(slot, FULL_SLOT)
            return Response(DONE, slot)

        # find the route
        if not self.root_valid:
            return Response(ABSENT, 0)
        prefix = pad(key, length)
        path = self.walk(prefix)
        leaf = link_slot(path[-1][2])
        if self.route(leaf)[0] != prefix:
            return Response(ABSENT, 0)
        victim = leaf
        while True:
            route_prefix, route_length, cover = self.route(victim)
            if route_length <= length or cover == victim:
                break
            victim = cover
        if route_length != length:
            return Response(ABSENT, 0)
        in_class = cover != victim and self.route(cover)[0] == prefix

        # cover sweep
        for number in range(self.high_water):
            other = self.slot_of(number)
            c = self.c[other]
            if other == victim or c is None or cover_of(c) != victim:
                continue
            new_cover = other if cover == victim else cover
            yield from self.barrier_wait()
            yield self.store(other, c=with_cover(c, new_cover), visible=True)

        # leaf link
        spliced = None
        splice_tokens = frozenset()
        if victim == leaf:
            holder, side, link = path[-1]
            yield from self.barrier_wait()
            if in_class:
                yield self.swap(holder, side, leaf_link(cover))
            elif holder is None:
                yield self.set_root(False, 0)
            else:
                parent_holder, parent_side, parent_link = path[-2]
                spliced = holder
                node = self.a[spliced]
                other_child = left_of(node) if side else right_of(node)
                yield self.swap(parent_holder, parent_side, other_child)
                splice_tokens = frozenset(self.in_flight)

        # relocation of the node hosted in the victim slot
        target = None
        node = self.a[victim]
        live = left_of(node) != right_of(node) and not self.node_word_pending(victim)
        if live and victim != spliced:
            if leaf != victim:
                target = leaf
            elif in_class:
                target = cover
            else:
                target = spliced
            if target is None:
                raise ModelError("no target for the node in slot %d" % victim)
            if self.node_word_pending(target):
                raise ModelError("relocation target %d has a pending node word" % target)

            # the spliced word may still be read by lookups that passed the splice
            if target == spliced:
                yield from self.tokens_wait(splice_tokens, "splice")
            node = self.a[victim]
            a = column_a(tested_bit(node), left_of(node), right_of(node), prefix_top(self.a[target]))
            yield self.store(target, a=a)

            # parent of the node
            link = left_of(node)
            while not is_leaf(link):
                link = left_of(self.node_word(link_slot(link)))
            search_key = self.route(link_slot(link))[0]
            holder = None
            side = 0
            link = self.root_link
            while link != node_link(victim):
                if is_leaf(link):
                    raise ModelError("no parent found for the node in slot %d" % victim)
                holder = link_slot(link)
                parent = self.node_word(holder)
                side = key_bit(search_key, tested_bit(parent))
                link = right_of(parent) if side else left_of(parent)
            yield from self.barrier_wait()
            yield self.swap(holder, side, node_link(target))

        # release
        self.route_count -= 1
        self.quarantine_slot(victim, FULL_SLOT)
        if spliced is not None and spliced != target and spliced != victim:
            self.quarantine_slot(spliced, NODE_WORD)
        return Response(DONE, victim)

    # LOOKUPS
    def begin_lookup(self, key):
        return Lookup(self, key)

    def lookup(self, key):
        walk = Lookup(self, key).run()
        walk.release()
        return walk

    def probe(self, key):
        return Lookup(self, key, tracked=False).run()


# COMMAND LINE
def parse_key(text, dotted=False):
    if dotted or "." in text:
        octets = [int(part) for part in text.split(".")]
        if len(octets) > 4 or any(octet > 255 for octet in octets):
            raise ValueError("bad address %s" % text)
        octets += [0] * (4 - len(octets))
        value = 0
        for octet in octets:
            value = (value << 8) | octet
        return value << 32
    return int(text, 16) & KEY_MASK


def parse_line(line):
    tokens = line.split("#", 1)[0].split()
    if not tokens:
        return None
    name = tokens[0]
    if name == "lookup":
        return name, parse_key(tokens[1]), None, tokens[2:]
    if name not in OPCODES:
        raise ValueError("unknown command %s" % name)

    # a length after a slash marks a dotted IPv4 prefix, as in 10/8
    if "/" in tokens[1]:
        key_text, length_text = tokens[1].split("/")
        key = parse_key(key_text, dotted=True)
        rest = tokens[2:]
    else:
        key = parse_key(tokens[1])
        length_text = tokens[2]
        rest = tokens[3:]
    return name, key, int(length_text), rest


def run_case(engine, lines, show_writes=False):
    output = []
    mismatches = 0
    for number, line in enumerate(lines, 1):
        try:
            parsed = parse_line(line)
        except (ValueError, IndexError) as error:
            raise ValueError("line %d: %s" % (number, error))
        if parsed is None:
            continue
        name, key, length, expected = parsed

        if name == "lookup":
            walk = engine.lookup(key)
            answer = ["hit" if walk.hit else "miss", str(walk.slot)]
            text = "lookup %016x %s %s" % (key, answer[0], answer[1])
            note = "  # %d reads" % len(walk.reads)
        else:
            response = engine.execute(OPCODES[name], key, length)
            answer = [STATUS_NAMES[response.status], str(response.slot)]
            text = "%s %016x %d %s %s" % (name, key, length, answer[0], answer[1])
            note = ""
        if expected and expected != answer:
            mismatches += 1
            note = "  # expected %s" % " ".join(expected)
        output.append(text + note)

        if show_writes and name != "lookup":
            for write in engine.writes:
                if write[0] == "slot":
                    slot, columns, a, b, c = write[1:]
                    word = slot_word(a or 0, b or 0, c or 0)
                    output.append("#   write slot %d %s %030x" % (slot, columns, word))
                else:
                    register, valid, value = write
                    if register == "root":
                        value = "%s %d" % ("leaf" if is_leaf(value) else "node", link_slot(value))
                    output.append("#   %s %d %s" % (register, valid, value))
    return output, mismatches


def main(arguments):
    parser = argparse.ArgumentParser(description="Digne-LPM reference model: answer a list of commands.")
    parser.add_argument("file", nargs="?", help="command list (default: standard input)")
    parser.add_argument("--writes", action="store_true", help="list the memory and register writes of each command")
    options = parser.parse_args(arguments)

    if options.file:
        with open(options.file) as handle:
            lines = handle.read().splitlines()
    else:
        lines = sys.stdin.read().splitlines()
    try:
        output, mismatches = run_case(Engine(), lines, options.writes)
    except (ValueError, ModelError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 2
    print("\n".join(output))
    if mismatches:
        print("%d answers differ from the expected ones" % mismatches, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
