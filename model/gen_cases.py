#!/usr/bin/env python3
import argparse
import bisect
import os
import random
from collections import defaultdict

from spa_isa import (
    ADD, AND, CMD_BEAT, CMD_DRAIN, CMD_END, CMD_IDLE, CMD_START, CMP, MASK64, MOV, NOT, NOP, OR,
    ROUTE_EAST, ROUTE_HOST, ROUTE_TILE, ROUTE_WEST, SEL, SHL, SHR, SLICES, STATE_ENTRIES, STEPS, SUB,
    TILES, TileOp, SliceOp, XBAR_DATA, XBAR_FLAGS, XOR, BANK_READ, BANK_WRITE, BANKS,
    bank_read, bank_write, bist_start, decode_word, encode_word, entry_write, halt, instr_write, run,
    set_length, status_clear, status_read, word_half, write_expect, write_stim,
)
from spa_model import Cluster, LinkTiming, ModelError, Tile, pack_bytes

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
SETTLE = 40           # core cycles from the last configuration beat to a start
BURST_VECTORS = 6     # vectors in one run, within the host pacing rule
ZERO = 20             # operand code that reads 0
BEYOND = range(STATE_ENTRIES, STATE_ENTRIES + 4)   # the four codes above the last entry
LOAD_BLOCK = 150      # instruction packets between breaks in the host queue

# Link timings of the robustness sweep. Every case must give the same beats
# and the same final state under each of them.
TIMINGS = [
    LinkTiming(),
    LinkTiming(beat_period=1.0, in_latency=3, out_latency=3, bank_response=1, bist_cycles=2565),
    LinkTiming(beat_period=2.0, in_latency=20, out_latency=12, bank_response=4, bist_cycles=2700),
    LinkTiming(beat_period=1.6, in_latency=12, out_latency=10, bank_response=3, bist_cycles=2600),
    LinkTiming(beat_period=3.0, in_latency=25, out_latency=8, packet_period=2.0, bist_cycles=2640),
]


def split(value):
    return [(value >> (8 * k)) & 0xFF for k in range(8)]


def join(values):
    return pack_bytes(values)


# SCHEDULE ASSEMBLER

class Schedule:
    def __init__(self):
        self.words = {}

    def parts(self, step, tile):
        return self.words.setdefault((step, tile), ([SliceOp() for _ in range(SLICES)], TileOp()))

    def op(self, step, tile, s, op, dst=0, a=0, b=0, cmode=0, xsel=0, xen=0, shamt=0):
        self.parts(step, tile)[0][s] = SliceOp(op, dst, a, b, cmode, xsel, xen, shamt)

    def wide(self, step, tile, group, op, dst, a, b=0, first=0, rest=2, lanes=range(8), **options):
        for index, k in enumerate(lanes):
            self.op(step, tile, 8 * group + k, op, dst, a, b, first if index == 0 else rest, **options)

    def source(self, step, tile, group, entry):
        tile_op = self.parts(step, tile)[1]
        if (tile_op.spill_en or tile_op.state_en) and (tile_op.group, tile_op.entry) != (group, entry):
            raise ValueError(f"step {step} tile {tile}: spill and request need different group or entry")
        tile_op.group = group
        tile_op.entry = entry

    def spill(self, step, tile, route, to_tile, to_group, to_entry, group, entry):
        tile_op = self.parts(step, tile)[1]
        if tile_op.spill_en:
            raise ValueError(f"step {step} tile {tile} spills twice")
        self.source(step, tile, group, entry)
        tile_op.spill_en = 1
        tile_op.route = route
        tile_op.spill_tile = to_tile
        tile_op.spill_group = to_group
        tile_op.spill_entry = to_entry

    def vector(self, step, tile, group, entry):
        self.spill(step, tile, ROUTE_HOST, tile, group, entry, group, entry)

    def request(self, step, tile, write, bank, addr_slice, addr_entry, group=0, entry=0):
        tile_op = self.parts(step, tile)[1]
        if tile_op.state_en:
            raise ValueError(f"step {step} tile {tile} requests twice")
        self.source(step, tile, group, entry)
        tile_op.state_en = 1
        tile_op.state_write = write
        tile_op.bank = bank
        tile_op.addr_slice = addr_slice
        tile_op.addr_entry = addr_entry

    def tile_busy(self, step, tile):
        tile_op = self.words.get((step, tile), (None, TileOp()))[1]
        return bool(tile_op.spill_en or tile_op.state_en)

    def host_steps(self):
        return {step for (step, _), (_, t) in self.words.items() if t.spill_en and t.route == ROUTE_HOST}

    def word(self, step, tile):
        slice_ops, tile_op = self.parts(step, tile)
        return encode_word(slice_ops, tile_op)

    def place_vectors(self, results, first, avoid=()):
        """Give each (tile, group, entry, ready step) a step of its own with a host spill."""
        taken = self.host_steps() | set(avoid)
        for tile, group, entry, ready in sorted(results, key=lambda r: r[3]):
            step = max(first, ready)
            while step in taken or self.tile_busy(step, tile):
                step += 1
            self.vector(step, tile, group, entry)
            taken.add(step)
        return max(taken) + 1

    def vector_count(self, steps):
        hosts = self.host_steps()
        return sum(1 for step in steps if step in hosts)


# CASE SCRIPT

class Case:
    def __init__(self, name, covers):
        self.name = name
        self.covers = covers
        self.commands = []
        self.allowed = []          # (tile, entry) pairs whose early read is deliberate
        self.checks = []
        self.marks = {}
        self.order_hazards_allowed = True
        self.sram = {}             # (step, column, half) as last loaded

    def beats(self, beats):
        self.commands += [(CMD_BEAT, beat) for beat in beats]

    def idle(self, cycles):
        self.commands.append((CMD_IDLE, cycles))

    def start(self):
        self.commands.append((CMD_START, 0))

    def drain(self):
        self.commands.append((CMD_DRAIN, 0))

    def mark(self, name):
        self.marks[name] = len(self.commands)

    def load(self, schedule, steps, columns=range(TILES), halves=(0, 1), changed_only=False):
        count = 0
        for step in steps:
            for column in columns:
                word = schedule.word(step, column)
                for half in halves:
                    value = word_half(word, half)
                    if changed_only and self.sram.get((step, column, half)) == value:
                        continue
                    self.sram[(step, column, half)] = value
                    self.beats(instr_write(column, half, step, value))
                    count += 1
                    # The bench waits for its host queue to empty before each
                    # other command, and a very long queue would hit its time-out.
                    if count % LOAD_BLOCK == 0:
                        self.idle(0)

    def sram_cleared(self):
        self.sram = {(step, column, half): 0 for step in range(STEPS) for column in range(TILES)
                     for half in (0, 1)}

    def entry(self, tile, group, entry, value):
        self.beats(entry_write(tile, group, entry, value))

    def run(self, count):
        self.beats(run(count))
        self.idle(SETTLE)
        self.start()
        self.idle(count + 12)

    def status(self):
        self.beats(status_read())
        self.drain()

    def clear(self):
        self.beats(status_clear())

    def bursts(self, schedule, first, last):
        """Run steps first..last-1 (pc must equal first) in runs that keep the host pacing rule."""
        hosts = schedule.host_steps()
        start = first
        while start < last:
            end = start
            vectors = []
            while end < last:
                trial = vectors + ([end] if end in hosts else [])
                if len(trial) > BURST_VECTORS or not paced(trial):
                    break
                vectors = trial
                end += 1
            self.run(end - start)
            self.drain()
            start = end


def paced(steps):
    for i in range(len(steps)):
        for j in range(i, len(steps)):
            if j - i + 1 > 4 + (steps[j] - steps[i] + 1) / 3:
                return False
    return True


# GENERATION AND CHECKS

def simulate(commands, timing):
    model = Cluster(timing=timing)
    beats = model.run_script(commands)
    return model, beats


def generate(case, sweep=True):
    problems = []
    try:
        model, beats = simulate(case.commands, TIMINGS[0])
    except ModelError as error:
        raise SystemExit(f"{case.name}: {error}")
    drains = iter(model.drain_counts)
    case.commands = [(c, next(drains) if c == CMD_DRAIN else a) for c, a in case.commands]

    for kind, step, tile, s, entry, source in model.violations:
        if kind == "read" and (tile, entry) not in case.allowed:
            problems.append(f"compiler rule: step {step} (pc {model.step_pcs[step]}) reads tile {tile} "
                            f"slice {s} entry {entry} before {source} lands")
        if kind == "write" and not case.order_hazards_allowed:
            problems.append(f"order hazard: step {step} writes tile {tile} slice {s} entry {entry} "
                            f"before {source} lands")
    for first, last, count in model.pacing_faults():
        problems.append(f"host pacing: {count} vectors in steps {first} to {last}")
    if model.vector_drops:
        problems.append(f"{model.vector_drops} vectors dropped")
    for check in case.checks:
        problems += check(case, model)

    if sweep:
        for timing in TIMINGS[1:]:
            other, other_beats = simulate(case.commands, timing)
            if other_beats != beats or other.drain_counts != model.drain_counts:
                problems.append(f"beats depend on link timing ({timing})")
            elif other.snapshot() != model.snapshot():
                problems.append(f"final state depends on link timing ({timing})")

    if problems:
        raise SystemExit(f"{case.name}:\n  " + "\n  ".join(problems))
    return model, beats


def expect_state(tile, group, entry, value, label):
    def check(case, model):
        got = join([model.tiles[tile].state[8 * group + k][entry] for k in range(8)])
        if got != value:
            return [f"{label}: tile {tile} group {group} entry {entry} is "
                    f"{'undefined' if got is None else f'{got:016x}'}, expected {value:016x}"]
        return []
    return check


def checks_at(case, mark):
    """Applies the checks so far to the state at mark instead of the final state."""
    checks = case.checks
    case.mark(mark)

    def check(case, model):
        earlier = prefix_model(case, mark)
        return [problem for each in checks for problem in each(case, earlier)]
    case.checks = [check]


def expect_bank(bank, address, value, label):
    def check(case, model):
        got = model.banks[bank][address]
        if got != value:
            return [f"{label}: bank {bank} address {address} is {got}, expected {value:016x}"]
        return []
    return check


# ADDRESS SOURCES
# A (tile, slice, entry) is an observed address source when a request takes its
# address byte from it and a flip of any one bit of that byte changes what the
# host reads. That holds for a write of a new word that BANK_READ reads back
# before any other access to the address. It also holds for a read whose eight
# neighbour addresses hold other words, when the response lands in all eight
# slices and each of them is carried to such a write. An entry is carried when
# it is next read as one operand of an add or subtract, whose result is carried
# in turn, or as the data of a tile's bank write.

