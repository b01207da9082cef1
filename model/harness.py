"""Windows through the port-level model, for tests and the threshold run."""

from dataclasses import dataclass, field

import numpy as np

from . import code, vectors
from .fec import PichinchaFec

# Regulator settings: on at once for full mode, never on for low-power mode
SETTLE_CYCLES = 128


@dataclass
class WindowResult:
    received: np.ndarray
    decoded: np.ndarray
    failed: bool
    lowpower: bool
    commits: int
    corrections: int
    withdrawals: int
    skipped: int
    anchors: int
    flipped: set = field(default_factory=set)
    decisions: list = field(default_factory=list)


def decode_windows(received, lowpower=False, gap_frames=0, trace=None, check=True, model=None,
                   record=False, second_flip=False):
    """Decode a list of received 128 x 128 windows, one per frame (or gap_frames apart)."""
    stimulus = vectors.Stimulus()
    stimulus.reset(4)
    stimulus.idle(SETTLE_CYCLES)
    for index, bits in enumerate(received):
        if index and gap_frames:
            stimulus.empty_frame(gap_frames)
        stimulus.window(code.window_words(bits))
    stimulus.idle(260)

    regulator = vectors.Regulator(delay=4, initial=0 if lowpower else 1)
    if lowpower:
        regulator.force_low(0, len(stimulus))
    if model is None:
        model = PichinchaFec(trace=trace, check=check, record=record, second_flip=second_flip)
    first = len(model.accepted)
    _, _, outputs = vectors.run(stimulus, regulator=regulator, model=model)
    windows = model.accepted[first:]

    words = [result[4] for result in outputs if result and result[0] and not result[2]]
    results = []
    for index, bits in enumerate(received):
        window = windows[index]
        if window.lowpower != lowpower:
            raise RuntimeError(f"{window} ran in the wrong mode")
        decoded = code.words_bits(words[32 * index:32 * index + 32])
        results.append(WindowResult(
            received=bits, decoded=decoded, failed=bool(window.failed), lowpower=window.lowpower,
            commits=window.commits, corrections=window.corrections,
            withdrawals=window.withdrawals, skipped=window.skipped,
            anchors=bin(window.anchors).count("1"), flipped=set(window.flipped),
            decisions=[d for d in model.decisions or () if d.window is window],
        ))
    return results
