"""Testbench vectors: python3 -m model.cases --out tests/cases [RUN ...]"""

import argparse
import itertools
import pathlib
import sys

import numpy as np

from . import code, harness, vectors
from .fec import CLEAR, MODE, STATUS, PichinchaFec
from .schedule import FRAME

COMMAND = "python3 -m model.cases --out tests/cases"
# Release 1.1: every run again under its admission rule, with the two-flip
# decodes in the review run
COMMAND_RELEASE11 = "python3 -m model.cases --release 1.1 --out tests/cases/release11"

# Regulator stand-in of every run: pwr_sw_good follows pwr_sw_req after this many cycles
SUPPLY_DELAY = 12
# Edges from the first reset to the first window, enough to reach full mode
SETTLE = 160

# Input BER at which 10% of full-mode windows fail (doc/model.rst, threshold run)
THRESHOLD_BER = 0.0028

# Components decoded in step 3 of a full-mode iteration (bits 1 and 6 set)
STEP3 = [k for k in range(128) if k & 0b1000010 == 0b1000010]

# Two errors in the low half of rows 16 and 48. Tile 4 corrects both rows in
# turn 0, and each row's two bit indices share one flip register. Over three
# frames each row lands in every codeword set, and most of the registers wait
# for their send slot rather than going straight to the port.
SHARED_WORD_ERRORS = [(16, 2), (16, 7), (48, 10), (48, 15)]

# Components 24 and 88 (tile 6, lane 0) decode a double error whose second root
# is position 128 + k, the diagonal bit of component k - 1.
DIAGONAL_PAIR_ERRORS = [(23, 23), (24, 6), (87, 87), (88, 67)]

# Release 1.1 patterns: a crossed pair in one codeword macro, a word-organisation
# triangle, five crossed pairs whose owners take turns on the second flip registers of
# tiles 0 and 3, and rings of components (chain_errors) whose last decode needs two
# words of one macro. The last turn that may take a second flip is 28, and the
# turn-28 rings were picked so that their second flip is written at exactly X + 187 in
# the frame they land on. The turn-31 rings are withdrawn there.
CROSSED_PAIR = [(0, 12), (12, 0)]
THIRD_WORD = CROSSED_PAIR + [(72, 3)]
WORD_TRIANGLE = [(0, 60), (48, 0), (60, 48)]
FIVE_PAIRS = [bit for a, b in [(0, 12), (32, 44), (1, 13), (33, 45), (2, 14)]
              for bit in ((a, b), (b, a))]
BOUND_CHAIN_FULL = [53, 9, 1, 56, 8, 24]
BOUND_CHAIN_LOWPOWER = [24, 28, 57, 52, 16, 49]
LATE_CHAIN_FULL = [127, 114, 111, 82, 70, 87, 91, 103, 79, 119]
LATE_CHAIN_LOWPOWER = [111, 118, 107, 106, 94, 127, 119, 75]


