#!/usr/bin/env python3
"""Write the testbench's stimulus and expected symbols into tests/cases/."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import mdet_model as model  # noqa: E402

FLAG_BITS = {"SET_EMPTY": 1, "SET_PARTIAL": 2, "SET_LONG": 4}
GRAM_DIGITS = 50
MF_DIGITS = 69
SYM_DIGITS = 52
SLOTS = model.LAYERS
GRAM_DEPTH = 4096
MF_DEPTH = 1024
ONE = 1 << 20


# CASE FILES

class Case:
    """Stimulus for one run, cut into segments (core resets) and checkpoints."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.gram = []
        self.mf = []
        self.sym = []
        self.checkpoints = []
        self.segment = 0
        self.checkpoint_flags = 0
        self._open_segment()

    def _open_segment(self):
        self.segment_gram = []
        self.segment_mf = []
        self.segment_void = []
        self.segment_first_mf = len(self.mf)
        self.set_ends = []
        self.void_jobs = []
        self.job = 0
        self.job_open = False

    def add_set(self, words):
        beats = [(word, n == len(words) - 1) for n, word in enumerate(words)]
        sets, flags = model.split_gram_sets(beats)
        assert len(sets) == 1
        bits = sum(FLAG_BITS[flag] for flag in flags)
        for word, last in beats:
            self.gram.append((word, last, bits if last else 0))
        self.segment_gram += beats
        self.checkpoint_flags |= bits
        self.set_ends.append(len(self.gram))
        self.void_jobs.append(sets[0] is None)

    def add_beats(self, vectors, close=True):
        needed = self.set_ends[self.job]
        self.job_open = not close
        for n, b in enumerate(vectors):
            last = close and n == len(vectors) - 1
            word = model.pack_mf(b)
            self.mf.append((word, last, needed))
            self.segment_mf.append((word, last))
            self.segment_void.append(self.void_jobs[self.job])
        if close:
            self.job += 1

    def checkpoint(self):
        assert len(self.set_ends) == self.job + self.job_open, "a Gram set without a job"
        symbols, counts = run_model(self.segment_gram, self.segment_mf)
        done = len(self.sym) - self.segment_first_mf
        for (word, last), (sat_init, sat_update) in zip(symbols[done:], counts[done:]):
            self.sym.append((word, last, sat_init, sat_update))

        # every subcarrier of a void set's job gives a symbol of zeros
        for n, void in enumerate(self.segment_void):
            if void:
                assert self.sym[self.segment_first_mf + n][0] == 0
        assert len(self.sym) == len(self.mf)
        self.checkpoints.append((len(self.gram), len(self.mf), self.checkpoint_flags,
                                 self.segment))
        self.checkpoint_flags = 0

    def new_segment(self):
        self.segment += 1
        self._open_segment()

    def write(self, folder):
        assert len(self.gram) <= GRAM_DEPTH and len(self.mf) <= MF_DEPTH
        def dump(suffix, lines):
            with open(os.path.join(folder, "%s_%s.hex" % (self.name, suffix)), "w") as out:
                out.write("\n".join(lines) + "\n")

        dump("gram", ["%0*x" % (GRAM_DIGITS, word | last << 192 | flags << 196)
                      for word, last, flags in self.gram])
        dump("mf", ["%0*x" % (MF_DIGITS, word | last << 256 | needed << 260)
                    for word, last, needed in self.mf])
        dump("sym", ["%0*x" % (SYM_DIGITS, word | last << 192 | sat_init << 196
                               | sat_update << 200)
                     for word, last, sat_init, sat_update in self.sym])
        info = [len(self.checkpoints)]
        for checkpoint in self.checkpoints:
            info += list(checkpoint)
        dump("info", ["%08x" % word for word in info])


def run_model(gram_beats, mf_beats):
    """Run the model and keep each solve's saturation counts in order."""
    counts = []
    solve = model.solve

    def recording(gram, dinv, b):
        x, sat_init, sat_update = solve(gram, dinv, b)
        counts.append((sat_init, sat_update))
        return x, sat_init, sat_update

    model.solve = recording
    try:
        result = model.run(gram_beats, mf_beats)
    finally:
        model.solve = solve
    assert len(result["symbols"]) == len(mf_beats)

    # a void set's subcarriers are not solved and never saturate
    sets, _ = model.split_gram_sets(gram_beats)
    per_symbol = []
    job = 0
    solved = iter(counts)
    for _, last in mf_beats:
        per_symbol.append((0, 0) if sets[job] is None else next(solved))
        job += bool(last)
    assert next(solved, None) is None
    return result["symbols"], per_symbol


