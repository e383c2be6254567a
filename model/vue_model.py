#!/usr/bin/env python3
"""Register-level reference model of the Polypody-VUE engine."""

import argparse
import random
import sys

WINDOW_OFFSETS = 16384
BANKS = 8
BANK_PROPERTIES = 2048
SRAMS_PER_BANK = 4
SRAM_WORDS = 256
DRAIN_WORDS = WINDOW_OFFSETS // 2
DRAIN_GROUPS = WINDOW_OFFSETS // 16
MASK32 = 0xFFFFFFFF

IDLE, INIT, RUN, FLUSH, DRAIN = range(5)
STATE_NAMES = ("IDLE", "INIT", "RUN", "FLUSH", "DRAIN")

OP_ADD, OP_MIN = 0, 1

# Register map
ID_ADDRESS = 0x000
CTRL_ADDRESS = 0x004
CMD_ADDRESS = 0x008
STATUS_ADDRESS = 0x00C
WINDOW_ADDRESS = 0x010
INIT_VALUE_ADDRESS = 0x014
COUNTER_ADDRESSES = {
    0x020: "accepted",
    0x024: "dropped",
    0x028: "merged",
    0x02C: "rmw",
    0x030: "stall",
    0x034: "drained",
}
ID_VALUE = 0x56554531

CMD_INIT = 1 << 0
CMD_RUN = 1 << 1
CMD_FLUSH = 1 << 2
CMD_DRAIN = 1 << 3
CMD_CLEAR_COUNTERS = 1 << 4
CMD_FIELDS = 0x1F
STATUS_ERR = 1 << 8

# Cache hits, read-modify-writes and stall cycles depend on timing, so the
# model does not predict them and reads of these counters return None.
TIMING_COUNTERS = ("merged", "rmw", "stall")


# Address mapping
def bank_of(offset):
    o = offset
    return ((o ^ (o >> 3) ^ (o >> 6) ^ (o >> 9)) & 7) ^ ((o >> 12) & 3)


def local_index(offset):
    return offset >> 3


def sram_of(m):
    return (m >> 1) & 3


def word_of(m):
    return m >> 3


def half_of(m):
    return m & 1


def offset_of(bank, m):
    fold = ((m ^ (m >> 3) ^ (m >> 6)) & 7) ^ ((m >> 9) & 3)
    return (m << 3) | (bank ^ fold)


def drain_address(group):
    return ((group & 3) << 8) | (group >> 2)


def drain_slot(offset):
    """Return (bank, SRAM, word, half) that holds the property of an offset."""
    m = local_index(offset)
    return bank_of(offset), sram_of(m), word_of(m), half_of(m)


def reduce(op, old, value):
    if op == OP_ADD:
        return (old + value) & MASK32
    return min(old, value)


class ProtocolError(Exception):
    pass


