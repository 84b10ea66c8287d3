#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : testbench patterns and expected results
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pgen_model import (CHANNELS, PARTS, VECTORS, FLOG_DEPTH, RESET_MAP, EXP_LOW, EXP_HIGH,
                        EXP_BETWEEN, EXP_NONE, OP_LOOPSET, OP_LOOPEND, OP_CALL, OP_HALT,
                        Case, Force, simulate, rule_margins, map_entry, pin_code, entry_fields)
from pgen_asm import Program

# ----------------------------------------------------------------------------
# Case image layout (32-bit words), shared with the testbench
# ----------------------------------------------------------------------------

IMAGE_WORDS  = 0x10000
HEADER       = 0x0000
MAPS         = 0x0040
FORCES       = 0x0080
COUNTS       = 0x0100
LOADMAP      = 0x0140
INSTRUCTIONS = 0x0400
VECTOR_BASE  = 0x0800
VECTOR_PART  = 0x0800
FLOG         = 0x2800
STREAM       = 0x3000
STREAM_MAX   = IMAGE_WORDS - STREAM
FORCE_MAX    = 16
FORMAT_ID    = 0x50474331

# Configuration table of a sweep image, one block per INVERT and MASK setting
CONFIGS      = 0x4000
CONFIG_WORDS = 0x80
C_INVERT     = 0
C_MASK       = 2
C_STATUS     = 4
C_FAILING    = 5
C_RECORDS    = 6
C_COUNTS     = 0x08
C_FLOG       = 0x48
CONFIG_MAX   = (IMAGE_WORDS - CONFIGS) // CONFIG_WORDS
C_RECORD_MAX = (CONFIG_WORDS - C_FLOG) // 4

# Header words
H_FORMAT     = 0
H_START      = 1
H_DELAY      = 2
H_TRIP       = 3
H_LENGTH     = 4
H_FIRST      = 5
H_STATUS     = 6
H_STATUS_MSK = 7
H_ERROR      = 8
H_FLOG_LO    = 9
H_FLOG_HI    = 10
H_FAILING    = 11
H_RECORDS    = 12
H_FORCES     = 13
H_FLAGS      = 14
H_LOSS       = 15
H_PRESENTED  = 16
H_WINDOW     = 17
H_LAST       = 18
H_MATCHES    = 19
H_MATCH_EDGE = 20
H_EXIT_EDGE  = 21
H_TIMEOUTS   = 22
H_END        = 23
H_HELD       = 24
H_PULSE      = 25
H_INVERT_LO  = 26
H_INVERT_HI  = 27
H_MASK_LO    = 28
H_MASK_HI    = 29
H_CONFIGS    = 30

FLAG_ROTATED = 1
FLAG_CLEAN   = 2
FLAG_PULSE   = 4
FLAG_CONFIG  = 8
STATUS_MASK  = 0x27F

# ----------------------------------------------------------------------------
# Vector and map helpers
# ----------------------------------------------------------------------------

def custom_map():
    """Sixteen states that differ at the fmt_ ports and never look like a filler."""
    entries = []
    for state in range(16):
        level = state & 1
        enable = (state >> 1) & 1
        tset = (state >> 2) & 3
        strobe = 1 if tset == 0 else 0
        expect = EXP_NONE if (enable and tset == 1) else pin_code(level, tset)
        entries.append(map_entry(level, enable, strobe, tset, expect))
    return entries


def rotate(word, channels):
    bits = 4 * (channels % CHANNELS)
    mask = (1 << 64) - 1
    return ((word << bits) | (word >> (64 - bits))) & mask if bits else word


def state_word(states):
    word = 0
    for channel, state in enumerate(states):
        word |= (state & 0xF) << (4 * channel)
    return word


def rotated_vectors(base):
    """Partition p gets the base word rotated by p channels."""
    return [{addr: rotate(word, part) for addr, word in base.items()} for part in range(PARTS)]


def random_base(addresses, rng, states=range(16), fixed=None):
    base = {}
    for addr in addresses:
        chosen = [rng.choice(list(states)) for _ in range(CHANNELS)]
        for channel, state in (fixed or {}).items():
            chosen[channel] = state
        base[addr] = state_word(chosen)
    return base


def port_bit(part, channel, slot):
    return part * 2 * CHANNELS + 2 * channel + slot


def load_set(program):
    addresses = set(program.items)
    addresses |= {(addr + 1) % VECTORS for addr in program.items}
    return sorted(addresses)


def fill_program(program, addresses):
    words = program.resolve()
    for addr in addresses:
        words.setdefault(addr, 0)
    return words


# ----------------------------------------------------------------------------
# Image writer
# ----------------------------------------------------------------------------

