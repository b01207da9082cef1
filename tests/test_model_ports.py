"""Port timing of the model: latency, status words, framing, resets and power control."""

import pathlib

import pytest

from model import cases, code, power, vectors
from model.fec import CLEAR, STATUS, PichinchaFec

CASES = pathlib.Path(__file__).resolve().parent / "cases"


def counters(word):
    return [word >> (32 * index) & 0xFFFFFFFF for index in range(8)]


def run(stimulus, regulator=None, record=False):
    model = PichinchaFec(record=record)
    if regulator is None:
        regulator = vectors.Regulator(delay=4, initial=1)
    _, _, outputs = vectors.run(stimulus, regulator, model=model)
    return model, model.accepted, outputs


def settled():
    stimulus = vectors.Stimulus()
    stimulus.reset(4)
    stimulus.idle(100)
    return stimulus


def test_window_leaves_190_edges_after_word_0():
    traffic = vectors.Traffic(1)
    codeword = traffic.codeword()
    words = code.window_words(codeword)
    stimulus = settled()
    x = len(stimulus)
    stimulus.window(words)
    stimulus.idle(240)
    _, windows, outputs = run(stimulus)
    assert [window.x for window in windows] == [x]
    for index in range(32):
        valid, sow, status, _, data = outputs[x + 190 + index]
        assert (valid, sow, status, data) == (1, int(index == 0), 0, words[index])
    assert outputs[x + 189][0] == 0 and outputs[x + 222][0] == 0
    assert sum(1 for line in outputs if line and line[0]) == 32


def test_status_word_timing_and_fields():
    traffic = vectors.Traffic(2)
    stimulus = settled()
    for _ in range(2):
        stimulus.window(code.window_words(traffic.codeword()))
    x = len(stimulus)
    stimulus.config(STATUS)
    stimulus.idle(200)
    _, _, outputs = run(stimulus)
    statuses = [index for index, line in enumerate(outputs) if line and line[2]]
    assert statuses == [x + 190]
    word = outputs[x + 190][4]
    assert counters(word)[:8] == [2, 0, 0, 256, 0, 0, 0, 0]
    assert word >> 256 & 7 == power.STATE_CODE[power.FULL]
    assert word >> 259 & 1 == 0 and word >> 260 == 0


def test_clear_zeroes_counters_after_x_plus_2():
    traffic = vectors.Traffic(3)
    stimulus = settled()
    _, received = traffic.with_random_errors(0.003)
    stimulus.window(code.window_words(received))
    stimulus.empty_frame(1)
    clear = len(stimulus)
    stimulus.config(CLEAR)
    stimulus.empty_frame(2)
    status = len(stimulus)
    stimulus.config(STATUS)
    stimulus.idle(200)
    model, _, outputs = run(stimulus, record=True)
    word = outputs[status + 190][4]
    # a commit at E4 is added at E4 + 2, so those at E4 <= X of the CLEAR are lost
    kept = [d for d in model.decisions if d.outcome in ("commit", "clean") and d.edge >= clear + 1]
    assert counters(word)[0] == 0
    assert counters(word)[3] == len(kept) > 0
    assert counters(word)[2] == sum(1 for d in kept if d.outcome == "commit")


def test_framing_errors_are_counted_once_per_word():
    traffic = vectors.Traffic(4)
    stimulus = settled()
    stimulus.window(code.window_words(traffic.codeword()),
                    flags={4: (0, 0, 0), 8: (1, 1, 1), 9: (0, 1, 0)})
    stimulus.lines.append((1, 1, 1, 1, 0))
    stimulus.idle(5)
    stimulus.lines.append((1, 1, 0, 0, 0))
    stimulus.idle(25)
    x = len(stimulus)
    stimulus.config(STATUS)
    stimulus.idle(200)
    _, windows, outputs = run(stimulus)
    assert len(windows) == 1
    assert counters(outputs[x + 190][4])[6] == 5