class Case:
    def __init__(self, name, seed, summary, second_flip=False):
        self.name = name
        self.seed = seed
        self.summary = summary
        self.second_flip = second_flip
        self.stimulus = vectors.Stimulus()
        self.regulator = vectors.Regulator(delay=SUPPLY_DELAY, initial=0)
        self.traffic = vectors.Traffic(seed)
        self.sent = {}
        self.model = None
        self.inputs = []
        self.outputs = []

    def start(self, settle=SETTLE):
        self.stimulus.note("reset from the first edge")
        self.stimulus.reset(4)
        self.stimulus.idle(settle)

    def window(self, received, note=None, flags=None, codeword=None):
        if note:
            self.stimulus.note(note)
        self.sent[len(self.stimulus)] = codeword
        self.stimulus.window(code.window_words(received), flags)

    def random_window(self, ber, note=None, flags=None):
        codeword, received = self.traffic.with_random_errors(ber)
        self.window(received, note, flags, codeword)

    def error_window(self, positions, note=None, flags=None):
        codeword, received = self.traffic.with_errors(positions)
        self.window(received, note, flags, codeword)

    def config(self, opcode, argument=0, note=None):
        if note:
            self.stimulus.note(note)
        self.stimulus.config(opcode, argument)

    def drain(self):
        self.stimulus.idle(260)

    def run(self, trace=None, record=False):
        self.model = PichinchaFec(trace=trace, record=record, second_flip=self.second_flip)
        self.accepted = self.model.accepted
        _, self.inputs, self.outputs = vectors.run(self.stimulus, self.regulator, model=self.model)
        return self

    def write(self, root):
        command = COMMAND_RELEASE11 if self.second_flip else COMMAND
        vectors.write_case(root / self.name, command, self.inputs, self.outputs, self.stimulus.notes)

    def decoded(self):
        """(window, errors left) for every accepted window that came out."""
        result = []
        for window in self.accepted:
            first = window.x + 190
            lines = self.outputs[first:first + 32]
            if len(lines) < 32 or not all(line and line[0] and not line[2] for line in lines):
                continue
            codeword = self.sent.get(window.x)
            bits = code.words_bits([line[4] for line in lines])
            result.append((window, None if codeword is None else int((bits ^ codeword).sum())))
        return result

    def report(self):
        statuses = sum(1 for result in self.outputs if result and result[2])
        decoded = self.decoded()
        lowpower = sum(1 for window in self.accepted if window.lowpower)
        left = sum(1 for _, count in decoded if count)
        return (f"{self.name:10s} {len(self.inputs):5d} cycles, {len(self.sent):3d} windows sent, "
                f"{len(self.accepted):3d} accepted ({lowpower} low-power), {len(decoded):3d} out, "
                f"{left} with errors left, {statuses} status words: {self.summary}")


# Directed patterns

def row_miscorrection():
    """Four errors in row 0 that component 0 decodes as two others."""
    for columns in itertools.combinations(range(1, 128), 4):
        entry = 0
        for column in columns:
            entry ^= code.DELTA[column]
        if code.decode(entry)[0] == code.CORRECT:
            return [(0, column) for column in columns]
    raise RuntimeError("no miscorrecting row pattern")


def chain_errors(order):
    """A ring of step-3 components, single and double links in turn, peeled from order[0]."""
    errors = []
    last = len(order) - 1
    for index, component in enumerate(order):
        following = order[(index + 1) % len(order)]
        errors.append((component, following))
        if index % 2 == 1 and index != last:
            errors.append((following, component))
    return errors


def last_correction_turn(result):
    return max((d.turn for d in result.decisions if d.outcome == "commit" and d.positions), default=-1)


def last_turn_chains(seed, attempts=400):
    """Four chains that, in four consecutive frames from F = 0, correct in turn 31 and end clean."""
    generator = np.random.default_rng(seed)

    def candidate():
        length = int(generator.integers(7, 10))
        return [int(k) for k in generator.permutation(STEP3)[:length]]

    def pattern(order):
        bits = np.zeros((code.SIZE, code.SIZE), dtype=np.uint8)
        for r, c in chain_errors(order):
            bits[r, c] ^= 1
        return bits

    orders = [candidate() for _ in range(4)]
    for _ in range(attempts):
        results = harness.decode_windows([pattern(order) for order in orders], record=True)
        good = [last_correction_turn(result) == 31 and not result.decoded.any() for result in results]
        if all(good):
            return [chain_errors(order) for order in orders]
        for index, ok in enumerate(good):
            if not ok:
                orders[index] = candidate()
    raise RuntimeError("no chains decoded in the last turn")


# Runs

def clean():
    case = Case("clean", 101, "error-free windows back to back and apart, STATUS and CLEAR")
    case.start()
    case.config(STATUS, note="STATUS as the first frame")
    for _ in range(4):
        case.random_window(0.0)
    case.stimulus.empty_frame(2)
    case.random_window(0.0, "window after two empty frames")
    case.config(STATUS)
    case.config(CLEAR, note="CLEAR, then a window and STATUS")
    case.random_window(0.0)
    case.config(STATUS)
    case.drain()
    return case