class Engine:
    def __init__(self):
        self.core_in_reset = False
        self.reset()

    # Core reset
    def reset(self):
        self.state = IDLE
        self.err = False
        self.ctrl = 0
        self.window = 0
        self.init_value = 0
        self.counters = {name: 0 for name in COUNTER_ADDRESSES.values()}
        self.unknown_counters = set()
        self.next_word = 0
        self.balance_known = True

        # Reset keeps the SRAMs but leaves their contents undefined
        self.properties = [None] * WINDOW_OFFSETS

    def assert_reset(self):
        self.reset()
        self.core_in_reset = True

    def release_reset(self):
        self.core_in_reset = False

    # APB access, returning (data, slverr)
    def read(self, address):
        address &= 0xFFC
        if self.core_in_reset:
            return 0, True
        if address == ID_ADDRESS:
            return ID_VALUE, False
        if address == CTRL_ADDRESS:
            return self.ctrl, False
        if address == CMD_ADDRESS:
            return 0, False
        if address == STATUS_ADDRESS:
            return self.state | (STATUS_ERR if self.err else 0), False
        if address == WINDOW_ADDRESS:
            return self.window, False
        if address == INIT_VALUE_ADDRESS:
            return self.init_value, False
        if address in COUNTER_ADDRESSES:
            name = COUNTER_ADDRESSES[address]
            if name in TIMING_COUNTERS or name in self.unknown_counters:
                return None, False
            return self.counters[name], False
        return 0, True

    def write(self, address, data):
        address &= 0xFFC
        data &= MASK32
        if self.core_in_reset:
            return True
        if address in (CTRL_ADDRESS, WINDOW_ADDRESS, INIT_VALUE_ADDRESS):
            if self.state != IDLE:
                self.err = True
            elif address == CTRL_ADDRESS:
                self.ctrl = data & 3
            elif address == WINDOW_ADDRESS:
                self.window = data & 0x3FFFF
            else:
                self.init_value = data
            return False
        if address == CMD_ADDRESS:
            # Bits above CMD[4] are no field, so they neither make a second
            # command nor count as a nonzero write.
            self.command(data & CMD_FIELDS)
            return False
        if address == STATUS_ADDRESS:
            if data & STATUS_ERR:
                self.err = False
            return False
        if address in COUNTER_ADDRESSES:
            self.preset(COUNTER_ADDRESSES[address], data)
            return False
        if address == ID_ADDRESS:
            return False
        return True

    def preset(self, name, data):
        # A write is taken in every state. It discards the counter's events of
        # the last three cycles, so while its events can be in flight the
        # model no longer knows the count.
        self.counters[name] = data
        in_flight = {"accepted": (RUN, FLUSH), "dropped": (RUN, FLUSH), "drained": (DRAIN,)}
        if self.state in in_flight.get(name, ()):
            self.unknown_counters.add(name)
        else:
            self.unknown_counters.discard(name)
        if name in ("accepted", "merged", "rmw"):
            self.balance_known = False

    # Commands
    def command(self, bits):
        if bits == 0:
            return
        if bits & (bits - 1):
            self.err = True
            return
        if bits == CMD_CLEAR_COUNTERS:
            for name in self.counters:
                self.counters[name] = 0
            self.unknown_counters = set()
            # A clear with updates in flight breaks ACCEPTED = MERGED + RMW
            # until the next clear in a state without updates in flight.
            self.balance_known = self.state not in (RUN, FLUSH)
            return
        accepted_in = {CMD_INIT: IDLE, CMD_RUN: IDLE, CMD_FLUSH: RUN, CMD_DRAIN: IDLE}
        if self.state != accepted_in[bits]:
            self.err = True
            return
        self.state = {CMD_INIT: INIT, CMD_RUN: RUN, CMD_FLUSH: FLUSH, CMD_DRAIN: DRAIN}[bits]
        if bits == CMD_DRAIN:
            self.next_word = 0

    def finish(self):
        """End a running INIT or FLUSH, as at its done pulse."""
        if self.state == INIT:
            self.properties = [self.init_value] * WINDOW_OFFSETS
        elif self.state != FLUSH:
            raise ProtocolError("nothing to finish in " + STATE_NAMES[self.state])
        self.state = IDLE

    # Update ingress
    def take(self, data):
        """Apply one update taken at a port, data = {value, ID}."""
        # Ready falls a few cycles after FLUSH reaches the core, and every
        # update taken until then is still applied.
        if self.core_in_reset or self.state not in (RUN, FLUSH):
            raise ProtocolError("update taken in " + STATE_NAMES[self.state])
        identifier = data & MASK32
        value = (data >> 32) & MASK32
        if identifier >> 14 != self.window:
            self.count("dropped")
            return
        self.count("accepted")
        offset = identifier & (WINDOW_OFFSETS - 1)
        old = self.properties[offset]
        if old is not None:
            self.properties[offset] = reduce(self.ctrl & 1, old, value)

    def count(self, name):
        # Counters stop at the top
        self.counters[name] = min(self.counters[name] + 1, MASK32)
        if name == "accepted" and self.counters[name] == MASK32:
            self.balance_known = False

    def expected_merged_plus_rmw(self):
        """MERGED + RMW (mod 2^32) once flushed, or None if not predicted."""
        if self.state in (RUN, FLUSH) or not self.balance_known or "accepted" in self.unknown_counters:
            return None
        return self.counters["accepted"]

    # Drain
    def word(self, k):
        low = self.properties[2 * k]
        high = self.properties[2 * k + 1]
        if low is None or high is None:
            return None
        return (high << 32) | low

    def drain_word(self):
        """Return the next drain word as taken at the port (None if undefined)."""
        if self.core_in_reset or self.state != DRAIN:
            raise ProtocolError("drain word taken in " + STATE_NAMES[self.state])
        k = self.next_word
        data = self.word(k)
        if self.ctrl & 2:
            self.properties[2 * k] = self.init_value
            self.properties[2 * k + 1] = self.init_value
        self.count("drained")
        self.next_word += 1
        if self.next_word == DRAIN_WORDS:
            self.state = IDLE
        return data


