# ==========================================================================
# psp_model.py : bit-exact reference model of Llanes-PSP
# ==========================================================================

import math
from dataclasses import dataclass, field

# --------------------------------------------------------------------------
# Sizes
# --------------------------------------------------------------------------
STATES         = 64
STEPS          = 64
WARMUP         = 8
KEPT           = 48
BLOCK_STRIDE   = 48
ENGINES        = 8
PREDECESSORS   = 9
PAIRS_PER_BEAT = 2

PAIR_BITS      = 48
BEAT_BITS      = 96
OPAIR_BITS     = 36
OBEAT_BITS     = 72
ENTRY_BITS     = 32
PM_BITS        = 12
FINE_BITS      = 7
TC_BITS        = 4
TC_RESET       = 4

TRELLIS_SRAMS  = 4
SLOTS          = 16
LANES          = 4

SEARCH_STEPS   = 8
TEST_STEP      = 4
SUM_BITS       = 7
SEARCH_TERM    = 15
SEARCH_GAP     = 5
BLOCK_CYCLES   = SLOTS * (SEARCH_STEPS + STEPS) + SEARCH_GAP

# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------
ORDER    = (0, 1, 7, 2, 6, 3, 5, 4)
POSITION = tuple(ORDER.index(row) for row in range(8))

COS = tuple(math.floor(256 * math.cos(2 * math.pi * r / 1024) + 0.5) for r in range(256))
SIN = tuple(math.floor(256 * math.sin(2 * math.pi * r / 1024) + 0.5) for r in range(256))

VISIT_ORDER = tuple(
    8 * ORDER[slot >> 1] + 4 * (slot & 1) + lane
    for slot in range(SLOTS)
    for lane in range(LANES)
)


# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------
def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# --------------------------------------------------------------------------
# Trellis geometry
# --------------------------------------------------------------------------
def hypothesis(state):
    a, b = state >> 3, state & 7
    return 32 * a, 32 * b


def predecessor(state, k):
    a, b = state >> 3, state & 7
    da, db = k // 3 - 1, k % 3 - 1
    return 8 * ((a + da) % 8) + (b + db) % 8