class TracedTile(Tile):
    def execute(self, word):
        result = super().execute(word)
        slice_ops, tile_op = decode_word(word)
        result.adds = {s: (f.a, f.b, f.dst) for s, f in enumerate(slice_ops) if f.op in (ADD, SUB)}
        result.data_reads = set()
        if result.request is not None:
            result.request["source"] = (self.index, tile_op.addr_slice, tile_op.addr_entry)
            if tile_op.state_write:
                result.data_reads = {(8 * tile_op.group + k, tile_op.entry) for k in range(8)}
        return result


class TracedCluster(Cluster):
    def __init__(self, timing):
        super().__init__(timing=timing)
        self.tiles = [TracedTile(t, self.entries) for t in range(TILES)]
        self.bank_events = []                   # (bank, address, kind, source, word, old, neighbours)
        self.entry_events = defaultdict(list)   # (tile, slice, entry) -> [(cycle, kind, next entry)]
        self.pending_reads = {}                 # (landing cycle, tile) -> bank event
        self.pending_writes = {}                # (bank cycle, tile) -> execute cycle
        self.write_events = {}                  # (tile, execute cycle) -> bank event
        self.landed = {}                        # bank event -> (cycle, tile, group, entry)

    def tile_writes(self, results):
        c = self.cycle
        writers = defaultdict(int)
        for t, result in enumerate(results):
            if result is None:
                continue
            for s, entry in result.reads:
                a, b, dst = result.adds.get(s, (None, None, None))
                if entry in (a, b) and a != b and dst < self.entries:
                    event = (c, "add", dst)
                elif (s, entry) in result.data_reads:
                    event = (c, "data", None)
                else:
                    event = (c, "read", None)
                self.entry_events[(t, s, entry)].append(event)
            if result.data_reads:
                self.pending_writes[(c + 2, t)] = c
            for s, entry, _ in result.alu_writes:
                writers[(t, s, entry)] += 1
        for t in range(TILES):
            if self.dest[t] is not None:
                _, group, entry, _ = self.dest[t]
                for k in range(8):
                    writers[(t, 8 * group + k, entry)] += 1
        responses = self.responses_at.get(c, [])
        for t, group, entry, _ in responses:
            for k in range(8):
                writers[(t, 8 * group + k, entry)] += 1
        for (t, s, entry) in writers:
            if entry < self.entries:
                self.entry_events[(t, s, entry)].append((c, "write", None))
        for t, group, entry, _ in responses:
            index = self.pending_reads.pop((c, t), None)
            if index is not None and entry < self.entries and \
                    all(writers[(t, 8 * group + k, entry)] == 1 for k in range(8)):
                self.landed[index] = (c, t, group, entry)
        super().tile_writes(results)

    def state_banks(self):
        c = self.cycle
        for bank in range(BANKS):
            requests = [(t, r) for t, r in enumerate(self.bank_req) if r is not None and r["bank"] == bank]
            if not requests or requests[0][1]["address"] is None:
                continue
            t, request = requests[0]
            words = self.banks[bank]
            address = request["address"]
            if request["write"]:
                self.write_events[(t, self.pending_writes[(c, t)])] = len(self.bank_events)
                self.bank_events.append((bank, address, "write", request["source"], pack_bytes(request["data"]),
                                         words[address], None))
            else:
                self.pending_reads[(c + 2, t)] = len(self.bank_events)
                self.bank_events.append((bank, address, "read", request["source"], words[address], None,
                                         [words[address ^ (1 << b)] for b in range(8)]))
        access = self.slot
        super().state_banks()
        if access is not None and self.slot is None and access.opcode in (BANK_WRITE, BANK_READ):
            kind = "host write" if access.opcode == BANK_WRITE else "host read"
            self.bank_events.append(((access.header >> 56) & 3, access.header & 0xFF, kind, None, None, None, None))

    def carried(self, key, cycle, observed, depth=64):
        """The value of key after cycle reaches a write in observed."""
        events = self.entry_events.get(key, [])
        index = bisect.bisect_right(events, (cycle, "~"))
        if depth == 0 or index == len(events):
            return False
        first = events[index][0]
        for c, kind, dst in events[index:]:
            if c != first:
                break
            if kind == "add" and self.carried((key[0], key[1], dst), c, observed, depth - 1):
                return True
            if kind == "data" and self.write_events.get((key[0], c)) in observed:
                return True
        return False


def observed_sources(commands):
    model = TracedCluster(TIMINGS[0])
    model.run_script(commands)
    events = model.bank_events
    following = [None] * len(events)
    latest = {}
    for index in reversed(range(len(events))):
        bank, address, kind = events[index][:3]
        following[index] = latest.get((bank, address))
        latest[(bank, address)] = kind

    # A word never written before counts as new unless it is all zeros or all ones.
    observed = set()
    for index, (bank, address, kind, source, word, old, _) in enumerate(events):
        if kind == "write" and word is not None and following[index] == "host read":
            if word != old if old is not None else word not in (0, MASK64):
                observed.add(index)
    sources = {events[index][3] for index in observed}
    for index, (cycle, tile, group, entry) in model.landed.items():
        word, neighbours = events[index][4], events[index][6]
        if word is None or any(n is None or n == word for n in neighbours):
            continue
        if all(model.carried((tile, 8 * group + k, entry), cycle, observed) for k in range(8)):
            sources.add(events[index][3])
    return sources


ALL_SOURCES = {(t, s, e) for t in range(TILES) for s in range(SLICES) for e in range(STATE_ENTRIES)}


# SWEEPS
# A sweep reaches every tile, slice and entry in a few steps. Its result leaves
# through the state banks, either as a full dump (every group entry of every
# tile is written into a bank) or folded (each group adds its entries into one).

SWEEP_OPS = (ADD, SUB, AND, OR, XOR, SHL, SHR, CMP, MOV, NOT, SEL)
SWEEP_WEIGHTS = (4, 3, 1, 1, 2, 1, 1, 2, 1, 1, 1)
AHEAD = 4                            # sweeps read entries at least this far ahead of the landings
DUMP_STEPS = 2 * STATE_ENTRIES       # one pass of a paired dump
RESPONSE_STEPS = 4 * STATE_ENTRIES   # response sweep, tiles 0 to 3 first
FOLD_STEPS = STATE_ENTRIES + 3       # adds into the sum entry, then four steps of bank writes


def settled(case):
    """The model after the script so far, with every access and landing done."""
    model, _ = simulate(case.commands + [(CMD_END, 0)], TIMINGS[0])
    # The last ENTRY_WRITE leaves the holding slot a cycle before it is written.
    model.advance_to(model.cycle + 4)
    return model


def in_flight(model, offset):
    """(tile, slice, entry) that step offset of the next run must not read."""
    step = model.steps_issued + offset
    return {key for key, spans in model.windows.items() if any(first <= step <= last for first, last, _ in spans)}


class Addresses:
    """Address sources used so far in a case. Each case prefers its own quarter of
    the (tile, slice, entry) space, so that the cases together reach more of it."""

    def __init__(self, quarter, known=()):
        self.quarter = quarter
        self.used = set(known)

    def preferred(self, tile, s, e):
        return (e + 3 * s + tile) % 4 == self.quarter

    def choose(self, rng, tile, candidates, taken=()):
        """Pick (slice, entry, value) from candidates, with a value not yet taken."""
        pool = [c for c in candidates if c[2] not in taken] or candidates
        fresh = [c for c in pool if (tile, c[0], c[1]) not in self.used]
        own = [c for c in fresh if self.preferred(tile, c[0], c[1])]
        choice = rng.choice(own or fresh or pool)
        self.used.add((tile, choice[0], choice[1]))
        return choice


def read_back(case, addresses):
    for bank, address in addresses:
        case.beats(bank_read(bank, address))
    case.drain()


def written_since(model, mark):
    return list(dict.fromkeys(model.bank_log[mark:]))


def new_state(case, rng):
    for tile in range(TILES):
        for group in range(2):
            for entry in range(STATE_ENTRIES):
                case.entry(tile, group, entry, rng.getrandbits(64))


def response_sweep(rng, model, first, used):
    """Reads that load every group entry of every tile from the banks, tiles 0 to 3
    first, four a step. Returns the schedule and the bank words it reads."""
    schedule = Schedule()
    taken = defaultdict(set)
    reads = []
    entries = model.entries
    for half in (0, 1):
        tiles = range(4 * half, 4 * half + 4)
        targets = {}
        for tile in tiles:
            targets[tile] = [(group, entry) for group in range(2) for entry in range(entries)]
            rng.shuffle(targets[tile])
        for i in range(2 * entries):
            step = first + 2 * entries * half + i
            banks = list(range(4))
            rng.shuffle(banks)
            for tile, bank in zip(tiles, banks):
                state = model.tiles[tile].state
                # Entries already loaded or in flight cannot give the address byte.
                loaded = {(8 * g + k, e) for g, e in targets[tile][:i] for k in range(8)}
                candidates = [(s, e, state[s][e]) for s in range(SLICES) for e in range(entries)
                              if (s, e) not in loaded]
                addr_slice, addr_entry, value = used.choose(rng, tile, candidates, taken[bank])
                taken[bank].add(value)
                group, entry = targets[tile][i]
                schedule.request(step, tile, 0, bank, addr_slice, addr_entry, group, entry)
                reads.append((bank, value))

                # While the response is written, the instruction register holds idle
                # fields naming the same entry, which must not count as a collision.
                for k in range(8):
                    schedule.op(step + AHEAD, tile, 8 * group + k, NOP, entry, rng.randrange(32),
                                rng.randrange(32), rng.randrange(4), rng.randrange(16), 0, rng.randrange(8))
    return schedule, reads


