"""Directed patterns from the design review, run through the port-level model."""

import numpy as np
import pytest

from model import cases, code, harness


def window_with(errors):
    bits = np.zeros((code.SIZE, code.SIZE), dtype=np.uint8)
    for r, c in errors:
        bits[r, c] ^= 1
    return bits


def decode(errors, lowpower=False):
    return harness.decode_windows([window_with(errors)], lowpower=lowpower, record=True)[0]


def outcomes(result, component):
    return [(d.turn, d.outcome) for d in result.decisions if d.component == component]


def assert_corrected(result):
    assert not result.failed
    assert not result.decoded.any()


# Extended parity position

def test_position_255_alone():
    result = decode([(127, 5)])
    assert_corrected(result)
    commits = [d for d in result.decisions if d.outcome == "commit"]
    assert [(d.component, d.positions) for d in commits] in ([(5, (255,))], [(127, (5,))])


def test_position_255_with_one_bch_error():
    result = decode([(127, 5), (5, 20)])
    assert_corrected(result)
    assert any(d.component == 5 and sorted(d.positions) == [20, 255] for d in result.decisions
               if d.outcome == "commit")


@pytest.mark.parametrize("lowpower", [False, True], ids=["full", "lowpower"])
def test_three_errors_in_row_127(lowpower):
    assert_corrected(decode([(127, 5), (127, 50), (127, 90)], lowpower))


# Pending registers that carry a whole word

@pytest.mark.parametrize("lowpower", [False, True], ids=["full", "lowpower"])
def test_square_decodes(lowpower):
    assert_corrected(decode([(10, 3), (10, 35), (42, 3), (42, 35)], lowpower))


def test_two_words_of_one_bank_withdrawn_then_clean():
    result = decode([(0, 2), (0, 66)])
    assert_corrected(result)
    history = outcomes(result, 0)
    assert history[0] == (0, "withdrawn")
    reasons = [d.reason for d in result.decisions if d.component == 0 and d.outcome == "withdrawn"]
    assert reasons[0].startswith("two words of bank 2")
    assert history[-1][1] == "clean" and history[-1][0] >= 4
    assert result.withdrawals >= 1


# Stale entries in the next turn

def test_commit_then_stale_read_in_the_next_turn_is_vetoed():
    result = decode([(0, 2)])
    assert_corrected(result)
    assert outcomes(result, 0) == [(0, "commit")]
    # component 2 reads its entry before the delta lands and would flip A[0][2] again
    assert outcomes(result, 2)[0] == (1, "veto")
    assert outcomes(result, 2)[1] == (5, "clean")
    assert result.flipped == {(0, 2)}


def test_crossed_pair_is_settled_by_component_number():
    result = decode([(0, 32), (32, 0)])
    assert_corrected(result)
    assert outcomes(result, 32)[0] == (0, "hold-back")
    assert outcomes(result, 0) == [(0, "commit")]


# Last turn of every phase

def test_last_turn_corrections_in_all_four_phases():
    chains = cases.last_turn_chains(110)
    results = harness.decode_windows([window_with(errors) for errors in chains], record=True)
    for phase, result in enumerate(results):
        assert cases.last_correction_turn(result) == 31, phase
        assert not result.decoded.any(), phase
        # the crossing component of a last-turn flip is never decoded again
        assert result.failed, phase


# Known limitations

def test_row_miscorrection_leaves_six_errors():
    errors = cases.row_miscorrection()
    assert all(r == 0 for r, _ in errors) and len(errors) == 4
    result = decode(errors)
    assert result.failed
    left = {tuple(position) for position in np.argwhere(result.decoded)}
    _, miscorrected = code.decode(sum_entries(errors))
    assert left == set(errors) | {(0, p) if p < 128 else (p - 128, 0) for p in miscorrected}
    assert outcomes(result, 0)[0] == (0, "commit")


def sum_entries(errors):
    entry = 0
    for _, column in errors:
        entry ^= code.DELTA[column]
    return entry


@pytest.mark.xfail(strict=True, reason="known limitation: a miscorrecting component becomes an "
                                       "anchor and vetoes the repair of its own errors")
def test_row_miscorrection_is_repaired():
    assert_corrected(decode(cases.row_miscorrection()))


def test_corner_pattern_is_always_withdrawn():
    result = decode([(0, 1), (0, 65), (64, 1), (64, 65)])
    for component in (0, 1, 64, 65):
        history = [outcome for _, outcome in outcomes(result, component)]
        assert "withdrawn" in history
        assert set(history) <= {"withdrawn", "hold-back"}
    reasons = {d.reason.split(" of ")[0] for d in result.decisions if d.outcome == "withdrawn"}
    assert reasons == {"two words"}


@pytest.mark.xfail(strict=True, reason="known limitation: all four decodes need two words of one "
                                       "bank and none is ever admitted")
def test_corner_pattern_is_corrected():
    assert_corrected(decode([(0, 1), (0, 65), (64, 1), (64, 65)]))


# Crossed pair in one codeword macro

def test_crossed_pair_in_one_macro_is_withdrawn():
    # A[0][12] and A[12][0] are words 0 and 3: set 0, macro 0, two addresses, so both
    # owners need two words of one macro
    result = decode([(0, 12), (12, 0)])
    for component in (0, 12):
        history = [outcome for _, outcome in outcomes(result, component)]
        assert "withdrawn" in history and "commit" not in history
    reasons = {d.reason for d in result.decisions if d.outcome == "withdrawn"}
    assert reasons == {"two words of macro 0.0"}


@pytest.mark.xfail(strict=True, reason="both owners of A[a][b] and A[b][a] with a = b mod 12 in "
                                       "one half need two words of one codeword macro")
def test_crossed_pair_in_one_macro_is_corrected():
    assert_corrected(decode([(0, 12), (12, 0)]))