# Self-test
def check_bijection():
    slots = {(bank_of(o), local_index(o)) for o in range(WINDOW_OFFSETS)}
    if len(slots) != WINDOW_OFFSETS:
        return "%d distinct (bank, index) pairs" % len(slots)
    for o in range(WINDOW_OFFSETS):
        if offset_of(bank_of(o), local_index(o)) != o:
            return "offset_of does not invert offset %d" % o
    return None


def check_strided_groups():
    for k in range(12):
        stride = 1 << k
        for base in range(0, WINDOW_OFFSETS, 8 * stride):
            banks = {bank_of(base + i * stride) for i in range(8)}
            if len(banks) != 8:
                return "stride %d base %d hits %d banks" % (stride, base, len(banks))
    return None


def check_known_collisions():
    for a, b in ((31, 32), (248, 256)):
        if not bank_of(a) == bank_of(b) == 4:
            return "offsets %d and %d in banks %d and %d" % (a, b, bank_of(a), bank_of(b))
    return None


def check_drain_groups():
    contents = {}
    for o in range(WINDOW_OFFSETS):
        contents[drain_slot(o)] = o
    for group in range(DRAIN_GROUPS):
        address = drain_address(group)
        sram, word = address >> 8, address & 0xFF
        read = sorted(contents[(bank, sram, word, half)] for bank in range(BANKS) for half in (0, 1))
        if read != list(range(16 * group, 16 * group + 16)):
            return "group %d at address 0x%03x reads %s" % (group, address, read)
    return None


def run_pass(op, init_value, window, updates, randomizer):
    engine = Engine()
    engine.write(CTRL_ADDRESS, op | 2)
    engine.write(WINDOW_ADDRESS, window)
    engine.write(INIT_VALUE_ADDRESS, init_value)
    engine.write(CMD_ADDRESS, CMD_INIT)
    engine.finish()
    engine.write(CMD_ADDRESS, CMD_RUN)

    expected = [init_value] * WINDOW_OFFSETS
    dropped = 0
    for _ in range(updates):
        offset = randomizer.randrange(64) if randomizer.random() < 0.5 else randomizer.randrange(WINDOW_OFFSETS)
        value = randomizer.getrandbits(32)
        high = window if randomizer.random() < 0.9 else (window + 1) & 0x3FFFF
        engine.take((value << 32) | (high << 14) | offset)
        if high != window:
            dropped += 1
        elif op == OP_ADD:
            expected[offset] = (expected[offset] + value) % (1 << 32)
        else:
            expected[offset] = min(expected[offset], value)

    engine.write(CMD_ADDRESS, CMD_FLUSH)
    engine.finish()
    engine.write(CMD_ADDRESS, CMD_DRAIN)
    words = [engine.drain_word() for _ in range(DRAIN_WORDS)]

    problems = []
    for k, data in enumerate(words):
        if data != expected[2 * k] | (expected[2 * k + 1] << 32):
            problems.append("word %d is 0x%016x" % (k, data))
            break
    if engine.read(STATUS_ADDRESS) != (IDLE, False):
        problems.append("status %s after drain" % (engine.read(STATUS_ADDRESS),))
    counts = [engine.read(a)[0] for a in (0x020, 0x024, 0x034)]
    if counts != [updates - dropped, dropped, DRAIN_WORDS]:
        problems.append("accepted, dropped, drained %s" % counts)
    if engine.expected_merged_plus_rmw() != updates - dropped:
        problems.append("balance %s" % engine.expected_merged_plus_rmw())
    if any(p != init_value for p in engine.properties):
        problems.append("CLEAR left a property other than INIT_VALUE")
    return "; ".join(problems) or None


def check_add_pass():
    return run_pass(OP_ADD, 0xFFFFFFF0, 0x2A5, 3000, random.Random(1))


def check_min_pass():
    return run_pass(OP_MIN, MASK32, 0x00001, 3000, random.Random(2))