def errors_low():
    case = Case("errors_low", 102, "single, double and sparse random errors in full mode")
    case.start()
    case.error_window([(5, 9)], "one error")
    case.error_window([(3, 3)], "one diagonal error")
    case.error_window([(20, 40), (77, 100)], "two errors, four components")
    case.error_window([(0, 32), (32, 0)], "A[0][32] and A[32][0]")
    for ber in (0.0005, 0.001, 0.002, 0.003):
        case.random_window(ber, f"random errors at BER {ber}")
    for _ in range(3):
        case.error_window(SHARED_WORD_ERRORS + DIAGONAL_PAIR_ERRORS,
                          "two flips in one macro word (rows 16 and 48), diagonal bits as the second root")
    case.config(STATUS)
    case.drain()
    return case


def threshold():
    case = Case("threshold", 103, f"windows at the threshold BER {THRESHOLD_BER}")
    case.start()
    for _ in range(6):
        case.random_window(THRESHOLD_BER)
    case.config(STATUS)
    for _ in range(4):
        case.random_window(THRESHOLD_BER)
    case.config(STATUS)
    case.drain()
    return case


def above():
    case = Case("above", 104, "windows from 1.5 to 7 times the threshold BER, most of them fail")
    case.start()
    for factor in (1.5, 2, 3, 4, 5, 7):
        ber = round(THRESHOLD_BER * factor, 5)
        case.random_window(ber, f"random errors at BER {ber}")
    case.config(STATUS)
    case.drain()
    return case


def workload():
    case = Case("workload", 105, f"24 windows back to back at BER {THRESHOLD_BER}, then STATUS")
    case.start()
    case.stimulus.note("sustained workload")
    for _ in range(24):
        case.random_window(THRESHOLD_BER)
    case.config(STATUS)
    case.drain()
    return case


def lowpower():
    case = Case("lowpower", 106, "MODE entry and exit in mid-traffic, an exit soon after an entry, "
                "and low-power mode with VDD_SW left on")
    ber = THRESHOLD_BER / 2
    case.start()
    for _ in range(3):
        case.random_window(ber)
    case.config(MODE, 1, "MODE: enter low-power mode")
    for _ in range(12):
        case.random_window(ber)
    case.config(STATUS, note="STATUS in low-power mode")
    for _ in range(4):
        case.random_window(ber)
    case.config(MODE, 0, "MODE: leave low-power mode")
    for _ in range(8):
        case.random_window(ber)
    case.config(STATUS, note="STATUS back in full mode")
    case.random_window(ber)
    case.config(MODE, 1, "MODE: enter again")
    case.random_window(ber)
    case.config(MODE, 0, "MODE: leave while the switched tiles drain")
    for _ in range(16):
        case.random_window(ber)
    case.config(STATUS)
    case.drain()
    supply_left_on(case)
    return case


def powerfault():
    case = Case("powerfault", 107, "pwr_sw_good falls in full mode with windows in flight and recovers, "
                "later it dips for two cycles and VDD_SW stays on")
    ber = THRESHOLD_BER / 2
    case.start()
    for _ in range(6):
        case.random_window(ber)
    fault = len(case.stimulus) - 60
    case.regulator.force_low(fault, fault + 399)
    case.stimulus.notes.append((fault, "pwr_sw_good forced low for 400 cycles"))
    for _ in range(6):
        case.random_window(ber)
    case.config(STATUS, note="STATUS after the fault")
    for _ in range(10):
        case.random_window(ber)
    case.config(STATUS)
    case.drain()
    short_dip(case)
    return case


# Parts of the lowpower and powerfault runs with a regulator that leaves VDD_SW
# on. Each part starts a new grid after the idle gap, and its last-turn chains
# land on frames 24 to 27, which have the schedule of frames 0 to 3 that the
# chains were found for. The clean windows ahead of them make no RMW that could
# skip a chain's read. A STATUS word shows the state 189 edges after it is
# taken, which is why the first one of each part comes well before OFF_WAIT ends.
CHAIN_FRAME = 24