def paired_dump(rng, model, first, used):
    """Tiles t and t + 4 write each of their group entries into bank t % 4 in the
    same step. The lower tile wins, so the dump runs once with every tile and once
    with tiles 0 to 3 quiet. Returns both schedules and the words to read back."""
    schedule = Schedule()
    taken = defaultdict(set)
    reads = [[], []]
    entries = model.entries
    for tile in range(TILES):
        bank = tile % 4
        state = model.tiles[tile].state
        words = [(group, entry) for group in range(2) for entry in range(entries)]
        rng.shuffle(words)
        for i in range(len(words)):
            blocked = {(s, e) for t, s, e in in_flight(model, i) if t == tile}
            pending = words[i:]
            pick = next(w for w in pending if not any((8 * w[0] + k, w[1]) in blocked for k in range(8)))
            pending.remove(pick)
            words[i:] = [pick] + pending
            candidates = [(s, e, state[s][e]) for s in range(SLICES) for e in range(entries) if (s, e) not in blocked]
            addr_slice, addr_entry, value = used.choose(rng, tile, candidates, taken[bank])
            taken[bank].add(value)
            schedule.request(first + i, tile, 1, bank, addr_slice, addr_entry, *pick)
            reads[tile // 4].append((i, bank, value))
    second = Schedule()
    second.words = {key: (slices, TileOp(**vars(tile_op))) for key, (slices, tile_op) in schedule.words.items()}
    for i in range(2 * entries):
        for tile in range(4):
            second.parts(first + i, tile)[1].state_en = 0
    return schedule, second, [(bank, value) for half in reads for _, bank, value in sorted(half)]


def fold_schedule(rng, model, first, used):
    """Each group adds its other entries into one with 64-bit adds, then every tile
    writes its two sums into the banks, with addresses from the unchanged entries."""
    schedule = Schedule()
    entries = model.entries
    adds = entries - 1
    busy = [{e for _, _, e in in_flight(model, i)} for i in range(FOLD_STEPS)]
    total = next(e for e in reversed(range(entries)) if not any(e in b for b in busy))
    order = sorted((e for e in range(entries) if e != total),
                   key=lambda e: max([i for i, b in enumerate(busy) if e in b], default=-1))
    for i, entry in enumerate(order):
        if entry in busy[i]:
            raise SystemExit(f"fold: entry {entry} is still in flight at fold step {i}")
        for tile in range(TILES):
            for s in range(SLICES):
                schedule.op(first + i, tile, s, ADD, total, total, entry, 0 if s % 8 == 0 else 2)

    taken = defaultdict(set)
    reads = []
    for tile in range(TILES):
        bank = tile % 4
        state = model.tiles[tile].state
        for group in range(2):
            offset = adds + 2 * (tile // 4) + group
            blocked = {(s, e) for t, s, e in in_flight(model, offset) if t == tile}
            candidates = [(s, e, state[s][e]) for s in range(SLICES) for e in range(entries)
                          if e != total and (s, e) not in blocked]
            addr_slice, addr_entry, value = used.choose(rng, tile, candidates, taken[bank])
            taken[bank].add(value)
            schedule.request(first + offset, tile, 1, bank, addr_slice, addr_entry, group, total)
            reads.append((offset, bank, value))
    return schedule, [(bank, value) for _, bank, value in sorted(reads)]


def fold_and_read(case, rng, first, used):
    model = settled(case)
    schedule, reads = fold_schedule(rng, model, first, used)
    case.load(schedule, range(first, first + FOLD_STEPS), changed_only=True)
    case.run(FOLD_STEPS)
    read_back(case, reads)
    case.status()


ADDRESS_VALUES = 16   # address bytes of the repeated response sweeps
LAPS = 8              # most response sweeps in one case


def address_words(rng):
    """A few address bytes, and at each such address of every bank a word made of
    them. A read then returns a word of the same bytes, so the state keeps to them,
    and a read whose address has one bit flipped gets zero or another word."""
    values = rng.sample(range(1, 256), ADDRESS_VALUES)
    words = {(bank, address): join([rng.choice(values) for _ in range(8)])
             for bank in range(BANKS) for address in values}
    if len(set(words.values())) != len(words):
        raise SystemExit("address words repeat")
    return values, words


def next_lap(rng, model, schedule, first, used):
    """Gives the reads of a response sweep new address sources. A source can serve
    the reads up to the one that loads its own entry, so the sources are placed
    earliest deadline first. A tile keeps its order of targets when that places all
    its new sources, and only the reads that take one are reloaded. Otherwise the
    targets that hold the most new sources are loaded last. Banks stay, so only the
    upper half of a word changes."""
    entries = model.entries
    for half in (0, 1):
        for tile in range(4 * half, 4 * half + 4):
            steps = [first + 2 * entries * half + i for i in range(2 * entries)]
            ops = [schedule.parts(step, tile)[1] for step in steps]
            fresh = sorted((s, e) for s in range(SLICES) for e in range(entries) if (tile, s, e) not in used.used)

            def place(order):
                position = {target: i for i, target in enumerate(order)}
                waiting = sorted(fresh, key=lambda source: (position[(source[0] // 8, source[1])], rng.random()))
                picks = {}
                for i in range(len(order)):
                    waiting = [source for source in waiting if position[(source[0] // 8, source[1])] >= i]
                    if waiting:
                        picks[i] = waiting.pop(0)
                return picks

            order = [(op.group, op.entry) for op in ops]
            picks = place(order)
            kept = len(picks) == len(fresh)
            if not kept:
                rng.shuffle(order)
                order.sort(key=lambda w: sum((8 * w[0] + k, w[1]) in fresh for k in range(8)))
                picks = place(order)
            for i, op in enumerate(ops):
                if i in picks:
                    op.addr_slice, op.addr_entry = picks[i]
                    used.used.add((tile, *picks[i]))
                elif not kept:
                    loaded = {(8 * g + k, e) for g, e in order[:i] for k in range(8)}
                    op.addr_slice, op.addr_entry = rng.choice([(s, e) for s in range(SLICES) for e in range(entries)
                                                               if (s, e) not in loaded])
                op.group, op.entry = order[i]


def fold_lap(case, rng, first, used):
    """Runs a loaded response sweep of first steps together with its fold, which is
    planned on the state that the sweep leaves, and reads the sums back. Returns
    the sum entry and the bank words that the sums overwrote."""
    mark = len(case.commands)
    case.run(first)
    model = settled(case)
    del case.commands[mark:]
    schedule, reads = fold_schedule(rng, model, first, used)
    case.load(schedule, range(first, first + FOLD_STEPS), changed_only=True)
    case.run(first + FOLD_STEPS)
    for bank, address in reads:
        case.beats(bank_read(bank, address))
    return schedule.parts(first, 0)[0][0].dst, reads


def sweep_slice_op(rng, dst, a, b, ready):
    """A random operation. ready: the slice's crossbar register holds a value."""
    kind = rng.choices(SWEEP_OPS, SWEEP_WEIGHTS)[0]
    if not ready and kind == SEL:
        kind = MOV
    cmode = rng.randrange(4) if ready or kind != CMP else rng.choice((0, 1, 3))
    if kind == CMP and rng.random() < 0.3:
        b = a
    return SliceOp(kind, dst, a, b, cmode, shamt=rng.randrange(8))


def alu_sweep(rng, model, first, used):
    """Every slice writes entry k in step k, so each entry takes exactly one ALU
    result. Spills and read responses land on entry k in step k and lose to it.
    Returns the schedule and the bank words that its reads need."""
    schedule = Schedule()
    entries = model.entries
    steps = entries
    defined = {(t, s) for t in range(TILES) for s in range(SLICES) if model.tiles[t].xbar[s] is not None}
    offsets = {(t, s): rng.sample(range(AHEAD, entries), 2) for t in range(TILES) for s in range(SLICES)}

    # Each crossbar register loads eq = 1 once from a compare of equal operands,
    # and lt = 1 once from a compare of 0 with an entry, and gives its flags to an
    # add in the next step.
    role = {}
    for kind in ("equal", "less"):
        for t in range(TILES):
            for d in range(SLICES):
                for k in rng.sample(range(steps - 1), steps - 1):
                    s = (d + k) % SLICES
                    if (k, t, s) not in role and (k + 1, t, d) not in role:
                        role[(k, t, s)] = kind
                        role[(k + 1, t, d)] = "flags"
                        break

    for k in range(steps):
        for t in range(TILES):
            chain = [rng.choice((ADD, SUB)) if rng.random() < 0.4 else None for _ in range(2)]
            for s in range(SLICES):
                ready = k > 0 or (t, s) in defined
                a, b = [(k + o) % entries for o in offsets[(t, s)]]
                if role.get((k, t, s)) == "equal":
                    op = SliceOp(CMP, k, a, a, rng.choice((0, 1, 3)))
                elif role.get((k, t, s)) == "less":
                    op = SliceOp(CMP, k, ZERO, a, rng.choice((0, 1, 3)))
                elif role.get((k, t, s)) == "flags":
                    op = SliceOp(rng.choice((ADD, SUB, XOR)), k, a, XBAR_FLAGS, rng.choice((0, 1)))
                else:
                    if ready:
                        b = rng.choices((b, XBAR_DATA, XBAR_FLAGS, a), (4, 4, 1, 1))[0]
                        if rng.random() < 0.1:
                            a = rng.choice((XBAR_DATA, XBAR_FLAGS))
                    if chain[s // 8] is not None:
                        op = SliceOp(chain[s // 8], k, a, b, 2 if s % 8 else rng.choice((0, 1, 3)))
                    else:
                        op = sweep_slice_op(rng, k, a, b, ready)
                    # a few slices write nothing in this step
                    if rng.random() < 0.06:
                        variant = rng.randrange(3)
                        if variant == 0:
                            op.op = NOP
                        elif variant == 1:
                            op.op = rng.randrange(12, 16)
                        else:
                            op.dst = rng.randrange(entries, 32)
                op.xsel = (s + k) % SLICES
                op.xen = 1
                schedule.parts(first + k, t)[0][s] = op

    # spill targets, one landing per destination register and slot
    reserved = defaultdict(set)
    tagged = defaultdict(int)
    landing = {}
    spills = {}
    host_steps = set(range(1, steps - 2, 3))
    for k in range(steps - 2):
        slot = k + 2
        senders = list(range(TILES))
        rng.shuffle(senders)
        host = senders.pop() if k in host_steps else None
        edges = [senders.pop(), senders.pop()] if slot + 1 < steps else []
        free = [t for t in range(TILES) if t not in reserved[slot]]
        rng.shuffle(free)
        for source, dest in zip(senders, free):
            landing[(slot, dest)] = rng.randrange(2)
            spills[(k, source)] = (ROUTE_TILE, dest, landing[(slot, dest)], slot)
        busy = sorted(t for t in range(TILES) if (slot, t) in landing)
        # The tag names a tile that takes a spill in this slot too, so a spill by
        # another route that also landed at home would collide there.
        for route, source in zip((ROUTE_EAST, ROUTE_WEST), edges):
            dest = min((t for t in busy if t not in reserved[slot + 1]),
                       key=lambda t: (tagged[(source, t)], rng.random()))
            tagged[(source, dest)] += 1
            reserved[slot + 1].add(dest)
            landing[(slot + 1, dest)] = rng.randrange(2)
            spills[(k, source)] = (route, dest, landing[(slot + 1, dest)], slot + 1)
        if host is not None:
            tag = min(busy, key=lambda t: (tagged[(host, t)], rng.random()))
            tagged[(host, tag)] += 1
            spills[(k, host)] = (ROUTE_HOST, tag, rng.randrange(2), rng.randrange(32))

    # requests: reads whose responses lose to the ALU, and writes read back later
    prefill = {}
    for k in range(steps):
        tiles = list(range(TILES))
        rng.shuffle(tiles)
        banks = list(range(4))
        rng.shuffle(banks)
        readers = tiles[:3] if k + AHEAD < steps else []
        writers = tiles[3:4] if readers else tiles[:4]
        for tile in readers:
            bank = banks.pop()
            target = k + AHEAD
            group = 1 - landing[(target, tile)] if (target, tile) in landing else rng.randrange(2)
            state = model.tiles[tile].state
            candidates = [(s, e, state[s][e]) for s in range(SLICES) for e in range(target, entries)]
            addr_slice, addr_entry, value = rng.choice(candidates)
            prefill.setdefault((bank, value), rng.getrandbits(64))
            schedule.request(first + k, tile, 0, bank, addr_slice, addr_entry, group, target)
        for tile in writers:
            bank = banks.pop()
            candidates = [(s, (k + o) % entries, None) for s in range(SLICES) for o in range(AHEAD, entries)]
            addr_slice, addr_entry, _ = used.choose(rng, tile, candidates)
            source = rng.randrange(2), (k + rng.randrange(AHEAD, entries)) % entries
            if k > 0 and rng.random() < 0.3:
                source = source[0], rng.choice((XBAR_DATA, XBAR_FLAGS))
            schedule.request(first + k, tile, 1, bank, addr_slice, addr_entry, *source)

    for (k, tile), (route, dest, group, entry) in sorted(spills.items()):
        tile_op = schedule.parts(first + k, tile)[1]
        if tile_op.state_en:
            source = tile_op.group, tile_op.entry
        else:
            source = rng.randrange(2), (k + rng.randrange(AHEAD, entries)) % entries
            if k > 0 and rng.random() < 0.3:
                source = source[0], rng.choice((XBAR_DATA, XBAR_FLAGS))
        schedule.spill(first + k, tile, route, dest, group, entry, *source)
    return schedule, prefill


def spill_sweep(rng, model, first, used):
    """Spills by every route until every group entry of every tile has taken one.
    Returns the schedule and its number of steps."""
    entries = model.entries
    late = set(range(entries - 4, entries - 1))
    queues = {}
    for dest in range(TILES):
        words = [(group, entry) for group in range(2) for entry in range(entries)]
        rng.shuffle(words)
        # The fold that follows reads these entries last, and its sum entry first.
        queues[dest] = sorted(words, key=lambda w: (w[1] in late, w[1] != entries - 1))

    reserved = defaultdict(set)
    landing = defaultdict(dict)          # slot -> dest -> (group, entry)
    spills = {}
    pairs = defaultdict(int)
    tagged = defaultdict(int)            # (source, tag tile) of spills by another route
    routes = defaultdict(int)
    last_host = -3
    k = 0
    while any(queues.values()):
        slot = k + 2
        senders = list(range(TILES))
        rng.shuffle(senders)
        free = sorted((t for t in range(TILES) if t not in reserved[slot] and queues[t]),
                      key=lambda t: -len(queues[t]))
        taking = reserved[slot] | set(free)

        # A spill that leaves by another route names a tile that takes a spill in
        # this slot, so one that also landed at home would collide there. Every
        # source names every tile this way.
        host = None
        if k - last_host >= 3:
            host, tag = min(((t, x) for t in senders for x in sorted(taking or range(TILES))),
                            key=lambda p: (tagged[p], routes[(p[0], ROUTE_HOST)], rng.random()))
            senders.remove(host)
            tagged[(host, tag)] += 1
            routes[(host, ROUTE_HOST)] += 1
            spills[(k, host)] = (ROUTE_HOST, tag, rng.randrange(2), rng.randrange(32))
            last_host = k
        edges = []
        for route in (ROUTE_EAST, ROUTE_WEST):
            choices = [t for t in range(TILES) if t not in reserved[slot + 1]
                       and len(queues[t]) > (t in free) + sum(d == t for _, _, d in edges)]
            if not choices:
                continue
            source, dest = min(((t, d) for t in senders for d in choices),
                               key=lambda p: (tagged[p], p[1] not in taking, routes[(p[0], route)],
                                              -len(queues[p[1]]), rng.random()))
            senders.remove(source)
            tagged[(source, dest)] += 1
            routes[(source, route)] += 1
            reserved[slot + 1].add(dest)
            edges.append((route, source, dest))

        for dest in free:
            if not senders:
                break
            source = min(senders, key=lambda t: (pairs[(t, dest)], rng.random()))
            senders.remove(source)
            pairs[(source, dest)] += 1
            landing[slot][dest] = queues[dest].pop(0)
            spills[(k, source)] = (ROUTE_TILE, dest) + landing[slot][dest]
        for route, source, dest in edges:
            landing[slot + 1][dest] = queues[dest].pop(0)
            spills[(k, source)] = (route, dest) + landing[slot + 1][dest]
        k += 1
    steps = k

    # reads whose responses meet a landing, two a step at most
    requests = {}
    for slot in sorted(landing):
        k = slot - AHEAD
        readers = 0
        for dest, (group, entry) in sorted(landing[slot].items()):
            if k >= 0 and readers < 2 and rng.random() < 0.4:
                requests[(k, dest)] = (group, entry)
                readers += 1

    tile_ops = {}
    for (k, tile), (route, dest, group, entry) in spills.items():
        tile_ops[(k, tile)] = TileOp(spill_en=1, route=route, spill_tile=dest, spill_group=group,
                                     spill_entry=entry)
    for (k, tile), (group, entry) in requests.items():
        tile_op = tile_ops.setdefault((k, tile), TileOp())
        tile_op.state_en = 1
        tile_op.group = group
        tile_op.entry = entry
    forbidden = forbidden_reads(tile_ops, 1 << 16)

    def allowed(k, tile, group):
        return [e for e in range(entries) if e not in forbidden.get((k, tile, group), ())]

    schedule = Schedule()
    for k in range(steps):
        banks = list(range(4))
        rng.shuffle(banks)
        readers = [t for t in range(TILES) if (k, t) in requests]
        others = [t for t in range(TILES) if (k, t) not in requests]
        rng.shuffle(others)
        for tile in range(TILES):
            tile_op = tile_ops.get((k, tile), TileOp())
            if tile in readers or tile in others[:4 - len(readers)]:
                tile_op.state_en = 1
                tile_op.bank = banks.pop()
                tile_op.state_write = int(tile not in readers)
                candidates = [(s, e, None) for s in range(SLICES) for e in allowed(k, tile, s // 8)]
                if tile_op.state_write:
                    tile_op.addr_slice, tile_op.addr_entry, _ = used.choose(rng, tile, candidates)
                else:
                    tile_op.addr_slice, tile_op.addr_entry, _ = rng.choice(candidates)
            if tile not in readers:
                tile_op.group = rng.randrange(2)
                tile_op.entry = rng.choice(allowed(k, tile, tile_op.group))
                if k > 0 and rng.random() < 0.4:
                    tile_op.entry = rng.choice((XBAR_DATA, XBAR_DATA, XBAR_FLAGS))
            schedule.words[(first + k, tile)] = ([SliceOp() for _ in range(SLICES)], tile_op)

            # compute and load the crossbar, writing nothing
            for s in range(SLICES):
                ready = k > 0 or model.tiles[tile].xbar[s] is not None
                codes = allowed(k, tile, s // 8)
                a, b = rng.choice(codes), rng.choice(codes)
                if ready and rng.random() < 0.3:
                    b = rng.choice((XBAR_DATA, XBAR_FLAGS))
                op = sweep_slice_op(rng, rng.randrange(entries, 32), a, b, ready)
                op.xen = 1
                op.xsel = rng.randrange(SLICES)
                if rng.random() < 0.05:
                    op.op = NOP
                    op.dst = rng.randrange(32)
                schedule.words[(first + k, tile)][0][s] = op
    return schedule, steps


# WORKLOAD

WORKLOAD_STEPS = 16
WORKLOAD_RUN = 1504
DATA_ENTRIES = STATE_ENTRIES - 2   # the two entries above hold bank addresses and are never written
ADDRESS_ENTRIES = (STATE_ENTRIES - 2, STATE_ENTRIES - 1)


def forbidden_reads(tile_ops, length):
    """Entries that the compiler rule keeps from being read, per (step, tile, group)."""
    forbidden = {}
    for (step, tile), op in tile_ops.items():
        marks = []
        if op.spill_en and op.route in (ROUTE_TILE, ROUTE_EAST, ROUTE_WEST):
            span = 2 if op.route == ROUTE_TILE else 3
            marks.append((span, op.spill_tile, op.spill_group, op.spill_entry))
        if op.state_en and not op.state_write:
            marks.append((4, tile, op.group, op.entry))
        for span, target, group, entry in marks:
            for later in range(1, span + 1):
                forbidden.setdefault(((step + later) % length, target, group), set()).add(entry)
    return forbidden


def workload_tile_ops(rng, length):
    east = [rng.randrange(TILES) for _ in range(length)]

    def source(op):
        op.group = rng.randrange(2)
        reads = op.state_en and not op.state_write
        op.entry = rng.randrange(DATA_ENTRIES if reads else STATE_ENTRIES)

    tile_ops = {}
    for step in range(length):
        for tile in range(TILES):
            op = TileOp(spill_en=1, route=ROUTE_EAST if east[step] == tile else ROUTE_TILE,
                        spill_tile=rng.randrange(TILES), spill_group=rng.randrange(2),
                        spill_entry=rng.randrange(DATA_ENTRIES), state_en=rng.randrange(4) != 0,
                        state_write=rng.randrange(2), bank=rng.randrange(4), addr_slice=rng.randrange(16),
                        addr_entry=rng.choice(ADDRESS_ENTRIES))
            source(op)
            tile_ops[(step, tile)] = op

    # sources of spills and writes
    for _ in range(1000):
        forbidden = forbidden_reads(tile_ops, length)
        clashes = [key for key, op in tile_ops.items()
                   if op.entry in forbidden.get((key[0], key[1], op.group), ())]
        if not clashes:
            return tile_ops, forbidden
        for key in clashes:
            source(tile_ops[key])
    raise SystemExit("workload: no tile fields within the compiler rule")


def workload_schedule(rng, length):
    tile_ops, forbidden = workload_tile_ops(rng, length)
    schedule = Schedule()
    loaded = [[False] * SLICES for _ in range(TILES)]
    for step in range(length):
        for tile in range(TILES):
            slice_ops, _ = schedule.parts(step, tile)
            schedule.words[(step, tile)] = (slice_ops, tile_ops[(step, tile)])
            for s in range(SLICES):
                blocked = forbidden.get((step, tile, s // 8), set())
                choices = [e for e in range(STATE_ENTRIES) if e not in blocked]
                if loaded[tile][s]:
                    choices += [XBAR_FLAGS, XBAR_DATA]
                slice_ops[s] = SliceOp(ADD, dst=rng.randrange(DATA_ENTRIES), a=rng.choice(choices),
                                       b=rng.choice(choices), cmode=rng.randrange(4), xsel=rng.randrange(16),
                                       xen=rng.randrange(2), shamt=rng.randrange(8))
        for tile in range(TILES):
            for s, op in enumerate(schedule.parts(step, tile)[0]):
                loaded[tile][s] |= bool(op.xen)
    return schedule


def workload():
    case = Case("workload", "power virus: 16 random ADD steps, every tile spilling every step (one east), "
                "bank requests, 1,504 steps, then BANK_READ, a dump of every tile's state and STATUS_READ")
    rng = random.Random(0x5EED_0001)
    case.clear()

    pool = rng.sample(range(256), 8)
    for tile in range(TILES):
        for group in range(2):
            for entry in range(STATE_ENTRIES):
                if entry in ADDRESS_ENTRIES:
                    value = join([rng.choice(pool) for _ in range(8)])
                else:
                    value = rng.getrandbits(64)
                case.entry(tile, group, entry, value)
    for bank in range(4):
        for address in pool:
            case.beats(bank_write(bank, address, rng.getrandbits(64)))

    schedule = workload_schedule(rng, WORKLOAD_STEPS)
    case.load(schedule, range(WORKLOAD_STEPS))
    case.beats(set_length(WORKLOAD_STEPS))
    case.run(WORKLOAD_RUN)
    case.status()
    case.clear()

    for bank in range(4):
        for address in pool:
            case.beats(bank_read(bank, address))
    case.drain()

    # full dump of the final state
    model = settled(case)
    both, upper, reads = paired_dump(rng, model, 0, Addresses(0))
    case.load(both, range(DUMP_STEPS), changed_only=True)
    case.beats(set_length(DUMP_STEPS))
    case.run(DUMP_STEPS)
    case.load(upper, range(DUMP_STEPS), changed_only=True)
    case.run(DUMP_STEPS)
    read_back(case, reads)
    case.status()
    return case



# ARITHMETIC

def arith():
    case = Case("arith", "64-bit and 128-bit ADD and SUB, segmented chains and the 7-8 break, carry flags, "
                "logic ops and operand codes, wide shifts through the crossbar, CMP chains and SEL, then an "
                "ALU sweep of every slice and entry, folded")
    rng = random.Random(0x5EED_0002)
    case.clear()
    schedule = Schedule()
    values = {}
    results = []

    def init(tile, group, entry, value):
        values[(tile, group, entry)] = value & MASK64
        case.entry(tile, group, entry, value)

    def result(tile, group, entry, ready, expected=None, label=""):
        results.append((tile, group, entry, ready))
        if expected is not None:
            case.checks.append(expect_state(tile, group, entry, expected & MASK64, label))

    # tile 0: 128-bit add and subtract
    a_low = 0xFFFF_FFFF_FFFF_FF80 | rng.getrandbits(7)
    b_low = rng.getrandbits(64) | 0x80
    a_high, b_high = rng.getrandbits(64), rng.getrandbits(64)
    for entry, value in enumerate([a_low, a_high, b_low, b_high]):
        init(0, 0, entry, value)
    c_low = rng.getrandbits(63)
    d_low = c_low + rng.getrandbits(40) + 1
    c_high, d_high = rng.getrandbits(64), rng.getrandbits(64)
    for entry, value in enumerate([c_low, c_high, d_low, d_high]):
        init(0, 1, entry, value)
    schedule.wide(0, 0, 0, ADD, 4, 0, 2, first=0)
    schedule.wide(1, 0, 0, ADD, 5, 1, 3, first=3)
    schedule.wide(0, 0, 1, SUB, 4, 0, 2, first=1)
    schedule.wide(1, 0, 1, SUB, 5, 1, 3, first=3)
    total = ((a_high << 64) | a_low) + ((b_high << 64) | b_low)
    difference = ((c_high << 64) | c_low) - ((d_high << 64) | d_low)
    result(0, 0, 4, 1, total, "128-bit add, low word")
    result(0, 0, 5, 2, total >> 64, "128-bit add, high word with the carry flag")
    result(0, 1, 4, 1, difference, "128-bit subtract, low word")
    result(0, 1, 5, 2, difference >> 64, "128-bit subtract, high word with the borrow")

    # tile 1: segments and carry flags
    init(1, 0, 0, join([0xF0, 0xFF, 0x80, 0xFF, 0xFF, 0x10, 0x50, 0x40]))
    init(1, 0, 1, join([0x20, 0x00, 0x90, 0x00, 0x00, 0x20, 0x30, 0x20]))
    for lane, (op, cmode) in enumerate([(ADD, 0), (ADD, 2), (ADD, 0), (ADD, 2), (ADD, 2), (ADD, 1),
                                        (SUB, 1), (SUB, 2)]):
        schedule.op(0, 1, lane, op, 4, 0, 1, cmode)
    segmented = join([0x10, 0x00, 0x10, 0x00, 0x00, 0x31, 0x20, 0x20])
    e_low, e_high = rng.getrandbits(62), rng.getrandbits(62)
    init(1, 1, 0, e_low)
    init(1, 1, 1, e_high)
    schedule.wide(0, 1, 1, ADD, 4, 0, 1, first=2)
    f_values = [rng.getrandbits(64) for _ in range(4)]
    init(1, 0, 2, f_values[0] | 0xFF)
    init(1, 0, 3, f_values[1] | 0xFF)
    init(1, 1, 2, f_values[2])
    init(1, 1, 3, f_values[3])
    init(1, 1, 7, rng.getrandbits(64))
    # Other ops in the top slices keep the flags. Destination 20 and the codes just
    # above the last entry write nothing, and a decoder that drops bit 4 of dst would
    # hit entry 4, which is read back.
    schedule.op(1, 1, 7, AND, 20, 2, 3)
    schedule.op(1, 1, 15, MOV, BEYOND[0], 2)
    schedule.op(1, 1, 9, ADD, 20, 0, 1)
    schedule.op(1, 1, 10, NOP, xsel=9, xen=1)
    schedule.op(1, 1, 12, MOV, BEYOND[1], 2)
    schedule.op(1, 1, 13, NOT, BEYOND[2], 3)
    schedule.op(1, 1, 14, NOT, BEYOND[3], 0)
    schedule.wide(2, 1, 0, ADD, 5, 2, 3, first=3)
    schedule.wide(2, 1, 1, ADD, 5, 2, 3, first=3)
    schedule.op(3, 1, 10, MOV, 7, XBAR_DATA)
    flag_group0 = 1
    flag_group1 = (e_low + e_high) >> 64
    result(1, 0, 4, 2, segmented, "segmented chains")
    result(1, 1, 4, 2, e_low + e_high, "64-bit add with cmode 2 at slice 8")
    result(1, 0, 5, 3, (f_values[0] | 0xFF) + (f_values[1] | 0xFF) + flag_group0, "carry flag from SUB")
    result(1, 1, 5, 3, f_values[2] + f_values[3] + flag_group1, "carry flag from ADD")
    high_byte = (split(e_low)[1] + split(e_high)[1]) & 0xFF
    seventh = split(values[(1, 1, 7)])
    seventh[2] = high_byte
    result(1, 1, 7, 4, join(seventh), "crossbar carries the byte of an unwritten result")

    # tile 2: logic ops and operand codes
    x, y = [rng.getrandbits(8) for _ in range(8)], [rng.getrandbits(8) for _ in range(8)]
    y[0] = y[1] = y[2] = 0x5A
    x[0], x[1], x[2] = 0x5A, 0x33, 0xC0
    init(2, 0, 0, join(x))
    init(2, 0, 1, join(y))
    init(2, 0, 5, rng.getrandbits(64))
    for lane, (op, a, b, cmode) in enumerate([(AND, 0, 1, 0), (OR, 0, 1, 0), (XOR, 0, 1, 0), (NOT, 0, 0, 0),
                                              (MOV, 0, 0, 0), (SUB, 0, 1, 0), (ADD, 0, ZERO, 0),
                                              (ADD, 29, 17, 1)]):
        schedule.op(0, 2, lane, op, 4, a, b, cmode)
    logic = [x[0] & y[0], x[1] | y[1], x[2] ^ y[2], (~x[3]) & 0xFF, x[4], (x[5] + (~y[5] & 0xFF)) & 0xFF,
             x[6], 1]
    result(2, 0, 4, 1, join(logic), "logic ops")
    for lane, (op, shamt) in enumerate([(SHL, 3), (SHR, 5), (SHL, 0), (SHR, 7)]):
        schedule.op(1, 2, lane, op, 5, 0, shamt=shamt)
    schedule.op(1, 2, 4, XOR, 5, 0, 0)
    schedule.op(1, 2, 5, SUB, 5, 0, 1, 1)
    schedule.op(1, 2, 6, SUB, 5, BEYOND[0], BEYOND[1], 0)
    schedule.op(1, 2, 7, ADD, 5, BEYOND[2], BEYOND[3], 1)
    shifted = [(x[0] << 3) & 0xFF, x[1] >> 5, x[2], x[3] >> 7, 0, (x[5] - y[5]) & 0xFF, 0xFF, 1]
    result(2, 0, 5, 2, join(shifted), "single-slice shifts, codes above the last entry read 0")

    p, q = [rng.getrandbits(8) for _ in range(8)], [rng.getrandbits(8) for _ in range(8)]
    p[2], q[2] = 0x10, 0x20     # less
    p[3], q[3] = 0x44, 0x44     # equal
    p[4], q[4] = 0x90, 0x21     # greater
    p[5], q[5] = 0x01, 0x02     # less, cmode 1
    p[6], q[6] = 0x77, 0x77     # equal, cmode 3
    init(2, 1, 0, join(p))
    init(2, 1, 1, join(q))
    init(2, 1, 4, rng.getrandbits(64))
    init(2, 1, 5, rng.getrandbits(64))
    schedule.op(0, 2, 8, 12, 4, 0, 1, xsel=10, xen=1)
    schedule.op(0, 2, 9, 15, 4, 0, 1, xsel=11, xen=1)
    schedule.op(0, 2, 10, CMP, 4, 0, 1, 0, xsel=12, xen=1)
    schedule.op(0, 2, 11, CMP, 4, 0, 1, 0, xsel=0, xen=1)
    schedule.op(0, 2, 12, CMP, 4, 0, 1, 0, xsel=6, xen=1)
    schedule.op(0, 2, 13, CMP, 4, 0, 1, 1, xsel=3, xen=1)
    schedule.op(0, 2, 14, CMP, 4, 0, 1, 3, xsel=8, xen=1)
    schedule.op(0, 2, 15, MOV, 4, ZERO, xsel=11, xen=1)
    old = split(values[(2, 1, 4)])
    compares = old[:2] + [2, 1, 0, 2, 1, 0]
    result(2, 1, 4, 1, join(compares), "compares and ops 12 and 15")
    for lane, (op, a, b) in enumerate([(MOV, XBAR_FLAGS, 0), (MOV, XBAR_FLAGS, 0), (SEL, 0, 1),
                                       (MOV, XBAR_DATA, 0), (MOV, XBAR_DATA, 0), (MOV, XBAR_DATA, 0),
                                       (MOV, XBAR_DATA, 0), (SEL, 0, 1)]):
        schedule.op(1, 2, 8 + lane, op, 5, a, b)
    crossbar = [2, 1, q[2], logic[0], logic[6], (~x[3]) & 0xFF, 0, p[7]]
    result(2, 1, 5, 2, join(crossbar), "crossbar flags, data and SEL")

    # tile 3: 128-bit shift left
    wide = (rng.getrandbits(64) << 64) | rng.getrandbits(64)
    init(3, 0, 0, wide)
    init(3, 1, 0, wide >> 64)
    for s in range(SLICES):
        schedule.op(0, 3, s, SHL, 4, 0, shamt=3, xsel=max(s - 1, 0), xen=int(s > 0))
        if s > 0:
            schedule.op(1, 3, s, OR, 4, 4, XBAR_DATA)
    shifted_wide = (wide << 3) & ((1 << 128) - 1)
    result(3, 0, 4, 2, shifted_wide, "128-bit shift left")
    result(3, 1, 4, 2, shifted_wide >> 64, "128-bit shift left, slice 7 to slice 8")

    # tile 4: shift right, shift by 0
    narrow = rng.getrandbits(64)
    init(4, 0, 0, narrow)
    for k in range(8):
        schedule.op(0, 4, k, SHR, 4, 0, shamt=5, xsel=min(k + 1, 7), xen=int(k < 7))
        if k < 7:
            schedule.op(1, 4, k, OR, 4, 4, XBAR_DATA)
    result(4, 0, 4, 2, narrow >> 5, "64-bit shift right")
    plain = rng.getrandbits(64)
    init(4, 1, 0, plain)
    for k in range(8):
        s = 8 + k
        if k < 4:
            schedule.op(0, 4, s, SHL, 4, 0, shamt=0, xsel=s - 1 if k else s, xen=1)
        else:
            schedule.op(0, 4, s, SHR, 4, 0, shamt=0, xsel=s + 1 if k < 7 else s, xen=1)
        schedule.op(1, 4, s, OR, 4, 4, XBAR_DATA)
    result(4, 1, 4, 2, plain, "shift by 0")

    # tiles 5 and 6: compare chains and SEL
    chains = {}
    base = rng.getrandbits(64)
    chains[(5, 0)] = (base, base ^ (rng.getrandbits(64) | (1 << 61)))
    chains[(5, 1)] = (base, base)
    chains[(6, 0)] = ((base & ~0xFF) | 0x40, (base & ~0xFF) | 0x41)
    chains[(6, 1)] = ((base & ~(0xFF << 48)) | (0xC0 << 48), (base & ~(0xFF << 48)) | (0x3F << 48))
    chains[(6, 1)] = (chains[(6, 1)][0] & ~(0xFF << 16), chains[(6, 1)][1] | (0xFF << 16))
    for (tile, group), (a_value, b_value) in chains.items():
        init(tile, group, 0, a_value)
        init(tile, group, 1, b_value)
        init(tile, group, 4, rng.getrandbits(64))
        partials = []
        lt = eq = None
        for k in range(8):
            s = 8 * group + k
            last = k == 7
            schedule.op(k, tile, s, CMP, 4, 0, 1, 0 if k == 0 else 2,
                        xsel=s, xen=1 if last else 0)
            if not last:
                schedule.op(k, tile, s + 1, NOP, xsel=s, xen=1)
            a_byte, b_byte = split(a_value)[k], split(b_value)[k]
            local_eq, local_lt = int(a_byte == b_byte), int(a_byte < b_byte)
            if k == 0:
                lt, eq = local_lt, local_eq
            else:
                lt, eq = local_lt | (local_eq & lt), local_eq & eq
            partials.append((lt << 1) | eq)
        for k in range(7):
            schedule.op(7, tile, 8 * group + k, NOP, xsel=8 * group + 7, xen=1)
        result(tile, group, 4, 8, join(partials), f"compare chain tile {tile} group {group}")
        if (tile, group) in ((5, 1), (6, 0)):
            init(tile, group, 5, rng.getrandbits(64))
            schedule.wide(8, tile, group, SEL, 5, 0, 1, first=0, rest=0)
            result(tile, group, 5, 9, a_value if eq else b_value, f"SEL after the chain in tile {tile}")
    assert chains[(6, 1)][0] > chains[(6, 1)][1] and chains[(6, 0)][0] < chains[(6, 0)][1]

    # tile 7: compare modes, SEL on eq 0
    init(7, 0, 0, join([0x10] + [0] * 7))
    init(7, 0, 1, join([0x20] + [0] * 7))
    init(7, 0, 2, join([0x55] * 8))
    init(7, 0, 3, join([0x66, 0x66, 0x66, 0x66, 0x80, 0x01, 0, 0]))
    init(7, 0, 4, rng.getrandbits(64))
    schedule.op(0, 7, 0, CMP, 4, 0, 1, 0)
    for s in (1, 2, 3, 4, 5, 8):
        schedule.op(0, 7, s, NOP, xsel=0, xen=1)
    schedule.op(1, 7, 1, CMP, 4, 2, 2, 1)
    schedule.op(1, 7, 2, CMP, 4, 2, 2, 3)
    schedule.op(1, 7, 3, CMP, 4, 2, 2, 2)
    schedule.op(1, 7, 4, CMP, 4, 3, 2, 2)
    schedule.op(1, 7, 5, CMP, 4, 3, 2, 2)
    fourth = split(values[(7, 0, 4)])
    fourth[:6] = [2, 1, 1, 2, 0, 2]
    result(7, 0, 4, 2, join(fourth), "CMP cmode 1, 3 and 2 with a partial")
    init(7, 1, 0, rng.getrandbits(64))
    init(7, 1, 1, rng.getrandbits(64))
    init(7, 1, 4, rng.getrandbits(64))
    schedule.op(1, 7, 8, SEL, 4, 0, 1)
    sel_value = split(values[(7, 1, 4)])
    sel_value[0] = split(values[(7, 1, 1)])[0]
    result(7, 1, 4, 2, join(sel_value), "SEL with eq 0")

    length = schedule.place_vectors(results, first=1)
    case.load(schedule, range(length))
    case.bursts(schedule, 0, length)
    case.status()

    # every slice of every tile, folded into the banks
    checks_at(case, "programs end")
    case.clear()
    new_state(case, rng)
    model = settled(case)
    first = model.pc
    steps = model.entries
    used = Addresses(3)
    sweep, prefill = alu_sweep(rng, model, first, used)
    for (bank, address), data in sorted(prefill.items()):
        case.beats(bank_write(bank, address, data))
    case.load(sweep, range(first, first + steps), changed_only=True)
    case.run(steps)
    case.drain()
    case.status()
    case.clear()
    read_back(case, written_since(settled(case), len(model.bank_log)))
    fold_and_read(case, rng, first + steps, used)
    return case



# SPILLS

def spills():
    case = Case("spills", "spills to a tile, east and west through the ring and to the host, read one step "
                "early and in the first step allowed, every destination register collision, ALU against "
                "spill, ENTRY_WRITE while a schedule targets the same register, then a spill into every "
                "group entry, folded")
    rng = random.Random(0x5EED_0003)
    case.clear()
    schedule = Schedule()
    values = {}
    results = []

    def init(tile, group, entry, value=None):
        value = rng.getrandbits(64) if value is None else value
        values[(tile, group, entry)] = value
        case.entry(tile, group, entry, value)
        return value

    def result(tile, group, entry, ready, expected, label):
        results.append((tile, group, entry, ready))
        case.checks.append(expect_state(tile, group, entry, expected, label))

    # loop on the register of tile 6
    loop_value = init(0, 0, 3)
    schedule.spill(0, 0, ROUTE_TILE, 6, 0, 11, 0, 3)
    schedule.spill(1, 0, ROUTE_TILE, 5, 0, 11, 0, 3)
    config_value = rng.getrandbits(64)
    result(6, 0, 11, 4, loop_value, "loop spill into tile 6")
    result(5, 0, 11, 4, loop_value, "loop spill into tile 5")
    result(6, 1, 11, 2, config_value, "ENTRY_WRITE while running")

    # route latencies
    n = 2
    routes = [(0, 0, ROUTE_TILE, 1, 0, n + 3), (2, 1, ROUTE_EAST, 3, 1, n + 4), (4, 0, ROUTE_WEST, 5, 0, n + 4)]
    for source, group, route, target, target_group, seen in routes:
        data = init(source, group, 0)
        old = init(target, target_group, 8)
        init(target, target_group, 9)
        schedule.spill(n, source, route, target, target_group, 8, group, 0)
        lanes = [8 * target_group + k for k in range(8)]
        for s in lanes[:4]:
            schedule.op(seen - 1, target, s, MOV, 9, 8)
        for s in lanes[4:]:
            schedule.op(seen, target, s, MOV, 9, 8)
        result(target, target_group, 9, seen + 1, join(split(old)[:4] + split(data)[4:]),
               f"route {route} seen in step n+{seen - n}, not in n+{seen - n - 1}")
        case.allowed.append((target, 8))
    init(6, 1, 0)
    schedule.vector(n, 6, 1, 0)
    schedule.vector(n + 3, 1, 0, 8)

    # register collisions
    def collide(step, spills, target, target_group, entry, winner, label):
        init(target, target_group, entry)
        data = {}
        for offset, tile, route, group, source_entry in spills:
            value = values.get((tile, group, source_entry))
            if value is None:
                value = init(tile, group, source_entry)
            data[tile] = value
            schedule.spill(step + offset, tile, route, target, target_group, entry, group, source_entry)
        latency = 4 if route in (ROUTE_EAST, ROUTE_WEST) else 3
        result(target, target_group, entry, step + max(o for o, *_ in spills) + latency + 1, data[winner], label)

    blocks = []
    collide(7, [(0, 3, ROUTE_TILE, 0, 1), (0, 5, ROUTE_TILE, 1, 1)], 2, 0, 10, 3, "two tiles into one register")
    blocks.append((7, 8))
    collide(8, [(0, 6, ROUTE_EAST, 0, 1), (1, 0, ROUTE_TILE, 1, 1)], 7, 1, 10, 0, "tile against the west input")
    blocks.append((8, 10))
    collide(10, [(0, 1, ROUTE_WEST, 0, 1), (0, 2, ROUTE_EAST, 1, 1)], 4, 1, 10, 1, "east input against west input")
    blocks.append((10, 11))
    collide(11, [(0, 3, ROUTE_EAST, 0, 2), (0, 5, ROUTE_EAST, 1, 2)], 6, 0, 10, 3, "two tiles into the east output")
    blocks.append((11, 12))
    collide(12, [(0, 4, ROUTE_WEST, 0, 2), (0, 7, ROUTE_WEST, 1, 2)], 2, 1, 10, 4, "two tiles into the west output")
    blocks.append((12, 13))
    init(2, 0, 3)
    init(7, 1, 3)
    schedule.vector(13, 2, 0, 3)
    schedule.vector(13, 7, 1, 3)
    blocks.append((13, 14))

    # ALU against spill
    spill_data = init(0, 1, 2)
    init(1, 1, 11)
    addend = [init(1, 1, 0), init(1, 1, 1)]
    schedule.spill(14, 0, ROUTE_TILE, 1, 1, 11, 1, 2)
    schedule.op(16, 1, 11, ADD, 11, 0, 1)
    merged = split(spill_data)
    merged[3] = (split(addend[0])[3] + split(addend[1])[3]) & 0xFF
    result(1, 1, 11, 17, join(merged), "ALU wins over the spill in one slice")
    blocks.append((14, 17))

    # Codes above the last entry name no entry, so a spill and an ALU result there
    # do not collide.
    for source, target, entry in zip(range(4), range(4, 8), BEYOND):
        init(source, 0, 4)
        init(target, 0, 4)
        schedule.spill(17, source, ROUTE_TILE, target, 0, entry, 0, 4)
        schedule.wide(19, target, 0, NOT, entry, 4, first=0, rest=0)
    blocks.append((17, 20))

    length = max(schedule.place_vectors(results, first=n, avoid=[13]), 20)
    case.load(schedule, range(length))

    case.beats(set_length(2))
    case.beats(run(200))
    case.idle(SETTLE)
    case.start()
    case.idle(10)
    case.entry(6, 1, 11, config_value)
    case.idle(200 + 12)
    case.beats(set_length(256))

    case.bursts(schedule, 0, 7)
    case.status()
    for first, last in blocks:
        case.bursts(schedule, first, last)
        case.status()
        case.clear()
    case.bursts(schedule, 20, length)
    case.status()

    # every group entry of every tile takes one spill, folded into the banks
    checks_at(case, "directed end")
    case.clear()
    new_state(case, rng)
    model = settled(case)
    first = model.pc
    used = Addresses(3)
    sweep, steps = spill_sweep(rng, model, first, used)
    case.load(sweep, range(first, first + steps), changed_only=True)
    case.run(steps)
    case.drain()
    case.status()
    case.clear()
    read_back(case, written_since(settled(case), len(model.bank_log)))
    fold_and_read(case, rng, first + steps, used)
    return case



# STATE BANKS

def banks():
    case = Case("banks", "bank writes and reads with indexed addresses, read latency n+5, write seen by the "
                "next step, bank collisions, response against spill and ALU, BANK_WRITE and BANK_READ "
                "while halted and while running")
    rng = random.Random(0x5EED_0004)
    case.clear()
    schedule = Schedule()
    results = []
    memory = {}
    address_entry = STATE_ENTRIES - 1

    def init(tile, group, entry, value=None):
        value = rng.getrandbits(64) if value is None else value
        case.entry(tile, group, entry, value)
        return value

    def preset(bank, address, value=None):
        value = rng.getrandbits(64) if value is None else value
        memory[(bank, address)] = value
        case.beats(bank_write(bank, address, value))
        return value

    def result(tile, group, entry, ready, expected, label):
        results.append((tile, group, entry, ready))
        case.checks.append(expect_state(tile, group, entry, expected, label))

    # address bytes
    index = 0x20
    loop_read, loop_write, spare, busy_free = 0x90, 0x91, 0xA0, 0xA1
    addresses = {
        0: [loop_read, loop_write, 0x61],
        1: [0x70],
        2: [0x60],
        3: [index + 3],
        4: [0x40],
        5: [index, index + 1],
        6: [0x70],
        7: [0x61],
    }
    for tile, bytes_ in addresses.items():
        init(tile, 0, address_entry, join(bytes_ + [0] * (8 - len(bytes_))))

    old = {address: preset(1, address) for address in range(index, index + 4)}
    latency_value = preset(0, 0x40)
    loop_value = preset(0, loop_read)
    spare_value = preset(0, spare)
    collision_value = preset(3, 0x60)
    preset(3, 0x61)
    preset(2, 0x70)
    case.beats(bank_read(0, 0x40))
    case.beats(bank_read(3, 0x60))
    case.drain()

    # loop on bank 0
    loop_data = init(0, 0, 0)
    init(0, 1, 9)
    schedule.request(0, 0, 0, 0, 0, address_entry, 1, 9)
    schedule.request(1, 0, 1, 0, 1, address_entry, 0, 0)
    memory[(0, loop_write)] = loop_data
    result(0, 1, 9, 5, loop_value, "loop read of bank 0")

    # indexed writes
    base = init(1, 0, 0)
    step_size = init(1, 0, 1)
    init(1, 1, 10, index)
    init(1, 1, 9, 1)
    for step in range(3, 7):
        schedule.wide(step, 1, 0, ADD, 0, 0, 1, first=0)
        schedule.op(step, 1, 8, ADD, 10, 10, 9)
        schedule.request(step, 1, 1, 1, 8, 10, 0, 0)
        memory[(1, index + step - 3)] = (base + (step - 3) * step_size) & MASK64

    # indexed reads
    result(3, 1, 4, 7, old[index + 3], "read before the write")
    schedule.request(2, 3, 0, 1, 0, address_entry, 1, 4)
    init(3, 1, 4)
    init(2, 1, 10, index + 3)
    init(2, 1, 9, 0xFF)
    for k, step in enumerate(range(7, 11)):
        schedule.op(step, 2, 8, ADD, 10, 10, 9)
        schedule.request(step, 2, 0, 1, 8, 10, 0, 4 + k)
        init(2, 0, 4 + k)
        result(2, 0, 4 + k, step + 5, memory[(1, index + 3 - k)],
               "write seen by the next step" if k == 0 else "indexed read")

    # read latency
    n = 3
    stale = init(4, 0, 8)
    init(4, 0, 9)
    schedule.request(n, 4, 0, 0, 0, address_entry, 0, 8)
    for k in range(4):
        schedule.op(n + 4, 4, k, MOV, 9, 8)
        schedule.op(n + 5, 4, 4 + k, MOV, 9, 8)
    result(4, 0, 9, n + 6, join(split(stale)[:4] + split(latency_value)[4:]), "response seen in step n+5")
    case.allowed.append((4, 8))

    blocks = [(0, 12)]

    # bank collisions
    winner = init(1, 1, 5)
    init(6, 1, 5)
    schedule.request(12, 1, 1, 2, 0, address_entry, 1, 5)
    schedule.request(12, 6, 1, 2, 0, address_entry, 1, 5)
    memory[(2, 0x70)] = winner
    blocks.append((12, 13))

    init(2, 1, 8)
    init(5, 0, 5)
    schedule.request(13, 2, 0, 3, 0, address_entry, 1, 8)
    schedule.request(13, 5, 1, 3, 0, address_entry, 0, 5)
    result(2, 1, 8, 18, collision_value, "read wins over a higher write")
    blocks.append((13, 14))
    dropped = init(7, 0, 8)
    memory[(3, 0x61)] = init(0, 0, 6)
    schedule.request(14, 0, 1, 3, 2, address_entry, 0, 6)
    schedule.request(14, 7, 0, 3, 0, address_entry, 0, 8)
    result(7, 0, 8, 19, dropped, "lost read gets no response")
    blocks.append((14, 15))

    # spill against response
    spill_data = init(6, 0, 0)
    init(5, 1, 10)
    schedule.request(15, 5, 0, 1, 0, address_entry, 1, 10)
    schedule.spill(17, 6, ROUTE_TILE, 5, 1, 10, 0, 0)
    result(5, 1, 10, 20, spill_data, "spill wins over a response")
    blocks.append((15, 18))

    # ALU against response
    init(5, 0, 10)
    moved = init(5, 0, 0)
    schedule.request(18, 5, 0, 1, 1, address_entry, 0, 10)
    schedule.op(22, 5, 2, MOV, 10, 0)
    merged = split(memory[(1, index + 1)])
    merged[2] = split(moved)[2]
    result(5, 0, 10, 23, join(merged), "ALU wins over a response")
    blocks.append((18, 23))

    # Codes above the last entry name no entry, so a response, a spill and an ALU
    # result there do not collide.
    for (target, bank, source, source_entry), entry in zip([(3, 1, 5, 0), (4, 0, 6, 0), (2, 3, 7, 8), (1, 2, 0, 0)],
                                                           BEYOND):
        schedule.request(23, target, 0, bank, 0, address_entry, 1, entry)
        schedule.spill(25, source, ROUTE_TILE, target, 1, entry, 0, source_entry)
        schedule.wide(27, target, 1, MOV, entry, ZERO, first=0, rest=0)
    blocks.append((23, 28))

    length = max(schedule.place_vectors(results, first=2), 28)
    case.load(schedule, range(length))

    # accesses while running
    case.beats(set_length(2))
    case.beats(run(100))
    case.idle(SETTLE)
    case.start()
    case.idle(10)
    busy_value = rng.getrandbits(64)
    case.beats(bank_write(0, busy_free, busy_value))
    memory[(0, busy_free)] = busy_value
    case.idle(30)
    case.beats(bank_read(0, spare))
    case.drain()
    case.idle(100 + 12)
    case.beats(set_length(256))

    blocks.append((28, length))
    for first, last in blocks:
        case.bursts(schedule, first, last)
        case.status()
        case.clear()

    for (bank, address), value in sorted(memory.items()):
        case.beats(bank_read(bank, address))
        case.checks.append(expect_bank(bank, address, value, "bank contents"))
    case.drain()
    case.status()
    return case



# CONTROL

def prefix_model(case, mark):
    commands = case.commands[:case.marks[mark]] + [(CMD_END, 0)]
    return simulate(commands, TIMINGS[0])[0]


def same_as_straight(case, model):
    runs = [prefix_model(case, mark) for mark in ("straight", "straight end", "stepped", "stepped end")]
    first = [p[1:] for p in runs[1].packets[len(runs[0].packets):]]
    second = [p[1:] for p in runs[3].packets[len(runs[2].packets):]]
    straight, stepped = runs[1], runs[3]
    problems = []
    if first != second:
        problems.append("single steps give other vectors than the straight run")
    if straight.snapshot() != stepped.snapshot():
        problems.append("single steps end in another state than the straight run")
    return problems


def control():
    case = Case("control", "RUN 1 steps against a straight run, SET_LENGTH and the pc wrap, a schedule of "
                "length 1 with an in-place add, HALT by sched_start, a BANK_WRITE held by a busy bank "
                "until the halt")
    rng = random.Random(0x5EED_0005)
    case.clear()
    case.order_hazards_allowed = False
    schedule = Schedule()
    setup = []
    results = []

    def init(tile, group, entry, value=None):
        value = rng.getrandbits(64) if value is None else value
        setup.append(entry_write(tile, group, entry, value))
        return value

    address = 0x33
    address_entry = STATE_ENTRIES - 1
    for tile in (2, 4):
        init(tile, 0, address_entry, join([address] + [0] * 7))
    for tile, group, entry in [(0, 0, 0), (0, 0, 1), (3, 0, 0), (1, 0, 0), (1, 0, 1), (2, 0, 0), (5, 1, 0),
                               (6, 1, 0), (7, 0, 0), (7, 0, 1), (0, 1, 6), (1, 1, 3), (6, 0, 4), (4, 0, 5),
                               (2, 1, 7), (1, 0, 6)]:
        init(tile, group, entry)
    setup.append(bank_write(1, address, rng.getrandbits(64)))

    # five-step schedule
    schedule.wide(0, 0, 0, ADD, 2, 0, 1, first=0)
    schedule.spill(0, 0, ROUTE_EAST, 1, 1, 3, 0, 0)
    schedule.request(0, 2, 1, 1, 0, address_entry, 0, 0)
    for k in range(8):
        schedule.op(0, 3, k, SHL, 2, 0, shamt=4, xsel=max(k - 1, 0), xen=int(k > 0))
        if k:
            schedule.op(1, 3, k, OR, 2, 2, XBAR_DATA)
    schedule.vector(0, 6, 1, 0)
    schedule.wide(1, 0, 0, ADD, 3, 1, 0, first=3)
    schedule.request(1, 4, 0, 1, 0, address_entry, 0, 5)
    schedule.vector(1, 1, 0, 0)
    schedule.spill(2, 5, ROUTE_TILE, 6, 0, 4, 1, 0)
    schedule.op(2, 1, 0, CMP, 6, 0, 1)
    schedule.op(2, 1, 1, NOP, xsel=0, xen=1)
    schedule.op(3, 1, 1, CMP, 6, 0, 1, 2)
    schedule.vector(2, 7, 0, 0)
    schedule.wide(4, 7, 0, ADD, 0, 0, 1, first=0)
    schedule.spill(4, 7, ROUTE_WEST, 0, 1, 6, 0, 0)
    schedule.request(4, 2, 0, 1, 0, address_entry, 1, 7)
    for tile, group, entry, ready in [(0, 0, 2, 1), (0, 0, 3, 2), (1, 1, 3, 4), (3, 0, 2, 2), (4, 0, 5, 6),
                                      (6, 0, 4, 5), (1, 0, 6, 4), (7, 0, 0, 5), (0, 1, 6, 8), (2, 1, 7, 9)]:
        results.append((tile, group, entry, ready))
    length = schedule.place_vectors(results, first=5)
    case.load(schedule, range(length))
    case.beats(set_length(length))

    # straight run, then single steps
    for beats in setup:
        case.beats(beats)
    case.mark("straight")
    case.run(5)
    case.drain()
    case.bursts(schedule, 5, length)
    case.mark("straight end")
    for beats in setup:
        case.beats(beats)
    case.mark("stepped")
    for _ in range(5):
        case.run(1)
    case.drain()
    case.bursts(schedule, 5, length)
    case.mark("stepped end")
    case.checks.append(same_as_straight)

    # pc wrap
    case.beats(set_length(3))
    for _ in range(2):
        case.run(4)
        case.drain()
        case.status()

    # length 1, in-place add
    single = Schedule()
    single.wide(0, 0, 0, ADD, 0, 0, 1, first=0)
    single.vector(0, 0, 0, 0)
    single.request(0, 1, 1, 2, 0, address_entry, 0, 1)
    single.spill(0, 2, ROUTE_EAST, 3, 1, 9, 0, 2)
    single.wide(0, 4, 1, ADD, 9, 0, 1, first=0)
    for tile, group, entry in [(1, 0, 1), (2, 0, 2), (4, 1, 0), (4, 1, 1), (3, 1, 9), (4, 1, 9)]:
        case.entry(tile, group, entry, rng.getrandbits(64))
    busy_address, held_address = 0x44, 0x45
    case.entry(1, 0, address_entry, join([busy_address] + [0] * 7))
    case.load(single, [0])
    case.beats(set_length(1))
    case.run(1)
    case.drain()
    case.status()
    case.run(3)
    case.drain()

    # The halt falls at a cycle set by link timing, so every op left in this schedule
    # gives the same state however many times it runs.
    single.parts(0, 0)[0][:8] = [SliceOp() for _ in range(8)]
    single.parts(0, 0)[1].spill_en = 0
    case.load(single, [0], columns=[0])
    case.beats(run(0))
    case.idle(SETTLE)
    case.start()
    case.idle(20)
    held_value = rng.getrandbits(64)
    case.beats(bank_write(2, held_address, held_value))
    case.idle(SETTLE)
    case.status()
    case.beats(halt())
    case.idle(SETTLE)
    case.start()
    case.idle(SETTLE)
    case.status()
    case.beats(bank_read(2, held_address))
    case.beats(bank_read(2, busy_address))
    case.drain()
    case.checks.append(expect_bank(2, held_address, held_value, "BANK_WRITE completes after the halt"))

    # final value of the add
    single.vector(0, 0, 0, 0)
    case.load(single, [0], columns=[0])
    case.run(1)
    case.drain()
    case.status()
    return case



# BIST

BIST_WAIT = 2800


def bist(covered):
    case = Case("bist", "BIST_START, then STATUS_READ shows done without a fail, banks read zero and the "
                "instruction SRAMs hold zero words, state files keep their values, then a read response "
                "into every group entry, folded, again with new address sources until all are observed")
    rng = random.Random(0x5EED_0006)
    case.clear()
    case.beats(set_length(1))

    schedule = Schedule()
    for tile in range(TILES):
        case.entry(tile, 0, 0, rng.getrandbits(64))
        case.entry(tile, 1, 1, rng.getrandbits(64))
        group = int(tile > 0)
        schedule.vector(0, tile, group, group)
        for s in range(SLICES):
            schedule.op(0, tile, s, MOV, 2, s // 8)
    case.load(schedule, [0])

    addresses = [(bank, address) for bank in range(4) for address in (rng.randrange(256), 255 - bank)]
    for bank, address in addresses:
        case.beats(bank_write(bank, address, rng.getrandbits(64) | 1))
    for bank, address in addresses:
        case.beats(bank_read(bank, address))
    case.drain()
    case.run(1)
    case.drain()
    case.status()
    case.clear()

    case.beats(bist_start())
    case.idle(BIST_WAIT)
    case.sram_cleared()
    case.status()
    for bank, address in addresses:
        case.beats(bank_read(bank, address))
    case.drain()

    # probe for zero words
    probe = Schedule()
    probe.parts(0, 1)[1].spill_en = 1
    probe.parts(0, 1)[1].route = ROUTE_HOST
    probe.parts(0, 1)[1].spill_tile = 1
    probe.parts(0, 1)[1].spill_entry = 5
    case.load(probe, [0], columns=[1], halves=[0])
    case.run(1)
    case.drain()
    case.status()

    # every group entry of every tile takes one read response, folded into the banks
    case.clear()
    values, words = address_words(rng)

    def value_word():
        return join([rng.choice(values) for _ in range(8)])

    for tile in range(TILES):
        for group in range(2):
            for entry in range(STATE_ENTRIES):
                case.entry(tile, group, entry, value_word())
    for (bank, address), word in sorted(words.items()):
        case.beats(bank_write(bank, address, word))
    used = Addresses(2, covered)
    sweep, _ = response_sweep(rng, settled(case), 0, used)
    steps = RESPONSE_STEPS + AHEAD
    case.load(sweep, range(steps), changed_only=True)
    case.beats(set_length(steps + FOLD_STEPS))
    total, reads = fold_lap(case, rng, steps, used)

    # The sweep runs again with the address sources that no case has used yet.
    # The sum entries and the bank words that the sums overwrote are put back
    # first, so that every address byte stays one of the sixteen values.
    for _ in range(LAPS - 1):
        if not ALL_SOURCES - used.used:
            break
        for tile in range(TILES):
            for group in range(2):
                case.entry(tile, group, total, value_word())
        for bank, address in reads:
            case.beats(bank_write(bank, address, words[(bank, address)]))
        next_lap(rng, settled(case), sweep, 0, used)
        case.load(sweep, range(steps), changed_only=True)
        total, reads = fold_lap(case, rng, steps, used)
    if ALL_SOURCES - used.used:
        raise SystemExit(f"bist: {len(ALL_SOURCES - used.used)} address sources left after {LAPS} sweeps")
    case.drain()
    case.status()
    return case


CASE_BUILDERS = [workload, arith, spills, banks, control, bist]


def main():
    parser = argparse.ArgumentParser(description="Generate the bench cases from the cluster model.")
    parser.add_argument("names", nargs="*", help="cases to generate (all by default)")
    parser.add_argument("--no-sweep", action="store_true", help="skip the link timing sweep")
    parser.add_argument("--output", default=CASES)
    args = parser.parse_args()

    # Every case is built, because the bist case takes the address sources that
    # the others leave unobserved.
    os.makedirs(args.output, exist_ok=True)
    covered = set()
    for builder in CASE_BUILDERS:
        case = builder(covered) if builder is bist else builder()
        case.commands.append((CMD_END, 0))
        sources = observed_sources(case.commands)
        covered |= sources
        if args.names and builder.__name__ not in args.names:
            continue
        model, beats = generate(case, sweep=not args.no_sweep)
        write_stim(os.path.join(args.output, f"{case.name}.stim.hex"), case.commands)
        write_expect(os.path.join(args.output, f"{case.name}.expect.hex"), beats)
        print(f"{case.name:9s} {model.cycle:6d} cycles  {model.steps_issued:5d} steps  "
              f"{len(model.packets):4d} packets  {len(sources):4d} address sources  {case.covers}")

    missing = sorted(ALL_SOURCES - covered)
    if missing:
        raise SystemExit(f"{len(missing)} address sources never observed, first {missing[:8]}")
    print(f"all {len(ALL_SOURCES)} address sources observed")


if __name__ == "__main__":
    main()