def build_image(name, case, result, addresses, flags, queue_range=None):
    image = {}
    first, last, presented, loss = result.window() if result.first_edge() is not None else (9, 8, 0, 0)
    length = last - first + 1 + 8
    if length > STREAM_MAX:
        raise ValueError(f"{name}: stream of {length} cycles does not fit")
    assert len(case.forces) <= FORCE_MAX

    # Fail log expectation
    failing = result.failing
    logged = len(result.logged)
    if queue_range:
        low, high = queue_range
        assert low <= logged <= high, (name, logged)
    else:
        low = high = logged
    records = failing[:FLOG_DEPTH]

    header = {
        H_FORMAT: FORMAT_ID, H_START: case.start, H_DELAY: case.delay, H_TRIP: case.trip(),
        H_LENGTH: length, H_FIRST: first, H_STATUS: result.status(), H_STATUS_MSK: STATUS_MASK,
        H_ERROR: result.error_register(), H_FLOG_LO: low, H_FLOG_HI: high,
        H_FAILING: len(failing), H_RECORDS: len(records), H_FORCES: len(case.forces),
        H_FLAGS: flags, H_LOSS: loss, H_PRESENTED: presented, H_WINDOW: last - first + 1,
        H_LAST: last, H_MATCHES: len(result.matches),
        H_MATCH_EDGE: result.matches[0][0] if result.matches else 0,
        H_EXIT_EDGE: _exit_edge(result), H_TIMEOUTS: len(result.timeouts), H_END: result.end_edge,
        H_HELD: _held_vector(result),
        H_PULSE: _pulse_edge(result) if flags & FLAG_PULSE else 0,
    }
    invert, mask = config_of(case)
    header.update({H_INVERT_LO: invert & 0xFFFFFFFF, H_INVERT_HI: invert >> 32,
                   H_MASK_LO: mask & 0xFFFFFFFF, H_MASK_HI: mask >> 32})
    for index, value in header.items():
        image[HEADER + index] = value
    for part in range(PARTS):
        for state in range(16):
            image[MAPS + 16 * part + state] = case.maps[part][state]
    for index, force in enumerate(case.forces):
        base = FORCES + 8 * index
        image[base + 0] = force.first
        image[base + 1] = force.last
        image[base + 2] = force.code
        for word in range(4):
            image[base + 4 + word] = (force.mask >> (32 * word)) & 0xFFFFFFFF
    for channel, count in enumerate(result.counters):
        image[COUNTS + channel] = count
    for addr in addresses:
        image[LOADMAP + addr // 32] = image.get(LOADMAP + addr // 32, 0) | (1 << (addr % 32))
        image[INSTRUCTIONS + addr] = case.instr.get(addr, 0)
        for part in range(PARTS):
            word = case.vectors[part].get(addr, 0)
            image[VECTOR_BASE + VECTOR_PART * part + 2 * addr] = word & 0xFFFFFFFF
            image[VECTOR_BASE + VECTOR_PART * part + 2 * addr + 1] = word >> 32
    for index, (mask, cycle, addr, slot) in enumerate(records):
        base = FLOG + 4 * index
        image[base + 0] = mask & 0xFFFFFFFF
        image[base + 1] = mask >> 32
        image[base + 2] = cycle & 0xFFFFFFFF
        image[base + 3] = ((cycle >> 32) & 0xFFFF) | (addr << 16) | (slot << 26)
    for offset in range(length):
        pair = result.slots.get(first + offset, (None, None))
        word = 0
        for slot, item in enumerate(pair):
            if item is not None:
                word |= ((1 << 11) | ((1 << 10) if item.marked else 0) | item.addr) << (16 * slot)
        image[STREAM + offset] = word
    return image


def config_block(case, result):
    """One block of a sweep image: the setting and what the model expects with it."""
    block = {}
    invert, mask = config_of(case)
    records = result.failing
    assert len(records) <= C_RECORD_MAX and len(result.logged) == len(records)
    block[C_INVERT] = invert & 0xFFFFFFFF
    block[C_INVERT + 1] = invert >> 32
    block[C_MASK] = mask & 0xFFFFFFFF
    block[C_MASK + 1] = mask >> 32
    block[C_STATUS] = result.status()
    block[C_FAILING] = len(records)
    block[C_RECORDS] = len(records)
    for channel, count in enumerate(result.counters):
        block[C_COUNTS + channel] = count
    for index, (record_mask, cycle, addr, slot) in enumerate(records):
        base = C_FLOG + 4 * index
        block[base + 0] = record_mask & 0xFFFFFFFF
        block[base + 1] = record_mask >> 32
        block[base + 2] = cycle & 0xFFFFFFFF
        block[base + 3] = ((cycle >> 32) & 0xFFFF) | (addr << 16) | (slot << 26)
    return block


def _held_vector(result):
    """Address of the first held vector."""
    for edge in sorted(result.slots):
        for item in result.slots[edge]:
            if item is not None and item.marked:
                return item.addr
    return 0


def _pulse_edge(result, after=80, run=8):
    """An edge in mid-traffic: the sequencer issued at it and at the run - 1 edges before it."""
    issued = {edge for edge, _ in result.issues}
    for edge in range(after, result.end_edge):
        if all(edge - k in issued for k in range(run)):
            return edge
    raise ValueError("no issue run long enough for a reset pulse")


def _exit_edge(result):
    """First edge after the first match whose slot 0 is not the held vector."""
    if not result.matches:
        return 0
    sample = result.matches[0][0]
    held = None
    for edge in sorted(result.slots):
        pair = result.slots[edge]
        if edge <= sample:
            if pair[0] is not None and pair[0].marked:
                held = pair[0].addr
            continue
        if pair[0] is not None and not (pair[0].marked and pair[0].addr == held):
            return edge
    return 0


def write_image(path, name, description, image):
    lines = [f"// generated by model/gen_cases.py ({name}), do not edit",
             f"// {description}"]
    address = None
    for index in sorted(image):
        if image[index] == 0:
            continue
        if index != address:
            lines.append(f"@{index:x}")
        lines.append(f"{image[index]:08x}")
        address = index + 1
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

def workload_program(short=False, passes=40):
    program = Program()
    program.next(12)
    program.loopset(3, passes)
    program.label("top")
    program.loopset(0, 3)
    program.loopset(1, 3)
    program.label("inner")
    program.next(1)
    program.loopend(0, "inner", 1)
    program.loopset(0, 3)
    program.loopend(1, "inner", 0)
    program.call("sub1", 1)
    program.next(1)
    program.call("sub2", 1)
    program.label("tight")
    program.next(1)
    program.loopend(2, "tight", 0 if short else 1)
    program.next(0)
    program.loopend(3, "top", 0)
    program.halt(1)
    program.org(40).label("sub1")
    program.next(1)
    program.ret(1)
    program.org(50).label("sub2")
    program.loopset(2, 6)
    program.next(2)
    program.ret(1)
    return program


def case_workload(short):
    rng = random.Random(11)
    program = workload_program(short)
    addresses = load_set(program)
    vectors = rotated_vectors(random_base(addresses, rng))
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=0, delay=5)
    return case, addresses, FLAG_ROTATED | FLAG_CLEAN, None


def match_vectors(addresses, held, ready, rng):
    """Every vector good; held vectors expect high on the ready channel, others ignore it."""
    base = random_base(addresses, rng)
    for addr in addresses:
        states = [(base[addr] >> (4 * c)) & 0xF for c in range(CHANNELS)]
        states[ready] = 1 if addr in held else 6
        base[addr] = state_word(states)
    return rotated_vectors(base)