def check_register_rules():
    engine = Engine()
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append("%s gives %s, not %s" % (name, got, wanted))

    def status():
        return engine.read(STATUS_ADDRESS)

    expect("unmapped read", engine.read(0x018), (0, True))
    expect("unmapped write", engine.write(0x040, 1), True)
    expect("ID write", engine.write(ID_ADDRESS, 0), False)
    expect("ID read with address bits 1:0 set", engine.read(ID_ADDRESS + 3), (ID_VALUE, False))

    engine.write(CMD_ADDRESS, CMD_FLUSH)
    expect("FLUSH in IDLE", status(), (IDLE | STATUS_ERR, False))
    engine.write(STATUS_ADDRESS, STATUS_ERR)
    expect("ERR write one to clear", status(), (IDLE, False))
    engine.write(CMD_ADDRESS, CMD_RUN | CMD_CLEAR_COUNTERS)
    expect("two command bits", status(), (IDLE | STATUS_ERR, False))

    engine.write(STATUS_ADDRESS, STATUS_ERR)
    engine.write(CMD_ADDRESS, CMD_RUN)
    engine.write(CTRL_ADDRESS, 1)
    expect("CTRL write in RUN", (engine.read(CTRL_ADDRESS), status()), ((0, False), (RUN | STATUS_ERR, False)))
    engine.write(CMD_ADDRESS, CMD_CLEAR_COUNTERS)
    engine.write(CMD_ADDRESS, CMD_FLUSH)
    engine.finish()
    expect("balance after a clear in RUN", engine.expected_merged_plus_rmw(), None)

    # Every command in every state
    enter = {IDLE: [], INIT: [CMD_INIT], RUN: [CMD_RUN], FLUSH: [CMD_RUN, CMD_FLUSH], DRAIN: [CMD_DRAIN]}
    rules = {CMD_INIT: (IDLE, INIT), CMD_RUN: (IDLE, RUN), CMD_FLUSH: (RUN, FLUSH), CMD_DRAIN: (IDLE, DRAIN)}
    for state, path in enter.items():
        for bits in (CMD_INIT, CMD_RUN, CMD_FLUSH, CMD_DRAIN, CMD_CLEAR_COUNTERS):
            trial = Engine()
            for step in path:
                trial.write(CMD_ADDRESS, step)
            trial.write(CMD_ADDRESS, bits)
            if bits == CMD_CLEAR_COUNTERS:
                wanted = state
            elif rules[bits][0] == state:
                wanted = rules[bits][1]
            else:
                wanted = state | STATUS_ERR
            expect("command 0x%02x in %s" % (bits, STATE_NAMES[state]), trial.read(STATUS_ADDRESS), (wanted, False))

    # Counters stop at the top, and a write sets them in every state
    engine.write(STATUS_ADDRESS, STATUS_ERR)
    engine.write(WINDOW_ADDRESS, 0)
    engine.write(CMD_ADDRESS, CMD_CLEAR_COUNTERS)
    engine.write(0x020, 0xFFFFFFFE)
    expect("ACCEPTED after a write", engine.read(0x020), (0xFFFFFFFE, False))
    engine.write(CMD_ADDRESS, CMD_RUN)
    for identifier in (1, 2, 3):
        engine.take(identifier)
    expect("ACCEPTED at the top", engine.read(0x020), (MASK32, False))
    expect("balance after saturation", engine.expected_merged_plus_rmw(), None)
    engine.write(0x024, 7)
    expect("DROPPED written in RUN", (engine.read(0x024), status()), ((None, False), (RUN, False)))
    engine.write(CMD_ADDRESS, CMD_FLUSH)
    engine.finish()
    engine.write(0x020, 5)
    engine.write(0x024, 9)
    expect("counters written in IDLE", (engine.read(0x020), engine.read(0x024)), ((5, False), (9, False)))
    engine.write(CMD_ADDRESS, CMD_RUN)
    engine.take(4)
    engine.take(1 << 14)
    expect("counting after a write", (engine.read(0x020), engine.read(0x024)), ((6, False), (10, False)))
    engine.write(CMD_ADDRESS, CMD_FLUSH)
    engine.finish()
    engine.write(CMD_ADDRESS, CMD_CLEAR_COUNTERS)
    expect("clear after a write", (engine.read(0x020), engine.expected_merged_plus_rmw()), ((0, False), 0))

    engine.assert_reset()
    expect("access in core reset", status(), (0, True))
    engine.release_reset()
    expect("status after reset", status(), (IDLE, False))
    return "; ".join(failures) or None


CHECKS = [
    ("hash is a bijection", check_bijection),
    ("aligned strided groups in eight banks", check_strided_groups),
    ("offsets 31, 32 and 248, 256 in bank 4", check_known_collisions),
    ("drain group reads 16 consecutive offsets", check_drain_groups),
    ("add pass", check_add_pass),
    ("min pass", check_min_pass),
    ("register rules", check_register_rules),
]


def self_test():
    failures = 0
    for name, check in CHECKS:
        try:
            problem = check()
        except Exception as error:
            problem = "%s: %s" % (type(error).__name__, error)
        print("%s  %s%s" % ("FAIL" if problem else "PASS", name, ": " + problem if problem else ""))
        failures += problem is not None
    print("%d of %d checks failed" % (failures, len(CHECKS)))
    return 1 if failures else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.error("nothing to do, use --self-test")
    sys.exit(self_test())