HYPOTHESIS  = tuple(hypothesis(state) for state in range(STATES))
PREDECESSOR = tuple(tuple(predecessor(state, k) for k in range(PREDECESSORS)) for state in range(STATES))
DISTANCE    = tuple(abs(k // 3 - 1) + abs(k % 3 - 1) for k in range(PREDECESSORS))


def slot_states(slot):
    return VISIT_ORDER[LANES * slot:LANES * (slot + 1)]


def entry_location(state, step):
    """SRAM, address and lane of a state's trellis entry (steps 8 to 63)."""
    a, b = state >> 3, state & 7
    slot = 2 * POSITION[a] + (b >> 2)
    return slot % TRELLIS_SRAMS, 4 * (step - WARMUP) + (slot >> 2), b & 3


# --------------------------------------------------------------------------
# Pair and beat formats
# --------------------------------------------------------------------------
def unpack_pair(word):
    return tuple(to_signed(word >> (12 * field_index), 12) for field_index in range(4))


def pack_pair(a_i, a_q, b_i, b_q):
    word = 0
    for field_index, value in enumerate((a_i, a_q, b_i, b_q)):
        word |= to_unsigned(value, 12) << (12 * field_index)
    return word


def split_beats(beats, pair_bits=PAIR_BITS):
    mask = (1 << pair_bits) - 1
    pairs = []
    for beat in beats:
        pairs.append(beat & mask)
        pairs.append((beat >> pair_bits) & mask)
    return pairs


def join_pairs(pairs, pair_bits=PAIR_BITS):
    if len(pairs) % PAIRS_PER_BEAT:
        raise ValueError("odd number of pairs")
    return [pairs[n] | (pairs[n + 1] << pair_bits) for n in range(0, len(pairs), 2)]


def pack_output_pair(decision_a, reliability_a, decision_b, reliability_b):
    return decision_a | (reliability_a << 10) | (decision_b << 18) | (reliability_b << 28)


def unpack_output_pair(word):
    return (word & 0x3FF, (word >> 10) & 0xFF, (word >> 18) & 0x3FF, (word >> 28) & 0xFF)


@dataclass(frozen=True)
class Entry:
    predecessor_index: int
    decision_a: int
    decision_b: int
    term_a: int
    term_b: int

    def pack(self):
        return (self.predecessor_index
                | (self.decision_a << 4)
                | (self.decision_b << 14)
                | (self.term_a << 24)
                | (self.term_b << 28))


def unpack_entry(word):
    return Entry(word & 0xF, (word >> 4) & 0x3FF, (word >> 14) & 0x3FF,
                 (word >> 24) & 0xF, (word >> 28) & 0xF)


def reliability(term):
    return 17 * (15 - term)


# --------------------------------------------------------------------------
# De-rotation
# --------------------------------------------------------------------------
def derotate(x_i, x_q, phase):
    quadrant = (phase >> 8) & 3
    r = phase & 0xFF
    u_i = (x_i * COS[r] + x_q * SIN[r]) >> 8
    u_q = (x_q * COS[r] - x_i * SIN[r]) >> 8
    if quadrant == 0:
        return u_i, u_q
    if quadrant == 1:
        return u_q, -u_i
    if quadrant == 2:
        return -u_i, -u_q
    return -u_q, u_i


def derotate_pair(pair, state, fine_a=0, fine_b=0):
    """De-rotated (vI, vQ) of streams A and B for one state."""
    return derotate_symbols(unpack_pair(pair), state, fine_a, fine_b)


def derotate_symbols(symbols, state, fine_a, fine_b):
    a_i, a_q, b_i, b_q = symbols
    hyp_a, hyp_b = HYPOTHESIS[state]
    return (derotate(a_i, a_q, (hyp_a + fine_a) % 1024),
            derotate(b_i, b_q, (hyp_b + fine_b) % 1024))


# --------------------------------------------------------------------------
# Slicer, term and phase error
# --------------------------------------------------------------------------
@dataclass(frozen=True)
class Slice:
    index_i: int
    index_q: int
    point_i: int
    point_q: int
    error_i: int
    error_q: int
    decision: int
    term: int
    phase_error: int


def slice_index(value):
    return max(0, min(31, (value >> 7) + 16))


def slice_symbol(v_i, v_q):
    index_i = slice_index(v_i)
    index_q = slice_index(v_q)
    point_i = 2 * index_i - 31
    point_q = 2 * index_q - 31
    error_i = sat(v_i - 64 * point_i, 8)
    error_q = sat(v_q - 64 * point_q, 8)
    term = min(15, (error_i * error_i + error_q * error_q) >> 9)

    cross = v_q * point_i - v_i * point_q
    phase_error = sat((cross + 128) >> 8, FINE_BITS)

    return Slice(index_i, index_q, point_i, point_q, error_i, error_q,
                 (index_q << 5) | index_i, term, phase_error)


# --------------------------------------------------------------------------
# Metric file
# --------------------------------------------------------------------------
@dataclass
class Metrics:
    pm: list = field(default_factory=lambda: [0] * STATES)
    fine_a: list = field(default_factory=lambda: [0] * STATES)
    fine_b: list = field(default_factory=lambda: [0] * STATES)


# --------------------------------------------------------------------------
# State processor
# --------------------------------------------------------------------------
@dataclass(frozen=True)
class StateResult:
    state: int
    derotated_a: tuple
    derotated_b: tuple
    slice_a: Slice
    slice_b: Slice
    branch_metric: int
    candidates: tuple
    predecessor_index: int
    winner: int
    pm: int
    fine_a: int
    fine_b: int
    entry: Entry


def process_state(pair, state, metrics, tc=TC_RESET):
    """One state of one step, reading the metrics held after the previous step."""
    return process_symbols(unpack_pair(pair), state, metrics, tc)


def process_symbols(symbols, state, metrics, tc):
    derotated_a, derotated_b = derotate_symbols(symbols, state, metrics.fine_a[state], metrics.fine_b[state])
    slice_a = slice_symbol(*derotated_a)
    slice_b = slice_symbol(*derotated_b)
    branch_metric = slice_a.term + slice_b.term

    # add-compare-select, first index wins a tie
    pm_read = metrics.pm
    candidates = tuple(pm_read[source] + tc * distance
                       for source, distance in zip(PREDECESSOR[state], DISTANCE))
    best_index = candidates.index(min(candidates))
    winner = PREDECESSOR[state][best_index]
    pm = candidates[best_index] + branch_metric
    if pm >> PM_BITS:
        raise OverflowError(f"path metric {pm} of state {state} exceeds {PM_BITS} bits")

    # fine-estimate update
    fine_a = sat((metrics.fine_a[winner] + metrics.fine_a[state] + slice_a.phase_error + 1) >> 1, FINE_BITS)
    fine_b = sat((metrics.fine_b[winner] + metrics.fine_b[state] + slice_b.phase_error + 1) >> 1, FINE_BITS)

    entry = Entry(best_index, slice_a.decision, slice_b.decision, slice_a.term, slice_b.term)
    return StateResult(state, derotated_a, derotated_b, slice_a, slice_b, branch_metric,
                       candidates, best_index, winner, pm, fine_a, fine_b, entry)


# --------------------------------------------------------------------------
# Phase search
# --------------------------------------------------------------------------
def test_phases(state):
    """Test phases of state (a, b): 32a + 4b on stream A, 32b + 4a on stream B."""
    a, b = state >> 3, state & 7
    return 32 * a + TEST_STEP * b, 32 * b + TEST_STEP * a


def seed(offset):
    """A test phase's distance to the nearest hypothesis, -16 to 12."""
    return (offset % 32 + 16) % 32 - 16


def search_term(v_i, v_q):
    """Slicer distance of the search, finer than the metric term."""
    result = slice_symbol(v_i, v_q)
    return min(SEARCH_TERM, (result.error_i ** 2 + result.error_q ** 2) >> 8)


def phase_search(pairs):
    """Seeds of fA and fB from the summed distances of the warm-up pairs at 64 test phases."""
    sums_a = [0] * STATES
    sums_b = [0] * STATES
    for pair in pairs:
        a_i, a_q, b_i, b_q = unpack_pair(pair)
        for state in range(STATES):
            phase_a, phase_b = test_phases(state)
            sums_a[state] += search_term(*derotate(a_i, a_q, phase_a))
            sums_b[state] += search_term(*derotate(b_i, b_q, phase_b))
    if max(sums_a + sums_b) >> SUM_BITS:
        raise OverflowError("a search sum exceeds its bits")

    # smallest sum, ties to the state visited first
    best_a = min(VISIT_ORDER, key=sums_a.__getitem__)
    best_b = min(VISIT_ORDER, key=sums_b.__getitem__)
    return seed(test_phases(best_a)[0]), seed(test_phases(best_b)[1])


# --------------------------------------------------------------------------
# Step and block
# --------------------------------------------------------------------------
@dataclass
class StepResult:
    entries: list
    metrics: Metrics
    states: list


@dataclass
class BlockResult:
    entries: list
    best_state: int
    path: list
    decided: list
    metrics: Metrics


def trellis_step(pair, metrics, tc=TC_RESET):
    """All 64 states of one step; entries and metrics are indexed by state."""
    if not 0 <= tc < 1 << TC_BITS:
        raise ValueError(f"tc {tc} does not fit CFG.TC")
    symbols = unpack_pair(pair)
    states = [process_symbols(symbols, state, metrics, tc) for state in range(STATES)]
    new_metrics = Metrics([result.pm for result in states],
                          [result.fine_a for result in states],
                          [result.fine_b for result in states])
    return StepResult([result.entry.pack() for result in states], new_metrics, states)


def best_state(pm):
    return min(VISIT_ORDER, key=pm.__getitem__)


def traceback(entries, start_state):
    """Survivor states of steps 8 to 63 and the 48 decided output pairs."""
    path = {}
    state = start_state
    for step in range(STEPS - 1, WARMUP - 1, -1):
        path[step] = state
        state = predecessor(state, entries[step][state] & 0xF)

    decided = []
    for step in range(WARMUP, WARMUP + KEPT):
        entry = unpack_entry(entries[step][path[step]])
        decided.append(pack_output_pair(entry.decision_a, reliability(entry.term_a),
                                        entry.decision_b, reliability(entry.term_b)))
    return [path[step] for step in range(WARMUP, STEPS)], decided


def run_block(pairs, tc=TC_RESET):
    """One 64-pair window, searched and then stepped: entries[step][state], best state, 48 decided pairs."""
    if len(pairs) != STEPS:
        raise ValueError(f"a block takes {STEPS} pairs, got {len(pairs)}")

    seed_a, seed_b = phase_search(pairs[:SEARCH_STEPS])
    metrics = Metrics([0] * STATES, [seed_a] * STATES, [seed_b] * STATES)
    entries = []
    for pair in pairs:
        step = trellis_step(pair, metrics, tc)
        entries.append(step.entries)
        metrics = step.metrics

    start_state = best_state(metrics.pm)
    path, decided = traceback(entries, start_state)
    return BlockResult(entries, start_state, path, decided, metrics)


def trellis_words(entries):
    """Trellis SRAM contents of one block as {(sram, address): 128-bit word}."""
    words = {}
    for step in range(WARMUP, STEPS):
        for slot in range(SLOTS):
            word = 0
            for lane, state in enumerate(slot_states(slot)):
                word |= entries[step][state] << (ENTRY_BITS * lane)
            words[(slot % TRELLIS_SRAMS, 4 * (step - WARMUP) + (slot >> 2))] = word
    return words


# --------------------------------------------------------------------------
# Stream
# --------------------------------------------------------------------------
def block_count(pair_count):
    return max(0, (pair_count - STEPS) // BLOCK_STRIDE + 1)


def block_engine(block):
    return block % ENGINES


def block_window(pairs, block):
    start = BLOCK_STRIDE * block
    return pairs[start:start + STEPS]


def decide_pairs(pairs, tc=TC_RESET):
    """Output pairs 8, 9, ... of every block whose whole window has arrived."""
    decided = []
    for block in range(block_count(len(pairs))):
        decided.extend(run_block(block_window(pairs, block), tc).decided)
    return decided


def run_stream(beats, tc=TC_RESET):
    """Input beats from reset to the output beats of every decided block."""
    return join_pairs(decide_pairs(split_beats(beats), tc), OPAIR_BITS)


# --------------------------------------------------------------------------
# Hex files
# --------------------------------------------------------------------------
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def format_hex(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)