def case_match_fast():
    """Ready pin low until edge 120, then high: one late match, exit latency at the pins."""
    rng = random.Random(21)
    program = Program()
    program.next(3).next(1).next(0).next(2)
    program.label("wait")
    program.match("lost", 400)
    program.next(1).next(4).next(1)
    program.halt(1)
    program.org(30).label("lost")
    program.halt(0)
    addresses = load_set(program)
    ready = 6
    vectors = match_vectors(addresses, [program.labels["wait"]], ready, rng)
    mask = 0
    for part in range(PARTS):
        mask |= 1 << port_bit(part, (ready + part) % CHANNELS, 0)
        mask |= 1 << port_bit(part, (ready + part) % CHANNELS, 1)
    forces = [Force(0, 119, mask, EXP_LOW)]
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=0, delay=2, forces=forces)
    return case, addresses, FLAG_ROTATED | FLAG_CLEAN, None


def case_match_late():
    """Ready rises after about 250 held cycles; held slots fail but are never counted."""
    rng = random.Random(22)
    program = Program()
    program.next(1).next(1)
    program.label("wait")
    program.next(0)
    program.match("lost", 2000)
    program.next(2).next(0).halt(1)
    program.org(60).label("lost")
    program.halt(0)
    addresses = load_set(program)
    ready = 3
    vectors = match_vectors(addresses, [program.labels["wait"] + 1], ready, rng)
    mask = 0
    for part in range(PARTS):
        for slot in (0, 1):
            mask |= 1 << port_bit(part, (ready + part) % CHANNELS, slot)
    forces = [Force(0, 270, mask, EXP_LOW)]
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=0, delay=7, forces=forces)
    return case, addresses, FLAG_ROTATED, None


def case_match_timeout():
    """A wait with T = E + 11 at the start matches on its timeout edge (the match wins); after
    a loop that drains the FIFO a wait with T = E + 10 times out although its vector is good;
    a third wait never sees its ready pin and times out to its target."""
    rng = random.Random(23)
    delay = 4
    trip = delay + 1
    program = Program()
    program.label("first")
    program.match("lost", trip + 11)
    program.next(0)
    program.loopset(0, 8)
    program.label("drain")
    program.next(0)
    program.loopend(0, "drain", 0)
    program.label("second")
    program.match("after_second", trip + 10)
    program.halt(0)
    program.org(20).label("after_second")
    program.next(6)
    program.label("third")
    program.match("after_third", 100)
    program.halt(0)
    program.org(30).label("after_third")
    program.next(3)
    program.halt(1)
    program.org(40).label("lost")
    program.halt(0)
    addresses = load_set(program)
    ready = 9
    held = [program.labels[name] for name in ("first", "second", "third")]
    vectors = match_vectors(addresses, held, ready, rng)
    mask = 0
    for part in range(PARTS):
        for slot in (0, 1):
            mask |= 1 << port_bit(part, (ready + part) % CHANNELS, slot)
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=0, delay=delay, forces=[])

    # Only the third wait is kept from its ready pin.
    third = _held_window(case, program.labels["third"])
    case.forces = [Force(third[0], 100000, mask, EXP_LOW)]
    return case, addresses, FLAG_ROTATED | FLAG_CLEAN, None


def _held_window(case, addr):
    result = simulate(case)
    edges = [t for t, pair in result.slots.items()
             if any(item is not None and item.addr == addr for item in pair)]
    return min(edges), max(edges)


def case_match_backlog():
    """A match-wait with a timeout of 0 in slot 0 still waits in the FIFO behind a long repeat
    when the halt at its target arrives; the packer takes both in one cycle, the held vector in
    slot 0 and the halt in slot 1, and nothing follows."""
    rng = random.Random(24)
    program = Program()
    program.next(0)
    program.next(6)
    program.label("wait")
    program.match("after", 0)
    program.org(10).label("after")
    program.halt(1)
    addresses = load_set(program)
    vectors = rotated_vectors(random_base(addresses, rng))
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=0, delay=3)
    result = simulate(case)
    wait, after = program.labels["wait"], program.labels["after"]
    assert any(pair[0] is not None and pair[1] is not None and pair[0].addr == wait and pair[1].addr == after
               for pair in result.slots.values()), "held vector and halt not taken in one cycle"
    return case, addresses, FLAG_ROTATED | FLAG_CLEAN, None


def case_flow_nested():
    """Nested loops of odd and even lengths; inner ends in slot 0 with the outer end in slot 1
    of the same pair, and the other way round; a return from inside a loop."""
    rng = random.Random(31)
    program = Program()
    program.next(2)
    program.jump(20)
    program.org(20)
    program.loopset(1, 4)
    program.label("outer1")
    program.loopset(0, 3)
    program.label("inner1")
    program.next(0)
    program.next(0)
    program.loopend(0, "inner1", 0)
    program.loopend(1, "outer1", 0)
    program.loopset(2, 3)
    program.label("outer2")
    program.loopset(3, 2)
    program.label("inner2")
    program.next(1)
    program.loopend(3, "inner2", 0)
    program.loopend(2, "outer2", 1)
    program.call("sub", 0)
    program.next(0)
    program.halt(2)
    program.org(60).label("sub")
    program.loopset(0, 5)
    program.label("subloop")
    program.next(0)
    program.next(0)
    program.loopend(0, "subloop", 0)
    program.ret(0)
    addresses = load_set(program)
    vectors = rotated_vectors(random_base(addresses, rng))
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=0, delay=3)
    return case, addresses, FLAG_ROTATED | FLAG_CLEAN, None


