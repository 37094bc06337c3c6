#!/usr/bin/env python3
import argparse
import math
import sys
from collections import defaultdict, deque
from dataclasses import dataclass

from spa_isa import (
    ACCESS_OPCODES, ACCESS_PENDING, ADD, AND, BANK_COLLISION, BANK_DATA, BANK_READ, BANK_WORDS,
    BANK_WRITE, BANKS, BIST_DONE, BIST_START, CMD_BEAT, CMD_DRAIN, CMD_END, CMD_IDLE, CMD_START, CMP,
    CORE_RESET_SEEN, DATA_BEATS, ENTRY_WRITE, HALT, INSTR_WRITE, LINK_RESET_SEEN, MOV, NOT,
    ONE_OPERAND_OPS, OR, PC_LSB, ROUTE_EAST, ROUTE_HOST, ROUTE_TILE, ROUTE_WEST, RUN, RUNNING, SEL,
    SET_LENGTH, SHL, SHR, SLICES, SPILL_COLLISION, STATE_ENTRIES, STATUS, STATUS_CLEAR, STATUS_READ,
    STEPS, STICKY_BITS, SUB, TILES, TWO_OPERAND_OPS, VECTOR, VECTOR_DROP, WRITE_COLLISION,
    WRITING_OPS, XBAR_DATA, XBAR_FLAGS, XOR, bank_data_header, decode_word, read_expect, read_stim,
    status_header, vector_header,
)


class ModelError(Exception):
    pass


@dataclass
class LinkTiming:
    beat_period: float = 1.28       # core cycles between link_in beats
    packet_period: float = 2.56     # core cycles per link_out packet (two link_clk beats)
    in_latency: int = 6             # link_in transfer to the decoder
    out_latency: int = 6            # output FIFO entry to the first link_out beat
    bank_response: int = 2          # configuration read taken to its response
    bist_cycles: int = 2570
    halt_quiet: int = 8             # cycles without an issue before halted


FIFO_PACKETS = 8


def known(*values):
    return all(v is not None for v in values)


def pack_bytes(values):
    if not known(*values):
        return None
    word = 0
    for k, value in enumerate(values):
        word |= value << (8 * k)
    return word


def unpack_bytes(word):
    if word is None:
        return [None] * 8
    return [(word >> (8 * k)) & 0xFF for k in range(8)]


# TILE

@dataclass
class StepResult:
    alu_writes: list       # (slice, entry, value)
    xbar_loads: list       # (slice, (data, lt, eq))
    carry: list            # new carry flag per group
    spill: dict
    request: dict
    reads: list            # (slice, entry)


