# ----------------------------------------------------------------------------
# pgen_model.py : cycle reference model of the pattern generator
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

VECTORS     = 1024
CHANNELS    = 16
PARTS       = 4
FIFO_DEPTH  = 16
STACK_DEPTH = 8
LOOPS       = 4
FLOG_DEPTH  = 512
FLOG_QUEUE  = 8
COUNT_MAX   = 0xFFFF

OP_NEXT    = 0
OP_JUMP    = 1
OP_CALL    = 2
OP_RETURN  = 3
OP_LOOPSET = 4
OP_LOOPEND = 5
OP_MATCH   = 6
OP_HALT    = 7

ERR_OPCODE    = 1
ERR_OVERFLOW  = 2
ERR_UNDERFLOW = 3
ERR_LOOPZERO  = 4
ERR_COUNTER   = 5

EXP_LOW     = 0
EXP_HIGH    = 1
EXP_BETWEEN = 2
EXP_NONE    = 3

RESET_MAP = [0x62, 0x63, 0x0C, 0x2C, 0x4C] + [0x60] * 11

# Pipeline offsets in vclk edges
ISSUE_AFTER_LATCH = 2
FIFO_AFTER_ISSUE  = 5
MATCH_TO_LATCH    = 5


def instr(op, sel=0, target=0, value=0):
    return ((op & 0xF) << 28) | ((sel & 3) << 26) | ((target & 0x3FF) << 16) | (value & 0xFFFF)


def fields(word):
    return (word >> 28) & 0xF, (word >> 26) & 3, (word >> 16) & 0x3FF, word & 0xFFFF


def map_entry(level, enable, strobe, tset, expect):
    return (level & 1) | ((enable & 1) << 1) | ((strobe & 1) << 2) | ((tset & 3) << 3) | ((expect & 3) << 5)


def entry_fields(entry):
    return entry & 1, (entry >> 1) & 1, (entry >> 2) & 1, (entry >> 3) & 3, (entry >> 5) & 3


# ----------------------------------------------------------------------------
# Pattern description
# ----------------------------------------------------------------------------

@dataclass
class Force:
    """Comparator code forced on top port bits for slots presented in [first, last]."""
    first: int
    last: int
    mask: int
    code: int


@dataclass
class Case:
    instr: dict
    vectors: list
    maps: list = field(default_factory=lambda: [list(RESET_MAP) for _ in range(PARTS)])
    invert: list = field(default_factory=lambda: [0] * PARTS)
    mask: list = field(default_factory=lambda: [0] * PARTS)
    start: int = 0
    delay: int = 3
    round_trip: int = None
    forces: list = field(default_factory=list)
    stop_edge: int = None
    max_edges: int = 200000

    def trip(self):
        return self.delay + 1 if self.round_trip is None else self.round_trip


@dataclass
class Slot:
    addr: int
    marked: bool
    epoch: int


# ----------------------------------------------------------------------------
# Pin model
# ----------------------------------------------------------------------------

def pin_code(level, tset):
    """Code that the device returns for a slot: between for timing set 3, else the level."""
    return EXP_BETWEEN if tset == 3 else level


def sampled_code(high, low):
    if high and low:
        return 3
    if high:
        return EXP_HIGH
    if low:
        return EXP_LOW
    return EXP_BETWEEN


def inverted_code(code):
    """Expected code after INVERT: low and high swap, between and not compared stay."""
    return code ^ 1 if code in (EXP_LOW, EXP_HIGH) else code


def code_pins(code):
    """(cmp_high, cmp_low) for a code; code 3 drives both."""
    return (1 if code in (EXP_HIGH, 3) else 0, 1 if code in (EXP_LOW, 3) else 0)


# ----------------------------------------------------------------------------
# Sequencer pair execution
# ----------------------------------------------------------------------------

@dataclass
class Decode:
    error: tuple = None
    vectors: list = field(default_factory=list)
    kind: str = "seq"
    target: int = 0
    timeout: int = 0
    counters: list = None
    stack: list = None
    flow_slot: int = None