def case_flow_calls():
    """Calls eight deep, calls and returns in both slots, a loop inside a subroutine and a
    pair that wraps from 1023 to 0."""
    rng = random.Random(32)
    program = Program()
    program.org(1000)
    program.next(0)
    program.call("level1", 0)
    program.next(1)
    program.call("wrap", 0)
    program.next(0)
    program.halt(0)
    for depth in range(1, 8):
        program.org(100 + 10 * depth).label(f"level{depth}")
        if depth % 2:
            program.next(0)
        program.call(f"level{depth + 1}", depth % 3)
        program.ret(0)
    program.org(180).label("level8")
    program.loopset(1, 3)
    program.label("deep")
    program.next(0)
    program.loopend(1, "deep", 0)
    program.ret(1)
    program.org(1021).label("wrap")
    program.next(0)
    program.next(2)
    program.next(0)
    program.next(0)
    program.ret(0)
    addresses = load_set(program)
    vectors = rotated_vectors(random_base(addresses, rng))
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=1000, delay=0)
    return case, addresses, FLAG_ROTATED | FLAG_CLEAN, None


def case_flow_loopset():
    """A loop set of 1 in the pair before its loop end, a loop set in slot 1 with the loop
    end in slot 0 of the next pair, and two counters updated in one pair."""
    rng = random.Random(33)
    program = Program()
    program.org(30)
    program.loopset(0, 1)
    program.label("body1")
    program.next(0)
    program.next(0)
    program.loopend(0, "body1", 0)
    program.next(0)
    program.loopset(1, 2)
    program.label("body2")
    program.loopend(1, "body2", 1)
    program.loopset(3, 3)
    program.label("body3")
    program.loopset(2, 1)
    program.next(0)
    program.loopend(2, 90, 0)
    program.loopend(3, "body3", 0)
    program.halt(0)
    addresses = load_set(program)
    vectors = rotated_vectors(random_base(addresses, rng))
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=30, delay=3)
    return case, addresses, FLAG_ROTATED | FLAG_CLEAN, None


def case_flow_repeat():
    """Short repeats before a loop end in slot 0: one slot short (R = 2), then at the rule (R = 3)."""
    rng = random.Random(34)
    program = Program()
    program.loopset(0, 20)
    program.jump(6)
    program.org(6)
    program.label("short")
    program.next(0)
    program.next(2)
    program.loopend(0, "short", 0)
    program.loopset(1, 20)
    program.jump(16)
    program.org(16)
    program.label("exact")
    program.next(0)
    program.next(3)
    program.loopend(1, "exact", 0)
    program.halt(0)
    addresses = load_set(program)
    vectors = rotated_vectors(random_base(addresses, rng))
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=0, delay=3)
    return case, addresses, FLAG_ROTATED | FLAG_CLEAN, None


def error_case(kind):
    rng = random.Random(40 + len(kind))
    program = Program()
    program.org(200)
    program.next(1)
    program.next(0)
    if kind == "opcode":
        program.next(0)
        program.raw(9)
    elif kind == "discarded":
        program.jump(210)
        program.raw(15)
        program.org(210)
        program.next(1)
        program.halt(0)
    elif kind == "underflow":
        program.next(0)
        program.ret(0)
    elif kind == "loopzero":
        program.raw(OP_LOOPSET, sel=2, value=0)
    elif kind == "counter":
        program.loopset(2, 5)
        program.loopend(2, 200, 0)
    elif kind == "overflow":
        program.call(300, 0)
        for depth in range(8):
            program.org(300 + 4 * depth)
            program.next(0)
            program.call(304 + 4 * depth, 0)
    addresses = load_set(program)
    vectors = rotated_vectors(random_base(addresses, rng))
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=200, delay=3)
    return case, addresses, FLAG_ROTATED | FLAG_CLEAN, None


def long_loop_program(passes, first=0):
    program = Program(first)
    program.next(4)
    program.loopset(0, passes)
    program.label("body")
    program.next(1)
    program.next(0)
    program.next(2)
    program.next(0)
    program.next(1)
    program.loopend(0, "body", 0)
    program.halt(1)
    return program


def case_flog(kind):
    """Partition 1 channel 5 compared in every slot; forced to fail both slots (burst) or
    slot 0 only (full) for 600 cycles."""
    rng = random.Random(50)
    program = long_loop_program(140)
    addresses = load_set(program)
    compared = [s for s in range(16) if entry_fields(custom_map()[s])[4] != EXP_NONE]
    base = random_base(addresses, rng)
    vectors = rotated_vectors(base)
    for addr in addresses:
        states = [(vectors[1][addr] >> (4 * c)) & 0xF for c in range(CHANNELS)]
        states[5] = rng.choice(compared)
        vectors[1][addr] = state_word(states)
    mask = 1 << port_bit(1, 5, 0)
    if kind == "burst":
        mask |= 1 << port_bit(1, 5, 1)
    forces = [Force(60, 659, mask, 3)]
    delay = 15 if kind == "burst" else 0
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=0, delay=delay, forces=forces)
    queue = (8, 17) if kind == "burst" else None
    return case, addresses, 0, queue


def case_compare(delay):
    """Reset map in partitions 0 and 2 and the own map in 1 and 3, two vectors that fail on the
    reset map's compare-high and compare-between states, and sparse forced codes of every kind
    on many channels and slots."""
    rng = random.Random(60 + delay)
    program = long_loop_program(24, first=500)
    addresses = load_set(program)
    maps = [list(RESET_MAP), custom_map(), list(RESET_MAP), custom_map()]
    vectors = []
    for part in range(PARTS):
        if maps[part] == RESET_MAP:
            base = random_base(addresses, rng, states=[0, 1, 2, 5, 6, 7], fixed={0: 2})
            for addr, channel, state in ((503, 7, 3), (505, 9, 4)):
                states = [(base[addr] >> (4 * c)) & 0xF for c in range(CHANNELS)]
                states[channel] = state
                base[addr] = state_word(states)
        else:
            base = random_base(addresses, rng, fixed={0: 2})
        vectors.append(base)
    forces = []
    edge = 15
    while len(forces) < 16:
        mask = 0
        for _ in range(rng.randint(1, 3)):
            mask |= 1 << rng.randrange(PARTS * 2 * CHANNELS)
        forces.append(Force(edge, edge + rng.randint(0, 2), mask, rng.randint(0, 3)))
        edge += rng.randint(5, 9)
    case = Case(instr=fill_program(program, addresses), vectors=vectors, maps=maps,
                start=500, delay=delay, forces=forces)
    return case, addresses, 0, None


