"""Per-tile port traces from the reference model, for the tile testbench.

python3 tests/unit/tile/tile_trace.py CASE_DIR OUT_DIR

The model runs the case's stimulus. For every tile and edge the trace holds the
values at the tile's inputs before the edge and at its outputs after it, in
hexadecimal, one edge a line.
"""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import code, vectors  # noqa: E402
from model.fec import PichinchaFec  # noqa: E402
from model.schedule import flip_macros  # noqa: E402


def read_stimulus(case):
    lines = []
    for line in vectors.read_lines(case / "stimulus.txt"):
        rst_n, valid, sow, cfg, good, data = line.split()
        lines.append((int(rst_n), int(valid), int(sow), int(cfg), int(good), int(data, 16)))
    return lines


class Recorder:
    """Hooks on the model's tiles that note their port values edge by edge."""

    def __init__(self, model):
        self.model = model
        self.rows = {tile.index: [] for tile in model.tiles}
        self.current = {}
        self.shadow_edges = {tile.index: [] for tile in model.tiles}
        for tile in model.tiles:
            self.hook(tile)

    def hook(self, tile):
        recorder = self
        clock_lanes = tile.clock_lanes
        clock_fold = tile.clock_fold

        def lanes(edge, g, latch, broadcast, trace, decisions):
            row = recorder.current.setdefault(tile.index, {})
            row["cycle"] = g
            row["mirror"] = broadcast
            if latch is None:
                row["turn"] = (0, 0, 0, 0, 0, 0, 0, 0)
            else:
                window = latch.window
                row["turn"] = (1, latch.index, window.frame, int(window.lowpower),
                               latch.data[0], latch.data[1], int(latch.valid[0]), int(latch.valid[1]))
            clock_lanes(edge, g, latch, broadcast, trace, decisions)

        def fold(fold_input):
            row = recorder.current.setdefault(tile.index, {})
            if tile.fold_last:
                recorder.shadow_edges[tile.index].append((recorder.model.edge, tile.fold.accumulators.copy()))
            row["fold"] = fold_input
            clock_fold(fold_input)

        tile.clock_lanes = lanes
        tile.clock_fold = fold

    def finish_edge(self, rst):
        edge = self.model.edge
        g = self.model.g
        for tile in self.model.tiles:
            row = self.current.pop(tile.index, {})
            fold_input = row.get("fold")
            if fold_input is None:
                fold = (0, 0, 0)
            else:
                word, bits = fold_input
                value = 0
                for index, bit in enumerate(bits):
                    value |= int(bit) << index
                fold = (1, word, value)
            turn = row.get("turn", (0, 0, 0, 0, 0, 0, 0, 0))
            tile_rst = int(rst or "cycle" not in row)
            pulses = tile.pulses if not tile_rst else None
            commit = pulses.commit if pulses else 0
            correct = pulses.correct if pulses else 0
            withdraw = pulses.withdraw if pulses else 0

            # port registers after this edge hold the updates sent at the next
            delta_valid = 0
            delta_word = 0
            delta_data = 0
            for bank, register in enumerate(tile.pending):
                if register is None or register.send != edge + 1:
                    continue
                port = bank // 8
                delta_valid |= 1 << port
                delta_word |= register.address << (4 * port)
                delta_data |= (register.deltas[0] | register.deltas[1] << 17) << (34 * port)
            flip_valid = 0
            flip_address = 0
            bit_a = 0
            bit_b = 0
            bit_b_valid = 0
            targets = flip_macros(tile.index, (g + 1) % 768)
            for key, register in enumerate(tile.flips):
                if register is None or register.send != edge + 1:
                    continue
                port = targets.index((key // 8, key % 8))
                flip_valid |= 1 << port
                flip_address |= register.address << (6 * port)
                bit_a |= register.bits[0] << (6 * port)
                if len(register.bits) > 1:
                    bit_b |= register.bits[1] << (6 * port)
                    bit_b_valid |= 1 << port
            self.rows[tile.index].append(dict(
                rst=tile_rst, fold=fold, cycle=row.get("cycle", 0), turn=turn,
                mirror=row.get("mirror", 0), lanes=(commit, correct, withdraw),
                delta=(delta_valid, delta_word, delta_data),
                flip=(flip_valid, flip_address, bit_a, bit_b, bit_b_valid), edge=edge))

    def ship(self, tile_index):
        """ship_data after each edge: the shadow, 32 components a cycle."""
        values = {}
        for load_edge, accumulators in self.shadow_edges[tile_index]:
            for quarter in range(4):
                value = 0
                for index in range(32):
                    value |= int(accumulators[32 * quarter + index]) << (17 * index)
                values[load_edge + 1 + quarter] = value
        return values


def main():
    case = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    model = PichinchaFec()
    recorder = Recorder(model)
    regulator_lines = read_stimulus(case)
    started = False
    for rst_n, valid, sow, cfg, good, data in regulator_lines:
        in_reset = rst_n == 0 or model.sync[1] == 0
        model.step(rst_n, valid, sow, cfg, good, data)
        if rst_n == 0:
            started = True
        if not started:
            continue
        recorder.finish_edge(in_reset)

    for tile in model.tiles:
        ship = recorder.ship(tile.index) if tile.index < 4 else {}
        with open(out / f"tile{tile.index}.txt", "w") as handle:
            for row in recorder.rows[tile.index]:
                fold_valid, fold_word, fold_data = row["fold"]
                turn = row["turn"]
                commit, correct, withdraw = row["lanes"]
                delta_valid, delta_word, delta_data = row["delta"]
                flip_valid, flip_address, bit_a, bit_b, bit_b_valid = row["flip"]
                fields = [
                    f"{row['rst']:x}", f"{fold_valid:x}", f"{fold_word:02x}", f"{fold_data:032x}",
                    f"{row['cycle']:03x}", f"{turn[0]:x}", f"{turn[1]:02x}", f"{turn[2]:02x}",
                    f"{turn[3]:x}", f"{turn[4]:012x}", f"{turn[5]:012x}", f"{turn[6]:x}",
                    f"{turn[7]:x}", f"{row['mirror']:032x}",
                    f"{commit:x}", f"{correct:x}", f"{withdraw:x}",
                    f"{delta_valid:x}", f"{delta_word:04x}", f"{delta_data:034x}",
                    f"{flip_valid:x}", f"{flip_address:03x}", f"{bit_a:03x}", f"{bit_b:03x}",
                    f"{bit_b_valid:x}", f"{ship.get(row['edge'], 0):0136x}",
                ]
                handle.write(" ".join(fields) + "\n")


if __name__ == "__main__":
    main()