class Tile:
    def __init__(self, index, entries):
        self.index = index
        self.entries = entries
        self.state = [[None] * entries for _ in range(SLICES)]
        self.xbar = [None] * SLICES
        self.carry = [0, 0]

    def operand(self, s, code, reads):
        if code < self.entries:
            reads.append((s, code))
            return self.state[s][code]
        if code in (XBAR_FLAGS, XBAR_DATA):
            register = self.xbar[s]
            if register is None:
                return None
            data, lt, eq = register
            if code == XBAR_DATA:
                return data
            return None if not known(lt, eq) else (lt << 1) | eq
        return 0

    def group_value(self, group, code, reads):
        return [self.operand(8 * group + k, code, reads) for k in range(8)]

    def execute(self, word):
        slice_ops, tile_op = decode_word(word)
        reads = []
        result = [None] * SLICES
        spill = [0] * SLICES
        lt_out = [0] * SLICES
        eq_out = [0] * SLICES
        alu_writes = []
        carry = list(self.carry)

        for group in range(2):
            carry_chain = 0
            for k in range(8):
                s = 8 * group + k
                f = slice_ops[s]
                a = self.operand(s, f.a, reads) if f.op in TWO_OPERAND_OPS | ONE_OPERAND_OPS else 0
                b = self.operand(s, f.b, reads) if f.op in TWO_OPERAND_OPS else 0
                carry_out = 0
                r = None

                if f.op in (ADD, SUB):
                    carry_in = [0, 1, carry_chain if k else 0, self.carry[group]][f.cmode]
                    if known(a, b, carry_in):
                        operand_b = b if f.op == ADD else (~b) & 0xFF
                        total = a + operand_b + carry_in
                        r = total & 0xFF
                        carry_out = total >> 8
                    else:
                        carry_out = None
                elif f.op == AND:
                    r = a & b if known(a, b) else None
                elif f.op == OR:
                    r = a | b if known(a, b) else None
                elif f.op == XOR:
                    r = a ^ b if known(a, b) else None
                elif f.op in (SHL, SHR):
                    if a is None:
                        spill[s] = None
                    elif f.op == SHL:
                        r = (a << f.shamt) & 0xFF
                        spill[s] = a >> (8 - f.shamt) if f.shamt else 0
                    else:
                        r = a >> f.shamt
                        spill[s] = (a << (8 - f.shamt)) & 0xFF if f.shamt else 0
                elif f.op == CMP:
                    eq = lt = None
                    if known(a, b):
                        eq = int(a == b)
                        lt = int(a < b)
                        if f.cmode == 2:
                            register = self.xbar[s]
                            if register is None or not known(register[1], register[2]):
                                eq = lt = None
                            else:
                                _, x_lt, x_eq = register
                                lt = lt | (eq & x_lt)
                                eq = eq & x_eq
                    lt_out[s] = lt
                    eq_out[s] = eq
                    r = (lt << 1) | eq if known(lt, eq) else None
                elif f.op == MOV:
                    r = a
                elif f.op == NOT:
                    r = (~a) & 0xFF if a is not None else None
                elif f.op == SEL:
                    register = self.xbar[s]
                    select = None if register is None else register[2]
                    if select is not None:
                        r = a if select else b

                if f.op in WRITING_OPS:
                    if f.op not in (SHL, SHR):
                        spill[s] = r
                    if f.dst < self.entries:
                        alu_writes.append((s, f.dst, r))

                carry_chain = carry_out if f.op in (ADD, SUB) else 0
                if k == 7 and f.op in (ADD, SUB):
                    carry[group] = carry_out
                result[s] = r

        xbar_loads = []
        for s, f in enumerate(slice_ops):
            if f.xen:
                xbar_loads.append((s, (spill[f.xsel], lt_out[f.xsel], eq_out[f.xsel])))

        spill_packet = None
        request = None
        data = None
        if tile_op.spill_en or (tile_op.state_en and tile_op.state_write):
            data = self.group_value(tile_op.group, tile_op.entry, reads)
        if tile_op.spill_en:
            spill_packet = dict(route=tile_op.route, tile=tile_op.spill_tile, group=tile_op.spill_group,
                                entry=tile_op.spill_entry, tag=tile_op.tag(), data=data)
        if tile_op.state_en:
            address = self.operand(tile_op.addr_slice, tile_op.addr_entry, reads)
            request = dict(write=tile_op.state_write, bank=tile_op.bank, address=address,
                           data=data if tile_op.state_write else None,
                           group=tile_op.group, entry=tile_op.entry)
        return StepResult(alu_writes, xbar_loads, carry, spill_packet, request, reads)


# CLUSTER

class Access:
    def __init__(self, opcode, beats, ready, reply=None):
        self.opcode = opcode
        self.header = beats[0]
        self.data = beats[1:]
        self.ready = ready
        self.reply = reply


class Reply:
    def __init__(self, header, data=None, ready=None):
        self.header = header
        self.data = data
        self.ready = ready