def trace_rounding(gram_beats, mf_beats):
    """Every (value, shift) that the model rounds, for checking directed cases."""
    seen = []
    rne = model.rne

    def recording(value, shift):
        seen.append((value, shift))
        return rne(value, shift)

    model.rne = recording
    try:
        model.run(gram_beats, mf_beats)
    finally:
        model.rne = rne
    return seen


# STIMULUS PIECES

def random_set(rng, rbs, spread=1.0):
    words = []
    for _ in range(rbs):
        gram, dinv = model.random_rb(rng, spread)
        words += model.rb_rows(gram, dinv)
    return words


def random_vectors(rng, count, amplitudes=(400, 2000, 8000)):
    return [model.random_b(rng, rng.choice(amplitudes)) for _ in range(count)]


def add_job(case, rbs, subcarriers, spread=1.0, amplitudes=(400, 2000, 8000)):
    case.add_set(random_set(case.rng, rbs, spread))
    case.add_beats(random_vectors(case.rng, subcarriers, amplitudes))


def malformed_set(rng, kind):
    if kind == "empty":
        return random_set(rng, 1)[:rng.randint(1, 7)]
    if kind == "partial":
        rbs = rng.randint(1, 15)
        return random_set(rng, rbs + 1)[:8 * rbs + rng.randint(1, 7)]
    return random_set(rng, 17)[:129 + rng.randint(0, 7)]


