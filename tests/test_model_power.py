"""Power sequencer of the model, edge by edge, and the bench runs where VDD_SW stays on."""

import functools

import pytest

from model import cases, code, harness, power
from model.schedule import FRAME

OFF_EDGES = power.OFF_EDGES


class Sequencer:
    """PowerControl with frame starts seen at X + 1, as the top registers them."""

    def __init__(self):
        self.control = power.PowerControl()
        self.edge = -1
        self.states = []
        self.requests = []
        self.faults = []

    def step(self, good=1, lowpower_request=0, busy=0):
        self.edge += 1
        self.control.clock(good, int(self.edge % FRAME == 1), lowpower_request, busy)
        self.states.append(self.control.state)
        self.requests.append(self.control.sw_request)
        self.faults.append(self.control.power_fault)

    def run_to(self, last, **inputs):
        while self.edge < last:
            self.step(**inputs)

    def changes(self, after=0):
        return [(edge, state) for edge, state in enumerate(self.states)
                if edge > after and state != self.states[edge - 1]]

    def in_full_mode(self):
        self.run_to(40)
        assert self.control.state == power.FULL
        assert self.changes() == [(2, power.RESET_HOLD), (18, power.ARM), (33, power.FULL)]


def next_frame_start(edge):
    while edge % FRAME != 1:
        edge += 1
    return edge


def drain_to_off_wait(sequencer):
    """Low power asked for from edge 60 and windows busy up to edge 100, so DRAIN at 65 and W = 101."""
    sequencer.in_full_mode()
    sequencer.run_to(59)
    sequencer.run_to(100, lowpower_request=1, busy=1)
    return 101


# Regulator that leaves VDD_SW on after pwr_sw_req falls

def test_supply_left_on_then_full_mode_again():
    sequencer = Sequencer()
    w = drain_to_off_wait(sequencer)
    sequencer.run_to(w + 99, lowpower_request=1)
    e = w + 100
    sequencer.run_to(e + 60)
    full = next_frame_start(e + 18)
    assert sequencer.changes(40) == [
        (65, power.DRAIN), (w, power.OFF_WAIT), (w + OFF_EDGES, power.OFF),
        (e, power.ON_WAIT), (e + 1, power.RESET_HOLD), (e + 17, power.ARM), (full, power.FULL)]
    assert sequencer.requests[w - 1:w + 1] == [1, 0]
    assert sequencer.requests[e - 1:e + 1] == [0, 1]
    assert sequencer.control.lowpower_active == 0
    assert not any(sequencer.faults)


def test_exit_asked_for_before_the_off_time_ends():
    sequencer = Sequencer()
    w = drain_to_off_wait(sequencer)
    sequencer.run_to(w + 10, lowpower_request=1)
    sequencer.run_to(w + 120)
    assert sequencer.changes(40)[1:4] == [
        (w, power.OFF_WAIT), (w + OFF_EDGES, power.OFF), (w + OFF_EDGES + 1, power.ON_WAIT)]


# Dip of two cycles in FULL, VDD_SW left on

def test_short_dip_in_full_mode_switches_back_on():
    sequencer = Sequencer()
    sequencer.in_full_mode()
    a = 200
    sequencer.run_to(a - 1)
    sequencer.run_to(a + 1, good=0)
    sequencer.run_to(a + 150)
    # the synchronizer output falls after Q = A + 1 and rises after Q' = A + 3
    q, q_back = a + 1, a + 3
    on = q_back + OFF_EDGES + 1
    assert sequencer.changes(40) == [
        (q + 1, power.OFF_WAIT), (q_back + OFF_EDGES, power.OFF), (on, power.ON_WAIT),
        (on + 1, power.RESET_HOLD), (on + 17, power.ARM), (next_frame_start(on + 18), power.FULL)]
    assert [edge for edge, fault in enumerate(sequencer.faults) if fault] == [q + 1]
    assert [edge for edge in range(1, a + 150) if sequencer.requests[edge] != sequencer.requests[edge - 1]] \
        == [q + 1, on]


# The off time from a fall of the supply is as before

def test_supply_falls_after_the_request_and_stays_low():
    sequencer = Sequencer()
    w = drain_to_off_wait(sequencer)
    sequencer.run_to(w + 11, lowpower_request=1)
    sequencer.run_to(w + 200, lowpower_request=1, good=0)
    q = w + 13
    assert sequencer.changes(40) == [(65, power.DRAIN), (w, power.OFF_WAIT), (q + OFF_EDGES, power.OFF)]


def test_unexpected_fall_that_stays_low():
    sequencer = Sequencer()
    sequencer.in_full_mode()
    a = 200
    sequencer.run_to(a - 1)
    sequencer.run_to(a + 150, good=0)
    q = a + 1
    assert sequencer.changes(40) == [
        (q + 1, power.OFF_WAIT), (q + OFF_EDGES, power.OFF), (q + OFF_EDGES + 1, power.ON_WAIT)]
    assert sequencer.requests[-1] == 1


def test_supply_back_during_off_wait():
    sequencer = Sequencer()
    w = drain_to_off_wait(sequencer)
    sequencer.run_to(w + 9, lowpower_request=1)
    sequencer.run_to(w + 29, lowpower_request=1, good=0)
    sequencer.run_to(w + 200, lowpower_request=1)
    q_back = w + 31
    assert sequencer.changes(40)[1:] == [(w, power.OFF_WAIT), (q_back + OFF_EDGES, power.OFF)]


# Bench runs: the parts after the idle gap

RELEASES = pytest.mark.parametrize("second_flip", [False, True], ids=["1.0", "1.1"])
RUNS = pytest.mark.parametrize("name", ["lowpower", "powerfault"])


