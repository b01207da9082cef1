"""Release 1.1 admission (two-flip decodes admitted) in the reference model."""

import numpy as np
import pytest

from model import cases, code, fec, harness, performance, release11, schedule, tile
from model.fec import ModelError

SIZE = code.SIZE

CROSSED_PAIR = [(0, 12), (12, 0)]
CORNER = [(0, 1), (0, 65), (64, 1), (64, 65)]


def window_with(bits):
    window = np.zeros((SIZE, SIZE), dtype=np.uint8)
    for r, c in bits:
        window[r, c] = 1
    return window


def decode(bits, lowpower, second_flip, frame=0):
    """One window with these errors at frame number `frame`, after clean windows."""
    clean = [np.zeros((SIZE, SIZE), dtype=np.uint8)] * frame
    return harness.decode_windows(clean + [window_with(bits)], lowpower=lowpower,
                                  second_flip=second_flip, record=True)[-1]


def left(result):
    return {tuple(int(i) for i in bit) for bit in np.argwhere(result.decoded)}


def second_send(decision):
    """Send edge of the second flip register named in a commit's trace text."""
    text = decision.reason.split(" second ")[1]
    return int(text.split(" at ")[1])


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


@pytest.mark.xfail(strict=True, reason="known limitation: release 1.1 admits two words of one macro, "
                                       "not two words of one bank, so the corner stays withdrawn")
def test_corner_quadruple_is_corrected_in_full_mode():
    result = decode(CORNER, lowpower=False, second_flip=True)
    assert not result.failed
    assert not result.decoded.any()


# Last flip write at X + 187

# Rings of components that peel one link an iteration (cases.chain_errors). In frame 3
# component 56 decodes A[56][8] and A[8][56], two words of one macro, in turn 28, and
# its second flip is sent at X + 185 and written at X + 187. Component 91 decodes
# A[91][67] and A[67][91] in turn 31, and in frame 9 its second slot is later still.
BOUND_CHAIN = cases.chain_errors(cases.BOUND_CHAIN_FULL)
BOUND_PAIR = {(56, 8), (8, 56)}
LATE_CHAIN = cases.chain_errors([78, 98, 75, 91, 67, 70, 110])
LATE_PAIR = {(91, 67), (67, 91)}


def last_decode(result, component):
    return [d for d in result.decisions if d.component == component][-1]


def test_second_flip_written_at_x_plus_187_is_admitted():
    result = decode(BOUND_CHAIN, lowpower=False, second_flip=True, frame=3)
    decision = last_decode(result, 56)
    assert (decision.turn, decision.outcome) == (28, "commit")
    assert {tile.FLIP_INFO[56][p][2:4] for p in decision.positions} == BOUND_PAIR
    assert second_send(decision) + 2 == decision.window.x + tile.LAST_FLIP_WRITE
    assert BOUND_PAIR <= result.flipped
    assert not result.decoded.any()