def _exec_slot(addr, word, counters, stack):
    op, sel, target, value = fields(word)
    if op > OP_HALT:
        return ("error", ERR_OPCODE)
    if op == OP_NEXT:
        return None
    if op == OP_JUMP:
        return ("flow", target)
    if op == OP_CALL:
        if len(stack) >= STACK_DEPTH:
            return ("error", ERR_OVERFLOW)
        stack.append((addr + 1) % VECTORS)
        return ("flow", target)
    if op == OP_RETURN:
        if not stack:
            return ("error", ERR_UNDERFLOW)
        return ("flow", stack.pop())
    if op == OP_LOOPSET:
        if value == 0:
            return ("error", ERR_LOOPZERO)
        counters[sel] = value
        return None
    if op == OP_LOOPEND:
        counters[sel] = (counters[sel] - 1) & 0xFFFF
        return ("flow", target) if counters[sel] != 0 else None
    if op == OP_MATCH:
        return ("match", target, value)
    return ("halt",)


def _repeat(word):
    op, _, _, value = fields(word)
    return 0 if op in (OP_LOOPSET, OP_MATCH) else value


def decode_pair(addr, program, counters, stack):
    """Executes the pair at addr; returns the vectors to issue and the next step."""
    counters = list(counters)
    stack = list(stack)
    first = addr % VECTORS
    second = (addr + 1) % VECTORS
    word0 = program.get(first, 0)
    word1 = program.get(second, 0)
    result = Decode(counters=counters, stack=stack)

    outcome = _exec_slot(first, word0, counters, stack)
    if outcome and outcome[0] == "error":
        result.error = (outcome[1], first)
        return result
    result.vectors.append((first, _repeat(word0), fields(word0)[0] == OP_MATCH))
    if outcome:
        result.flow_slot = 0
        _set_flow(result, outcome)
        return result

    # Counter conflict before slot 1's own checks
    op0, sel0 = fields(word0)[:2]
    op1, sel1 = fields(word1)[:2]
    if op0 in (OP_LOOPSET, OP_LOOPEND) and op1 in (OP_LOOPSET, OP_LOOPEND) and sel0 == sel1:
        result.error = (ERR_COUNTER, first)
        result.vectors = []
        return result

    outcome = _exec_slot(second, word1, counters, stack)
    if outcome and outcome[0] == "error":
        result.error = (outcome[1], second)
        result.vectors = []
        return result
    result.vectors.append((second, _repeat(word1), op1 == OP_MATCH))
    if outcome:
        result.flow_slot = 1
        _set_flow(result, outcome)
    else:
        result.kind = "seq"
        result.target = (first + 2) % VECTORS
    return result


def _set_flow(result, outcome):
    if outcome[0] == "flow":
        result.kind = "flow"
        result.target = outcome[1]
    elif outcome[0] == "match":
        result.kind = "match"
        result.target = outcome[1]
        result.timeout = outcome[2]
    else:
        result.kind = "halt"


# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