class Cluster:
    def __init__(self, entries=STATE_ENTRIES, timing=None):
        self.entries = entries
        self.timing = timing or LinkTiming()
        self.tiles = [Tile(t, entries) for t in range(TILES)]
        self.sram = [[[None] * STEPS for _ in range(2)] for _ in range(TILES)]
        self.banks = [[None] * BANK_WORDS for _ in range(BANKS)]
        self.cycle = 0

        # sequencer
        self.pc = 0
        self.length = STEPS
        self.issuing = False
        self.remaining = None
        self.armed_run = None
        self.armed_halt = False
        self.strobes = set()
        self.actions = defaultdict(list)
        self.last_issue = -(1 << 30)
        self.steps_issued = 0
        self.bist_end = None

        # pipelines
        self.execute_at = {}
        self.spill_out = [None] * TILES
        self.dest = [None] * TILES
        self.east_out = None
        self.west_out = None
        self.host = None
        self.state_req = [None] * TILES
        self.bank_req = [None] * TILES
        self.responses_at = defaultdict(list)
        self.bank_log = []             # (bank, address) of every tile write, in order

        # status
        self.sticky = {bit: 0 for bit in STICKY_BITS}
        self.sticky[CORE_RESET_SEEN] = 1
        self.sticky[LINK_RESET_SEEN] = None
        self.bist_done = 0

        # link
        self.inbox = deque()
        self.partial = []
        self.held = None
        self.slot = None
        self.replies = deque()
        self.departures = []
        self.last_departure = -math.inf
        self.packets = []
        self.drain_counts = []
        self.vector_drops = 0

        # rule checks
        self.windows = defaultdict(list)
        self.violations = []
        self.run_starts = []
        self.vector_steps = []
        self.step_pcs = []

    # SEQUENCER

    def bist_running(self):
        return self.bist_end is not None and self.cycle < self.bist_end

    def halted(self):
        if self.issuing or self.bist_running():
            return False
        if any(cycle >= self.cycle for cycle in self.actions):
            return False
        return self.cycle - self.last_issue > self.timing.halt_quiet

    def strobe(self):
        c = self.cycle
        if self.bist_running():
            return
        running = self.issuing or any(cycle > c for cycle in self.actions)
        if self.armed_halt:
            if running:
                self.actions[c + 3].append(("stop", None))
            self.armed_halt = False
        if self.armed_run is not None:
            self.actions[c + 3].append(("run", self.armed_run))
            self.armed_run = None

    def sequence(self):
        c = self.cycle
        if c in self.strobes:
            self.strobes.discard(c)
            self.strobe()
        for action, count in self.actions.pop(c, []):
            if action == "stop":
                self.issuing = False
            else:
                self.issuing = True
                self.remaining = count or None
                self.run_starts.append(self.steps_issued)
        if not self.issuing:
            return
        words = []
        for column in range(TILES):
            halves = [self.sram[column][half][self.pc] for half in (0, 1)]
            if None in halves:
                raise ModelError(f"cycle {c}: step {self.pc} of column {column} was never written")
            words.append(halves[0] | (halves[1] << 256))
        self.execute_at[c + 2] = (self.steps_issued, self.pc, words)
        self.step_pcs.append(self.pc)
        self.steps_issued += 1
        self.last_issue = c
        self.pc = (self.pc + 1) % self.length
        if self.remaining is not None:
            self.remaining -= 1
            if self.remaining == 0:
                self.issuing = False

    # RULE CHECKS

    def check_step(self, step, results):
        for key in [k for k, spans in self.windows.items() if all(last < step for _, last, _ in spans)]:
            del self.windows[key]
        for t, result in enumerate(results):
            for s, entry in result.reads:
                for first, last, source in self.windows.get((t, s, entry), []):
                    if first <= step <= last:
                        self.violations.append(("read", step, t, s, entry, source))
            for s, entry, _ in result.alu_writes:
                for first, last, source in self.windows.get((t, s, entry), []):
                    if first <= step <= last:
                        self.violations.append(("write", step, t, s, entry, source))
        for t, result in enumerate(results):
            spill = result.spill
            if spill and spill["route"] != ROUTE_HOST and spill["entry"] < self.entries:
                span = 2 if spill["route"] == ROUTE_TILE else 3
                for k in range(8):
                    key = (spill["tile"], 8 * spill["group"] + k, spill["entry"])
                    self.windows[key].append((step + 1, step + span, ("spill", step, t)))
            request = result.request
            if request and not request["write"] and request["entry"] < self.entries:
                for k in range(8):
                    key = (t, 8 * request["group"] + k, request["entry"])
                    self.windows[key].append((step + 1, step + 4, ("read", step, t)))

        if any(r.spill and r.spill["route"] == ROUTE_HOST for r in results):
            self.vector_steps.append(step)

    def pacing_faults(self):
        faults = []
        bounds = self.run_starts + [self.steps_issued]
        for start, end in zip(bounds, bounds[1:]):
            steps = [s for s in self.vector_steps if start <= s < end]
            for i in range(len(steps)):
                for j in range(i, len(steps)):
                    window = steps[j] - steps[i] + 1
                    if j - i + 1 > 4 + window / 3:
                        faults.append((steps[i], steps[j], j - i + 1))
        return faults

    # SPILL NETWORK

    def spill_network(self):
        targets = defaultdict(list)
        for t, spill in enumerate(self.spill_out):
            if spill is None:
                continue
            payload = (spill["tile"], spill["group"], spill["entry"], spill["data"])
            if spill["route"] == ROUTE_TILE:
                targets[("tile", spill["tile"])].append((t, payload))
            elif spill["route"] == ROUTE_EAST:
                targets[("east",)].append((t, payload))
            elif spill["route"] == ROUTE_WEST:
                targets[("west",)].append((t, payload))
            else:
                targets[("host",)].append((t, (t, spill["tag"], spill["data"])))

        # ring of one: east output feeds the west input and the other way round
        if self.west_out is not None:
            targets[("tile", self.west_out[0])].append((8, self.west_out))
        if self.east_out is not None:
            targets[("tile", self.east_out[0])].append((9, self.east_out))

        access = self.slot
        if access is not None and access.opcode == ENTRY_WRITE and access.ready <= self.cycle:
            tile = (access.header >> 56) & 7
            if not targets[("tile", tile)]:
                group = (access.header >> 53) & 1
                entry = (access.header >> 48) & 0x1F
                targets[("tile", tile)].append((10, (tile, group, entry, unpack_bytes(access.data[0]))))
                self.slot = None

        winners = {}
        for key, sources in targets.items():
            if not sources:
                continue
            sources.sort(key=lambda item: item[0])
            if len(sources) > 1:
                self.sticky[SPILL_COLLISION] = 1
            winners[key] = sources[0][1]
        return winners

    # TILE WRITES

    def tile_writes(self, results):
        responses = defaultdict(list)
        for tile, group, entry, data in self.responses_at.pop(self.cycle, []):
            responses[tile].append((group, entry, data))
        for t, tile in enumerate(self.tiles):
            writes = defaultdict(list)
            if results[t] is not None:
                for s, entry, value in results[t].alu_writes:
                    writes[(s, entry)].append((0, value))
            if self.dest[t] is not None:
                _, group, entry, data = self.dest[t]
                if entry < self.entries:
                    for k in range(8):
                        writes[(8 * group + k, entry)].append((1, data[k]))
            for group, entry, data in responses[t]:
                if entry < self.entries:
                    for k in range(8):
                        writes[(8 * group + k, entry)].append((2, data[k]))
            for (s, entry), candidates in writes.items():
                candidates.sort(key=lambda item: item[0])
                if len(candidates) > 1:
                    self.sticky[WRITE_COLLISION] = 1
                tile.state[s][entry] = candidates[0][1]

    # STATE BANKS

    def state_banks(self):
        c = self.cycle
        for bank in range(BANKS):
            requests = [(t, r) for t, r in enumerate(self.bank_req) if r is not None and r["bank"] == bank]
            if requests:
                if len(requests) > 1:
                    self.sticky[BANK_COLLISION] = 1
                t, request = requests[0]
                address = request["address"]
                if address is None:
                    raise ModelError(f"cycle {c}: tile {t} sends an undefined address to bank {bank}")
                if request["write"]:
                    self.banks[bank][address] = pack_bytes(request["data"])
                    self.bank_log.append((bank, address))
                else:
                    data = unpack_bytes(self.banks[bank][address])
                    self.responses_at[c + 2].append((t, request["group"], request["entry"], data))
                continue

            access = self.slot
            if (access is None or access.opcode not in (BANK_WRITE, BANK_READ) or access.ready > c
                    or self.bist_running()):
                continue
            if (access.header >> 56) & 3 != bank:
                continue
            address = access.header & 0xFF
            if access.opcode == BANK_WRITE:
                self.banks[bank][address] = access.data[0]
            else:
                access.reply.data = self.banks[bank][address]
                access.reply.ready = c + self.timing.bank_response
            self.slot = None

    # OUTPUT FIFO

    def push_packet(self, header, data):
        c = self.cycle
        if data is None:
            raise ModelError(f"cycle {c}: packet {header:016x} carries undefined data")
        departure = max(c + self.timing.out_latency, self.last_departure + self.timing.packet_period)
        self.last_departure = departure
        self.departures.append(departure)
        self.packets.append((c, header, data))

    def fifo_full(self):
        c = self.cycle
        self.departures = [d for d in self.departures if d > c]
        return len(self.departures) >= FIFO_PACKETS

    def output_fifo(self):
        if self.host is not None:
            tile, tag, data = self.host
            if self.fifo_full():
                self.sticky[VECTOR_DROP] = 1
                self.vector_drops += 1
            else:
                self.push_packet(vector_header(tile, tag), pack_bytes(data))
            return
        if self.replies and self.replies[0].ready is not None and self.replies[0].ready <= self.cycle:
            if not self.fifo_full():
                reply = self.replies.popleft()
                self.push_packet(reply.header, reply.data)

    # CONFIGURATION ENGINE

    def halted_accesses(self):
        access = self.slot
        if access is None or access.ready > self.cycle:
            return
        if access.opcode not in (INSTR_WRITE, SET_LENGTH, BIST_START) or not self.halted():
            return
        header = access.header
        if access.opcode == INSTR_WRITE:
            column = (header >> 56) & 7
            half = (header >> 52) & 1
            step = header & 0xFF
            value = 0
            for k, beat in enumerate(access.data):
                value |= beat << (64 * k)
            self.sram[column][half][step] = value
        elif access.opcode == SET_LENGTH:
            length = header & 0x1FF
            if not 1 <= length <= STEPS:
                raise ModelError(f"cycle {self.cycle}: SET_LENGTH {length} is out of range")
            self.length = length
            self.pc = 0
        else:
            self.bist_end = self.cycle + self.timing.bist_cycles
            self.bist_done = 0
        self.slot = None

    def bist_finish(self):
        if self.bist_end is not None and self.cycle == self.bist_end:
            for column in self.sram:
                for half in column:
                    half[:] = [0] * STEPS
            for bank in self.banks:
                bank[:] = [0] * BANK_WORDS
            self.bist_done = 1

    def status_value(self):
        if self.sticky[LINK_RESET_SEEN] is None:
            raise ModelError("STATUS_READ before STATUS_CLEAR: link_reset_seen depends on the reset order")
        value = (int(not self.halted()) << RUNNING) | (int(self.slot is not None) << ACCESS_PENDING)
        value |= self.bist_done << BIST_DONE
        for bit in STICKY_BITS:
            value |= self.sticky[bit] << bit
        return value | (self.pc << PC_LSB)

    def decode(self):
        c = self.cycle
        if self.held is not None:
            if self.slot is None:
                self.held.ready = c + 1
                self.slot = self.held
                self.held = None
            return
        if not self.inbox or self.inbox[0][0] > c:
            return
        self.partial.append(self.inbox.popleft()[1])
        opcode = self.partial[0] >> 60
        if len(self.partial) < DATA_BEATS.get(opcode, 0) + 1:
            return
        beats = self.partial
        self.partial = []
        header = beats[0]
        if opcode == RUN:
            self.armed_run = header & 0xFFFFFFFF
        elif opcode == HALT:
            self.armed_halt = True
        elif opcode == STATUS_READ:
            self.replies.append(Reply(status_header(), self.status_value(), c + 1))
        elif opcode == STATUS_CLEAR:
            for bit in STICKY_BITS:
                self.sticky[bit] = 0
        elif opcode in ACCESS_OPCODES:
            reply = None
            if opcode == BANK_READ:
                reply = Reply(bank_data_header((header >> 56) & 3, header & 0xFF))
                self.replies.append(reply)
            access = Access(opcode, beats, c + 1, reply)
            if self.slot is None:
                self.slot = access
            else:
                self.held = access

    # CYCLE

    def tick(self):
        c = self.cycle
        self.bist_finish()
        self.sequence()

        results = [None] * TILES
        job = self.execute_at.pop(c, None)
        if job is not None:
            step, _, words = job
            results = [tile.execute(words[t]) for t, tile in enumerate(self.tiles)]
            self.check_step(step, results)

        winners = self.spill_network()
        self.tile_writes(results)
        self.state_banks()
        self.output_fifo()
        self.halted_accesses()
        self.decode()

        # registers loaded at the end of the cycle
        for t, result in enumerate(results):
            if result is None:
                continue
            tile = self.tiles[t]
            for s, register in result.xbar_loads:
                tile.xbar[s] = register
            tile.carry = result.carry
        self.spill_out = [r.spill if r is not None else None for r in results]
        self.bank_req = self.state_req
        self.state_req = [r.request if r is not None else None for r in results]
        self.dest = [winners.get(("tile", t)) for t in range(TILES)]
        self.east_out = winners.get(("east",))
        self.west_out = winners.get(("west",))
        self.host = winners.get(("host",))
        self.cycle += 1

    # BENCH

    def schedule_sends_vectors(self, steps):
        for pc in steps:
            for column in range(TILES):
                halves = [self.sram[column][half][pc] for half in (0, 1)]
                if None in halves:
                    continue
                _, tile_op = decode_word(halves[0] | (halves[1] << 256))
                if tile_op.spill_en and tile_op.route == ROUTE_HOST:
                    return True
        return False

    def vectors_pending(self):
        if self.host is not None or any(s and s["route"] == ROUTE_HOST for s in self.spill_out):
            return True
        if any(self.schedule_sends_vectors([pc]) for _, pc, _ in self.execute_at.values()):
            return True
        remaining = self.remaining if self.issuing else 0
        for actions in self.actions.values():
            for action, count in actions:
                if action == "run":
                    remaining = count or None
        if remaining is None:
            if self.schedule_sends_vectors(range(self.length)):
                raise ModelError(f"cycle {self.cycle}: drain during an endless run that sends vectors")
            return False
        upcoming = [(self.pc + k) % self.length for k in range(min(remaining, self.length))]
        return self.schedule_sends_vectors(upcoming)

    def quiet(self):
        if self.inbox or self.partial or self.held is not None:
            return False
        if self.slot is not None and self.slot.opcode == BANK_READ:
            return False
        if self.replies or self.departures and max(self.departures) > self.cycle:
            return False
        return not self.vectors_pending()

    def settle(self, condition, limit=200000):
        start = self.cycle
        while not condition():
            if self.cycle - start > limit:
                raise ModelError(f"cycle {self.cycle}: time-out waiting for the cluster")
            self.tick()

    def advance_to(self, cycle):
        while self.cycle < cycle:
            self.tick()

    def run_script(self, commands):
        now = 0.0
        last_beat = -math.inf
        for command, argument in commands:
            if command == CMD_BEAT:
                send = max(now, last_beat + self.timing.beat_period)
                last_beat = send
                self.inbox.append((math.ceil(send) + self.timing.in_latency, argument))
                now = send
            elif command == CMD_IDLE:
                now += argument
            elif command == CMD_START:
                cycle = math.ceil(now)
                if cycle < self.cycle:
                    raise ModelError(f"start at cycle {cycle} lies in the simulated past")
                self.advance_to(cycle)
                self.strobes.add(cycle)
                now = cycle + 1
            elif command == CMD_DRAIN:
                self.advance_to(math.ceil(now))
                self.settle(self.quiet)
                self.drain_counts.append(2 * len(self.packets))
                now = max(now, self.cycle)
            elif command == CMD_END:
                self.advance_to(math.ceil(now))
                self.settle(lambda: self.quiet() and self.halted() and self.slot is None)
                break
            else:
                raise ModelError(f"unknown command {command:02x}")
        return self.beats()

    def beats(self):
        out = []
        for _, header, data in self.packets:
            out += [header, data]
        return out

    def snapshot(self):
        return ([[list(column) for column in tile.state] for tile in self.tiles],
                [list(tile.xbar) for tile in self.tiles],
                [list(tile.carry) for tile in self.tiles],
                [list(bank) for bank in self.banks])