def test_second_flip_after_x_plus_187_is_withdrawn():
    result = decode(LATE_CHAIN, lowpower=False, second_flip=True, frame=9)
    decision = last_decode(result, 91)
    assert (decision.turn, decision.outcome) == (31, "withdrawn")
    assert decision.reason.startswith("second flip for macro") and decision.reason.endswith("too late")
    # the slot the second register would have taken
    window = decision.window
    g = (window.g0 + decision.edge - window.x) % schedule.CYCLES
    r, c = tile.FLIP_INFO[91][decision.positions[0]][2:4]
    codeword_set, _ = schedule.ring_location(window.g0 + r // 4)
    key = 8 * codeword_set + 2 * (r % 4) + c // 64
    send = decision.edge + schedule.FLIP_SEND[g][decision.tile][key] + tile.MACRO_PERIOD
    assert send + 2 > window.x + tile.LAST_FLIP_WRITE
    assert left(result) == LATE_PAIR


def test_flip_after_x_plus_187_is_caught(monkeypatch):
    # let admission take second flips in every turn, written as late as X + 199
    monkeypatch.setattr(tile, "LAST_SECOND_TURN", 31)
    # the entry check at X + 188 would see the missing flip first
    monkeypatch.setattr(fec.PichinchaFec, "check_entries", lambda self, window: None)
    with pytest.raises(ModelError, match="second flip .* after X [+] 187"):
        decode(LATE_CHAIN, lowpower=False, second_flip=True, frame=9)


# A flip held back by a second

THIRD_WORD = CROSSED_PAIR + [(72, 3)]


@pytest.mark.parametrize("frame", [0, 9, 12, 21])
@pytest.mark.parametrize("lowpower", [False, True], ids=["full", "lowpower"])
def test_third_word_waits_for_the_second_flip(lowpower, frame):
    # A[72][3] is word 18 of macro 0 in the crossed pair's set. Component 3 decodes it in
    # the next turn and finds macro 0's register busy because the second register holds it.
    result = decode(THIRD_WORD, lowpower, second_flip=True, frame=frame)
    assert not result.failed
    assert not result.decoded.any()
    assert result.flipped == set(THIRD_WORD)
    waits = [d for d in result.decisions if d.outcome == "withdrawn"]
    assert [(d.component, d.reason.split(" busy ")[1]) for d in waits] == [(3, "with a second flip")]


class UnmatchedSecond(tuple):
    """A held second flip that never matches a macro, as if the busy rule were missing."""

    def __getitem__(self, index):
        return -1 if index == 0 else tuple.__getitem__(self, index)


def test_two_flips_on_one_port_are_caught(monkeypatch):
    decide = tile.Tile.decide

    def without_busy_rule(self, *arguments):
        decide(self, *arguments)
        if type(self.second) is tuple:
            self.second = UnmatchedSecond(self.second)

    monkeypatch.setattr(tile.Tile, "decide", without_busy_rule)
    with pytest.raises(ModelError, match="carries two flips for macro 0.0 at one edge"):
        decode(THIRD_WORD, lowpower=False, second_flip=True)


def test_second_flip_in_the_first_slot_is_caught(monkeypatch):
    monkeypatch.setattr(tile, "MACRO_PERIOD", 0)
    with pytest.raises(ModelError, match="carries two flips"):
        decode(CROSSED_PAIR, lowpower=False, second_flip=True)


# Five crossed pairs, one second register

FIVE_PAIRS = [(0, 12), (32, 44), (1, 13), (33, 45), (2, 14)]


def pair_bits(pairs):
    return [bit for a, b in pairs for bit in ((a, b), (b, a))]


@pytest.mark.parametrize("pair", FIVE_PAIRS)
def test_each_of_five_pairs_alone_corrected_in_lowpower(pair):
    result = decode(pair_bits([pair]), lowpower=True, second_flip=True)
    assert not result.failed
    assert not result.decoded.any()


def test_five_pairs_in_lowpower_leave_whole_pairs_waiting_for_the_second_register():
    result = decode(pair_bits(FIVE_PAIRS), lowpower=True, second_flip=True)
    wrong = left(result)
    assert wrong
    stuck = [pair for pair in FIVE_PAIRS if set(pair_bits([pair])) <= wrong]
    assert wrong == set(pair_bits(stuck))
    for pair in stuck:
        reasons = {d.reason for d in result.decisions if d.component in pair and d.outcome == "withdrawn"}
        assert reasons and all(reason.startswith("second flip register") for reason in reasons), pair


@pytest.mark.xfail(strict=True, reason="known limitation: the five pairs take turns on the tile's one "
                                       "second flip register, and some run out of low-power iterations")
def test_five_pairs_corrected_in_lowpower():
    result = decode(pair_bits(FIVE_PAIRS), lowpower=True, second_flip=True)
    assert not result.decoded.any()


# Low-power word-organisation triangles

# The nine triangles that fail in low-power mode when the 640 are decoded back to back,
# one a window, and how many of 24 consecutive windows that all hold the same triangle
# are flagged and how many keep wrong bits (python3 -m model.release11).
LOWPOWER_TRIANGLES = {
    ((0, 60), (48, 0), (60, 48)): (6, 0),
    ((17, 29), (29, 53), (53, 17)): (11, 5),
    ((24, 48), (48, 60), (60, 24)): (18, 9),
    ((24, 60), (48, 24), (60, 48)): (18, 9),
    ((68, 104), (92, 68), (104, 92)): (2, 0),
    ((73, 109), (97, 73), (109, 97)): (5, 3),
    ((74, 98), (98, 110), (110, 74)): (9, 2),
    ((74, 110), (98, 74), (110, 98)): (9, 2),
    ((75, 111), (99, 75), (111, 99)): (12, 3),
}


def bit_numbers(triangle):
    return tuple(sorted(r * SIZE + c for r, c in triangle))


def test_lowpower_triangles_failing_back_to_back():
    triangles = performance.stuck_patterns()["triangles"]
    failed = release11.batch_failures(triangles, lowpower=True)
    assert set(failed) == {bit_numbers(triangle) for triangle in LOWPOWER_TRIANGLES}


def test_lowpower_triangles_over_24_frames():
    counts = {triangle: release11.frame_sweep(bit_numbers(triangle), lowpower=True)
              for triangle in LOWPOWER_TRIANGLES}
    assert counts == LOWPOWER_TRIANGLES
    assert max(flagged for flagged, _ in counts.values()) < release11.FRAMES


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


def test_release11_csv_search_counts(patterns):
    rows = [line.split(",") for line in release11.CSV_PATH.read_text().splitlines()
            if line.startswith("search,")]
    written = {(row[1], row[3]): int(row[4]) for row in rows}
    before = performance.stuck_patterns()
    expected = {}
    for name in release11.SEARCH_NAMES:
        expected[(name, "1.0")] = len(before[name])
        expected[(name, "1.1")] = len(patterns[name])
    assert written == expected


def test_release_10_search_unchanged_by_default():
    assert (performance.two_words() == performance.two_words(second_flip=False)).all()
    assert (performance.two_words(second_flip=True) <= performance.two_words()).all()


# Testbench run

@pytest.fixture(scope="module")
def bench():
    return cases.RUNS_RELEASE11["review"]().run(record=True)


TWO_FLIP_PART = ("full:", "low-power:")


def bench_windows(case, part=TWO_FLIP_PART):
    notes = dict(case.stimulus.notes)
    result = {}
    for window in case.accepted:
        if not notes[window.x].startswith(part):
            continue
        first = window.x + 190
        bits = code.words_bits([line[4] for line in case.outputs[first:first + 32]])
        wrong = {tuple(int(i) for i in bit) for bit in np.argwhere(bits ^ case.sent[window.x])}
        decisions = [d for d in case.model.decisions if d.window is window]
        result[notes[window.x]] = (window, wrong, decisions)
    return result


def test_bench_modes_and_errors_left(bench):
    windows = bench_windows(bench)
    assert len(windows) == 12
    for note, (window, wrong, _) in windows.items():
        assert window.lowpower == note.startswith("low-power"), note
        if "five crossed pairs" in note:
            assert wrong <= set(pair_bits(FIVE_PAIRS)), note
            assert wrong or not window.lowpower, note
        elif "is withdrawn" in note:
            assert wrong, note
        else:
            assert not wrong, note


@pytest.mark.parametrize("component", [56, 52])
def test_bench_second_flip_in_turn_28(bench, component):
    windows = bench_windows(bench)
    [(window, _, decisions)] = [entry for note, entry in windows.items()
                                if f"component {component} " in note]
    [decision] = [d for d in decisions if d.component == component and d.outcome == "commit"]
    assert decision.turn == 28
    assert second_send(decision) + 2 == window.x + tile.LAST_FLIP_WRITE


@pytest.mark.parametrize("component", [82, 94])
def test_bench_two_words_in_turn_31_withdrawn(bench, component):
    windows = bench_windows(bench)
    [(_, wrong, decisions)] = [entry for note, entry in windows.items() if f"component {component} " in note]
    decision = [d for d in decisions if d.component == component][-1]
    assert (decision.turn, decision.outcome) == (31, "withdrawn")
    assert decision.reason.endswith("too late")
    assert {tile.FLIP_INFO[component][p][2:4] for p in decision.positions} <= wrong


def test_bench_enters_lowpower_after_the_turn_31_window(bench):
    order = [window.lowpower for window in bench.accepted]
    assert order[:12] == [False] * 6 + [True] * 6
    assert not any(order[12:])
    last_full = bench.accepted[5]
    notes = dict(bench.stimulus.notes)
    assert "component 82" in notes[last_full.x]
    assert notes[last_full.x + 32].startswith("MODE: enter")


# The review patterns after the two-flip decodes land in the frames they have
# alone, and end as they do alone under the release 1.1 rule.
def test_bench_review_part_as_alone(bench):
    alone = cases.review()
    alone.second_flip = True
    alone.run(record=True)
    review_part = tuple(note for _, note in alone.stimulus.notes if note.startswith(("phase", "A[", "component",
                                                                                     "position", "the square",
                                                                                     "four errors", "never")))
    merged = bench_windows(bench, review_part)
    single = bench_windows(alone, review_part)
    assert len(merged) == len(single) == 13
    for note, (window, wrong, _) in single.items():
        other, other_wrong, _ = merged[note]
        assert (other.frame % 24, other.lowpower, other_wrong) == (window.frame % 24, window.lowpower, wrong), note