def to_frame(case, start, frame):
    gap = start + FRAME * frame - len(case.stimulus)
    if gap < 0 or gap % FRAME:
        raise RuntimeError(f"frame {frame} of the part is already taken")
    case.stimulus.empty_frame(gap // FRAME)


def full_mode_ending(case, start):
    ber = THRESHOLD_BER / 2
    to_frame(case, start, CHAIN_FRAME - 4)
    case.stimulus.note("full: four error-free windows")
    for _ in range(4):
        case.random_window(0.0)
    for phase, errors in enumerate(last_turn_chains(case.seed)):
        case.error_window(errors, f"full: phase {phase} chain, last correction in turn 31")
    case.config(STATUS, note="STATUS in full mode")
    for _ in range(2):
        case.random_window(ber)
    case.config(STATUS)
    case.drain()


def supply_left_on(case):
    ber = THRESHOLD_BER / 2
    start = len(case.stimulus)
    case.stimulus.note("new grid, and the regulator holds pwr_sw_good high to the end")
    for _ in range(2):
        case.random_window(ber)
    case.config(MODE, 1, "MODE: enter low-power mode, VDD_SW stays on after pwr_sw_req falls")
    case.random_window(ber)
    case.config(STATUS, note="STATUS in OFF_WAIT")
    for _ in range(3):
        case.random_window(ber)
    case.config(STATUS, note="STATUS in OFF")
    for _ in range(8):
        case.random_window(ber)
    case.config(MODE, 0, "MODE: leave low-power mode")
    case.random_window(ber, "low-power: the last window before full mode")
    case.random_window(ber, "full: first window")
    full_mode_ending(case, start)
    case.regulator.hold_high(start, len(case.stimulus) - 1)


def short_dip(case):
    ber = THRESHOLD_BER / 2
    start = len(case.stimulus)
    case.random_window(ber, "new grid")
    case.config(STATUS, note="STATUS in OFF_WAIT")
    for _ in range(3):
        case.random_window(ber)
    dip = len(case.stimulus) + 10
    case.regulator.force_low(dip, dip + 1)
    case.random_window(ber)
    case.stimulus.notes.append((dip, "pwr_sw_good low for two cycles, then held high to the end"))
    for _ in range(3):
        case.random_window(ber)
    case.config(STATUS, note="STATUS in full mode")
    for _ in range(9):
        case.random_window(ber)
    full_mode_ending(case, start)
    case.regulator.hold_high(dip + 2, len(case.stimulus) - 1)


def resets():
    case = Case("resets", 108, "rst_n pulses of 4 cycles in input, decode and output, words at R + 2")
    ber = THRESHOLD_BER / 2
    stimulus = case.stimulus
    case.start()

    def pulse(note):
        stimulus.note(note)
        # words offered while rst_n is low and in the two edges after must be ignored
        stimulus.lines.extend([(0, 1, 1, 0, 0x5A5A)] * 4)
        stimulus.lines.extend([(1, 1, 1, 0, 0xA5A5)] * 2)
        stimulus.note("first edge that can accept a word (R + 2)")

    for _ in range(3):
        case.random_window(ber)
    codeword, received = case.traffic.with_random_errors(ber)
    words = code.window_words(received)
    stimulus.note("window cut by a reset at word 12")
    stimulus.lines.extend((1, 1, int(index == 0), 0, word) for index, word in enumerate(words[:12]))
    pulse("reset during input")
    for _ in range(4):
        case.random_window(ber)
    stimulus.idle(60)
    pulse("reset during decoding")
    case.config(STATUS, note="STATUS at R + 2")
    for _ in range(5):
        case.random_window(ber)
    stimulus.idle(170)
    pulse("reset during output")
    for _ in range(3):
        case.random_window(ber)
    case.config(STATUS)
    case.drain()
    return case


def framing():
    case = Case("framing", 109, "every framing error kind, with windows and config words around them")
    stimulus = case.stimulus
    case.start()

    def frame(words, note=None):
        if note:
            stimulus.note(note)
        for offset in range(32):
            valid, sow, cfg, data = words.get(offset, (0, 0, 0, 0))
            stimulus.lines.append((1, valid, sow, cfg, data))

    stimulus.note("idle: a word with no flag and one with both flags")
    stimulus.lines.append((1, 1, 0, 0, 0x11))
    stimulus.idle(3)
    stimulus.lines.append((1, 1, 1, 1, 0x22))
    stimulus.idle(3)
    case.random_window(0.001, "first window sets the grid")
    case.random_window(0.001, "words 3, 7 and 11 not valid, 5 and 9 with in_sow, 6 and 10 with in_cfg, "
                       "20 with both", flags={3: (0, 0, 0), 7: (0, 1, 1), 11: (0, 0, 0), 5: (1, 1, 0),
                                              9: (1, 1, 0), 6: (1, 0, 1), 10: (1, 0, 1), 20: (1, 1, 1)})
    frame({0: (1, 1, 1, 0x33), 1: (1, 0, 0, 0x44), 6: (1, 1, 0, 0x55), 11: (1, 0, 1, STATUS)},
          "frame start with both flags, then a plain word, a window start and a config word off the grid")
    frame({0: (1, 0, 0, 0x66)}, "frame start with no flag")
    frame({0: (1, 0, 1, 0x7F), 1: (1, 0, 0, 0x77), 31: (1, 1, 0, 0x88)},
          "config word with an unknown opcode, then valid words in its frame")
    case.random_window(0.001)
    case.config(STATUS)
    stimulus.note("window one edge late: every word is a framing error")
    stimulus.idle(1)
    _, received = case.traffic.with_random_errors(0.001)
    stimulus.window(code.window_words(received))
    stimulus.idle(31)
    case.random_window(0.001)
    case.config(STATUS)
    case.drain()
    return case


def review():
    case = Case("review", 110, "design review patterns: last-turn corrections in all four phases, "
                "position 255, the square, two words of one bank, commit then read, known limitations")
    case.start()
    review_windows(case)
    case.config(STATUS)
    case.drain()
    return case


def review_windows(case):
    for phase, errors in enumerate(last_turn_chains(case.seed)):
        case.error_window(errors, f"phase {phase}: a chain of step-3 components, last correction in turn 31")
    case.stimulus.empty_frame(2)
    case.error_window([(127, 5)], "A[127][5] alone: position 255 of component 5")
    case.error_window([(127, 5), (5, 20)], "position 255 and one BCH error of component 5")
    case.error_window([(127, 5), (127, 50), (127, 90)], "A[127][5], A[127][50], A[127][90]")
    case.error_window([(10, 3), (10, 35), (42, 3), (42, 35)], "the square A[10][3], A[10][35], A[42][3], A[42][35]")
    case.error_window([(0, 2), (0, 66)], "component 0 needs two words of bank 2, withdrawn, then clean")
    case.error_window([(0, 2)], "component 0 commits, component 2 reads the stale entry in the next turn")
    case.error_window([(0, 32), (32, 0)], "A[0][32] and A[32][0]")
    case.error_window(row_miscorrection(), "four errors in row 0 that component 0 miscorrects (known limitation)")
    case.error_window([(0, 1), (0, 65), (64, 1), (64, 65)], "never admitted (known limitation)")


def stuck():
    case = Case("stuck", 111, "input bits 5, 133, 261 and 389 stuck at 1, then 5% BER on bits 0 to 63")
    case.start()
    stuck_mask = np.zeros((code.SIZE, code.SIZE), dtype=np.uint8)
    stuck_mask[:, 5] = 1
    case.stimulus.note("bits 5, 133, 261 and 389 stuck at 1: every row sends its delta to bank 5")
    for _ in range(8):
        codeword = case.traffic.codeword()
        case.window(codeword | stuck_mask, codeword=codeword)
    case.random_window(0.001, "stuck bits released")
    case.random_window(0.001)
    case.config(STATUS)
    burst_rows = np.arange(code.SIZE) % 4 == 0
    case.stimulus.note("5% BER on bits 0 to 63 of every word: all flips to macro 0 of each set")
    for _ in range(6):
        codeword = case.traffic.codeword()
        errors = case.traffic.generator.random((code.SIZE, code.SIZE)) < 0.05
        errors[~burst_rows, :] = False
        errors[:, 64:] = False
        case.window(codeword ^ errors.astype(np.uint8), codeword=codeword)
    case.random_window(0.001)
    case.config(STATUS)
    case.drain()
    return case


# The bench allows twelve runs, so release 1.1 puts its two-flip decodes ahead
# of the review patterns in one run. The idle gap between the parts lets every
# window out, and the review patterns then start a new grid, in the frames that
# they have alone.
def review_release11():
    case = Case("review", 110, "release 1.1 two-flip decodes in both modes (crossed pair, triangle, a flip "
                "held back by a second, turns 28 and 31 before a mode change, five pairs), then the design "
                "review patterns of release 1.0", second_flip=True)
    case.start()
    two_flip_windows(case)
    case.config(STATUS)
    case.stimulus.note("idle: every window out, then a new grid")
    case.drain()
    review_windows(case)
    case.config(STATUS)
    case.drain()
    return case


def two_flip_windows(case):
    case.error_window(THIRD_WORD, "full: crossed pair, then A[72][3] for macro 0.0 while the second "
                      "register holds it")
    case.error_window(CROSSED_PAIR, "full: A[0][12] and A[12][0], two words of one macro")
    case.error_window(WORD_TRIANGLE, "full: a triangle whose owners each need two words of one macro")
    case.error_window(chain_errors(BOUND_CHAIN_FULL), "full: component 56 (tile 6) commits two words of "
                      "one macro in turn 28, second flip written at X + 187")
    case.error_window(FIVE_PAIRS, "full: five crossed pairs of tiles 0 and 3 in one window")
    case.error_window(chain_errors(LATE_CHAIN_FULL), "full: component 82 (tile 4) needs two words of one "
                      "macro in turn 31 and is withdrawn, errors stay")
    case.config(MODE, 1, "MODE: enter low-power mode right after that window")
    case.stimulus.empty_frame(1)
    case.error_window(WORD_TRIANGLE, "low-power: the same triangle")
    case.error_window(THIRD_WORD, "low-power: crossed pair, then A[72][3] for macro 0.0 while the second "
                      "register holds it")
    case.error_window(CROSSED_PAIR, "low-power: A[0][12] and A[12][0]")
    case.error_window(chain_errors(BOUND_CHAIN_LOWPOWER), "low-power: component 52 commits two words of "
                      "one macro in turn 28, second flip written at X + 187")
    case.error_window(FIVE_PAIRS, "low-power: the five crossed pairs, not all corrected")
    case.error_window(chain_errors(LATE_CHAIN_LOWPOWER), "low-power: component 94 needs two words of one "
                      "macro in turn 31 and is withdrawn, errors stay")
    case.config(MODE, 0, "MODE: leave low-power mode")


RUNS = {
    "clean": clean,
    "errors_low": errors_low,
    "threshold": threshold,
    "above": above,
    "workload": workload,
    "lowpower": lowpower,
    "powerfault": powerfault,
    "resets": resets,
    "framing": framing,
    "review": review,
    "stuck": stuck,
}


RUNS_RELEASE11 = dict(RUNS, review=review_release11)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the model.")
    parser.add_argument("--out", default="tests/cases", type=pathlib.Path)
    parser.add_argument("--release", choices=["1.0", "1.1"], default="1.0",
                        help="admission rule of the runs; 1.1 adds the two-flip decodes to the review run")
    parser.add_argument("--trace", type=pathlib.Path, help="folder for a per-edge trace of each run")
    parser.add_argument("runs", nargs="*", help="runs to write (all by default)")
    arguments = parser.parse_args(argv)
    runs = RUNS_RELEASE11 if arguments.release == "1.1" else RUNS
    names = arguments.runs or list(runs)
    for name in names:
        case = runs[name]()
        case.second_flip = arguments.release == "1.1"
        if arguments.trace:
            arguments.trace.mkdir(parents=True, exist_ok=True)
            with open(arguments.trace / f"{name}.trace", "w") as handle:
                case.run(trace=lambda text: handle.write(text + "\n"))
        else:
            case.run()
        case.write(arguments.out)
        print(case.report())
    return 0


if __name__ == "__main__":
    sys.exit(main())
