"""Every single-bit error is corrected, in full mode and in low-power mode."""

from concurrent.futures import ProcessPoolExecutor

import numpy as np
import pytest

from model import code, harness

CHUNK = 512


def decode_single_errors(job):
    lowpower, first, last = job
    windows = []
    for index in range(first, last):
        bits = np.zeros((code.SIZE, code.SIZE), dtype=np.uint8)
        bits[divmod(index, code.SIZE)] = 1
        windows.append(bits)
    failures = []
    for index, result in zip(range(first, last), harness.decode_windows(windows, lowpower=lowpower)):
        # The failed-window flag is an upper bound (a last-turn correction leaves its
        # crossing component without an anchor), so the data decides here.
        if result.decoded.any() or result.corrections != 1:
            failures.append((divmod(index, code.SIZE), result.failed, int(result.decoded.sum())))
    return failures


def single_error_failures(lowpower):
    jobs = [(lowpower, first, min(first + CHUNK, code.WINDOW_BITS))
            for first in range(0, code.WINDOW_BITS, CHUNK)]
    with ProcessPoolExecutor(max_workers=4) as pool:
        return [failure for part in pool.map(decode_single_errors, jobs) for failure in part]


def test_every_single_error_is_corrected_in_full_mode():
    assert single_error_failures(False) == []


def test_every_single_error_is_corrected_in_lowpower_mode():
    assert single_error_failures(True) == []


def test_lowpower_pair_gets_two_consecutive_tries():
    # Components 16 and 17 share A[16][17] and decode in the same low-power turn. The
    # priority changes every second iteration, so 16 tries in iterations 0 and 1, one
    # frame apart. Its first try meets the reserved send slot of bank 17, and the slot
    # has moved by one edge at the second.
    windows = [np.zeros((code.SIZE, code.SIZE), dtype=np.uint8) for _ in range(18)]
    windows[17][16, 17] = 1
    result = harness.decode_windows(windows, lowpower=True, record=True)[17]
    tries = [d for d in result.decisions if d.component == 16 and d.outcome != "clean"]
    assert [(d.turn, d.outcome) for d in tries] == [(4, "withdrawn"), (12, "commit")]
    assert tries[0].reason == "no send edge for bank 17"
    assert not result.failed
    assert not result.decoded.any()
