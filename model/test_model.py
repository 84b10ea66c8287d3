# ----------------------------------------------------------------------------
# test_model.py : unit tests of the reference model
# ----------------------------------------------------------------------------

import itertools
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from pgen_asm import Program
from pgen_model import (CHANNELS, PARTS, RESET_MAP, EXP_LOW, EXP_HIGH, EXP_BETWEEN, EXP_NONE, OP_NEXT,
                        Case, Force, decode_pair, instr, rule_margins, simulate, map_entry, fields,
                        inverted_code, BRIDGE_TIMINGS, vclk_reset_outcome)


def plain_vectors(addresses):
    return [{addr: (addr * 0x0123456789ABCDEF + part) & ((1 << 64) - 1) for addr in addresses}
            for part in range(PARTS)]


def run(program, start=0, **options):
    words = program.resolve()
    addresses = set(words) | {(a + 1) % 1024 for a in words}
    for addr in addresses:
        words.setdefault(addr, 0)
    return simulate(Case(instr=words, vectors=plain_vectors(addresses), start=start, **options))


def addresses_by_edge(result):
    return {t: tuple(s.addr if s else None for s in pair) for t, pair in result.slots.items()}


def presented(result):
    """Vector addresses in presentation order."""
    order = []
    for t in sorted(result.slots):
        for item in result.slots[t]:
            if item is not None:
                order.append(item.addr)
    return order


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

def test_first_vector_at_edge_nine():
    program = Program().next().next().next().halt()
    result = run(program)
    assert result.issues[0][0] == 2
    assert result.first_edge() == 9
    assert addresses_by_edge(result)[9] == (0, 1)
    assert addresses_by_edge(result)[10] == (2, 3)


def test_packer_example():
    program = Program().next(2).next(0).next(1).halt(1)
    result = run(program)
    slots = addresses_by_edge(result)
    assert [slots[t] for t in (9, 10, 11, 12)] == [(0, 0), (0, 1), (2, 2), (3, 3)]


def test_flow_change_costs():
    slot1 = run(Program().next().jump(10).org(10).next().halt())
    slot0 = run(Program().jump(10).next().org(10).next().halt())
    assert [e for e, _ in slot1.issues] == [2, 4]
    assert [e for e, _ in slot0.issues] == [2, 4]
    assert slot1.window()[3] == 2
    assert slot0.window()[3] == 3


def test_credit_loop_is_seven_cycles():
    program = Program().next(100)
    for _ in range(30):
        program.next()
    program.halt()
    result = run(program)
    edges = [e for e, entry in result.issues]
    assert edges[:8] == list(range(2, 10))
    first_of_vector_one = min(t for t, pair in result.slots.items()
                              if any(s is not None and s.addr == 1 for s in pair))
    assert edges[8] == first_of_vector_one
    flat = run(Program().next().next().next().next().next().next().next().next().halt())
    assert [e for e, _ in flat.issues][:5] == [2, 3, 4, 5, 6]


def test_filler_keeps_drive():
    program = Program().next().jump(20).org(20).next().halt()
    result = run(program)
    for part in range(PARTS):
        for channel in range(CHANNELS):
            last = result.fmt[9][part][channel][1]
            filler = result.fmt[10][part][channel][0]
            assert filler[:2] == last[:2] and filler[2:] == (0, 0, 3)


def test_stop_empties_pipeline():
    program = Program().loopset(0, 40).label("body").next(3).loopend(0, "body", 3).halt()
    result = run(program, stop_edge=20)
    assert result.aborted
    assert all(pair == (None, None) for t, pair in result.slots.items() if t >= 26)
    assert result.slots[25] != (None, None)


# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

def test_workload_sustained():
    case, addresses, flags, queue, result, _ = gen_cases.generate("wl")
    assert result.mvectors_per_s() == 250.0
    assert min(margin for *_, margin in rule_margins(result)) == 0


