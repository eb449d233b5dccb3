#!/usr/bin/env python3
"""Kanjiroba-MAU reference model"""

import argparse
import random
import re
import sys
from pathlib import Path

# Vector
DATA_BITS = 256
PASS_BITS = 2
FLAG_BITS = 14

# Flags
FLAG_CONFIG = 1 << 0
FLAG_RESUBMIT = 1 << 1
FLAG_DROP = 1 << 2
FLAG_ERROR = 1 << 3
FLAG_BYPASS = 1 << 4
FLAG_DONE = 1 << 5
FLAG_HIT_BASE = 8
FLAG_HITS = 0xF << FLAG_HIT_BASE
FLAG_MASK = (1 << FLAG_BITS) - 1

# Tables per stage and pass come from the shared RTL package
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "mau_pkg.sv"


def package_tables(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+TABLES\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise ValueError(f"no TABLES in {path}")
    return int(match.group(1))


# Sizes
TABLES = package_tables()
BANKS = 8
ROWS = 256
PASSES = 4
STAGES = 4
OFFSET_MAX = 26
KEY_MASK = (1 << 48) - 1
DATUM_MASK = 0xFFFF

# Configuration opcodes
CONFIG_MAGIC = 0xC5
OP_NOP = 0
OP_OFFSET = 1
OP_SEED = 2
OP_MAP = 3
OP_ACTION = 4
OP_ENTRY = 5
OP_MONITOR = 6
OP_READ = 7

# Action word
ACTION_WRITE = 1 << 0
ACTION_CARRY = 1 << 8
ACTION_RESUBMIT_HIT = 1 << 9
ACTION_RESUBMIT_MISS = 1 << 10
ACTION_DROP_HIT = 1 << 11
ACTION_DROP_MISS = 1 << 12
ACTION_MASK = 0x1FFF

# Range sizes
RANGE_ALL = 0
RANGE_HALF = 1
RANGE_QUARTER = 2

# Carried key lands in bytes 26 to 31
CARRY_OFFSET = 26


class SramContentsUnknown(Exception):
    """A lookup whose result depends on SRAM power-up contents."""

    def __init__(self, stage, bank, row, key):
        super().__init__(f"stage {stage} bank {bank} row {row} unwritten, key {key:012x}")
        self.stage = stage
        self.bank = bank
        self.row = row
        self.key = key


class UnwrittenRead(Exception):
    """A read-back of a row that nothing has written since power-up."""

    def __init__(self, stage, bank, row):
        super().__init__(f"stage {stage} bank {bank} row {row} read before any write")
        self.stage = stage
        self.bank = bank
        self.row = row


class Vector:
    """A header vector: data, pass index and flags."""

    def __init__(self, data=0, pass_index=0, flags=0):
        self.data = data & ((1 << DATA_BITS) - 1)
        self.pass_index = pass_index & 3
        self.flags = flags & FLAG_MASK

    def copy(self):
        return Vector(self.data, self.pass_index, self.flags)

    def pack(self):
        return (self.data << (PASS_BITS + FLAG_BITS)) | (self.pass_index << FLAG_BITS) | self.flags

    @staticmethod
    def unpack(value):
        return Vector(value >> (PASS_BITS + FLAG_BITS), (value >> FLAG_BITS) & 3, value & FLAG_MASK)

    def get_bits(self, low, width):
        return (self.data >> low) & ((1 << width) - 1)

    def set_bits(self, low, width, value):
        mask = ((1 << width) - 1) << low
        self.data = (self.data & ~mask) | ((value << low) & mask)

    def halfword(self, index):
        return self.get_bits(16 * index, 16)

    def set_halfword(self, index, value):
        self.set_bits(16 * index, 16, value)

    def __eq__(self, other):
        return isinstance(other, Vector) and self.pack() == other.pack()

    def __repr__(self):
        return f"Vector(data={self.data:064x}, pass={self.pass_index}, flags={self.flags:04x})"


# Key, hash and row

def extract_key(data, offset):
    return (data >> (8 * offset)) & KEY_MASK


def rotate_left8(value, amount):
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def hash_key(key, seed):
    mixed = (key ^ seed) & KEY_MASK
    result = 0
    for i in range(6):
        result ^= rotate_left8((mixed >> (8 * i)) & 0xFF, i)
    return result


def row_from_range(hash_value, size, base):
    if size == RANGE_ALL:
        return hash_value & 0xFF
    if size == RANGE_HALF:
        return ((base & 1) << 7) | (hash_value & 0x7F)
    if size == RANGE_QUARTER:
        return ((base & 3) << 6) | (hash_value & 0x3F)
    raise ValueError(f"range size {size} is not valid")


def make_word(key, datum):
    return ((key & KEY_MASK) << 16) | (datum & DATUM_MASK)


# Configuration vector fields

def config_vector(opcode, stage=0, pass_index=0, table=0, bank=0, row=0,
                  value48=0, value16=0, magic=CONFIG_MAGIC):
    vector = Vector(flags=FLAG_CONFIG)
    vector.set_bits(0, 8, magic)
    vector.set_bits(8, 4, opcode)
    vector.set_bits(12, 2, stage)
    vector.set_bits(14, 2, pass_index)
    vector.set_bits(16, 3, table)
    vector.set_bits(20, 3, bank)
    vector.set_bits(24, 8, row)
    vector.set_bits(32, 48, value48)
    vector.set_bits(80, 16, value16)
    return vector


class ConfigFields:
    """The decoded fields of a configuration vector."""

    def __init__(self, vector):
        self.magic = vector.get_bits(0, 8)
        self.opcode = vector.get_bits(8, 4)
        self.stage = vector.get_bits(12, 2)
        self.pass_index = vector.get_bits(14, 2)
        self.table = vector.get_bits(16, 3)
        self.bank = vector.get_bits(20, 3)
        self.row = vector.get_bits(24, 8)
        self.value48 = vector.get_bits(32, 48)
        self.value16 = vector.get_bits(80, 16)

    def malformed(self):
        if self.magic != CONFIG_MAGIC:
            return True
        if self.opcode > OP_READ:
            return True
        if self.opcode in (OP_OFFSET, OP_SEED, OP_ACTION) and self.table >= TABLES:
            return True
        if self.opcode == OP_OFFSET and (self.value16 & 0x1F) > OFFSET_MAX:
            return True
        if self.opcode == OP_MAP and ((self.value16 >> 4) & 3) == 3:
            return True
        return False


class MapEntry:
    """One bank's map entry for one pass."""

    def __init__(self, table=None, size=RANGE_ALL, base=0):
        self.table = table
        self.size = size
        self.base = base

    @staticmethod
    def from_value16(value16):
        table = value16 & 7
        return MapEntry(table if table < TABLES else None, (value16 >> 4) & 3, (value16 >> 8) & 3)

    def used(self):
        return self.table is not None


class Stage:
    """Settings and banks of one stage partition."""

    def __init__(self, stage_id):
        self.stage_id = stage_id
        self.banks = [[None] * ROWS for _ in range(BANKS)]
        self.reset()

    def reset(self):
        self.offsets = [[0] * TABLES for _ in range(PASSES)]
        self.seeds = [[0] * TABLES for _ in range(PASSES)]
        self.actions = [[0] * TABLES for _ in range(PASSES)]
        self.maps = [[MapEntry() for _ in range(BANKS)] for _ in range(PASSES)]

    # Configuration

    def configure(self, fields):
        if fields.opcode == OP_OFFSET:
            self.offsets[fields.pass_index][fields.table] = fields.value16 & 0x1F
        elif fields.opcode == OP_SEED:
            self.seeds[fields.pass_index][fields.table] = fields.value48
        elif fields.opcode == OP_MAP:
            self.maps[fields.pass_index][fields.bank] = MapEntry.from_value16(fields.value16)
        elif fields.opcode == OP_ACTION:
            self.actions[fields.pass_index][fields.table] = fields.value16 & ACTION_MASK
        elif fields.opcode == OP_ENTRY:
            self.banks[fields.bank][fields.row] = make_word(fields.value48, fields.value16)
        else:
            raise ValueError(f"opcode {fields.opcode} is not a stage command")

    def read_back(self, fields, vector):
        word = self.banks[fields.bank][fields.row]
        if word is None:
            raise UnwrittenRead(self.stage_id, fields.bank, fields.row)
        vector.set_bits(32, 48, word >> 16)
        vector.set_bits(80, 16, word & DATUM_MASK)

    # Lookup

    def keys(self, vector):
        pass_index = vector.pass_index
        return [extract_key(vector.data, self.offsets[pass_index][table]) for table in range(TABLES)]

    def row_of(self, pass_index, bank, key_value, table=None):
        entry = self.maps[pass_index][bank]
        if table is None:
            table = entry.table
        return row_from_range(hash_key(key_value, self.seeds[pass_index][table]), entry.size, entry.base)

    def lookup(self, vector):
        pass_index = vector.pass_index
        keys = self.keys(vector)
        hits = [False] * TABLES
        data = [0] * TABLES
        for bank in range(BANKS):
            entry = self.maps[pass_index][bank]
            if not entry.used():
                continue
            table = entry.table
            row = self.row_of(pass_index, bank, keys[table])
            word = self.banks[bank][row]
            if word is None:
                if keys[table] in (0, KEY_MASK):
                    raise SramContentsUnknown(self.stage_id, bank, row, keys[table])
                continue
            if (word >> 16) == keys[table] and not hits[table]:
                hits[table] = True
                data[table] = word & DATUM_MASK
        return keys, hits, data

    # Action unit

    def act(self, vector, keys, hits, data):
        pass_index = vector.pass_index
        actions = self.actions[pass_index]
        for table in range(TABLES):
            if hits[table] and actions[table] & ACTION_WRITE:
                vector.set_halfword((actions[table] >> 4) & 0xF, data[table])
        for table in range(TABLES):
            if hits[table] and actions[table] & ACTION_CARRY:
                carried = (data[table] << 32) | (keys[table] & 0xFFFFFFFF)
                vector.set_bits(8 * CARRY_OFFSET, 48, carried)
                break
        for table in range(TABLES):
            if hits[table]:
                resubmit = actions[table] & ACTION_RESUBMIT_HIT
                drop = actions[table] & ACTION_DROP_HIT
            else:
                resubmit = actions[table] & ACTION_RESUBMIT_MISS
                drop = actions[table] & ACTION_DROP_MISS
            if resubmit:
                vector.flags |= FLAG_RESUBMIT
            if drop:
                vector.flags |= FLAG_DROP
        if any(hits):
            vector.flags |= 1 << (FLAG_HIT_BASE + self.stage_id)

    def process(self, vector):
        """One vector through this stage, in slot order."""
        if vector.flags & FLAG_CONFIG:
            if vector.flags & FLAG_ERROR:
                return vector
            fields = ConfigFields(vector)
            if fields.opcode in (OP_NOP, OP_MONITOR) or fields.stage != self.stage_id:
                return vector
            if fields.opcode == OP_READ:
                self.read_back(fields, vector)
            else:
                self.configure(fields)
            vector.flags |= FLAG_DONE
            return vector
        if vector.flags & FLAG_BYPASS:
            return vector
        keys, hits, data = self.lookup(vector)
        self.act(vector, keys, hits, data)
        return vector


class MonitorReadings:
    """Readings that monitor replies carry, as the bench arranges them."""

    def __init__(self):
        self.thermal = None
        self.voltage = None

    @staticmethod
    def field(reading):
        if reading is None:
            return 0
        return 0x8000 | (reading & 0xFFF)


class Mau:
    """The block at transaction level, one packet at a time in slot order."""

    def __init__(self):
        self.stages = [Stage(stage_id) for stage_id in range(STAGES)]
        self.monitor = MonitorReadings()
        self.passes_made = 0

    def reset(self):
        for stage in self.stages:
            stage.reset()
        self.monitor = MonitorReadings()

    # Decoder and arbitration

    def decode(self, vector):
        vector.flags &= ~FLAG_RESUBMIT
        fields = ConfigFields(vector)
        if fields.malformed():
            vector.flags |= FLAG_ERROR
            return vector
        if fields.opcode == OP_NOP:
            vector.flags |= FLAG_DONE
        elif fields.opcode == OP_MONITOR:
            vector.set_bits(96, 16, MonitorReadings.field(self.monitor.thermal))
            vector.set_bits(112, 16, MonitorReadings.field(self.monitor.voltage))
            vector.flags |= FLAG_DONE
        return vector

    @staticmethod
    def arbitrate(vector):
        vector.flags &= ~(FLAG_RESUBMIT | FLAG_HITS)
        return vector

    def run_pass(self, vector):
        self.arbitrate(vector)
        for stage in self.stages:
            stage.process(vector)
        return vector

    @staticmethod
    def egress(vector):
        """Return True when the vector goes back for another pass."""
        if not vector.flags & FLAG_RESUBMIT:
            return False
        if vector.pass_index == 3:
            vector.flags = (vector.flags | FLAG_ERROR) & ~FLAG_RESUBMIT
            return False
        if vector.flags & (FLAG_DROP | FLAG_ERROR):
            return False
        vector.pass_index += 1
        return True

    def enter(self, vector):
        """Take a vector from the parser up to the first pass."""
        vector = vector.copy()
        if vector.flags & FLAG_CONFIG:
            self.decode(vector)
        return vector

    def first_pass(self, vector):
        """Run one pass; return (vector, returns)."""
        self.run_pass(vector)
        self.passes_made += 1
        return vector, self.egress(vector)

    def process(self, vector):
        """A packet through every pass it asks for; returns the output vector and its pass count."""
        vector = self.enter(vector)
        passes = 0
        while True:
            vector, returns = self.first_pass(vector)
            passes += 1
            if not returns:
                return vector, passes


# Self-test

def check(condition, message, failures):
    if not condition:
        failures.append(message)
        print(f"  FAIL {message}")


def self_test():
    failures = []
    rng = random.Random(1)
    print("model self-test")

    # Hash of a known key
    key = 0x0000_0000_0001
    check(hash_key(key, 0) == 0x01, "hash of key 1", failures)
    check(hash_key(0x0000_0000_0100, 0) == 0x02, "byte 1 rotates by one", failures)
    check(hash_key(0x8000_0000_0000, 0) == 0x10, "byte 5 rotates by five", failures)
    check(hash_key(0x1234_5678_9ABC, 0x1234_5678_9ABC) == 0, "seed cancels key", failures)

    # Rows from ranges
    check(row_from_range(0xFF, RANGE_ALL, 3) == 0xFF, "full range ignores base", failures)
    check(row_from_range(0xFF, RANGE_HALF, 0) == 0x7F, "half range base 0", failures)
    check(row_from_range(0x05, RANGE_QUARTER, 2) == 0x85, "quarter range base 2", failures)

    # Lookups miss after reset
    mau = Mau()
    vector = Vector(rng.getrandbits(DATA_BITS) & ~(0xFFFF << 128), 0, 0)
    out, passes = mau.process(vector)
    check(out.flags == 0 and passes == 1 and out.data == vector.data, "miss after reset", failures)

    # One table entry, write and carry
    stage = 1
    key = extract_key(vector.data, 3)
    for command in (
        config_vector(OP_OFFSET, stage, 0, 2, value16=3),
        config_vector(OP_SEED, stage, 0, 2, value48=0x55AA),
        config_vector(OP_MAP, stage, 0, bank=6, value16=2 | (RANGE_HALF << 4) | (1 << 8)),
        config_vector(OP_ACTION, stage, 0, 2,
                      value16=ACTION_WRITE | (5 << 4) | ACTION_CARRY | ACTION_RESUBMIT_HIT),
        config_vector(OP_ENTRY, stage, bank=6,
                      row=row_from_range(hash_key(key, 0x55AA), RANGE_HALF, 1),
                      value48=key, value16=0xBEEF),
    ):
        reply, _ = mau.process(command)
        check(reply.flags & FLAG_DONE and not reply.flags & FLAG_ERROR, f"command {command!r} done", failures)
    out, passes = mau.process(vector)
    check(out.halfword(5) == 0xBEEF, "datum written into halfword 5", failures)
    check(out.get_bits(8 * 26, 48) == (0xBEEF << 32) | (key & 0xFFFFFFFF), "carried key", failures)
    check(passes == 2 and out.pass_index == 1, "hit asks for a second pass", failures)

    # Malformed vectors
    for command in (
        config_vector(OP_NOP, magic=0xC4),
        config_vector(8),
        config_vector(15, stage, bank=6),
        config_vector(OP_READ, stage, bank=6, magic=0xC4),
        config_vector(OP_SEED, table=TABLES),
        config_vector(OP_OFFSET, value16=27),
        config_vector(OP_MAP, value16=3 << 4),
    ):
        reply, _ = mau.process(command)
        check(reply.flags & FLAG_ERROR and not reply.flags & FLAG_DONE, f"malformed {command!r}", failures)
        check(reply.data == command.data, f"malformed {command!r} passes unchanged", failures)

    # Read-back of the entry, from its own stage only
    row = row_from_range(hash_key(key, 0x55AA), RANGE_HALF, 1)
    state = [list(bank) for bank in mau.stages[stage].banks]
    reply, passes = mau.process(config_vector(OP_READ, stage, bank=6, row=row, value48=KEY_MASK, value16=0x1234))
    check(reply.get_bits(32, 48) == key and reply.get_bits(80, 16) == 0xBEEF, "read returns key and datum", failures)
    check(reply.flags & FLAG_DONE and not reply.flags & FLAG_ERROR and passes == 1, "read done", failures)
    check(mau.stages[stage].banks == state, "read changes no word", failures)
    for other in range(STAGES):
        if other != stage:
            mau.process(config_vector(OP_ENTRY, other, bank=6, row=row, value48=0x1111 * (other + 1), value16=other))
    command = config_vector(OP_READ, stage, pass_index=3, table=7, bank=6, row=row)
    command.set_bits(96, 32, 0xDEADBEEF)
    reply, _ = mau.process(command)
    check(reply.get_bits(32, 48) == key and reply.get_bits(96, 32) == 0xDEADBEEF, "read by stage only", failures)
    mau.process(config_vector(OP_ENTRY, stage, bank=6, row=row, value48=key ^ 1, value16=0x0BAD))
    reply, _ = mau.process(config_vector(OP_READ, stage, bank=6, row=row))
    check(reply.get_bits(32, 48) == key ^ 1 and reply.get_bits(80, 16) == 0x0BAD, "read behind a write", failures)
    mau.process(config_vector(OP_ENTRY, stage, bank=6, row=row, value48=key, value16=0xBEEF))
    try:
        mau.process(config_vector(OP_READ, stage, bank=5, row=row))
        check(False, "read of an unwritten row refused", failures)
    except UnwrittenRead:
        pass

    # Fourth-pass request
    for table in range(TABLES):
        for pass_index in range(PASSES):
            mau.process(config_vector(OP_ACTION, 0, pass_index, table, value16=ACTION_RESUBMIT_MISS))
    out, passes = mau.process(Vector(rng.getrandbits(128), 0, 0))
    check(passes == 4 and out.flags & FLAG_ERROR and not out.flags & FLAG_RESUBMIT, "pass limit", failures)

    # Reset keeps SRAM contents
    mau.reset()
    check(mau.stages[1].banks[6][row_from_range(hash_key(key, 0x55AA), RANGE_HALF, 1)] is not None,
          "SRAM kept through reset", failures)
    reply, _ = mau.process(config_vector(OP_READ, stage, bank=6, row=row))
    check(reply.get_bits(32, 48) == key and reply.get_bits(80, 16) == 0xBEEF, "read after reset", failures)
    out, passes = mau.process(vector)
    check(out == mau.arbitrate(vector.copy()) and passes == 1, "settings cleared by reset", failures)

    if failures:
        print(f"model self-test FAIL ({len(failures)} failures)")
        return 1
    print("model self-test PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Kanjiroba-MAU reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
