"""Field, component map, decoder, fold and encoder of the model."""

import itertools

import numpy as np
import pytest

from model import code, gf


def test_field_polynomial_and_order():
    assert gf.EXP[8] == 0x1D
    seen = {gf.EXP[power] for power in range(255)}
    assert len(seen) == 255 and 0 not in seen
    for a in range(1, 256):
        assert gf.mul(a, gf.div(1, a)) == 1


def test_quadratic_matrix_solves_every_trace_zero_element():
    squares = {gf.mul(y, y) ^ y for y in range(256)}
    for z in range(256):
        if gf.trace(z) == 0:
            y = gf.quadratic_root(z)
            assert gf.mul(y, y) ^ y == z
        else:
            assert z not in squares


def test_position_map_covers_every_bit_twice():
    owners = {}
    for k in range(code.COMPONENTS):
        bits = [code.position_bit(k, p) for p in range(code.POSITIONS)]
        assert len(set(bits)) == code.POSITIONS
        for p, bit in enumerate(bits):
            owners.setdefault(bit, []).append((k, p))
    assert len(owners) == code.WINDOW_BITS
    for (r, c), pairs in owners.items():
        assert sorted(pairs) == sorted(code.bit_positions(r, c))


def test_crossing_table():
    for k in range(code.COMPONENTS):
        for p in range(code.POSITIONS):
            other, position = code.crossing(k, p)
            assert other != k
            assert code.position_bit(other, position) == code.position_bit(k, p)


def test_components_share_two_bits_and_neighbours_three():
    bit_sets = [{code.position_bit(k, p) for p in range(code.POSITIONS)} for k in range(code.COMPONENTS)]
    for a, b in itertools.combinations(range(code.COMPONENTS), 2):
        shared = len(bit_sets[a] & bit_sets[b])
        neighbours = (b - a) % code.COMPONENTS in (1, code.COMPONENTS - 1)
        assert shared == (3 if neighbours else 2)


def test_decoder_against_brute_force():
    # every pattern of weight 2 or less has its own entry (distance 6), so this covers
    # each of the 131,072 entries: those outside the table must be uncorrectable
    patterns = {0: ()}
    for p in range(code.POSITIONS):
        patterns[code.DELTA[p]] = (p,)
    for p, q in itertools.combinations(range(code.POSITIONS), 2):
        entry = code.DELTA[p] ^ code.DELTA[q]
        assert entry not in patterns
        patterns[entry] = (p, q)
    table = code.decode_table()
    for entry in range(1 << 17):
        outcome, positions = table[entry]
        if entry == 0:
            assert outcome == code.CLEAN
        elif entry in patterns:
            assert outcome == code.CORRECT
            assert sorted(positions) == sorted(patterns[entry])
        else:
            assert outcome == code.UNCORRECTABLE


def test_decoder_table_matches_decoder():
    table = code.decode_table()
    generator = np.random.default_rng(3)
    for entry in generator.integers(0, 1 << 17, 2000):
        assert table[int(entry)] == code.decode(int(entry))


@pytest.fixture(scope="module")
def encoder():
    return code.encoder()


def test_encoder_makes_codewords(encoder):
    generator = np.random.default_rng(7)
    assert encoder.rank <= code.CHECKS
    assert encoder.dimension == code.WINDOW_BITS - encoder.rank
    for _ in range(4):
        information = generator.integers(0, 2, encoder.dimension, dtype=np.uint8)
        codeword = encoder.encode(information)
        assert not code.syndromes(codeword).any()
        assert np.array_equal(codeword.reshape(-1)[encoder.information], information)


def test_reduced_rows_span_every_check(encoder):
    # the reduced rows have distinct pivots, so the rank is right when every check
    # row is a sum of reduced rows
    rows = np.packbits(code.parity_check_rows(), axis=1, bitorder="little").view(np.uint64)
    pivot_words = encoder.pivots // 64
    pivot_masks = np.uint64(1) << (encoder.pivots % 64).astype(np.uint64)
    for row in rows:
        selected = (row[pivot_words] & pivot_masks) != 0
        total = np.bitwise_xor.reduce(encoder.reduced[selected], axis=0) if selected.any() else 0
        assert np.array_equal(total ^ row, np.zeros_like(row))


def test_single_bit_flip_changes_both_owners():
    generator = np.random.default_rng(11)
    bits = generator.integers(0, 2, (code.SIZE, code.SIZE), dtype=np.uint8)
    before = code.syndromes(bits)
    for r, c in [(0, 0), (127, 127), (126, 126), (127, 5), (5, 127), (64, 3)]:
        flipped = bits.copy()
        flipped[r, c] ^= 1
        change = code.syndromes(flipped) ^ before
        expected = np.zeros(code.COMPONENTS, dtype=np.int64)
        for k, p in code.bit_positions(r, c):
            expected[k] ^= code.DELTA[p]
        assert np.array_equal(change, expected)


def test_fold_equals_direct_syndromes():
    generator = np.random.default_rng(5)
    for density in (0.5, 0.01):
        bits = (generator.random((code.SIZE, code.SIZE)) < density).astype(np.uint8)
        assert np.array_equal(code.fold_window(bits), code.syndromes(bits))


def test_word_packing_round_trip():
    generator = np.random.default_rng(9)
    bits = generator.integers(0, 2, (code.SIZE, code.SIZE), dtype=np.uint8)
    words = code.window_words(bits)
    assert len(words) == 32 and all(0 <= word < 1 << 512 for word in words)
    assert words[0] & 1 == bits[0, 0] and words[0] >> 128 & 1 == bits[1, 0]
    assert words[1] >> 511 & 1 == bits[7, 127]
    assert np.array_equal(code.words_bits(words), bits)