def test_one_slot_short_loses():
    _, _, _, _, full, _ = gen_cases.generate("wl")
    _, _, _, _, short, _ = gen_cases.generate("wl_short")
    assert min(margin for *_, margin in rule_margins(short)) == -1
    assert short.window()[3] > 0
    assert short.mvectors_per_s() < full.mvectors_per_s()


def short_repeat_loop(repeat):
    program = Program().loopset(0, 60).jump(6).org(6).label("body")
    program.next(0).next(repeat).loopend(0, "body", 0).halt(1)
    return run(program)


def test_review_short_repeats_before_flow_change():
    result = short_repeat_loop(2)
    first, last, _, _ = result.window()
    steady = [result.slots[t] for t in range(first + 21, first + 21 + 120)]
    fillers = sum(item is None for pair in steady for item in pair)
    assert fillers == 40
    assert int(250 * (1 - fillers / (2 * len(steady)))) == 208
    sustained = short_repeat_loop(3)
    first, last, _, _ = sustained.window()
    assert all(None not in sustained.slots[t] for t in range(first + 4, last - 4))


# ----------------------------------------------------------------------------
# Sequencer
# ----------------------------------------------------------------------------

def test_review_nested_loops_end_in_slot_one():
    program = Program().jump(20).org(20)
    program.loopset(1, 4).label("outer").loopset(0, 3).label("inner")
    program.next().next().loopend(0, "inner").loopend(1, "outer").halt()
    result = run(program)
    assert result.error is None and result.halted
    order = presented(result)
    assert order.count(22) == 12 and order.count(25) == 4


def test_review_loop_set_before_loop_end():
    program = Program().org(30).loopset(0, 1).next().next().loopend(0, 31).halt()
    result = run(program, start=30)
    assert presented(result) == [30, 31, 32, 33, 34]


def test_two_counters_in_one_pair():
    program = Program().loopset(0, 2).loopset(1, 3).label("body")
    program.loopend(0, 50).loopend(1, "body").halt()
    words = program.resolve()
    decode = decode_pair(2, words, [1, 3, 0, 0], [])
    assert decode.error is None and decode.kind == "flow" and decode.flow_slot == 1
    assert decode.counters[:2] == [0, 2] and len(decode.vectors) == 2


@pytest.mark.parametrize("pair, code, slot", [
    ((instr(OP_NEXT), instr(9)), 1, 1),
    ((instr(3), instr(OP_NEXT)), 3, 0),
    ((instr(4, sel=2, value=0), instr(OP_NEXT)), 4, 0),
    ((instr(4, sel=1, value=3), instr(5, sel=1, target=7)), 5, 0),
])
def test_error_codes(pair, code, slot):
    words = {100: pair[0], 101: pair[1]}
    decode = decode_pair(100, words, [0] * 4, [])
    assert decode.error == (code, 100 + slot)


def test_stack_overflow_and_discarded_slot():
    words = {100: instr(2, target=5), 101: instr(15)}
    assert decode_pair(100, words, [0] * 4, list(range(8))).error == (2, 100)
    assert decode_pair(100, words, [0] * 4, list(range(7))).error is None
    words = {100: instr(1, target=5), 101: instr(15)}
    assert decode_pair(100, words, [0] * 4, []).error is None


@pytest.mark.parametrize("name, code, addr", [
    ("err_opcode", 1, 203), ("err_underflow", 3, 203), ("err_loopzero", 4, 202),
    ("err_counter", 5, 202), ("err_overflow", 2, 329),
])
def test_error_cases(name, code, addr):
    result = gen_cases.generate(name)[4]
    assert result.error == (code, addr)
    assert result.error_register() == code | addr << 16


def test_call_depth_eight_and_wrap():
    result = gen_cases.generate("flow_calls")[4]
    assert result.error is None and result.halted
    order = presented(result)
    assert order[order.index(1023) + 1] == 0


# ----------------------------------------------------------------------------
# Match-wait
# ----------------------------------------------------------------------------