def long_set_saturations(words, vectors):
    """Saturations that a long set's job would give if its first 128 rows were kept
    as 16 RBs, as release 1.1 did."""
    rbs = [model.decode_rb(words[SLOTS * rb:SLOTS * rb + SLOTS]) for rb in range(16)]
    count = 0
    for k, b in enumerate(vectors):
        gram, dinv = rbs[(k // model.RB_SUBCARRIERS) % len(rbs)]
        _, sat_init, sat_update = model.solve(gram, dinv, b)
        count += sat_init + sat_update
    return count


def add_long_job(case, rows, subcarriers):
    """A job on a set longer than 128 rows, loud enough that solving it would saturate."""
    words = random_set(case.rng, (rows + SLOTS - 1) // SLOTS, 3.0)[:rows]
    vectors = random_vectors(case.rng, subcarriers, (2000, 20000))
    assert long_set_saturations(words, vectors) > 0, "long set of %d rows too quiet" % rows
    case.add_set(words)
    case.add_beats(vectors)


def rows_from(gram, dinv):
    return model.rb_rows(gram, dinv)


# CASES

def workload():
    case = Case("workload", 1)
    for rbs in (3, 1, 16, 2, 5, 2, 4, 1, 7, 16, 1, 3):
        add_job(case, rbs, 36)
    case.checkpoint()
    return case


def backpressure():
    case = Case("backpressure", 2)
    for subcarriers in (36, 48, 20, 36, 24):
        add_job(case, case.rng.randint(1, 8), subcarriers)
    case.checkpoint()
    return case


def core_reset():
    case = Case("core_reset", 3)
    segments = (((2, 30), (3, 30), (2, 30), (4, 30), (2, 30)),
                ((1, 24), (2, 24), (1, 24), (2, 24), (1, 24)),
                ((2, 36), (5, 36)))
    for n, jobs in enumerate(segments):
        if n > 0:
            case.new_segment()
        for rbs, subcarriers in jobs:
            add_job(case, rbs, subcarriers)
        case.checkpoint()

    # reset edges on their own seed, in the same segment until their first core reset
    case.rng.seed(14)
    for _ in range(6):
        # the third set loads while subcarriers still arrive, where each core reset falls
        add_job(case, 1, 12)
        add_job(case, 2, 20)
        add_job(case, 16, 36)
        case.checkpoint()
        case.new_segment()
    add_job(case, 2, 30)
    add_job(case, 6, 30)
    case.checkpoint()

    # long sets whose gram_last meets a core reset, each in a segment of its own
    case.rng.seed(20)
    for rows in (131, 137, 150, 129, 133):
        case.new_segment()
        case.add_set(random_set(case.rng, 19)[:rows])
        case.add_beats(random_vectors(case.rng, 12))
        case.checkpoint()
    case.new_segment()
    add_job(case, 3, 24)
    case.checkpoint()
    return case


def fabric_reset():
    case = Case("fabric_reset", 4)
    for _ in range(4):
        add_job(case, case.rng.randint(1, 16), 36)
    case.checkpoint()

    # open jobs, ended by a core reset
    case.rng.seed(16)
    for rbs, subcarriers in ((16, 192), (8, 40), (16, 192), (2, 24), (2, 12)):
        add_job(case, rbs, subcarriers)
    case.checkpoint()
    case.new_segment()
    add_job(case, 3, 30)
    case.checkpoint()
    return case


def enable():
    case = Case("enable", 15)

    # ENABLE held across the power-up reset, then across a core reset in mid-job
    add_job(case, 3, 36)
    case.checkpoint()
    case.new_segment()
    add_job(case, 4, 60)
    add_job(case, 2, 24)
    case.checkpoint()
    case.new_segment()
    add_job(case, 2, 30)
    add_job(case, 5, 20)
    case.checkpoint()

    # enable toggles in the same segment
    case.rng.seed(5)
    for rbs in (16, 4, 16, 3, 16):
        add_job(case, rbs, case.rng.randint(28, 40))
    case.checkpoint()
    return case


def malformed():
    case = Case("malformed", 6)
    rng = case.rng

    # the first set after power-up is void, so its Gram memory has never been written
    case.add_set(malformed_set(rng, "empty"))
    case.add_beats(random_vectors(rng, 12))
    add_job(case, 2, 30)
    add_job(case, 16, 12)
    case.checkpoint()

    case.add_set(random_set(rng, 2)[:8 + rng.randint(1, 7)])
    case.add_beats(random_vectors(rng, 30))
    case.checkpoint()

    case.add_set(random_set(rng, 17)[:140])
    case.add_beats(random_vectors(rng, 200))
    case.checkpoint()

    case.add_set(random_set(rng, 1)[:1])
    case.add_beats(random_vectors(rng, 5))
    case.add_set(random_set(rng, 1)[:7])
    case.add_beats(random_vectors(rng, 3))
    add_job(case, 1, 13)
    case.add_set(random_set(rng, 2)[:9])
    case.add_beats(random_vectors(rng, 14))
    case.add_set(random_set(rng, 17)[:129])
    case.add_beats(random_vectors(rng, 30))
    case.checkpoint()

    # void sets with loud neighbours, behind the long set
    rng.seed(13)
    loud = (2000, 20000)
    case.add_set(random_set(rng, 1)[:6])
    case.add_beats(random_vectors(rng, 12, loud))
    add_job(case, 3, 36, 3.0, loud)
    add_job(case, 5, 30, 3.0, loud)
    case.checkpoint()

    case.add_set(random_set(rng, 1)[:1])
    case.add_beats(random_vectors(rng, 12, loud))
    add_job(case, 1, 24, 3.0, loud)
    add_job(case, 7, 20, 3.0, loud)
    case.checkpoint()

    # void sets behind full ones, with stale rows in both set buffers
    add_job(case, 16, 14, 3.0, loud)
    case.add_set(random_set(rng, 1)[:7])
    case.add_beats(random_vectors(rng, 12, loud))
    add_job(case, 2, 24, 3.0, loud)
    case.add_set(random_set(rng, 1)[:3])
    case.add_beats(random_vectors(rng, 1, loud))
    add_job(case, 4, 13, 3.0, loud)
    case.checkpoint()

    # long sets are void, each loading while the job before it is solved
    rng.seed(17)
    add_job(case, 8, 24, 3.0, loud)
    add_long_job(case, 136, 24)
    add_job(case, 4, 30, 3.0, loud)
    add_long_job(case, 200, 40)
    add_long_job(case, 129, 12)
    case.add_set(random_set(rng, 16, 3.0)[:127])
    case.add_beats(random_vectors(rng, 14, loud))
    add_job(case, 2, 26, 3.0, loud)
    case.checkpoint()

    # a row count past 256, which an 8-bit count would take for one whole RB
    add_long_job(case, 264, 20)
    add_job(case, 1, 12, 3.0, loud)
    case.checkpoint()

    # the testbench holds this long set back until its job fills both matched-filter buffers
    add_long_job(case, 131, 80)
    add_job(case, 5, 30, 3.0, loud)
    case.checkpoint()

    # a lost gram_last joins two sets of 100 rows, so the next job takes the set after its own
    rng.seed(18)
    joined = random_set(rng, 13, 3.0)[:100] + random_set(rng, 13, 3.0)[:100]
    vectors = random_vectors(rng, 24, loud)
    assert long_set_saturations(joined, vectors) > 0, "joined set too quiet"
    case.add_set(joined)
    case.add_beats(vectors)
    add_job(case, 3, 20, 3.0, loud)
    add_job(case, 2, 16, 3.0, loud)
    case.checkpoint()

    # the testbench holds CLEAR at 1 from row 129 of this set until just before its gram_last
    rng.seed(19)
    add_long_job(case, 150, 24)
    add_job(case, 3, 24, 3.0, loud)
    case.checkpoint()
    return case


def jobs():
    case = Case("jobs", 7)
    rng = case.rng
    case.add_set(random_set(rng, 2))
    first = random_vectors(rng, 33)
    case.add_beats(first[:20], close=False)
    case.checkpoint()

    case.add_beats(first[20:])
    add_job(case, 1, 12)
    add_job(case, 16, 36)
    add_job(case, 16, 168)
    add_job(case, 2, 36)
    case.checkpoint()
    return case


def nrb1():
    case = Case("nrb1", 8)
    rng = case.rng
    for job in range(40):
        gram, dinv = model.random_rb(rng, rng.choice((0.5, 1.0, 2.0)))
        if job % 3 == 0:
            dinv = [rng.randint(ONE // 8, 8 * ONE) for _ in range(SLOTS)]
        case.add_set(rows_from(gram, dinv))
        subcarriers = 1 if job in (5, 6, 20) else rng.randint(2, 9)
        case.add_beats(random_vectors(rng, subcarriers))
    case.checkpoint()
    return case


def zero_gram():
    return [[(0, 0)] * SLOTS for _ in range(SLOTS)]


def directed_vectors(values, count, rng):
    """Subcarriers whose I and Q parts walk through a list of directed values."""
    vectors = []
    position = 0
    for _ in range(count):
        b = []
        for _ in range(SLOTS):
            b.append((values[position % len(values)],
                      values[(position + 1) % len(values)]))
            position += rng.choice((1, 2, 3))
        vectors.append(b)
    return vectors


def arith():
    case = Case("arith", 9)
    rng = case.rng

    # initial guess at ties and saturation edges, G zero
    halves = [1, -1, 3, -3, 5, -5, 7, -7, 4095, -4097, 4097, -4099, 4093, -4095,
              4094, -4096, -4098, 0]
    quarters = [2, -2, 6, -6, 10, -10, 8190, -8194, 8194, -8198, 8186, -8190, 8191,
                -8193, 8189, 0, 1, -1]
    extremes = [-32768, 32767, 0, 1, -1, 32766, -32767, 4095, -4097]
    words = rows_from(zero_gram(), [2 * ONE] * SLOTS)
    words += rows_from(zero_gram(), [ONE] * SLOTS)
    words += rows_from(zero_gram(), [0xFFFFFF, 0, 1, 0x800000, 0x400001, ONE, 0xFFFFFE, 3])
    case.add_set(words)
    vectors = directed_vectors(halves, 12, rng)
    vectors += directed_vectors(quarters, 12, rng)
    vectors += directed_vectors(extremes, 12, rng)
    case.add_beats(vectors)
    case.checkpoint()

    # relaxation ties with a nonzero sum, and the edges on row 0 of sweep 1
    words = []
    vectors = []
    for rb in range(4):
        gram = [[(256 * rng.randint(-2, 2), 256 * rng.randint(-2, 2)) if i != j else (0, 0)
                 for j in range(SLOTS)] for i in range(SLOTS)]
        dinv = [2 * ONE] * SLOTS
        words += rows_from(gram, dinv)
        for n in range(12):
            b = model.random_b(rng, 600)
            if n in (0, 1):
                x = [model.scale(b[j][0], b[j][1], dinv[j], model.INIT_SHIFT)[0]
                     for j in range(SLOTS)]
                sum_i = sum(gram[0][j][0] * x[j][0] - gram[0][j][1] * x[j][1]
                            for j in range(1, SLOTS))
                sum_q = sum(gram[0][j][0] * x[j][1] + gram[0][j][1] * x[j][0]
                            for j in range(1, SLOTS))
                edge_i, edge_q = (4095, -4097) if n == 0 else (-4097, 4095)
                b[0] = (edge_i + sum_i // 256, edge_q + sum_q // 256)
            vectors.append(b)
    for rb in range(4):
        gram, _ = model.random_rb(rng)
        words += rows_from(gram, [2 * ONE] * SLOTS)
        found = 0
        while found < 12:
            b = model.random_b(rng, rng.choice((300, 3000)))
            rb_words = rows_from(gram, [2 * ONE] * SLOTS)
            beats = [(w, n == 7) for n, w in enumerate(rb_words)]
            seen = trace_rounding(beats, [(model.pack_mf(b), True)])
            if any(shift == model.UPDATE_SHIFT and value % (1 << 30) == 1 << 29
                   for value, shift in seen):
                vectors.append(b)
                found += 1
    case.add_set(words)
    case.add_beats(vectors)
    case.checkpoint()

    # extreme G, b and dinv
    words = []
    vectors = []
    corner = [[(-2048, -2048) if i != j else (0, 0) for j in range(SLOTS)]
              for i in range(SLOTS)]
    words += rows_from(corner, [0xFFFFFF] * SLOTS)
    vectors += [[(-32768, 32767)] * SLOTS, [(32767, -32768)] * SLOTS]
    vectors += directed_vectors([-32768, 32767, 0, -1, 1], 10, rng)
    for rb in range(3):
        gram = [[(rng.choice((-2048, 2047, -2047, 0, 1)), rng.choice((-2048, 2047, -1, 0)))
                 if i != j else (0, 0) for j in range(SLOTS)] for i in range(SLOTS)]
        dinv = [rng.choice((0xFFFFFF, 1, 0, ONE, 0x7FFFFF)) for _ in range(SLOTS)]
        words += rows_from(gram, dinv)
        vectors += directed_vectors([-32768, 32767, 0, -1, 1, -32767, 16384], 12, rng)
    case.add_set(words)
    case.add_beats(vectors)
    case.checkpoint()

    check_arith(case)
    return case


def check_arith(case):
    """Stop when the directed vectors miss a tie or an edge they were written for."""
    gram = [(word, last) for word, last, _ in case.gram]
    mf = [(word, last) for word, last, _ in case.mf]
    seen = set()
    for value, shift in trace_rounding(gram, mf):
        half = 1 << (shift - 1)
        if value % (1 << shift) == half:
            seen.add(("tie", shift, value > 0))
        if value == (4095 << (shift - 1)):
            seen.add(("top", shift))
        if value == (-4097 << (shift - 1)):
            seen.add(("bottom", shift))
    for shift in (model.INIT_SHIFT, model.UPDATE_SHIFT):
        for item in (("tie", shift, True), ("tie", shift, False), ("top", shift),
                     ("bottom", shift)):
            assert item in seen, "directed vectors miss %r" % (item,)


def ahb():
    case = Case("ahb", 10)
    for rbs in (2, 7, 1):
        add_job(case, rbs, 36)
    case.checkpoint()
    return case


def mixed():
    case = Case("random", 11)
    rng = case.rng
    for _ in range(8):
        if rng.random() < 0.35:
            kind = rng.choice(("empty", "partial", "long"))
            case.add_set(malformed_set(rng, kind))
            case.add_beats(random_vectors(rng, rng.randint(1, 30), (300, 2000, 20000)))
        rbs = rng.randint(1, 6)
        case.add_set(random_set(rng, rbs, rng.choice((0.5, 1.0, 3.0))))
        case.add_beats(random_vectors(rng, rng.randint(1, 48), (300, 2000, 20000)))
    case.checkpoint()
    return case


def reset_x():
    case = Case("reset_x", 12)
    add_job(case, 1, 10)
    case.checkpoint()
    return case


CASES = [workload, backpressure, core_reset, fabric_reset, enable, malformed, jobs,
         nrb1, arith, ahb, mixed, reset_x]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for build in CASES:
        case = build()
        case.write(args.out)
        print("%-14s %4d rows %4d subcarriers %2d checkpoints"
              % (case.name, len(case.gram), len(case.mf), len(case.checkpoints)))


if __name__ == "__main__":
    main()