def case_rate():
    """Long loops of single vectors, so that the sequencer issues in 15 of every 16 cycles;
    resets are pulsed at an edge in mid-traffic."""
    rng = random.Random(71)
    program = Program(100)
    program.loopset(0, 20)
    program.label("body")
    for _ in range(29):
        program.next(0)
    program.loopend(0, "body", 0)
    program.halt(0)
    addresses = load_set(program)
    vectors = rotated_vectors(random_base(addresses, rng))
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=100, delay=6)
    return case, addresses, FLAG_ROTATED | FLAG_CLEAN | FLAG_PULSE, None


def full_fifo_program(first):
    """Long repeats with entries of two, one and two vectors, so that the FIFO is full while
    the packer repeats, with its pointers at every position in turn."""
    program = Program(first)
    program.next(0)
    program.next(0)
    program.loopset(0, 11)
    program.label("body")
    body = program.pc
    program.next(14)
    program.next(20)
    program.jump(body + 3, 15)
    program.next(14)
    program.loopend(0, "body", 12)
    program.halt(0)
    return program


def case_counters():
    """Each channel fails in slot 0 of every partition for a window of its own length, all
    windows starting together, and the two shortest fail slot 1 of one partition as well;
    every fail counter ends with a count, so that write clears can be checked on each."""
    rng = random.Random(90)
    program = full_fifo_program(700)
    addresses = load_set(program)
    vectors = rotated_vectors(random_base(addresses, rng))
    forces = []
    for channel in range(CHANNELS):
        mask = 0
        for part in range(PARTS):
            mask |= 1 << port_bit(part, channel, 0)
        if channel < 2:
            mask |= 1 << port_bit(channel + 1, channel, 1)
        forces.append(Force(14, 15 + 2 * channel, mask, 3))
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=700, delay=2, forces=forces)
    result = simulate(case)
    assert all(result.counters), "a fail counter ends at 0"
    return case, addresses, FLAG_ROTATED, None


def case_long():
    """Long good-device loop, interrupted by resets, STOP and MBIST."""
    rng = random.Random(70)
    program = long_loop_program(330)
    addresses = load_set(program)
    vectors = rotated_vectors(random_base(addresses, rng))
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=0, delay=9)
    return case, addresses, FLAG_ROTATED | FLAG_CLEAN, None