def test_match_exit_latency():
    result = gen_cases.generate("mw_fast")[4]
    sample, latch = result.matches[0]
    assert latch - sample == 5
    assert gen_cases._exit_edge(result) - sample == 14


def test_match_timeout_rules():
    result = gen_cases.generate("mw_timeout")[4]
    holds = [edge for edge, entry in result.issues if any(v[2] for v in entry)]
    assert result.matches[0][1] == holds[0] + 5 + 11 + 1
    assert result.timeouts[0] == holds[1] + 5 + 10 + 1
    assert result.timeout


def test_review_held_slots_never_counted():
    result = gen_cases.generate("mw_late")[4]
    held = [t for t, pair in result.slots.items() if any(s is not None and s.marked for s in pair)]
    assert len(held) > 250
    assert sum(result.counters) == 0 and not result.failing


# ----------------------------------------------------------------------------
# Compare and fail log
# ----------------------------------------------------------------------------

def test_state_map_reset_values():
    assert RESET_MAP[:5] == [0x62, 0x63, 0x0C, 0x2C, 0x4C]
    assert map_entry(0, 1, 0, 0, 3) == 0x62


def test_review_fail_log_two_slots_per_cycle():
    result = gen_cases.generate("flog_burst")[4]
    assert len(result.failing) == 1200
    assert result.logged == result.failing[:len(result.logged)]
    assert 8 <= len(result.logged) <= 17
    assert result.flog_lost == 1200 - len(result.logged)
    assert result.counters[16 + 5] == 1200


def test_fail_log_full_at_512():
    result = gen_cases.generate("flog_full")[4]
    assert len(result.failing) == 600
    assert len(result.logged) == 512 and result.flog_lost == 88


def test_review_records_name_presented_vector():
    case, _, _, _, result, _ = gen_cases.generate("cmp_short")
    for mask, cycle, addr, slot in result.failing:
        assert result.slots[cycle][slot].addr == addr


def test_expect_delay_matches_round_trip():
    case = gen_cases.generate("wl")[0]
    case.round_trip = case.delay + 2
    assert simulate(case).failing


# ----------------------------------------------------------------------------
# Expect inversion and mask
# ----------------------------------------------------------------------------

def with_registers(name, invert=None, mask=None):
    case = gen_cases.generate(name)[0]
    case.invert = list(invert or [0] * PARTS)
    case.mask = list(mask or [0] * PARTS)
    return simulate(case)


def outcome(result):
    return result.failing, result.logged, result.flog_lost, result.counters, result.matches, result.timeouts


def expected_codes(result, part, channel):
    """Expected code of every presented slot of one channel."""
    return [result.fmt[t][part][channel][slot][4]
            for t, pair in sorted(result.slots.items()) for slot, item in enumerate(pair) if item is not None]


def test_inverted_code_table():
    assert [inverted_code(code) for code in (EXP_LOW, EXP_HIGH, EXP_BETWEEN, EXP_NONE)] == \
        [EXP_HIGH, EXP_LOW, EXP_BETWEEN, EXP_NONE]


@pytest.mark.parametrize("name", ["cmp_short", "mw_fast", "mw_timeout", "flog_burst"])
def test_zero_registers_change_nothing(name):
    frozen = gen_cases.generate(name)[4]
    assert outcome(with_registers(name)) == outcome(frozen)


def test_invert_fails_low_and_high_only():
    part, channel = 1, 4
    bit = part * CHANNELS + channel
    invert = [0] * PARTS
    invert[part] = 1 << channel
    clean = gen_cases.generate("wl")[4]
    result = with_registers("wl", invert=invert)
    codes = expected_codes(clean, part, channel)
    assert codes.count(EXP_BETWEEN) > 0 and codes.count(EXP_NONE) > 0
    assert not clean.failing
    assert len(result.failing) == codes.count(EXP_LOW) + codes.count(EXP_HIGH)
    assert all(mask == 1 << bit for mask, *_ in result.failing)
    assert result.counters[bit] == len(result.failing)
    assert sum(result.counters) == result.counters[bit]


