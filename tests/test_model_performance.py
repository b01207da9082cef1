"""Floor counts and the binomial combination of model/performance.py."""

import itertools
import math

import numpy as np
import pytest

from model import code, harness, performance

SIZE = code.SIZE


@pytest.fixture(scope="module")
def patterns():
    return performance.stuck_patterns()


def bit(r, c):
    return r * SIZE + c


def decode_planted(placements, lowpower=False):
    windows = []
    for placement in placements:
        window = np.zeros(code.WINDOW_BITS, dtype=np.uint8)
        window[list(placement)] = 1
        windows.append(window.reshape(SIZE, SIZE))
    return harness.decode_windows(windows, lowpower=lowpower)


# Word organisation

def test_word_conflicts_do_not_depend_on_the_frame():
    first = performance.two_words(0)
    for frame in range(1, 24):
        assert (performance.two_words(frame) == first).all(), frame


def test_no_four_bits_lie_in_two_components():
    members = [set(performance.POSITION_BIT[k].tolist()) for k in range(code.COMPONENTS)]
    shared = max(len(members[a] & members[b])
                 for a, b in itertools.combinations(range(code.COMPONENTS), 2))
    assert shared == 3
    assert performance.MISCORRECTION_PLACEMENTS == code.COMPONENTS * math.comb(code.POSITIONS, 4)


# Counts against their derivations

def test_crossed_pairs_in_one_macro(patterns):
    expected = {(bit(a, b), bit(b, a)) if a < b else (bit(b, a), bit(a, b))
                for a in range(SIZE) for b in range(SIZE)
                if a != b and (a - b) % 12 == 0 and a // 64 == b // 64}
    derived = 2 * (4 * math.comb(6, 2) + 8 * math.comb(5, 2))
    assert {tuple(sorted(pair)) for pair in patterns["pairs"]} == expected
    assert len(patterns["pairs"]) == len(expected) == derived == 280


def test_neighbour_triples(patterns):
    expected = {tuple(sorted((bit(d, d), bit(d, (d + 1) % SIZE), bit((d + 1) % SIZE, d))))
                for d in range(SIZE)}
    assert set(patterns["neighbour_triples"]) == expected
    assert len(patterns["triples"]) == len(expected) + len(patterns["triangles"]) == 768


def test_corner_rectangles(patterns):
    # the owners of A[a][b], A[a][b'], A[a'][b], A[a'][b'] with four distinct components
    def bank_pair(x, y):
        return x % 32 == y % 32 and x // 64 != y // 64

    def macro_pair(x, y):
        return (x - y) % 12 == 0

    row_pairs = [(a, b) for a, b in itertools.combinations(range(SIZE), 2)
                 if bank_pair(a, b) or macro_pair(a, b)]
    column_pairs = [(a, b) for a, b in itertools.combinations(range(SIZE), 2) if bank_pair(a, b)]
    assert len(row_pairs) == 128 + 620 - 32
    assert len(column_pairs) == 128
    expected = {tuple(sorted(bit(r, c) for r in rows for c in columns))
                for rows in row_pairs for columns in column_pairs
                if len(set(rows) | set(columns)) == 4}
    found = {pattern for pattern in patterns["cycles"]
             if len({b // SIZE for b in pattern}) == 2 and len({b % SIZE for b in pattern}) == 2
             and len({b // SIZE for b in pattern} | {b % SIZE for b in pattern}) == 4}
    assert found == expected
    assert tuple(sorted((bit(0, 1), bit(0, 65), bit(64, 1), bit(64, 65)))) in found
    assert len(patterns["quadruples"]) == len(patterns["cycles"]) + len(patterns["double_edges"])


def test_weight_six_codewords_match_the_decoder():
    a6 = performance.weight_six_codewords()
    fraction = 15 * a6 / math.comb(code.POSITIONS, 4)
    generator = np.random.default_rng(5)
    trials = 4000
    miscorrected = 0
    for _ in range(trials):
        entry = 0
        for position in generator.choice(code.POSITIONS, 4, replace=False):
            entry ^= code.DELTA[position]
        outcome, flips = code.decode(entry)
        miscorrected += outcome == code.CORRECT and len(flips) == 2
    assert abs(miscorrected / trials - fraction) < 4 * math.sqrt(0.25 / trials)
    assert a6 == 5757696


# The patterns fail in the model, and near misses do not

def test_listed_patterns_fail_and_near_misses_decode(patterns):
    listed = [patterns["pairs"][0], patterns["pairs"][-1], patterns["neighbour_triples"][5],
              patterns["triangles"][0], patterns["cycles"][0], patterns["double_edges"][0]]
    # a = b mod 12 but in two halves, and a corner whose columns differ in bit 5 only
    near = [(bit(0, 72), bit(72, 0)), (bit(0, 1), bit(0, 33), bit(64, 1), bit(64, 33))]
    results = decode_planted(listed + near)
    assert [result.failed for result in results] == [True] * len(listed) + [False] * len(near)
    assert [bool(result.decoded.any()) for result in results[len(listed):]] == [False, False]


# Combination over the number of errors

def test_combination_of_pair_placements_gives_the_floor():
    n = code.WINDOW_BITS
    for p in (1e-5, 3e-4, 2e-3):
        conditional = [280 * math.comb(k, 2) / math.comb(n, 2) for k in range(200)]
        assert performance.combine(p, conditional) == pytest.approx(280 * p ** 2, rel=1e-9)
        assert performance.floor(280, 2, p) == pytest.approx(280 * p ** 2, rel=1e-12)


def test_combination_of_a_constant_rate():
    n = code.WINDOW_BITS
    p = 1e-4
    conditional = [0.0] + [0.25] * 150
    assert performance.combine(p, conditional) == pytest.approx(0.25 * (1 - (1 - p) ** n), rel=1e-9)
    assert performance.binomial_weights(p, 150).sum() == pytest.approx(1.0, abs=1e-9)


def test_conditional_point_adds_floors_and_measured_terms():
    terms = {"pair": (280, 2, "pairs")}
    planted = {"pairs": {"windows": 100, "failed": 100, "flagged": 100, "wrong": 200}}
    counts = {k: {"windows": 1000, "failed": 10 if k == 3 else 0, "flagged": 0, "wrong": 0}
              for k in range(1, performance.MAX_ERRORS + 1)}
    p = 2e-4
    point = performance.conditional_point(p, counts, planted, terms, "failed")
    weights = performance.binomial_weights(p, 3)
    assert point["floors"]["pair"] == pytest.approx(280 * p ** 2)
    assert point["residual"] == pytest.approx(weights[3] * 0.01)
    assert point["rate"] == pytest.approx(280 * p ** 2 + weights[3] * 0.01)
    assert point["low"] < point["rate"] < point["high"]