@functools.cache
def bench(name, second_flip):
    case = cases.RUNS[name]()
    case.second_flip = second_flip
    events = []
    case.run(trace=events.append, record=True)
    case.changes = power_changes(events)
    return case


def power_changes(events):
    changes = []
    edge = None
    for text in events:
        if text.startswith("edge "):
            edge = int(text.split()[1])
        elif text.startswith("  power ") and "->" in text:
            changes.append((edge, text.split()[-1]))
    return changes


def note_cycle(case, start, after=-1):
    [cycle] = [cycle for cycle, text in case.stimulus.notes if text.startswith(start) and cycle > after]
    return cycle


def part_start(case):
    return note_cycle(case, "new grid")


def status_fields(case, after):
    words = [line[4] for index, line in enumerate(case.outputs) if index > after and line and line[2]]
    return [(word >> 256 & 7, word >> 259 & 1, word >> 224 & 0xFFFFFFFF) for word in words]


@RELEASES
def test_lowpower_part_sequence(second_flip):
    run = bench("lowpower", second_flip)
    start = part_start(run)
    mode = note_cycle(run, "MODE: enter low-power mode", start)
    leave = note_cycle(run, "MODE: leave low-power mode", start)
    part = [(edge, state) for edge, state in run.changes if edge > start]
    assert [state for _, state in part] == [power.DRAIN, power.OFF_WAIT, power.OFF, power.ON_WAIT,
                                            power.RESET_HOLD, power.ARM, power.FULL]
    edges = dict((state, edge) for edge, state in part)
    # DRAIN at the next frame start, and the window of that frame is the last full-mode one
    assert edges[power.DRAIN] == mode + FRAME + 1
    assert edges[power.OFF_WAIT] == mode + FRAME + 191
    assert edges[power.OFF] == edges[power.OFF_WAIT] + OFF_EDGES
    assert edges[power.ON_WAIT] == leave + 2
    assert edges[power.RESET_HOLD] == leave + 3
    assert edges[power.ARM] == leave + 19
    assert edges[power.FULL] == leave + FRAME + 1

    # pwr_sw_good stays high while pwr_sw_req is low
    inputs = run.inputs[start:]
    requests = [line[3] for line in run.outputs[start:]]
    assert all(line[4] == 1 for line in inputs)
    low = [index + start for index, request in enumerate(requests) if not request]
    assert low == list(range(edges[power.OFF_WAIT], edges[power.ON_WAIT]))

    assert status_fields(run, start) == [(5, 1, 0), (6, 1, 0), (3, 0, 0), (3, 0, 0)]


@RELEASES
def test_powerfault_part_sequence(second_flip):
    run = bench("powerfault", second_flip)
    start = part_start(run)
    dip = note_cycle(run, "pwr_sw_good low for two cycles")
    part = [(edge, state) for edge, state in run.changes if edge > start]
    on = dip + 3 + OFF_EDGES + 1
    full = next_frame_start(on + 18 - start) + start
    assert part == [(dip + 2, power.OFF_WAIT), (dip + 3 + OFF_EDGES, power.OFF), (on, power.ON_WAIT),
                    (on + 1, power.RESET_HOLD), (on + 17, power.ARM), (full, power.FULL)]

    goods = [line[4] for line in run.inputs[start:]]
    assert [index + start for index, good in enumerate(goods) if not good] == [dip, dip + 1]
    requests = [line[3] for line in run.outputs[start:]]
    assert [index + start for index, request in enumerate(requests) if not request] == list(range(dip + 2, on))

    # five full-mode windows were in flight at the fall, five more than the first fault
    assert status_fields(run, start) == [(5, 1, 10), (3, 0, 10), (3, 0, 10), (3, 0, 10)]


@RUNS
@RELEASES
def test_windows_follow_the_mode(name, second_flip):
    run = bench(name, second_flip)
    start = part_start(run)
    full = [edge for edge, state in run.changes if edge > start and state == power.FULL][-1]
    windows = [window for window in run.accepted if window.x >= start]
    assert (windows[0].x, windows[0].g0) == (start, 0)
    lowpower = [window for window in windows if window.lowpower]
    assert lowpower and all(window.x < full for window in lowpower)
    assert all(not window.lowpower for window in windows if window.x > full)
    assert sum(1 for window in windows if window.x > full) >= 10


def chain_windows(case):
    first = note_cycle(case, "full: phase 0 chain")
    return [window for window in case.accepted if first <= window.x < first + 4 * FRAME]


def received_bits(case, window):
    words = [line[5] for line in case.inputs[window.x:window.x + FRAME]]
    return code.words_bits(words)


# Each chain needs all eight iterations. In low-power mode four iterations
# leave errors in some of them.
@RUNS
@RELEASES
def test_chains_need_full_mode(name, second_flip):
    run = bench(name, second_flip)
    windows = chain_windows(run)
    assert [window.frame % 24 for window in windows] == [0, 1, 2, 3]
    decoded = dict((window.x, left) for window, left in run.decoded())
    for window in windows:
        assert not window.lowpower
        assert decoded[window.x] == 0
        turns = [d.turn for d in run.model.decisions
                 if d.window is window and d.outcome == "commit" and d.positions]
        assert max(turns) == 31
    received = [received_bits(run, window) for window in windows]
    sent = [run.sent[window.x] for window in windows]
    results = harness.decode_windows(received, lowpower=True, second_flip=run.second_flip)
    left = [int((result.decoded ^ codeword).sum()) for result, codeword in zip(results, sent)]
    assert any(left), left