def test_mask_drops_counts_bits_and_records():
    frozen = gen_cases.generate("cmp_short")[4]
    bits = {7, 39}
    hidden = sum(1 << bit for bit in bits)
    mask = [(hidden >> (part * CHANNELS)) & 0xFFFF for part in range(PARTS)]
    result = with_registers("cmp_short", mask=mask)
    kept = [(m & ~hidden, cycle, addr, slot) for m, cycle, addr, slot in frozen.failing if m & ~hidden]
    assert all(frozen.counters[bit] > 0 for bit in bits) and len(kept) < len(frozen.failing)
    assert result.failing == kept
    assert result.logged == kept and result.flog_lost == 0
    assert all(result.counters[bit] == 0 for bit in bits)
    assert [n for i, n in enumerate(result.counters) if i not in bits] == \
        [n for i, n in enumerate(frozen.counters) if i not in bits]


def test_mask_overrides_invert():
    registers = [0, 1 << 4, 0, 0xFFFF]
    result = with_registers("wl", invert=registers, mask=registers)
    assert not result.failing and sum(result.counters) == 0


def test_every_channel_masked():
    result = with_registers("cmp_short", invert=[0xFFFF] * PARTS, mask=[0xFFFF] * PARTS)
    assert not result.failing and not result.logged and result.flog_lost == 0
    assert sum(result.counters) == 0


def test_masked_ready_channel_counts_as_matching():
    frozen = gen_cases.generate("mw_timeout")[4]
    ready = 9
    result = with_registers("mw_timeout", mask=[1 << ((ready + part) % CHANNELS) for part in range(PARTS)])
    assert len(frozen.matches) == 1 and len(frozen.timeouts) == 2
    assert len(result.matches) == 2 and result.timeouts == frozen.timeouts[:1]
    every = with_registers("mw_timeout", mask=[0xFFFF] * PARTS)
    assert every.matches == result.matches and every.timeouts == result.timeouts


def test_inverted_ready_channel_matches_on_low():
    frozen = gen_cases.generate("mw_fast")[4]
    ready = 6
    result = with_registers("mw_fast", invert=[1 << ((ready + part) % CHANNELS) for part in range(PARTS)])
    assert frozen.matches[0][0] >= 120
    assert result.matches and result.matches[0][0] < 120


# ----------------------------------------------------------------------------
# Bridge against a vclk reset
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("timing, flags, response, carried_out, after_reset", [
    ("before", {}, "OKAY", True, False),
    ("in_flight", {"acknowledged": True, "done_before": True}, "OKAY", True, False),
    ("in_flight", {"done_before": True}, "ERROR", True, False),
    ("in_flight", {}, "ERROR", False, False),
    ("start", {"seen_in_reset": True}, "ERROR", False, False),
    ("start", {"early_request": True}, "ERROR", False, False),
    ("start", {}, "OKAY", True, True),
    ("after", {}, "OKAY", True, True),
])
def test_vclk_reset_outcomes(timing, flags, response, carried_out, after_reset):
    outcome = vclk_reset_outcome(timing, **flags)
    assert (outcome.response, outcome.carried_out, outcome.after_reset) == (response, carried_out, after_reset)


def test_refused_access_never_acts_after_reset():
    for timing in BRIDGE_TIMINGS:
        for acknowledged, done_before, seen_in_reset, early_request in itertools.product([False, True], repeat=4):
            if acknowledged and not done_before:
                continue
            outcome = vclk_reset_outcome(timing, acknowledged, done_before, seen_in_reset, early_request)
            if outcome.response == "ERROR":
                assert not outcome.after_reset
            else:
                assert outcome.carried_out


def test_vclk_reset_outcome_rejects_bad_input():
    with pytest.raises(ValueError):
        vclk_reset_outcome("during")
    with pytest.raises(ValueError):
        vclk_reset_outcome("in_flight", acknowledged=True)
