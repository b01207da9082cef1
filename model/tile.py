"""One fec_tile: fold, four decode lanes, pending and flip registers."""

from . import code
from .schedule import DELTA_SEND, FLIP_SEND, ring_location

LANES = 4
# the second flip register of release 1.1 sends one macro period after the first
MACRO_PERIOD = 12
LAST_FLIP_WRITE = 187
# A second flip is sent at most 24 edges after E4 = X + 46 + (F mod 4) + 4 t
# and written two edges later, so by X + 187 in every turn up to 28
LAST_SECOND_TURN = 28
ENTRY_MASK = (1 << 17) - 1


def flip_table():
    """[k][p]: crossing component, its position, bit row, bit column, delta."""
    table = []
    for k in range(code.COMPONENTS):
        row = []
        for p in range(code.POSITIONS):
            crossing, position = code.crossing(k, p)
            r, c = code.position_bit(k, p)
            row.append((crossing, position, r, c, code.DELTA[position]))
        table.append(row)
    return table


FLIP_INFO = flip_table()


def turn_geometry(tile, turn, lowpower):
    """Bank group, h, v and iteration of one tile in one turn."""
    if lowpower:
        iteration, step = divmod(turn, 8)
        group = tile + 4 * (step // 4)
        step = step % 4
    else:
        iteration, step = divmod(turn, 4)
        group = tile
    h = step % 2
    v = step // 2
    return group, h, v, iteration


def same_turn_mask(turn, lowpower):
    """Bit k set for every component scheduled in this turn."""
    if lowpower:
        step = turn % 8
        high = step // 4
        step = step % 4
    else:
        step = turn % 4
        high = None
    h = step % 2
    v = step // 2
    mask = 0
    for k in range(code.COMPONENTS):
        if (k >> 1) & 1 != h or (k >> 6) & 1 != v:
            continue
        if high is not None and (k >> 4) & 1 != high:
            continue
        mask |= 1 << k
    return mask


SAME_TURN = {(turn, lowpower): same_turn_mask(turn, lowpower)
             for turn in range(32) for lowpower in (False, True)}

# components with a lower (even iteration) or higher (odd) number that hold a lane back
LOWER = [(1 << k) - 1 for k in range(code.COMPONENTS)]
HIGHER = [((1 << code.COMPONENTS) - 1) ^ ((1 << (k + 1)) - 1) for k in range(code.COMPONENTS)]


class Decision:
    """One lane outcome at E4, kept when the model records decisions."""

    __slots__ = ("edge", "window", "turn", "tile", "lane", "component", "outcome", "positions", "reason")

    def __init__(self, edge, window, turn, tile, lane, component, outcome, positions, reason):
        self.edge = edge
        self.window = window
        self.turn = turn
        self.tile = tile
        self.lane = lane
        self.component = component
        self.outcome = outcome
        self.positions = positions
        self.reason = reason

    def __repr__(self):
        return (f"Decision(edge={self.edge}, turn={self.turn}, tile={self.tile}, lane={self.lane}, "
                f"k={self.component}, {self.outcome}, {self.positions}, {self.reason!r})")


class Turn:
    """Turn information as the tile registers it at E1."""

    __slots__ = ("window", "index", "e0", "data", "valid")

    def __init__(self, window, index, e0, data, valid):
        self.window = window
        self.index = index
        self.e0 = e0
        self.data = data
        self.valid = valid


# Pending and flip registers also keep E0, the component and the window, which only
# the model's checks and trace use.

class Pending:
    __slots__ = ("address", "deltas", "send", "e0", "component", "window")

    def __init__(self, address, send, e0, component, window):
        self.address = address
        self.deltas = [0, 0]
        self.send = send
        self.e0 = e0
        self.component = component
        self.window = window


class FlipRecord:
    __slots__ = ("address", "bits", "send", "e0", "component", "window")

    def __init__(self, address, send, e0, component, window):
        self.address = address
        self.bits = []
        self.send = send
        self.e0 = e0
        self.component = component
        self.window = window


class Pulses:
    __slots__ = ("turn", "commit", "correct", "withdraw")

    def __init__(self, turn):
        self.turn = turn
        self.commit = 0
        self.correct = 0
        self.withdraw = 0


class Tile:
    def __init__(self, index, decode_table, second_flip=False):
        self.index = index
        self.decode_table = decode_table
        self.second_flip = second_flip
        self.fold = code.Fold(index) if index < 4 else None
        self.reset()

    def reset(self):
        self.stages = [None, None, None]
        self.mirror = 0
        self.pending = [None] * 32
        self.flips = [None] * 24
        self.second = None
        self.pulses = None
        self.fold_input = None
        self.fold_last = False
        if self.fold is not None:
            self.fold.accumulators[:] = 0
            self.fold.shadow[:] = 0

    # Fold

    def clock_fold(self, fold_input):
        if self.fold is None:
            return
        if self.fold_last:
            self.fold.load_shadow()
        current = self.fold_input
        self.fold_last = False
        if current is not None:
            word, bits = current
            self.fold.add(word, bits, restart=word == 0)
            self.fold_last = word == 31
        self.fold_input = fold_input

    # Ports toward the top

    def release_pending(self, edge):
        """Registers whose send edge is this edge: returned and freed."""
        sent = []
        for bank, register in enumerate(self.pending):
            if register is not None and register.send == edge:
                sent.append((bank, register))
                self.pending[bank] = None
        return sent

    def release_flips(self, edge):
        sent = []
        for slot, register in enumerate(self.flips):
            if register is not None and register.send == edge:
                sent.append((slot, register))
                self.flips[slot] = None
        if self.second is not None and self.second[1].send == edge:
            sent.append(self.second)
            self.second = None
        return sent

    # Lanes

    def clock_lanes(self, edge, g, latch, broadcast, trace, decisions):
        """E4 decisions from the E3 stage, then the pipeline moves on."""
        turn = self.stages[2]
        self.pulses = None
        if turn is not None:
            self.decide(turn, edge, g, trace, decisions)
        self.stages[2] = self.stages[1]
        self.stages[1] = self.stages[0]
        self.stages[0] = latch
        self.mirror = broadcast

    def decide(self, turn, edge, g, trace, decisions):
        window = turn.window
        lowpower = window.lowpower
        group, h, v, iteration = turn_geometry(self.index, turn.index, lowpower)
        same_turn = SAME_TURN[(turn.index, lowpower)]
        mirror = self.mirror
        slot = window.slot
        pulses = Pulses(turn)
        taken_banks = set()
        taken_flips = set()
        delta_send = DELTA_SEND[g][self.index]
        flip_send = FLIP_SEND[g][self.index]

        def note(lane, k, outcome, positions=(), reason=""):
            if decisions is not None:
                decisions.append(Decision(edge, window, turn.index, self.index, lane, k,
                                          outcome, tuple(positions), reason))
            if trace is not None:
                text = f"  E4 turn {turn.index} tile {self.index} lane {lane} k {k} {outcome}"
                if positions:
                    text += f" {tuple(positions)}"
                if reason:
                    text += f": {reason}"
                trace(text)

        second_claimed = False
        for lane in range(LANES):
            half, entry_index = divmod(lane, 2)
            if not turn.valid[half]:
                continue
            k = 4 * group + 2 * h + half + 64 * v + 32 * entry_index
            entry = turn.data[half] >> (23 * entry_index) & ENTRY_MASK
            outcome, positions = self.decode_table[entry]

            if mirror >> k & 1:
                continue

            # Release 1.1: the first lane of the turn that is not an anchor and whose
            # decode needs two words of one macro claims the second register,
            # whatever becomes of it
            claimed_before = False
            if self.second_flip and outcome not in (code.CLEAN, code.UNCORRECTABLE):
                words = {}
                for p in positions:
                    r, c = FLIP_INFO[k][p][2:4]
                    codeword_set, address = ring_location(window.g0 + r // 4)
                    words.setdefault(8 * codeword_set + 2 * (r % 4) + c // 64, set()).add(address)
                if any(len(addresses) > 1 for addresses in words.values()):
                    claimed_before = second_claimed
                    second_claimed = True

            if outcome == code.CLEAN:
                pulses.commit |= 1 << lane
                if trace is not None or decisions is not None:
                    note(lane, k, "clean")
                continue
            if outcome == code.UNCORRECTABLE:
                if trace is not None or decisions is not None:
                    note(lane, k, "uncorrectable", reason=f"entry {entry:05x}")
                continue

            flips = [FLIP_INFO[k][p] for p in positions]
            crossing = 0
            for info in flips:
                crossing |= 1 << info[0]
            if crossing & mirror:
                if trace is not None or decisions is not None:
                    note(lane, k, "veto", positions)
                continue
            priority = LOWER[k] if (iteration >> 1) % 2 == 0 else HIGHER[k]
            if crossing & same_turn & priority:
                if trace is not None or decisions is not None:
                    note(lane, k, "hold-back", positions)
                continue

            # admission
            reason = None
            updates = {}
            for crossing_k, _, _, _, delta_value in flips:
                bank = crossing_k % 32
                address = 2 * slot + (crossing_k >> 6)
                entry_slot = crossing_k >> 5 & 1
                if bank in updates:
                    if updates[bank][0] != address:
                        reason = f"two words of bank {bank}"
                        break
                    updates[bank][1][entry_slot] ^= delta_value
                else:
                    deltas = [0, 0]
                    deltas[entry_slot] = delta_value
                    updates[bank] = (address, deltas)
            if reason is None:
                for bank in updates:
                    if self.pending[bank] is not None or bank in taken_banks:
                        reason = f"pending register of bank {bank} busy"
                        break
                    if delta_send[bank] == 0:
                        reason = f"no send edge for bank {bank}"
                        break
            flip_updates = {}
            second_update = None
            if reason is None:
                for _, _, r, c, _ in flips:
                    stream = window.g0 + r // 4
                    codeword_set, address = ring_location(stream)
                    macro = 2 * (r % 4) + c // 64
                    key = 8 * codeword_set + macro
                    if key in flip_updates:
                        if flip_updates[key][0] != address:
                            if not self.second_flip:
                                reason = f"two words of macro {codeword_set}.{macro}"
                                break
                            second_update = (key, address, [c % 64])
                            continue
                        flip_updates[key][1].append(c % 64)
                    else:
                        flip_updates[key] = (address, [c % 64])
            if reason is None:
                for key in flip_updates:
                    if self.flips[key] is not None or key in taken_flips:
                        reason = f"flip register {key // 8}.{key % 8} busy"
                        break
                    # a held second flip owns the macro's next slot
                    if self.second is not None and self.second[0] == key:
                        reason = f"flip register {key // 8}.{key % 8} busy with a second flip"
                        break
            if reason is None and second_update is not None:
                key = second_update[0]
                second_send = edge + flip_send[key] + MACRO_PERIOD
                if self.second is not None:
                    reason = "second flip register busy"
                elif claimed_before:
                    reason = "second flip register claimed by an earlier lane"
                elif turn.index > LAST_SECOND_TURN:
                    # written by X + 187 only if admitted in turns 0 to 28
                    reason = f"second flip for macro {key // 8}.{key % 8} in turn {turn.index}, too late"

            if reason is not None:
                pulses.withdraw |= 1 << lane
                if trace is not None or decisions is not None:
                    note(lane, k, "withdrawn", positions, reason)
                continue

            # commit with flips
            pulses.commit |= 1 << lane
            pulses.correct |= 1 << lane
            for bank, (address, deltas) in updates.items():
                register = Pending(address, edge + delta_send[bank], turn.e0, k, window)
                register.deltas = deltas
                self.pending[bank] = register
                taken_banks.add(bank)
            for key, (address, bits) in flip_updates.items():
                register = FlipRecord(address, edge + flip_send[key], turn.e0, k, window)
                register.bits = bits
                self.flips[key] = register
                taken_flips.add(key)
            if second_update is not None:
                key, address, bits = second_update
                register = FlipRecord(address, edge + flip_send[key] + MACRO_PERIOD, turn.e0, k, window)
                register.bits = bits
                self.second = (key, register)
            if trace is not None or decisions is not None:
                sends = " ".join(f"bank {bank} at {edge + delta_send[bank]}" for bank in updates)
                flip_text = " ".join(f"macro {key // 8}.{key % 8} at {edge + flip_send[key]}"
                                     for key in flip_updates)
                if second_update is not None:
                    key = second_update[0]
                    flip_text += f" second {key // 8}.{key % 8} at {self.second[1].send}"
                note(lane, k, "commit", positions, f"deltas {sends}, flips {flip_text}")

        if pulses.commit or pulses.withdraw:
            self.pulses = pulses
