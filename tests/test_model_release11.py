"""Release 1.1 admission (two-flip decodes admitted) in the reference model."""

import numpy as np
import pytest

from model import code, harness, performance

SIZE = code.SIZE

CROSSED_PAIR = [(0, 12), (12, 0)]
CORNER = [(0, 1), (0, 65), (64, 1), (64, 65)]


def window_with(bits):
    window = np.zeros((SIZE, SIZE), dtype=np.uint8)
    for r, c in bits:
        window[r, c] = 1
    return window


def decode(bits, lowpower, second_flip):
    return harness.decode_windows([window_with(bits)], lowpower=lowpower,
                                  second_flip=second_flip, record=True)[0]


@pytest.fixture(scope="module")
def patterns():
    return performance.stuck_patterns(performance.two_words(second_flip=True))


# Cycle model

@pytest.mark.parametrize("lowpower", [False, True])
def test_crossed_pair_corrected(lowpower):
    result = decode(CROSSED_PAIR, lowpower, second_flip=True)
    assert not result.failed
    assert not result.decoded.any()
    assert result.flipped == set(CROSSED_PAIR)
    assert any("second" in d.reason for d in result.decisions if d.outcome == "commit")


@pytest.mark.parametrize("lowpower", [False, True])
def test_crossed_pair_still_fails_in_release_10(lowpower):
    result = decode(CROSSED_PAIR, lowpower, second_flip=False)
    assert result.failed
    assert any("two words of macro" in d.reason for d in result.decisions)


def test_corner_quadruple_still_fails_in_full_mode():
    result = decode(CORNER, lowpower=False, second_flip=True)
    assert result.failed
    assert any("two words of bank" in d.reason for d in result.decisions)


def planted(placements, lowpower):
    windows = []
    for placement in placements:
        window = np.zeros(code.WINDOW_BITS, dtype=np.uint8)
        window[list(placement)] = 1
        windows.append(window.reshape(SIZE, SIZE))
    return [result.failed for start in range(0, len(windows), 64)
            for result in harness.decode_windows(windows[start:start + 64], lowpower=lowpower,
                                                 second_flip=True)]


@pytest.mark.parametrize("lowpower", [False, True])
def test_every_crossed_pair_corrected(lowpower):
    placements = performance.stuck_patterns()["pairs"]
    assert len(placements) == 280
    assert not any(planted(placements, lowpower))


def test_every_word_triangle_corrected_in_full_mode():
    placements = performance.stuck_patterns()["triangles"]
    assert len(placements) == 640
    assert not any(planted(placements, lowpower=False))


# Pattern search

def test_release_11_search_counts(patterns):
    assert len(patterns["pairs"]) == 0
    assert len(patterns["triangles"]) == 0
    assert len(patterns["neighbour_triples"]) == 128
    assert len(patterns["triples"]) == 128
    assert len(patterns["cycles"]) == 132600
    assert len(patterns["double_edges"]) == 65536
    assert len(patterns["quadruples"]) == 198136


def test_release_10_search_unchanged_by_default():
    assert (performance.two_words() == performance.two_words(second_flip=False)).all()
    assert (performance.two_words(second_flip=True) <= performance.two_words()).all()