def describe(header, data):
    kind = header >> 60
    if kind == VECTOR:
        tag = header & 0x7FF
        return (f"VECTOR tile {(header >> 56) & 7} route {tag >> 9} to tile {(tag >> 6) & 7} "
                f"group {(tag >> 5) & 1} entry {tag & 31}: {data:016x}")
    if kind == BANK_DATA:
        return f"BANK_DATA bank {(header >> 56) & 3} address {header & 0xFF}: {data:016x}"
    if kind == STATUS:
        flags = [name for bit, name in [(0, "running"), (1, "access_pending"), (2, "bist_done"),
                                        (3, "bist_fail"), (4, "spill_collision"), (5, "bank_collision"),
                                        (6, "write_collision"), (7, "vector_drop"), (8, "neighbour_drop"),
                                        (9, "core_reset_seen"), (10, "link_reset_seen")]
                 if (data >> bit) & 1]
        return f"STATUS pc {(data >> 16) & 0xFF} {' '.join(flags) or '-'}: {data:016x}"
    return f"unknown {header:016x} {data:016x}"


def main():
    parser = argparse.ArgumentParser(description="Run a case script through the cluster model.")
    parser.add_argument("stim", help="NAME.stim.hex")
    parser.add_argument("--expect", help="compare with NAME.expect.hex")
    parser.add_argument("--entries", type=int, default=STATE_ENTRIES)
    parser.add_argument("--decode", action="store_true", help="print one line per packet")
    args = parser.parse_args()

    commands = read_stim(args.stim)
    model = Cluster(args.entries)
    beats = model.run_script(commands)

    if args.decode:
        for cycle, header, data in model.packets:
            print(f"{cycle:7d}  {describe(header, data)}")
    else:
        for beat in beats:
            print(f"{beat:016x}")

    failed = False
    drains = [argument for command, argument in commands if command == CMD_DRAIN]
    if drains != model.drain_counts:
        print(f"drain counts in the script {drains} differ from the model {model.drain_counts}", file=sys.stderr)
        failed = True
    if args.expect:
        expected = read_expect(args.expect)
        if expected != beats:
            for index, (want, got) in enumerate(zip(expected, beats)):
                if want != got:
                    print(f"beat {index}: expected {want:016x}, model {got:016x}", file=sys.stderr)
                    break
            if len(expected) != len(beats):
                print(f"expected {len(expected)} beats, model gives {len(beats)}", file=sys.stderr)
            failed = True
        else:
            print(f"{len(beats)} beats match {args.expect}", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
