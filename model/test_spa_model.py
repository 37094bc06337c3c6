import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from spa_isa import (
    ADD, CMD_BEAT, CMD_DRAIN, CMD_END, CMD_IDLE, CMD_START, CMP, MOV, OR, ROUTE_HOST, ROUTE_TILE, SEL,
    SHL, SHR, STATE_ENTRIES, SUB, TILES, XBAR_DATA, SliceOp, TileOp, bank_write, encode_word, entry_write,
    instr_write, run, slice_lsb, status_clear, status_read, word_half,
)
from spa_model import Cluster, Tile


def blank_tile():
    tile = Tile(0, STATE_ENTRIES)
    for s in range(16):
        tile.state[s] = [0] * STATE_ENTRIES
    return tile


def put(tile, group, entry, value):
    for k in range(8):
        tile.state[8 * group + k][entry] = (value >> (8 * k)) & 0xFF


def get(tile, group, entry, writes):
    value = 0
    for s, e, byte in writes:
        if e == entry and s // 8 == group:
            value |= byte << (8 * (s % 8))
    return value


def nops():
    return [SliceOp() for _ in range(16)]


class SliceOperations(unittest.TestCase):

    def test_64_bit_add_carries_across_all_slices(self):
        tile = blank_tile()
        put(tile, 0, 0, 0x00FF_FFFF_FFFF_FFFF)
        put(tile, 0, 1, 0x0000_0000_0000_0001)
        ops = nops()
        ops[:8] = [SliceOp(ADD, 2, 0, 1, 0 if k == 0 else 2) for k in range(8)]
        result = tile.execute(encode_word(ops, TileOp()))
        self.assertEqual(get(tile, 0, 2, result.alu_writes), 0x0100_0000_0000_0000)
        self.assertEqual(result.carry, [0, 0])

    def test_carry_stops_at_slice_8_and_sets_the_flag(self):
        tile = blank_tile()
        put(tile, 0, 0, 0xFFFF_FFFF_FFFF_FFFF)
        put(tile, 0, 1, 1)
        ops = [SliceOp(ADD, 2, 0, 1, 0 if k == 0 else 2) for k in range(16)]
        result = tile.execute(encode_word(ops, TileOp()))
        self.assertEqual(get(tile, 0, 2, result.alu_writes), 0)
        self.assertEqual(get(tile, 1, 2, result.alu_writes), 0)
        self.assertEqual(result.carry, [1, 0])

    def test_subtract_with_cmode_1_then_borrow_in_the_next_word(self):
        tile = blank_tile()
        put(tile, 0, 0, 0x0000_0000_0000_0000)
        put(tile, 0, 1, 0x0000_0000_0000_0001)
        ops = nops()
        ops[:8] = [SliceOp(SUB, 2, 0, 1, 1 if k == 0 else 2) for k in range(8)]
        low = tile.execute(encode_word(ops, TileOp()))
        self.assertEqual(get(tile, 0, 2, low.alu_writes), 0xFFFF_FFFF_FFFF_FFFF)
        self.assertEqual(low.carry[0], 0)
        tile.carry = low.carry
        put(tile, 0, 3, 0x10)
        ops[:8] = [SliceOp(SUB, 4, 3, 20, 3 if k == 0 else 2) for k in range(8)]
        high = tile.execute(encode_word(ops, TileOp()))
        self.assertEqual(get(tile, 0, 4, high.alu_writes), 0x0F)

    def test_shl_spill_makes_a_16_bit_shift(self):
        tile = blank_tile()
        put(tile, 0, 0, 0x00B5)
        ops = nops()
        ops[0] = SliceOp(SHL, 2, 0, shamt=3)
        ops[1] = SliceOp(SHL, 2, 0, shamt=3, xsel=0, xen=1)
        first = tile.execute(encode_word(ops, TileOp()))
        self.assertEqual(get(tile, 0, 2, first.alu_writes), 0x00A8)
        self.assertEqual(first.xbar_loads, [(1, (0x05, 0, 0))])
        for s, entry, value in first.alu_writes:
            tile.state[s][entry] = value
        tile.xbar[1] = first.xbar_loads[0][1]
        ops = nops()
        ops[1] = SliceOp(OR, 2, 2, XBAR_DATA)
        second = tile.execute(encode_word(ops, TileOp()))
        self.assertEqual(second.alu_writes, [(1, 2, 0x05)])

    def test_shr_spill_and_shift_by_zero(self):
        tile = blank_tile()
        put(tile, 0, 0, 0xB5B5)
        ops = nops()
        ops[0] = SliceOp(SHR, 2, 0, shamt=3, xsel=1, xen=1)
        ops[1] = SliceOp(SHR, 2, 0, shamt=0, xsel=0, xen=1)
        result = tile.execute(encode_word(ops, TileOp()))
        self.assertEqual(get(tile, 0, 2, result.alu_writes), 0xB516)
        self.assertEqual(sorted(result.xbar_loads), [(0, (0x00, 0, 0)), (1, (0xA0, 0, 0))])

    def test_compare_chain_and_select(self):
        tile = blank_tile()
        put(tile, 0, 0, 0x0500_0120)
        put(tile, 0, 1, 0x0700_0130)
        tile.xbar[1] = (0, 1, 0)
        ops = nops()
        ops[1] = SliceOp(CMP, 2, 0, 1, 2)
        ops[2] = SliceOp(CMP, 2, 0, 1, 3)
        result = tile.execute(encode_word(ops, TileOp()))
        self.assertEqual(sorted(result.alu_writes), [(1, 2, 2), (2, 2, 1)])
        tile.xbar[3] = (1, 0, 1)
        ops = nops()
        ops[3] = SliceOp(SEL, 2, 0, 1)
        self.assertEqual(tile.execute(encode_word(ops, TileOp())).alu_writes, [(3, 2, 5)])

    def test_destination_past_the_last_entry_writes_nothing(self):
        tile = blank_tile()
        put(tile, 0, 0, 0x0807_0605_0403_0201)
        ops = nops()
        for k, dst in enumerate([STATE_ENTRIES, STATE_ENTRIES + 1, STATE_ENTRIES + 3, 20, 29]):
            ops[k] = SliceOp(MOV, dst, 0)
        self.assertEqual(tile.execute(encode_word(ops, TileOp())).alu_writes, [])

    def test_codes_past_the_last_entry_read_0(self):
        tile = blank_tile()
        put(tile, 0, STATE_ENTRIES - 1, 0x0807_0605_0403_0201)
        ops = nops()
        ops[:8] = [SliceOp(OR, 0, STATE_ENTRIES - 1 + k % 2, STATE_ENTRIES + k // 2) for k in range(8)]
        result = tile.execute(encode_word(ops, TileOp()))
        self.assertEqual(get(tile, 0, 0, result.alu_writes), 0x0007_0005_0003_0001)


class WordLayout(unittest.TestCase):

    def test_fields_do_not_overlap(self):
        self.assertEqual(slice_lsb(7) + 30, 240)
        self.assertEqual(slice_lsb(8), 272)
        self.assertEqual(slice_lsb(15) + 30, 512)
        word = encode_word(nops(), TileOp(entry=31))
        self.assertEqual(word, 31 << 266)


class ClusterTiming(unittest.TestCase):

    def script(self, words, count, setup=()):
        commands = [(CMD_BEAT, beat) for beat in status_clear()]
        for beats in setup:
            commands += [(CMD_BEAT, beat) for beat in beats]
        for step, column, word in words:
            for half in (0, 1):
                commands += [(CMD_BEAT, b) for b in instr_write(column, half, step, word_half(word, half))]
        for step in range(max(s for s, _, _ in words) + 1):
            for column in range(TILES):
                if (step, column) not in {(s, c) for s, c, _ in words}:
                    for half in (0, 1):
                        commands += [(CMD_BEAT, b) for b in instr_write(column, half, step, 0)]
        commands += [(CMD_BEAT, run(count)[0]), (CMD_IDLE, 40), (CMD_START, 0), (CMD_IDLE, count + 12),
                     (CMD_DRAIN, 0), (CMD_BEAT, status_read()[0]), (CMD_DRAIN, 0), (CMD_END, 0)]
        model = Cluster()
        return model, model.run_script(commands)

    def test_first_step_executes_five_cycles_after_sched_start(self):
        model = Cluster()
        model.sram = [[[0] * 256 for _ in range(2)] for _ in range(TILES)]
        model.armed_run = 1
        model.strobes.add(10)
        model.advance_to(14)
        self.assertEqual(list(model.execute_at), [15])

    def test_spill_is_seen_by_step_n_plus_3(self):
        old, new = 0x1111_1111_1111_1111, 0x2222_2222_2222_2222
        setup = [entry_write(0, 0, 0, new), entry_write(1, 0, 8, old)]
        spill = TileOp(spill_en=1, route=ROUTE_TILE, spill_tile=1, spill_entry=8)
        early = TileOp(spill_en=1, route=ROUTE_HOST, entry=8)
        words = [(0, 0, encode_word(nops(), spill)), (2, 1, encode_word(nops(), early)),
                 (3, 1, encode_word(nops(), early))]
        _, beats = self.script(words, 4, setup)
        header = (1 << 60) | (1 << 56) | (3 << 9)
        self.assertEqual(beats[:4], [header, old, header, new])

    def test_bank_read_is_seen_by_step_n_plus_5(self):
        old, new = 0x0A0A, 0x0B0B
        setup = [entry_write(2, 0, 11, 0x40), entry_write(2, 1, 3, old), bank_write(3, 0x40, new)]
        read = TileOp(state_en=1, bank=3, addr_slice=0, addr_entry=11, group=1, entry=3)
        look = TileOp(spill_en=1, route=ROUTE_HOST, spill_tile=2, group=1, entry=3)
        words = [(0, 2, encode_word(nops(), read)), (4, 2, encode_word(nops(), look)),
                 (5, 2, encode_word(nops(), look))]
        _, beats = self.script(words, 6, setup)
        self.assertEqual([beats[1], beats[3]], [old, new])
        self.assertEqual(beats[0], 0x1200_0000_0000_0680)

    def test_bank_log_lists_tile_writes_in_order(self):
        setup = [entry_write(0, 0, 11, 0x21), entry_write(5, 0, 11, 0x0700), entry_write(5, 1, 2, 0x55)]
        first = TileOp(state_en=1, state_write=1, bank=1, addr_slice=0, addr_entry=11)
        second = TileOp(state_en=1, state_write=1, bank=2, addr_slice=1, addr_entry=11, group=1, entry=2)
        read = TileOp(state_en=1, bank=3, addr_slice=0, addr_entry=11)
        words = [(0, 0, encode_word(nops(), first)), (1, 5, encode_word(nops(), second)),
                 (2, 0, encode_word(nops(), read))]
        model, _ = self.script(words, 3, setup)
        self.assertEqual(model.bank_log, [(1, 0x21), (2, 0x07)])
        self.assertEqual(model.banks[2][0x07], 0x55)

    def test_status_after_two_tiles_spill_into_one_register(self):
        setup = [entry_write(t, 0, 0, t) for t in range(3)] + [entry_write(2, 0, 4, 0xFF)]
        words = [(0, t, encode_word(nops(), TileOp(spill_en=1, route=ROUTE_TILE, spill_tile=2, spill_entry=4)))
                 for t in (0, 1)]
        model, beats = self.script(words, 1, setup)
        self.assertEqual(beats, [3 << 60, (1 << 16) | (1 << 4)])
        self.assertEqual(model.tiles[2].state[0][4], 0)


if __name__ == "__main__":
    unittest.main()
