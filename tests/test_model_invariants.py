"""The model's own invariant checks fire when the schedule or the lane rules are broken."""

import numpy as np
import pytest

from model import code, fec, harness, schedule, tile
from model.fec import ModelError


def busy_windows(count=8, ber=0.004, seed=21):
    generator = np.random.default_rng(seed)
    return [(generator.random((code.SIZE, code.SIZE)) < ber).astype(np.uint8) for _ in range(count)]


def shifted_delta_table(extra, reserved=schedule.RESERVED_OFFSETS):
    table = []
    for g in range(schedule.CYCLES):
        per_tile = [[0] * 32 for _ in range(8)]
        for offset in range(1 + extra, 9 + extra):
            send = (g + offset) % schedule.CYCLES
            if (send + 2) % schedule.FRAME in reserved:
                continue
            for bank in range(32):
                owner = schedule.delta_tile(bank, send)
                if per_tile[owner][bank] == 0:
                    per_tile[owner][bank] = offset
        table.append(per_tile)
    return table


def test_unbroken_model_passes_its_checks():
    results = harness.decode_windows(busy_windows())
    assert sum(result.corrections for result in results) > 0


def test_no_hold_back_flips_a_bit_twice(monkeypatch):
    monkeypatch.setattr(tile, "LOWER", [0] * code.COMPONENTS)
    monkeypatch.setattr(tile, "HIGHER", [0] * code.COMPONENTS)
    bits = np.zeros((code.SIZE, code.SIZE), dtype=np.uint8)
    bits[0, 4] = bits[4, 0] = 1
    with pytest.raises(ModelError, match="flipped twice"):
        harness.decode_windows([bits])


def test_send_slots_on_fold_writes_are_caught(monkeypatch):
    monkeypatch.setattr(tile, "DELTA_SEND", shifted_delta_table(0, reserved=()))
    with pytest.raises(ModelError, match="RMW write to bank .* at frame offset"):
        harness.decode_windows(busy_windows())


def test_late_deltas_are_caught(monkeypatch):
    monkeypatch.setattr(tile, "DELTA_SEND", shifted_delta_table(4))
    with pytest.raises(ModelError, match="edges after E0"):
        harness.decode_windows(busy_windows())


def test_late_flips_are_caught(monkeypatch):
    late = [[[offset + 36 for offset in row] for row in per_tile] for per_tile in schedule.FLIP_SEND]
    monkeypatch.setattr(tile, "FLIP_SEND", late)
    # the entry check at X + 188 would see the missing flips first
    monkeypatch.setattr(fec.PichinchaFec, "check_entries", lambda self, window: None)
    # a late flip meets its word after readout, or after the ring has reused it
    with pytest.raises(ModelError, match="read out|reaches a ring word of"):
        harness.decode_windows(busy_windows())


def test_late_readout_overwrites_the_ring(monkeypatch):
    monkeypatch.setattr(fec, "READOUT", 200)
    with pytest.raises(ModelError, match="overwritten before readout"):
        harness.decode_windows(busy_windows(count=8, ber=0.0))


def test_missing_fold_write_is_caught(monkeypatch):
    monkeypatch.setattr(fec, "FOLD_WRITE_HIGH", 200)
    with pytest.raises(ModelError, match="before its own fold write"):
        harness.decode_windows(busy_windows(count=2, ber=0.0))


def test_rmw_without_forwarding_corrupts_entries(monkeypatch):
    model = fec.PichinchaFec()
    harness.decode_windows(busy_windows(count=12, ber=0.006), model=model)
    assert model.forwarded > 0

    def stale(self, bank, pending_write):
        return self.banks[bank][pending_write[0].address]

    monkeypatch.setattr(fec.PichinchaFec, "forward", stale)
    with pytest.raises(ModelError, match="the codeword gives"):
        harness.decode_windows(busy_windows(count=12, ber=0.006))


def test_sends_outside_the_crossbar_slot_are_caught(monkeypatch):
    late = [[[offset + 1 for offset in row] for row in per_tile] for per_tile in schedule.FLIP_SEND]
    monkeypatch.setattr(tile, "FLIP_SEND", late)
    with pytest.raises(ModelError, match="sends a flip outside its slot"):
        harness.decode_windows(busy_windows())


def test_flips_into_a_later_window_are_caught(monkeypatch):
    # 192 edges later the crossbar slot repeats and the ring word holds another window
    late = [[[offset + 192 for offset in row] for row in per_tile] for per_tile in schedule.FLIP_SEND]
    monkeypatch.setattr(tile, "FLIP_SEND", late)
    monkeypatch.setattr(fec.PichinchaFec, "check_entries", lambda self, window: None)
    with pytest.raises(ModelError, match="reaches a ring word of"):
        harness.decode_windows(busy_windows(count=12))


def test_deltas_into_a_stale_entry_are_caught(monkeypatch):
    monkeypatch.setattr(fec, "FOLD_WRITE_HIGH", 200)
    with pytest.raises(ModelError, match="of another window"):
        harness.decode_windows(busy_windows(count=2))
