from dataclasses import dataclass

# SIZES
STATE_ENTRIES = 12
TILES = 8
SLICES = 16
BANKS = 4
BANK_WORDS = 256
STEPS = 256
MASK64 = (1 << 64) - 1

# OPERATIONS
NOP, ADD, SUB, AND, OR, XOR, SHL, SHR, CMP, MOV, NOT, SEL = range(12)
WRITING_OPS = set(range(ADD, SEL + 1))
TWO_OPERAND_OPS = {ADD, SUB, AND, OR, XOR, CMP, SEL}
ONE_OPERAND_OPS = {SHL, SHR, MOV, NOT}

# OPERAND CODES
XBAR_FLAGS = 30
XBAR_DATA = 31

# SPILL ROUTES
ROUTE_TILE, ROUTE_EAST, ROUTE_WEST, ROUTE_HOST = range(4)

# WORD LAYOUT
# Slices 8 to 15 sit above the 32-bit tile field, so the sixteen 30-bit slice
# fields and the tile field fill the 512 bits without overlap.
TILE_FIELD_LSB = 240


def slice_lsb(s):
    return 30 * s if s < 8 else 30 * s + 32


@dataclass
class SliceOp:
    op: int = NOP
    dst: int = 0
    a: int = 0
    b: int = 0
    cmode: int = 0
    xsel: int = 0
    xen: int = 0
    shamt: int = 0

    LAYOUT = (("op", 0, 4), ("dst", 4, 5), ("a", 9, 5), ("b", 14, 5), ("cmode", 19, 2),
              ("xsel", 21, 4), ("xen", 25, 1), ("shamt", 26, 3))

    def encode(self):
        return pack(self, self.LAYOUT)

    @classmethod
    def decode(cls, value):
        return unpack(cls, cls.LAYOUT, value)


@dataclass
class TileOp:
    spill_en: int = 0
    route: int = 0
    spill_tile: int = 0
    spill_group: int = 0
    spill_entry: int = 0
    state_en: int = 0
    state_write: int = 0
    bank: int = 0
    addr_slice: int = 0
    addr_entry: int = 0
    group: int = 0
    entry: int = 0

    LAYOUT = (("spill_en", 0, 1), ("route", 1, 2), ("spill_tile", 3, 3), ("spill_group", 6, 1),
              ("spill_entry", 7, 5), ("state_en", 12, 1), ("state_write", 13, 1), ("bank", 14, 2),
              ("addr_slice", 16, 4), ("addr_entry", 20, 5), ("group", 25, 1), ("entry", 26, 5))

    def encode(self):
        return pack(self, self.LAYOUT)

    @classmethod
    def decode(cls, value):
        return unpack(cls, cls.LAYOUT, value)

    def tag(self):
        return (self.route << 9) | (self.spill_tile << 6) | (self.spill_group << 5) | self.spill_entry


def pack(record, layout):
    value = 0
    for name, lsb, width in layout:
        field = getattr(record, name)
        if not 0 <= field < (1 << width):
            raise ValueError(f"{type(record).__name__}.{name} = {field} does not fit {width} bits")
        value |= field << lsb
    return value


def unpack(cls, layout, value):
    return cls(**{name: (value >> lsb) & ((1 << width) - 1) for name, lsb, width in layout})


def encode_word(slice_ops, tile_op):
    word = tile_op.encode() << TILE_FIELD_LSB
    for s, op in enumerate(slice_ops):
        word |= op.encode() << slice_lsb(s)
    return word


def decode_word(word):
    slice_ops = [SliceOp.decode((word >> slice_lsb(s)) & ((1 << 30) - 1)) for s in range(SLICES)]
    tile_op = TileOp.decode((word >> TILE_FIELD_LSB) & ((1 << 32) - 1))
    return slice_ops, tile_op


def word_half(word, half):
    return (word >> (256 * half)) & ((1 << 256) - 1)


# HOST TO CLUSTER PACKETS
INSTR_WRITE, ENTRY_WRITE, BANK_WRITE, BANK_READ, SET_LENGTH = 1, 2, 3, 4, 5
RUN, HALT, STATUS_READ, STATUS_CLEAR, BIST_START = 6, 7, 8, 9, 10
DATA_BEATS = {INSTR_WRITE: 4, ENTRY_WRITE: 1, BANK_WRITE: 1}
ACCESS_OPCODES = {INSTR_WRITE, ENTRY_WRITE, BANK_WRITE, BANK_READ, SET_LENGTH, BIST_START}


def instr_write(column, half, step, half_word):
    header = (INSTR_WRITE << 60) | (column << 56) | (half << 52) | step
    return [header] + [(half_word >> (64 * k)) & MASK64 for k in range(4)]


def entry_write(tile, group, entry, data):
    return [(ENTRY_WRITE << 60) | (tile << 56) | (group << 53) | (entry << 48), data & MASK64]


def bank_write(bank, address, data):
    return [(BANK_WRITE << 60) | (bank << 56) | address, data & MASK64]


def bank_read(bank, address):
    return [(BANK_READ << 60) | (bank << 56) | address]


def set_length(length):
    return [(SET_LENGTH << 60) | length]


def run(count):
    return [(RUN << 60) | count]


def halt():
    return [HALT << 60]


def status_read():
    return [STATUS_READ << 60]


def status_clear():
    return [STATUS_CLEAR << 60]


def bist_start():
    return [BIST_START << 60]


# CLUSTER TO HOST PACKETS
VECTOR, BANK_DATA, STATUS = 1, 2, 3


def vector_header(tile, tag):
    return (VECTOR << 60) | (tile << 56) | tag


def bank_data_header(bank, address):
    return (BANK_DATA << 60) | (bank << 56) | address


def status_header():
    return STATUS << 60


# STATUS REGISTER
RUNNING, ACCESS_PENDING, BIST_DONE = 0, 1, 2
SPILL_COLLISION, BANK_COLLISION, WRITE_COLLISION, VECTOR_DROP = 4, 5, 6, 7
NEIGHBOUR_DROP, CORE_RESET_SEEN, LINK_RESET_SEEN = 8, 9, 10
STICKY_BITS = range(4, 11)
PC_LSB = 16

# CASE SCRIPT COMMANDS
CMD_END, CMD_BEAT, CMD_IDLE, CMD_START, CMD_DRAIN = 0, 1, 2, 3, 4


def read_stim(path):
    commands = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            value = int(line, 16)
            commands.append((value >> 64, value & MASK64))
    return commands


def write_stim(path, commands):
    with open(path, "w") as handle:
        for command, argument in commands:
            handle.write(f"{(command << 64) | argument:018x}\n")


def read_expect(path):
    with open(path) as handle:
        values = [int(line, 16) for line in handle if line.strip()]
    count = values[0]
    if count != len(values) - 1:
        raise ValueError(f"{path}: header says {count} beats, file has {len(values) - 1}")
    return values[1:]


def write_expect(path, beats):
    with open(path, "w") as handle:
        handle.write(f"{len(beats):016x}\n")
        for beat in beats:
            handle.write(f"{beat:016x}\n")


