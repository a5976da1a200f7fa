#!/usr/bin/env python3
"""Bit-exact reference model of izumo-mdet, in integer arithmetic only."""

import argparse
import random
import sys

LAYERS = 8
RB_SUBCARRIERS = 12
MAX_ROWS = 128
X_MIN = -2048
X_MAX = 2047
INIT_SHIFT = 22
UPDATE_SHIFT = 30
B_ALIGN = 8
COUNTER_MASK = 0xFFFFFFFF


# FIXED POINT

def rne(value, shift):
    """Divide by 2**shift and round to nearest, ties to even."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value):
    """Clip to the 12-bit symbol range; also say whether it clipped."""
    if value > X_MAX:
        return X_MAX, True
    if value < X_MIN:
        return X_MIN, True
    return value, False


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# PACKING

def unpack_gram_row(word, row):
    """Return (entries, dinv): complex 12-bit entries, dinv from slot row."""
    entries = []
    for j in range(LAYERS):
        field = (word >> (24 * j)) & 0xFFFFFF
        entries.append((signed(field, 12), signed(field >> 12, 12)))
    dinv = (word >> (24 * row)) & 0xFFFFFF
    return entries, dinv


def pack_gram_row(entries, dinv, row):
    word = 0
    for j in range(LAYERS):
        if j == row:
            field = dinv & 0xFFFFFF
        else:
            field = (entries[j][0] & 0xFFF) | ((entries[j][1] & 0xFFF) << 12)
        word |= field << (24 * j)
    return word


def unpack_mf(word):
    return [(signed(word >> (32 * j), 16), signed(word >> (32 * j + 16), 16))
            for j in range(LAYERS)]


def pack_mf(b):
    word = 0
    for j in range(LAYERS):
        word |= ((b[j][0] & 0xFFFF) | ((b[j][1] & 0xFFFF) << 16)) << (32 * j)
    return word


def pack_symbols(x):
    word = 0
    for j in range(LAYERS):
        word |= ((x[j][0] & 0xFFF) | ((x[j][1] & 0xFFF) << 12)) << (24 * j)
    return word


# SOLVER

def scale(value_i, value_q, dinv, shift):
    """Scale a complex value by dinv, round and saturate I and Q apart."""
    x_i, clip_i = saturate(rne(value_i * dinv, shift))
    x_q, clip_q = saturate(rne(value_q * dinv, shift))
    return (x_i, x_q), clip_i or clip_q


def solve(gram, dinv, b):
    """Jacobi start and two Gauss-Seidel sweeps for one subcarrier.

    gram[i][j] is complex (I, Q) for j != i, dinv[i] unsigned, b[i] complex.
    Returns (x, initial-guess saturations, relaxation saturations).
    """
    x = []
    sat_init = 0
    for j in range(LAYERS):
        value, clipped = scale(b[j][0], b[j][1], dinv[j], INIT_SHIFT)
        x.append(value)
        sat_init += clipped

    sat_update = 0
    for _sweep in range(2):
        for i in range(LAYERS):
            sum_i = 0
            sum_q = 0
            for j in range(LAYERS):
                if j == i:
                    continue
                g_i, g_q = gram[i][j]
                x_i, x_q = x[j]
                sum_i += g_i * x_i - g_q * x_q
                sum_q += g_i * x_q + g_q * x_i
            r_i = (b[i][0] << B_ALIGN) - sum_i
            r_q = (b[i][1] << B_ALIGN) - sum_q
            x[i], clipped = scale(r_i, r_q, dinv[i], UPDATE_SHIFT)
            sat_update += clipped
    return x, sat_init, sat_update


# COUNTERS

def count(start, events):
    """A 32-bit counter after events increments from start, and whether it wrapped."""
    total = start + events
    return total & COUNTER_MASK, total > COUNTER_MASK


class Counters:
    """SAT_INIT, SAT_UPDATE and SOLVES with COUNT_WRAP, stepped once per clk edge."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = [0, 0, 0]
        self.count_wrap = False

    def step(self, increments=(0, 0, 0), clear=False, reset=False):
        assert all(increment in (0, 1) for increment in increments)
        if reset:
            self.reset()
            return

        # a counter zeroed by the clear has not wrapped
        if clear:
            self.values = [0, 0, 0]
            self.count_wrap = False
            return

        for n, increment in enumerate(increments):
            self.values[n], wrapped = count(self.values[n], increment)
            self.count_wrap = self.count_wrap or wrapped