@dataclass
class Result:
    slots: dict
    fmt: dict
    issues: list
    counters: list
    failing: list
    logged: list
    flog_lost: int
    flog_overflow: bool
    halted: bool
    error: tuple
    timeout: bool
    aborted: bool
    matches: list
    timeouts: list
    end_edge: int
    trace: list

    def vector_edges(self):
        return sorted(t for t, pair in self.slots.items() if pair[0] or pair[1])

    def first_edge(self):
        edges = self.vector_edges()
        return edges[0] if edges else None

    def last_edge(self):
        edges = self.vector_edges()
        return edges[-1] if edges else None

    def window(self):
        first, last = self.first_edge(), self.last_edge()
        presented = sum((1 if self.slots[t][0] else 0) + (1 if self.slots[t][1] else 0)
                        for t in range(first, last + 1))
        return first, last, presented, 2 * (last - first + 1) - presented

    def mvectors_per_s(self, period_ns=8.0):
        first, last, presented, _ = self.window()
        return presented / (last - first + 1) * 1000.0 / period_ns

    def status(self):
        bits = 1 << 1
        bits |= (1 << 2) if self.halted else 0
        bits |= (1 << 3) if self.error else 0
        bits |= (1 << 5) if self.timeout else 0
        bits |= (1 << 6) if self.flog_overflow else 0
        bits |= (1 << 9) if self.aborted else 0
        return bits

    def error_register(self):
        if not self.error:
            return 0
        return self.error[0] | (self.error[1] << 16)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(case, queue_frees_on_write=True):
    """Runs one pattern from the edge that latches the first pair (edge 0)."""
    program = case.instr
    expect_trip = case.delay + 1
    pin_trip = case.trip()

    # Sequencer
    counters = [0] * LOOPS
    stack = []
    pending = (case.start % VECTORS, ISSUE_AFTER_LATCH)
    waiting = None
    running = True
    halted = False
    error = None
    timeout_seen = False
    aborted = False
    credits = FIFO_DEPTH
    epoch = 0
    issues = []
    trace = []
    matches = []
    timeouts = []
    match_at = {}

    # Partition pipeline
    in_flight = {}
    fifo = []
    current = None
    packer = {}
    slots = {}
    fmt = {}
    held = [[(0, 0)] * CHANNELS for _ in range(PARTS)]
    presented = {}

    # Compare and fail log
    fail_counts = [0] * (PARTS * CHANNELS)
    failing = []
    queue = []
    logged = []
    logging = True
    flog_lost = 0
    arrivals = {}

    edge = 0
    idle_since = None
    while edge < case.max_edges:
        # FIFO write of entries issued five edges ago
        for entry in in_flight.pop(edge, []):
            for vector in entry:
                fifo.append(vector + (edge,))

        # seq_stop empties FIFO and packer
        if case.stop_edge is not None and edge == case.stop_edge + FIFO_AFTER_ISSUE:
            fifo = []
            current = None
            taken = 0
            packed = (None, None)
        else:
            packed, current, taken = _pack(fifo, current, edge)
        packer[edge] = packed

        # Output register
        out = packer.get(edge - 1, (None, None))
        slots[edge] = out
        fmt[edge] = _expand(case, out, held)
        presented[edge] = out

        # Sequencer issue
        issued = 0
        if case.stop_edge is not None and edge == case.stop_edge:
            aborted = running or aborted
            running = False
            waiting = None
            pending = None
        if running and waiting is not None:
            issue_edge, mw_addr, limit, target, wait_epoch = waiting
            latch = None
            matched = match_at.get(edge - MATCH_TO_LATCH)
            if matched is not None and wait_epoch in matched:
                latch = (mw_addr + 1) % VECTORS
                matches.append((edge - MATCH_TO_LATCH, edge))
            elif edge == issue_edge + limit + 1:
                latch = target
                timeout_seen = True
                timeouts.append(edge)
            if latch is not None:
                waiting = None
                pending = (latch, edge + ISSUE_AFTER_LATCH)
        if running and waiting is None and pending and edge >= pending[1]:
            address = pending[0]
            decode = decode_pair(address, program, counters, stack)
            if decode.error:
                running = False
                error = decode.error
                pending = None
            elif credits >= len(decode.vectors):
                counters = decode.counters
                stack = decode.stack
                hold_epoch = epoch + 1 if decode.kind == "match" else None
                entry = []
                for slot, (vaddr, repeat, hold) in enumerate(decode.vectors):
                    entry.append((vaddr, repeat, hold, hold_epoch if hold else None))
                    trace.append((vaddr, (vaddr - address) % VECTORS, fields(program.get(vaddr, 0))[0],
                                  repeat, slot == decode.flow_slot))
                issues.append((edge, tuple(entry)))
                in_flight.setdefault(edge + FIFO_AFTER_ISSUE, []).append(entry)
                issued = len(entry)
                if decode.kind == "seq":
                    pending = (decode.target, edge + 1)
                elif decode.kind == "flow":
                    pending = (decode.target, edge + ISSUE_AFTER_LATCH)
                elif decode.kind == "halt":
                    pending = None
                    running = False
                    halted = True
                else:
                    epoch += 1
                    mw_addr = decode.vectors[-1][0]
                    waiting = (edge, mw_addr, decode.timeout, decode.target, epoch)
                    pending = None
        credits = credits - issued + taken
        assert 0 <= credits <= FIFO_DEPTH

        # Compare of the slots presented one round trip ago
        shown = edge - expect_trip
        if shown in presented:
            result = _compare(case, presented[shown], fmt, shown, edge, pin_trip)
            marked_ok = set()
            for slot in (0, 1):
                item = presented[shown][slot]
                if item is None:
                    continue
                fails, mask = result[slot]
                if item.marked:
                    if not fails:
                        marked_ok.add(item.epoch)
                    continue
                for channel in fails:
                    fail_counts[channel] = min(COUNT_MAX, fail_counts[channel] + 1)
                if mask:
                    record = (mask, shown, item.addr, slot)
                    failing.append(record)
                    arrivals.setdefault(edge + 4, []).append(record)
            if marked_ok:
                match_at[edge] = marked_ok

        # Fail log queue: one SRAM write per edge, then the arrivals of this edge
        written = False
        if queue:
            logged.append(queue.pop(0))
            written = True
        for record in arrivals.pop(edge, []):
            space = FLOG_QUEUE - len(queue) - (0 if queue_frees_on_write or not written else 1)
            if logging and len(logged) + len(queue) < FLOG_DEPTH and space > 0:
                queue.append(record)
            else:
                logging = False
                flog_lost += 1

        # Drained
        busy = running or fifo or in_flight or (current is not None) or queue or arrivals
        busy = busy or any(p != (None, None) for p in (packer.get(edge), packer.get(edge - 1)))
        if not busy:
            if idle_since is None:
                idle_since = edge
            if edge - idle_since > expect_trip + 8:
                break
        else:
            idle_since = None
        edge += 1

    overflow = flog_lost > 0
    return Result(slots=slots, fmt=fmt, issues=issues, counters=fail_counts, failing=failing,
                  logged=logged, flog_lost=flog_lost, flog_overflow=overflow, halted=halted,
                  error=error, timeout=timeout_seen, aborted=aborted, matches=matches,
                  timeouts=timeouts, end_edge=edge, trace=trace)