def test_idle_decoder_takes_a_word_at_any_edge():
    traffic = vectors.Traffic(5)
    stimulus = settled()
    stimulus.idle(7)
    first = len(stimulus)
    stimulus.window(code.window_words(traffic.codeword()))
    stimulus.idle(3)
    late = len(stimulus)
    stimulus.window(code.window_words(traffic.codeword()))
    stimulus.idle(250)
    _, windows, _ = run(stimulus)
    assert [window.x for window in windows] == [first]
    assert windows[0].g0 == 0
    assert (late - first) % 32 != 0


def test_reset_release_accepts_at_r_plus_2():
    traffic = vectors.Traffic(6)
    words = code.window_words(traffic.codeword())
    stimulus = settled()
    stimulus.window(words[:10])
    stimulus.reset(4)
    release = len(stimulus)
    stimulus.lines.extend([(1, 1, 1, 0, 1)] * 2)
    stimulus.window(words)
    stimulus.idle(250)
    model, windows, outputs = run(stimulus)
    # words at R and R + 1 meet the synchronized reset; the cut window never leaves
    assert [window.x for window in windows] == [release - 14, release + 2]
    starts = [index for index, line in enumerate(outputs) if line and line[1]]
    assert starts == [release + 2 + 190]
    assert windows[1].lowpower


def test_outputs_are_zero_in_reset_and_unknown_before():
    stimulus = vectors.Stimulus()
    stimulus.idle(3)
    stimulus.reset(4)
    stimulus.idle(3)
    _, _, outputs = run(stimulus)
    assert outputs[:3] == [None] * 3
    assert all(line == (0, 0, 0, 1, 0) for line in outputs[3:])


def test_power_sequence_after_reset():
    stimulus = settled()
    stimulus.idle(100)
    model = PichinchaFec(trace=None)
    regulator = vectors.Regulator(delay=4, initial=1)
    states = []
    for line in stimulus.lines:
        model.step(*line[:4], regulator.good(len(states)), line[4])
        regulator.observe(model.power.sw_request)
        states.append(model.power.state)
    changes = [(index, state) for index, state in enumerate(states) if index and state != states[index - 1]]
    names = [state for _, state in changes]
    assert names == [power.RESET_HOLD, power.ARM, power.FULL]
    # rst_n rises at edge 4, the synchronizer runs from edge 6 and passes good in two edges
    assert changes[0][0] == 4 + 2 + 2
    assert changes[1][0] - changes[0][0] == power.RESET_EDGES
    assert model.power.lowpower_active == 0


@pytest.mark.parametrize("name", sorted(cases.RUNS))
def test_vectors_are_current(name):
    folder = CASES / name
    if not folder.exists():
        pytest.fail(f"{folder} missing: run {cases.COMMAND}")
    case = cases.RUNS[name]().run()
    stimulus = vectors.read_lines(folder / "stimulus.txt")
    expected = vectors.read_lines(folder / "expected.txt")
    assert stimulus == [vectors.format_input(line) for line in case.inputs]
    assert expected == [vectors.format_output(line) for line in case.outputs]


def test_new_grid_only_after_224_quiet_edges():
    traffic = vectors.Traffic(7)
    stimulus = settled()
    x = len(stimulus)
    stimulus.window(code.window_words(traffic.codeword()))
    stimulus.idle(200 - 32)
    stimulus.lines.append((1, 1, 1, 0, 0))
    stimulus.idle(19)
    stimulus.lines.append((1, 1, 1, 0, 0))
    stimulus.idle(8)
    regrid = len(stimulus)
    stimulus.window(code.window_words(traffic.codeword()))
    stimulus.idle(250)
    model, windows, outputs = run(stimulus)
    # window starts at X + 200 and X + 220 are off the grid of a busy decoder
    assert (regrid - x) == 229
    assert [(window.x, window.g0) for window in windows] == [(x, 0), (regrid, 0)]
    assert model.counters["framing"] == 2