class RandomPattern:
    """Structured random program: blocks of vectors, nested loops, calls and match-waits."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.program = Program()
        self.subroutines = []
        self.waits = []
        self.sub_origin = 600

    def vectors(self, count):
        for _ in range(count):
            self.program.next(self.rng.choice([0, 0, 0, 1, 2, 3]))

    def loop(self, depth):
        counter = depth
        self.program.loopset(counter, self.rng.randint(2, 4))
        body = f"body{self.program.pc}"
        self.program.label(body)
        self.vectors(self.rng.randint(1, 3))
        if depth == 0 and self.rng.random() < 0.5:
            self.loop(1)
        self.vectors(self.rng.randint(0, 2))
        self.program.loopend(counter, body, self.rng.choice([0, 1, 2]))
        self.vectors(1)

    def subroutine(self):
        name = f"sub{len(self.subroutines)}"
        main_pc = self.program.pc
        self.program.org(self.sub_origin).label(name)
        self.vectors(self.rng.randint(1, 3))
        if self.rng.random() < 0.5:
            self.program.loopset(2, self.rng.randint(2, 3))
            body = f"subbody{self.program.pc}"
            self.program.label(body)
            self.vectors(self.rng.randint(1, 2))
            self.program.loopend(2, body, self.rng.choice([0, 1]))
        self.program.ret(self.rng.choice([0, 1, 2]))
        self.sub_origin = self.program.pc + self.rng.randint(1, 4)
        self.program.org(main_pc)
        self.subroutines.append(name)
        return name

    def build(self, blocks):
        self.program.next(self.rng.randint(0, 6))
        for _ in range(blocks):
            kind = self.rng.choice(["vectors", "loop", "loop", "call", "jump", "wait"])
            if kind == "vectors":
                self.vectors(self.rng.randint(1, 4))
            elif kind == "loop":
                self.loop(0)
            elif kind == "call":
                target = self.subroutine() if not self.subroutines or self.rng.random() < 0.6 \
                    else self.rng.choice(self.subroutines)
                self.program.call(target, self.rng.choice([0, 1, 3]))
                self.vectors(1)
            elif kind == "jump":
                skip = self.rng.randint(1, 3)
                self.program.jump(self.program.pc + 1 + skip, self.rng.choice([0, 2]))
                for _ in range(skip):
                    self.program.raw(self.rng.randint(8, 15))
                self.vectors(1)
            else:
                self.waits.append(self.program.pc)
                self.program.match(self.program.pc + 2, self.rng.randint(40, 120))
                self.vectors(2)
                self.vectors(self.rng.randint(1, 3))
                self.program.next(self.rng.randint(25, 40))
        self.vectors(2)
        self.program.halt(self.rng.choice([0, 1]))
        return self.program


def case_random(seed):
    """Random structured program with sparse forced fails; every other match-wait has its held
    vector forced to fail until its timeout has won, the others match."""
    pattern = RandomPattern(seed)
    program = pattern.build(28)
    addresses = load_set(program)
    rng = random.Random(1000 + seed)
    vectors = rotated_vectors(random_base(addresses, rng))
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=0, delay=rng.randint(0, 15))
    last = simulate(case).last_edge()
    edge = 20
    while len(case.forces) < 10 and edge < last:
        mask = 0
        for _ in range(rng.randint(1, 2)):
            mask |= 1 << rng.randrange(PARTS * 2 * CHANNELS)
        case.forces.append(Force(edge, edge + rng.randint(0, 2), mask, rng.randint(0, 3)))
        edge += rng.randint(last // 12, last // 6)

    # Held vectors kept from matching
    map0 = custom_map()
    for number, wait in enumerate(pattern.waits):
        if number % 2:
            continue
        result = simulate(case)
        issue = [e for e, entry in result.issues if entry[-1][0] == wait and entry[-1][2]][0]
        timeout = case.instr[wait] & 0xFFFF
        held = [t for t, pair in result.slots.items()
                if any(item is not None and item.marked and item.addr == wait for item in pair)]
        last_edge = issue + timeout + 1 - (case.delay + 1) - 5
        states = [(vectors[0][wait] >> (4 * c)) & 0xF for c in range(CHANNELS)]
        compared = [c for c in range(CHANNELS) if entry_fields(map0[states[c]])[4] != EXP_NONE]
        if held and min(held) <= last_edge and compared:
            channel = rng.choice(compared)
            mask = (1 << port_bit(0, channel, 0)) | (1 << port_bit(0, channel, 1))
            case.forces.append(Force(min(held), last_edge, mask, 3))
    return case, addresses, 0, None


def case_saturation():
    """Channel 2 of partition 3 fails both slots for 33,000 cycles and channel 9 of partition 0
    fails slot 1 only: one fail counter saturates, the other does not."""
    rng = random.Random(80)
    program = long_loop_program(7000)
    addresses = load_set(program)
    vectors = rotated_vectors(random_base(addresses, rng))
    for part, channel in ((3, 2), (0, 9)):
        for addr in addresses:
            states = [(vectors[part][addr] >> (4 * c)) & 0xF for c in range(CHANNELS)]
            states[channel] = 0
            vectors[part][addr] = state_word(states)
    mask = (1 << port_bit(3, 2, 0)) | (1 << port_bit(3, 2, 1)) | (1 << port_bit(0, 9, 1))
    forces = [Force(40, 33039, mask, EXP_HIGH)]
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=0, delay=1, forces=forces)
    return case, addresses, 0, (8, 17)


# ----------------------------------------------------------------------------
# Expect inversion and mask
# ----------------------------------------------------------------------------

DIE_CHANNELS = PARTS * CHANNELS
ALL_CHANNELS = (1 << DIE_CHANNELS) - 1

STATE_LOW     = 0
STATE_HIGH    = 1
STATE_NONE    = 6
STATE_BETWEEN = 12


def configure(case, invert=0, mask=0):
    """INVERT and MASK of every partition from die-wide bit masks, bit 16p + c."""
    case.invert = [(invert >> (CHANNELS * part)) & 0xFFFF for part in range(PARTS)]
    case.mask = [(mask >> (CHANNELS * part)) & 0xFFFF for part in range(PARTS)]
    return case


def config_of(case):
    """Die-wide INVERT and MASK of a case."""
    invert = sum(value << (CHANNELS * part) for part, value in enumerate(case.invert))
    mask = sum(value << (CHANNELS * part) for part, value in enumerate(case.mask))
    return invert, mask


def die_lanes(channels, slots=(0, 1)):
    """Top port bits of die channels for the given slots."""
    mask = 0
    for die in channels:
        for slot in slots:
            mask |= 1 << port_bit(die // CHANNELS, die % CHANNELS, slot)
    return mask


def set_state(vectors, addr, die, state):
    part, channel = divmod(die, CHANNELS)
    word = vectors[part].get(addr, 0) & ~(0xF << (4 * channel))
    vectors[part][addr] = word | (state << (4 * channel))


def state_of(vectors, addr, die):
    part, channel = divmod(die, CHANNELS)
    return (vectors[part].get(addr, 0) >> (4 * channel)) & 0xF


def level_compared(state):
    return entry_fields(custom_map()[state])[4] in (EXP_LOW, EXP_HIGH)


def compared(state):
    return entry_fields(custom_map()[state])[4] != EXP_NONE


def presented_edges(result, addr, both=True):
    """Edges at which the vector is presented, in both slots or in any."""
    edges = []
    for edge, pair in sorted(result.slots.items()):
        hits = [item is not None and item.addr == addr for item in pair]
        if all(hits) if both else any(hits):
            edges.append(edge)
    return edges


def case_sweep():
    """Twelve single vectors: the first six on a good device, the last six with every comparator
    forced to both levels, so that each slot of the second half fails on every compared channel.
    Every channel has a low or high compare in the first half and a compare in the second."""
    rng = random.Random(110)
    program = Program(300)
    for _ in range(11):
        program.next(0)
    program.halt(0)
    addresses = load_set(program)
    good, bad = addresses[:6], addresses[6:12]
    vectors = [random_base(addresses, rng) for _ in range(PARTS)]
    for die in range(DIE_CHANNELS):
        if not any(level_compared(state_of(vectors, addr, die)) for addr in good):
            set_state(vectors, good[die % len(good)], die, STATE_LOW + die % 2)
        if not any(compared(state_of(vectors, addr, die)) for addr in bad):
            set_state(vectors, bad[die % len(bad)], die, STATE_BETWEEN)
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=300, delay=4)
    result = simulate(case)
    window = [edge for edge, pair in result.slots.items()
              if any(item is not None and item.addr in bad for item in pair)]
    for edge in window:
        assert all(item is None or item.addr in bad for item in result.slots[edge]), edge
    case.forces = [Force(min(window), max(window), (1 << (2 * DIE_CHANNELS)) - 1, 3)]
    return case, addresses, FLAG_CONFIG


def sweep_invert():
    settings = [(1 << die, 0) for die in range(DIE_CHANNELS)]
    settings.append((ALL_CHANNELS, 0))
    settings += [(1 << die, 1 << die) for die in (9, 30, 47, 63)]
    return settings


def sweep_mask():
    settings = [(0, 1 << die) for die in range(DIE_CHANNELS)]
    settings.append((0, ALL_CHANNELS))
    settings.append((ALL_CHANNELS, ALL_CHANNELS))
    return settings


MASKED = (2, 27, 53)
UNMASKED_FAIL = 41


def case_masked():
    """Masked channels fail in every slot from the start, also in the held vector of a
    match-wait; the ready channel rises late and ends the wait. An unmasked channel fails for a
    short window, so that its records show no masked channel."""
    rng = random.Random(120)
    program = Program()
    program.next(2).next(1).next(3).next(0)
    program.loopset(0, 6)
    program.label("body")
    program.next(1).next(0).next(2)
    program.loopend(0, "body", 1)
    program.label("wait")
    program.match("lost", 400)
    program.next(1).next(2).next(0)
    program.halt(1)
    program.org(60).label("lost")
    program.halt(0)
    addresses = load_set(program)
    ready = 6
    vectors = match_vectors(addresses, [program.labels["wait"]], ready, rng)
    compared_states = [s for s in range(16) if compared(s)]
    for addr in addresses:
        for die in MASKED + (UNMASKED_FAIL,):
            if die % CHANNELS != (ready + die // CHANNELS) % CHANNELS:
                set_state(vectors, addr, die, rng.choice(compared_states))
    ready_lanes = die_lanes([part * CHANNELS + (ready + part) % CHANNELS for part in range(PARTS)])
    forces = [Force(0, 100000, die_lanes(MASKED), 3),
              Force(30, 35, die_lanes([UNMASKED_FAIL]), 3),
              Force(0, 139, ready_lanes, EXP_LOW)]
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=0, delay=5, forces=forces)
    mask = sum(1 << die for die in MASKED)
    plain = simulate(case)
    assert plain.timeouts and not plain.matches, "masked fails do not keep the wait from matching"
    configure(case, mask=mask)
    result = simulate(case)
    assert result.matches and not result.timeouts
    assert result.failing and len(result.failing) < len(plain.failing)
    return case, addresses, FLAG_CONFIG, None


def case_mask_lost():
    """The fail log fills from an unmasked channel failing slot 0 for 600 cycles while a masked
    channel fails both slots: slot 1 gives no record and no FLOG_LOST count."""
    case, addresses, _, _ = case_flog("full")
    masked = 1 * CHANNELS + 9
    for addr in addresses:
        set_state(case.vectors, addr, masked, STATE_HIGH)
    case.forces.append(Force(60, 659, die_lanes([masked]), EXP_LOW))
    plain = simulate(case)
    configure(case, mask=1 << masked)
    result = simulate(case)
    assert result.flog_lost > 0 and plain.flog_lost > result.flog_lost
    assert result.counters[masked] == 0 and plain.counters[masked] > 0
    return case, addresses, FLAG_CONFIG, None


def case_mask_all():
    """Every channel masked and every comparator forced to both levels: nothing fails, and the
    match-wait matches at its first countable summary."""
    rng = random.Random(121)
    program = Program()
    program.next(1).next(0)
    program.label("wait")
    program.match("lost", 300)
    program.next(2).next(0)
    program.halt(0)
    program.org(40).label("lost")
    program.halt(1)
    addresses = load_set(program)
    vectors = match_vectors(addresses, [program.labels["wait"]], 11, rng)
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=0, delay=8,
                forces=[Force(0, 100000, (1 << (2 * DIE_CHANNELS)) - 1, 3)])
    configure(case, mask=ALL_CHANNELS)
    result = simulate(case)
    assert result.matches and not result.timeouts and not result.failing
    return case, addresses, FLAG_ROTATED | FLAG_CONFIG, None


INVERTED = (3, 20, 41, 58)
NEIGHBOURS = (4, 42)


def case_invert():
    """Inverted channels step through low, high, between and not-compared codes, each held
    for a repeated vector, with the pins forced opposite to the map's code, left alone or
    forced to a wrong code; two channels that are not inverted take the first force as well.
    A loop short of the rule ends the pattern with filler slots, where the inverted channels
    are not compared, so that a filler slot compared by mistake fails."""
    rng = random.Random(130)
    program = Program(400)
    plan = [(STATE_LOW, EXP_HIGH), (STATE_HIGH, EXP_LOW), (STATE_LOW, None),
            (STATE_BETWEEN, None), (STATE_BETWEEN + 1, EXP_LOW), (STATE_NONE, 3),
            (STATE_NONE + 1, EXP_LOW), (STATE_HIGH, None)]
    for _ in plan:
        program.next(7)
    program.loopset(0, 20)
    program.label("short")
    program.next(0)
    program.next(0)
    program.loopend(0, "short", 0)
    program.halt(0)
    addresses = load_set(program)
    vectors = [random_base(addresses, rng) for _ in range(PARTS)]
    for addr in addresses:
        for die in INVERTED:
            set_state(vectors, addr, die, STATE_NONE)
        for die in NEIGHBOURS:
            set_state(vectors, addr, die, STATE_LOW)
    for index, (state, _) in enumerate(plan):
        for die in INVERTED:
            set_state(vectors, 400 + index, die, state)
    case = Case(instr=fill_program(program, addresses), vectors=vectors,
                maps=[custom_map() for _ in range(PARTS)], start=400, delay=6)
    result = simulate(case)
    for index, (_, code) in enumerate(plan):
        if code is None:
            continue
        edges = presented_edges(result, 400 + index)
        channels = INVERTED + (NEIGHBOURS if index == 0 else ())
        case.forces.append(Force(min(edges), max(edges), die_lanes(channels), code))
    fillers = [edge for edge, pair in result.slots.items()
               if edge > result.first_edge() and edge < result.last_edge() and None in pair]
    assert fillers, "no filler slot inside the stream"
    configure(case, invert=sum(1 << die for die in INVERTED))
    result = simulate(case)
    for die in INVERTED:
        assert result.counters[die] > 0
    return case, addresses, FLAG_CONFIG, None


def case_return():
    """The match exit of the fast match-wait with its ready channels inverted and three other
    channels masked while they fail in every slot."""
    case, addresses, flags, queue = case_match_fast()
    ready = 6
    ready_dies = [part * CHANNELS + (ready + part) % CHANNELS for part in range(PARTS)]
    masked = (1, 24, 44)
    for addr in addresses:
        for die in masked:
            set_state(case.vectors, addr, die, STATE_HIGH)
    case.forces = [Force(0, 119, die_lanes(ready_dies), EXP_HIGH),
                   Force(120, 100000, die_lanes(ready_dies), EXP_LOW),
                   Force(0, 100000, die_lanes(masked), 3)]
    configure(case, invert=sum(1 << die for die in ready_dies), mask=sum(1 << die for die in masked))
    result = simulate(case)
    assert len(result.matches) == 1 and not result.failing
    configure(case, invert=sum(1 << die for die in ready_dies))
    assert not simulate(case).matches
    configure(case, invert=sum(1 << die for die in ready_dies), mask=sum(1 << die for die in masked))
    return case, addresses, FLAG_CONFIG, queue


CASES = {
    "wl":            (lambda: case_workload(False), "sustained workload at the throughput rule"),
    "wl_short":      (lambda: case_workload(True), "the workload one slot short at the tight loop"),
    "mw_fast":       (case_match_fast, "match-wait exit latency"),
    "mw_late":       (case_match_late, "late match after a long hold"),
    "mw_timeout":    (case_match_timeout, "match-wait timeouts and a match on the timeout edge"),
    "mw_backlog":    (case_match_backlog, "a timed-out held vector and the halt taken in one cycle"),
    "flow_nested":   (case_flow_nested, "nested loops in both slot orders"),
    "flow_calls":    (case_flow_calls, "calls eight deep and a wrapping pair"),
    "flow_loopset":  (case_flow_loopset, "loop sets right before their loop ends"),
    "flow_repeat":   (case_flow_repeat, "short repeats before a flow change"),
    "err_opcode":    (lambda: error_case("opcode"), "opcode above 7 in slot 1"),
    "err_discarded": (lambda: error_case("discarded"), "bad opcode in a discarded slot"),
    "err_underflow": (lambda: error_case("underflow"), "return with an empty stack"),
    "err_loopzero":  (lambda: error_case("loopzero"), "loop set of zero"),
    "err_counter":   (lambda: error_case("counter"), "two operations on one counter"),
    "err_overflow":  (lambda: error_case("overflow"), "call with eight entries on the stack"),
    "flog_burst":    (lambda: case_flog("burst"), "one channel failing both slots for 600 cycles"),
    "flog_full":     (lambda: case_flog("full"), "one slot failing per cycle for 600 cycles"),
    "cmp_reset":     (lambda: case_compare(15), "compare codes with the reset map, round trip 16"),
    "cmp_short":     (lambda: case_compare(0), "compare codes, round trip 1"),
    "long":          (case_long, "long loop for resets, stop and MBIST"),
    "rate":          (case_rate, "issue in nearly every cycle, for reset pulses"),
    "cnt_all":       (case_counters, "every fail counter counts, the FIFO runs full"),
    "cnt_sat":       (case_saturation, "a fail counter saturates"),
    "eco_masked":    (case_masked, "masked channels failing, also through a match-wait"),
    "eco_mask_lost": (case_mask_lost, "a masked channel failing while the fail log overflows"),
    "eco_mask_all":  (case_mask_all, "every channel masked, match on the first summary"),
    "eco_invert":    (case_invert, "inverted channels on every expected code and filler slots"),
    "eco_return":    (case_return, "match exit with inverted ready channels and masked fails"),
}

SWEEPS = {
    "eco_invert_each": (sweep_invert, "each channel inverted alone, all inverted, both bits on one"),
    "eco_mask_each":   (sweep_mask, "each channel masked alone, all masked, all masked and inverted"),
}
for _seed in range(1, 5):
    CASES[f"rnd{_seed}"] = ((lambda seed: lambda: case_random(seed))(_seed), f"random program, seed {_seed}")


def generate(name):
    maker, description = CASES[name]
    case, addresses, flags, queue = maker()
    result = simulate(case)
    if queue:
        other = simulate(case, queue_frees_on_write=False)
        assert queue[0] <= len(other.logged) <= queue[1]
    elif len(result.failing) <= FLOG_DEPTH:
        assert len(result.logged) == len(result.failing), f"{name}: fail log queue overflows"
    return case, addresses, flags, queue, result, description


def generate_sweep(name):
    """The sweep pattern once per setting; the stream must not depend on the setting."""
    settings, description = SWEEPS[name]
    blocks = []
    first = None
    for invert, mask in settings():
        case, addresses, flags = case_sweep()
        configure(case, invert, mask)
        result = simulate(case)
        stream = [tuple(item and item.addr for item in result.slots.get(edge, (None, None)))
                  for edge in range(result.first_edge(), result.last_edge() + 9)]
        if first is None:
            first = (case, result, stream)
        assert stream == first[2], f"{name}: stream depends on the setting"
        blocks.append(config_block(case, result))
    assert len(blocks) <= CONFIG_MAX
    case, result, _ = first
    image = build_image(name, case, result, addresses, flags)
    assert max(image) < CONFIGS, f"{name}: stream runs into the configuration table"
    image[HEADER + H_CONFIGS] = len(blocks)
    for index, block in enumerate(blocks):
        for offset, value in block.items():
            image[CONFIGS + CONFIG_WORDS * index + offset] = value
    return image, description, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or list(CASES) + list(SWEEPS):
        if name in SWEEPS:
            image, description, result = generate_sweep(name)
            write_image(os.path.join(args.out, f"{name}.hex"), name, description, image)
            print(f"{name:14s} edges {result.end_edge:5d} settings {image[HEADER + H_CONFIGS]}")
            continue
        case, addresses, flags, queue, result, description = generate(name)
        image = build_image(name, case, result, addresses, flags, queue)
        write_image(os.path.join(args.out, f"{name}.hex"), name, description, image)
        first, last, presented, loss = result.window() if result.first_edge() is not None else (0, 0, 0, 0)
        print(f"{name:14s} edges {result.end_edge:5d} vectors {first}..{last} loss {loss:3d} "
              f"fails {len(result.failing):4d} logged {len(result.logged):3d} "
              f"error {result.error} halted {result.halted} matches {len(result.matches)} "
              f"timeouts {len(result.timeouts)}")


if __name__ == "__main__":
    main()