def _pack(fifo, current, edge):
    """Fills two slots from the current vector and the FIFO entries written before this edge."""
    out = []
    taken = 0
    for _ in range(2):
        if current is not None and current[1] > 0:
            current = (current[0], current[1] - 1, current[2], current[3])
            out.append(Slot(current[0], current[2], current[3]))
        elif fifo and fifo[0][4] < edge:
            addr, repeat, hold, epoch, _ = fifo.pop(0)
            taken += 1
            current = (addr, repeat, hold, epoch)
            out.append(Slot(addr, hold, epoch))
        elif current is not None and current[2]:
            out.append(Slot(current[0], True, current[3]))
        else:
            current = None
            out.append(None)
    return tuple(out), current, taken


def _expand(case, pair, held):
    """Per partition and channel the (level, enable, strobe, tset, expect) of both slots."""
    cache = case.__dict__.setdefault("_entries", {})
    result = []
    for part in range(PARTS):
        channels = [[None, None] for _ in range(CHANNELS)]
        for slot, item in enumerate(pair):
            if item is None:
                for channel in range(CHANNELS):
                    level, enable = held[part][channel]
                    channels[channel][slot] = (level, enable, 0, 0, EXP_NONE)
                continue
            key = (part, item.addr)
            if key not in cache:
                word = case.vectors[part].get(item.addr, 0)
                cache[key] = tuple(entry_fields(case.maps[part][(word >> (4 * c)) & 0xF])
                                   for c in range(CHANNELS))
            entries = cache[key]
            for channel in range(CHANNELS):
                channels[channel][slot] = entries[channel]
                held[part][channel] = entries[channel][:2]
        result.append([tuple(both) for both in channels])
    return result


def _response(case, fmt, shown_edge, part, channel, slot):
    if shown_edge in fmt:
        level, _, _, tset, _ = fmt[shown_edge][part][channel][slot]
    else:
        level, tset = 0, 0
    code = pin_code(level, tset)
    bit = part * 2 * CHANNELS + 2 * channel + slot
    for force in case.forces:
        if force.first <= shown_edge <= force.last and (force.mask >> bit) & 1:
            code = force.code
    return code