# STREAMS

def split_gram_sets(rows):
    """Frame (word, last) Gram beats into sets.

    Returns the sets in order (each a list of RBs, each RB eight row words,
    or None for a void set) and the error flags raised: SET_EMPTY,
    SET_PARTIAL, SET_LONG. A set is void when it has no whole RB or when it
    is longer than MAX_ROWS.
    """
    sets = []
    flags = set()
    current = []
    for word, last in rows:
        current.append(word)
        if not last:
            continue
        whole = len(current) // LAYERS
        if len(current) > MAX_ROWS:
            flags.add("SET_LONG")
            sets.append(None)
        elif whole == 0:
            flags.add("SET_EMPTY")
            sets.append(None)
        else:
            if len(current) % LAYERS:
                flags.add("SET_PARTIAL")
            sets.append([current[LAYERS * rb:LAYERS * rb + LAYERS]
                         for rb in range(whole)])
        current = []
    return sets, flags


def decode_rb(rb_rows):
    gram = []
    dinv = []
    for i, word in enumerate(rb_rows):
        entries, d = unpack_gram_row(word, i)
        gram.append(entries)
        dinv.append(d)
    return gram, dinv


def run(gram_beats, mf_beats, start=(0, 0, 0)):
    """Expected symbol stream for complete jobs.

    gram_beats and mf_beats are lists of (word, last). Returns a dict with
    the symbols as (word, last), the counters and the error flags. Jobs
    whose Gram set has not arrived produce no symbols, and the job of a void
    set gives a symbol of zeros for each subcarrier. The counters start from
    start (SAT_INIT, SAT_UPDATE, SOLVES) with no CLEAR or core reset between.
    """
    sets, flags = split_gram_sets(gram_beats)
    decoded = [None if gram_set is None else [decode_rb(rb) for rb in gram_set]
               for gram_set in sets]
    symbols = []
    sat_init = 0
    sat_update = 0
    job = 0
    k = 0
    for word, last in mf_beats:
        if job >= len(decoded):
            break
        gram_set = decoded[job]
        if gram_set is None:
            x = [(0, 0)] * LAYERS
        else:
            gram, dinv = gram_set[(k // RB_SUBCARRIERS) % len(gram_set)]
            x, s_init, s_update = solve(gram, dinv, unpack_mf(word))
            sat_init += s_init
            sat_update += s_update
        symbols.append((pack_symbols(x), bool(last)))
        k += 1
        if last:
            job += 1
            k = 0
    counts = []
    for value, events in zip(start, (sat_init, sat_update, len(symbols))):
        value, wrapped = count(value, events)
        counts.append(value)
        if wrapped:
            flags.add("COUNT_WRAP")
    return {"symbols": symbols, "sat_init": counts[0],
            "sat_update": counts[1], "solves": counts[2],
            "flags": flags}


# RANDOM STIMULUS

def random_rb(rng, spread=1.0):
    """A diagonally dominant RB: Gram entries and dinv in the stated formats."""
    gram = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    dinv = []
    for i in range(LAYERS):
        diagonal = rng.uniform(1.2, 1.9)
        dinv.append(int(round((1.0 / diagonal) * (1 << 20))))
        for j in range(LAYERS):
            if j != i:
                limit = int(90 * spread)
                gram[i][j] = (rng.randint(-limit, limit),
                              rng.randint(-limit, limit))
    return gram, dinv


def random_b(rng, amplitude=2000):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(LAYERS)]


def rb_rows(gram, dinv):
    return [pack_gram_row(gram[i], dinv[i], i) for i in range(LAYERS)]


# SELF-CHECK

def self_check():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append("%s: got %r, want %r" % (name, got, want))

    # rounding at the output point, in units of 2**-30
    half = 1 << 29
    expect("2.5", rne((2 << 30) + half, 30), 2)
    expect("3.5", rne((3 << 30) + half, 30), 4)
    expect("-2.5", rne((-3 << 30) + half, 30), -2)
    expect("2047.5", saturate(rne((2047 << 30) + half, 30)), (2047, True))
    expect("-2048.5", saturate(rne((-2049 << 30) + half, 30)), (-2048, False))
    expect("just over half", rne((2 << 30) + half + 1, 30), 3)

    # the solver converges towards the floating-point solution
    rng = random.Random(1)
    for _ in range(20):
        gram, dinv = random_rb(rng)
        b = random_b(rng, 400)
        x, _, _ = solve(gram, dinv, b)
        g = [[complex(gram[i][j][0], gram[i][j][1]) / 1024 for j in range(LAYERS)]
             for i in range(LAYERS)]
        for i in range(LAYERS):
            g[i][i] = complex((1 << 20) / dinv[i], 0)
        bb = [complex(v[0], v[1]) / 1024 for v in b]
        residual = 0.0
        for i in range(LAYERS):
            row = sum(g[i][j] * complex(x[j][0], x[j][1]) / 256 for j in range(LAYERS))
            residual = max(residual, abs(row - bb[i]))
        if residual > 0.1:
            failures.append("residual %.3f too large" % residual)

    # framing of malformed sets
    gram, dinv = random_rb(rng)
    rows = rb_rows(gram, dinv)
    beats = [(w, False) for w in rows[:5]] + [(rows[5], True)]
    expect("empty set", split_gram_sets(beats), ([None], {"SET_EMPTY"}))

    # a void set keeps its place, so the next job still gets the next set
    other_gram, other_dinv = random_rb(rng)
    void_rows = [(w, False) for w in rows[:2]] + [(rows[2], True)]
    set_rows = [(w, n == 7) for n, w in enumerate(rb_rows(other_gram, other_dinv))]
    b = random_b(rng, 400)
    mf = [(pack_mf(b), True), (pack_mf(b), True)]
    result = run(void_rows + set_rows, mf)
    solved, solved_init, solved_update = solve(other_gram, other_dinv, b)
    expect("void job", result["symbols"][0], (pack_symbols([(0, 0)] * LAYERS), True))
    expect("job after void", result["symbols"][1], (pack_symbols(solved), True))
    beats = [(w, False) for w in rows] + [(rows[0], False), (rows[1], True)]
    sets, flags = split_gram_sets(beats)
    expect("partial set", (len(sets), len(sets[0]), flags), (1, 1, {"SET_PARTIAL"}))
    full = [(rows[n % 8], n == 127) for n in range(128)]
    sets, flags = split_gram_sets(full)
    expect("128 rows", (len(sets[0]), flags), (16, set()))
    beats = [(rows[n % 8], n == 126) for n in range(127)]
    sets, flags = split_gram_sets(beats)
    expect("127 rows", (len(sets[0]), flags), (15, {"SET_PARTIAL"}))

    # a long set is void whatever its first 128 rows hold
    for length in (129, 136, 200, 264):
        beats = [(rows[n % 8], n == length - 1) for n in range(length)]
        expect("%d rows" % length, split_gram_sets(beats), ([None], {"SET_LONG"}))

    # the job of a long set gives zeros, and the next job is solved with its own set
    long_rows = [(rows[n % 8], n == 135) for n in range(136)]
    result = run(long_rows + set_rows, mf)
    expect("long job", result["symbols"][0], (pack_symbols([(0, 0)] * LAYERS), True))
    expect("job after long", result["symbols"][1], (pack_symbols(solved), True))
    expect("long job counts", (result["solves"], result["sat_init"], result["sat_update"]),
           (2, solved_init, solved_update))

    # a lost gram_last joins two sets of 100 rows, so the next job takes the set after its own
    first_rows = [(rows[n % 8], False) for n in range(100)]
    second_rows = [(rows[n % 8], n == 99) for n in range(100)]
    expect("joined set", split_gram_sets(first_rows + second_rows), ([None], {"SET_LONG"}))
    result = run(first_rows + second_rows + set_rows, mf)
    expect("joined job", result["symbols"][0], (pack_symbols([(0, 0)] * LAYERS), True))
    expect("job after joined", result["symbols"][1], (pack_symbols(solved), True))

    # COUNT_WRAP is set by a counter's own step from all ones to 0
    counters = Counters()
    counters.values = [COUNTER_MASK - 1, 5, 7]
    counters.step((1, 1, 1))
    expect("to all ones", (counters.values, counters.count_wrap),
           ([COUNTER_MASK, 6, 8], False))
    counters.step((1, 0, 0))
    expect("wrap", (counters.values, counters.count_wrap), ([0, 6, 8], True))
    for _ in range(3):
        counters.step((1, 1, 1))
    expect("wrap is kept", (counters.values, counters.count_wrap), ([3, 9, 11], True))
    counters.step(clear=True)
    expect("clear", (counters.values, counters.count_wrap), ([0, 0, 0], False))
    for n in range(3):
        counters.values = [0, 0, 0]
        counters.values[n] = COUNTER_MASK
        counters.step(tuple(int(k == n) for k in range(3)))
        expect("wrap of counter %d" % n, counters.count_wrap, True)
        counters.step(clear=True)

    # clear or core reset at the edge of an increment at all ones
    for name, clear, reset in (("clear", True, False), ("reset", False, True)):
        counters = Counters()
        counters.values = [COUNTER_MASK] * 3
        counters.step((1, 1, 1), clear=clear, reset=reset)
        expect("wrap against %s" % name, (counters.values, counters.count_wrap),
               ([0, 0, 0], False))

    # counters zeroed by a clear or a core reset have not wrapped
    counters.values = [COUNTER_MASK] * 3
    counters.step(clear=True)
    counters.step()
    expect("clear at all ones", counters.count_wrap, False)
    counters.values = [COUNTER_MASK] * 3
    counters.step(reset=True)
    expect("reset at all ones", counters.count_wrap, False)

    # the core reset clears a wrap that was set before it
    counters.values = [0, 0, COUNTER_MASK]
    counters.step((0, 0, 1))
    counters.step((1, 1, 0))
    expect("wrap before reset", counters.count_wrap, True)
    counters.step(reset=True)
    expect("reset after wrap", (counters.values, counters.count_wrap), ([0, 0, 0], False))

    # two counters wrapping at one edge set the flag as one does, and a clear ends it
    counters.values = [COUNTER_MASK, COUNTER_MASK, 4]
    counters.step((1, 1, 0))
    expect("two wraps", (counters.values, counters.count_wrap), ([0, 0, 4], True))
    counters.step(clear=True)
    counters.values = [COUNTER_MASK, COUNTER_MASK, COUNTER_MASK]
    counters.step((1, 1, 1))
    expect("three wraps", (counters.values, counters.count_wrap), ([0, 0, 0], True))

    # a job that takes the counters to all ones, or one of them one step further
    names = ("sat_init", "sat_update", "solves")
    loud = pack_mf([(-32768, 32767)] * LAYERS)
    job = [(loud, False), (loud, True)]
    alone = run(set_rows, job)
    expect("loud job saturates", min(alone["sat_init"], alone["sat_update"]) > 0, True)
    ones = [COUNTER_MASK - alone[name] for name in names]
    result = run(set_rows, job, ones)
    expect("job to all ones", ([result[name] for name in names], "COUNT_WRAP" in result["flags"]),
           ([COUNTER_MASK] * 3, False))
    for n, name in enumerate(names):
        first = list(ones)
        first[n] += 1
        result = run(set_rows, job, first)
        expect("job wraps %s" % name, (result[name], "COUNT_WRAP" in result["flags"]), (0, True))

    for line in failures:
        print("MODEL FAIL", line)
    print("MODEL PASS" if not failures else "MODEL FAIL")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-check", action="store_true")
    args = parser.parse_args()
    if args.self_check:
        sys.exit(0 if self_check() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