def _compare(case, pair, fmt, shown, sample, pin_trip):
    result = []
    for slot in (0, 1):
        fails = []
        mask = 0
        if pair[slot] is not None:
            for part in range(PARTS):
                for channel in range(CHANNELS):
                    if (case.mask[part] >> channel) & 1:
                        continue
                    expect = fmt[shown][part][channel][slot][4]
                    if expect == EXP_NONE:
                        continue
                    if (case.invert[part] >> channel) & 1:
                        expect = inverted_code(expect)
                    code = _response(case, fmt, sample - pin_trip, part, channel, slot)
                    if code != expect:
                        fails.append(part * CHANNELS + channel)
                        mask |= 1 << (part * CHANNELS + channel)
        result.append((fails, mask))
    return result


# ----------------------------------------------------------------------------
# Port views
# ----------------------------------------------------------------------------

def fmt_ports(cycle):
    """Top fmt_ port values (level, enable, strobe, tset) as integers for one cycle."""
    level = enable = strobe = tset = 0
    for part in range(PARTS):
        for channel in range(CHANNELS):
            for slot in (0, 1):
                bit = part * 2 * CHANNELS + 2 * channel + slot
                lv, en, st, ts, _ = cycle[part][channel][slot]
                level |= lv << bit
                enable |= en << bit
                strobe |= st << bit
                tset |= ts << (2 * bit)
    return level, enable, strobe, tset


def cmp_ports(case, fmt, sample):
    """cmp_high and cmp_low that the pin model drives for the sample edge."""
    high = low = 0
    for part in range(PARTS):
        for channel in range(CHANNELS):
            for slot in (0, 1):
                bit = part * 2 * CHANNELS + 2 * channel + slot
                h, l = code_pins(_response(case, fmt, sample - case.trip(), part, channel, slot))
                high |= h << bit
                low |= l << bit
    return high, low


# ----------------------------------------------------------------------------
# Throughput rule
# ----------------------------------------------------------------------------

def rule_margins(result):
    """For each executed flow change: (address, slot, spare slots since the last target, margin)."""
    margins = []
    spare = 0
    for vaddr, slot, op, repeat, flow in result.trace:
        spare += repeat
        if flow:
            need = 3 if slot == 0 else 2
            margins.append((vaddr, slot, spare, spare - need))
            spare = 0
    return margins


# ----------------------------------------------------------------------------
# Bridge against a vclk reset
# ----------------------------------------------------------------------------

BRIDGE_BOUND = 10
BRIDGE_TIMINGS = ("before", "in_flight", "start", "after")


@dataclass(frozen=True)
class BridgeOutcome:
    """Response of an access to a vclk target, and whether and when it acted on the target."""
    response: str
    carried_out: bool
    after_reset: bool


def vclk_reset_outcome(timing, acknowledged=False, done_before=False, seen_in_reset=False, early_request=False):
    """Outcome of an AHB access to a vclk target against a vrst_n pulse of any width, in any mode.

    timing places the access against the pulse: "before" when its data phase ended before vrst_n
    fell, "in_flight" when the data phase was open as vrst_n fell, "start" when the access started
    while vrst_n was low or in the first two vclk cycles after it rose, and "after" for a later one.

    An access in flight ends with OKAY only if the vclk half had acknowledged it and the acknowledge
    had reached the hclk half (acknowledged). Otherwise it ends with ERROR and has acted on its target
    only if the vclk half had carried it out before the reset (done_before). An access that starts
    near the reset is refused with ERROR if the slave still saw the vclk side in reset
    (seen_in_reset) or its request reached the vclk half before that half had seen the request low
    (early_request). Otherwise it completes normally, after the reset. A refused access never acts.

    Whatever the outcome, the data phase ends no later than BRIDGE_BOUND hclk cycles after vrst_n
    rises, and the next access completes normally. A register that an access wrote before the reset
    is cleared by it; an SRAM word keeps the value.
    """
    if timing not in BRIDGE_TIMINGS:
        raise ValueError(f"unknown timing {timing!r}")
    if acknowledged and not done_before:
        raise ValueError("an acknowledged access has been carried out")
    if timing == "before":
        return BridgeOutcome("OKAY", True, False)
    if timing == "in_flight":
        if acknowledged:
            return BridgeOutcome("OKAY", True, False)
        return BridgeOutcome("ERROR", done_before, False)
    if timing == "start" and (seen_in_reset or early_request):
        return BridgeOutcome("ERROR", False, False)
    return BridgeOutcome("OKAY", True, True)
