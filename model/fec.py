"""Cycle model of pichincha_fec at its ports.

Every call of step() is one rising edge of core_clk. State is kept as the RTL
keeps it (registers, the two stores, the tiles), and each edge reads the values
left by the previous edge before it writes new ones.
"""

from . import code
from .power import PowerControl
from .schedule import (
    COMBINE, CYCLES, ENTRY_CHECK, FAIL_CHECK, FIRST_TURN, FOLD_WRITE_HIGH, FOLD_WRITE_LOW, FRAME,
    FULL_BUSY, IDLE_EDGES, MIRROR_CLEAR, OUTPUT, READOUT, RESERVED_OFFSETS, delta_tile,
    flip_macros, ring_location,
)
from .tile import LAST_FLIP_WRITE, Tile, Turn, turn_geometry

ALL_ANCHORS = (1 << code.COMPONENTS) - 1
ENTRY_MASK = (1 << 17) - 1

MODE = 0x01
STATUS = 0x02
CLEAR = 0x03

COUNTERS = (
    "windows", "failed", "corrections", "commits",
    "withdrawals", "skipped", "framing", "power_fault",
)


class ModelError(Exception):
    """An invariant of the design does not hold."""


class UndefinedBehaviour(Exception):
    """The stimulus does something the specification leaves undefined."""


class Window:
    def __init__(self, x, g, lowpower):
        self.x = x
        self.g0 = g
        self.frame = g // FRAME
        self.slot = self.frame % 8
        self.phase = self.frame % 4
        self.lowpower = lowpower
        self.words = [0] * 32
        self.flipped = set()
        self.failed = None
        self.anchors = 0
        self.withdrawals = 0
        self.skipped = 0
        self.commits = 0
        self.corrections = 0
        self.clamped = False

    def __repr__(self):
        mode = "lowpower" if self.lowpower else "full"
        return f"window(X={self.x} F={self.frame} {mode})"


class ConfigWord:
    def __init__(self, x, data):
        self.x = x
        self.opcode = data & 0xFF
        self.argument = data >> 8 & 1


def bank_word(syndrome0, anchor0, syndrome1, anchor1):
    """Two 23-bit entries: syndrome, anchor flag and five zero bits."""
    return syndrome0 | anchor0 << 17 | (syndrome1 | anchor1 << 17) << 23


class PichinchaFec:
    def __init__(self, trace=None, check=True, record=False, second_flip=False):
        self.trace_sink = trace
        self.check = check
        self.decisions = [] if record else None
        self.accepted = []
        self.forwarded = 0
        self.edge = -1
        self.reset_seen = False
        self.sync = [0, 0]
        self.decode_table = code.decode_table()
        self.ring = [[0] * 64 for _ in range(3)]
        self.banks = [[0] * 32 for _ in range(32)]
        self.bank_owner = [[None] * 32 for _ in range(32)]
        self.tiles = [Tile(t, self.decode_table, second_flip) for t in range(8)]
        self.power = PowerControl()
        self.reset_registers()

    # Reset

    def reset_registers(self):
        self.g = 0
        self.last_accept = None
        self.frame_window = None
        self.input_register = None
        self.lowpower_request = 0
        self.frame_start = 0
        self.full_windows_busy = 0
        self.full_windows = []
        self.windows = []
        self.turns = {}
        self.readouts = {}
        self.status_requests = {}
        self.clears = set()
        self.mode_requests = {}
        self.combines = {}
        self.fold_writes = {}
        self.mirror_clears = {}
        self.fail_checks = {}
        self.entry_checks = {}
        self.bank_latch = [None] * 8
        self.delta_registers = [None] * 32
        self.rmw_registers = [None] * 32
        self.flip_registers = {}
        self.flip_rmw = {}
        self.second_flips = set()
        self.readout_latch = None
        self.output = (0, 0, 0, 0)
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.due = {}
        self.mirror = [0] * 8
        self.broadcast = 0
        self.combine = [None] * 4
        self.power.reset()
        for tile in self.tiles:
            tile.reset()
        # dropped windows are never read out
        self.ring_owner = [[None] * 64 for _ in range(3)]

    # Trace

    def trace(self, text):
        if self.trace_sink is not None:
            self.trace_sink(text)

    def fail(self, text):
        raise ModelError(f"edge {self.edge} (G {self.g}): {text}")

    # Events for the counters

    def count(self, name, due, amount=1):
        self.due.setdefault(due, []).append((name, amount))

    # One edge

    def step(self, rst_n, valid, sow, cfg, good, data):
        self.edge += 1
        if rst_n == 0:
            self.sync = [0, 0]
            in_reset = True
            self.reset_seen = True
        else:
            in_reset = self.sync[1] == 0
            self.sync = [1, self.sync[0]]
        if not self.reset_seen:
            return None
        if in_reset:
            self.reset_registers()
        else:
            self.clock(valid, sow, cfg, good, data)
        return self.outputs()

    def outputs(self):
        valid, sow, status, data = self.output
        return valid, sow, status, self.power.sw_request, data

    def clock(self, valid, sow, cfg, good, data):
        e = self.edge
        tracing = self.trace_sink is not None

        # Cycle counter, idle rule
        idle = self.last_accept is None or e - self.last_accept > IDLE_EDGES
        start = valid and (sow != cfg)
        if idle and start:
            if self.busy(e):
                raise UndefinedBehaviour(
                    f"edge {e}: a new grid while earlier windows are still in flight")
            g = 0
        else:
            g = (self.g + 1) % CYCLES
        self.g = g
        offset = g % FRAME
        if tracing:
            self.trace(f"edge {e} G {g} F {g // FRAME} o {offset}")

        # Tile outputs through the clamps, as left by the previous edge
        clamped = self.power.clamp_enable
        seen_pulses = []
        for tile in self.tiles:
            if tile.pulses is None or (clamped and tile.index >= 4):
                continue
            seen_pulses.append((tile.index, tile.pulses))

        # Output register
        status = self.status_requests.pop(e - OUTPUT, None)
        if self.readout_latch is not None:
            window, word, value = self.readout_latch
            self.output = (1, int(word == 0), 0, value)
        elif status is not None:
            self.output = (1, 0, 1, self.status_word())
        else:
            self.output = (0, 0, 0, 0)
        self.readout_latch = None

        # Input framing
        taken = None
        if idle or offset == 0:
            self.frame_window = None
            if valid and sow and not cfg:
                window = Window(e, g, bool(self.power.lowpower_active))
                self.accept_window(window)
                taken = (window, 0, data)
                self.last_accept = e
            elif valid and cfg and not sow:
                self.accept_config(ConfigWord(e, data))
                self.last_accept = e
            elif valid:
                self.count("framing", e + 2)
                if tracing:
                    self.trace("  framing error at a frame start")
        elif self.frame_window is not None:
            taken = (self.frame_window, offset, data)
            if not valid or sow or cfg:
                self.count("framing", e + 2)
                if tracing:
                    self.trace(f"  framing error on word {offset}")
        elif valid:
            self.count("framing", e + 2)
            if tracing:
                self.trace("  framing error outside a window")

        # Codeword store
        self.clock_ring(e, g)

        # Syndrome store
        latch = self.clock_banks(e, g, offset)

        # Crossbars sample the tile registers whose send edge is now
        for tile in self.tiles:
            visible = not (clamped and tile.index >= 4)
            held = tile.second[1] if tile.second is not None else None
            for bank, register in tile.release_pending(e):
                if not visible:
                    continue
                if self.check and delta_tile(bank, g) != tile.index:
                    self.fail(f"tile {tile.index} sends to bank {bank} outside its slot")
                self.delta_registers[bank] = register
            for key, register in tile.release_flips(e):
                if not visible:
                    continue
                if self.check and (key // 8, key % 8) not in flip_macros(tile.index, g):
                    self.fail(f"tile {tile.index} sends a flip outside its slot")
                if self.check and key in self.flip_registers:
                    self.fail(f"port of tile {tile.index} carries two flips for macro "
                              f"{key // 8}.{key % 8} at one edge")
                if self.check and register is held:
                    self.second_flips.add(register)
                self.flip_registers[key] = register

        # Tiles
        switched_reset = self.power.switched_reset
        fold_input = self.input_register
        for tile in self.tiles:
            if switched_reset and tile.index >= 4:
                tile.reset()
                continue
            if tile.fold is not None:
                if fold_input is None:
                    tile.clock_fold(None)
                else:
                    _, word, value = fold_input
                    bits = code.word_bits(value)[128 * tile.index:128 * tile.index + 128]
                    tile.clock_fold((word, bits))
            tile.clock_lanes(e, g, self.bank_latch[tile.index], self.broadcast,
                             self.trace if tracing else None, self.decisions)
        self.bank_latch = latch

        # Fold combine
        combine = self.combines.pop(e, None)
        if combine is not None:
            window, q = combine
            value = [0] * 32
            for tile in self.tiles[:4]:
                part = tile.fold.shadow
                for index in range(32):
                    value[index] ^= int(part[32 * q + index])
            self.combine[q] = value

        # Anchor mirror: broadcast of the turn at E2, then sets and clears
        turn = self.turns.pop(e - 2, None)
        if turn is not None:
            self.broadcast = self.mirror[turn[0].slot]
        failed_window = self.fail_checks.pop(e, None)
        if failed_window is not None:
            anchors = self.mirror[failed_window.slot]
            failed_window.anchors = anchors
            failed_window.failed = anchors != ALL_ANCHORS
            if failed_window.failed:
                self.count("failed", e + 2)
            if tracing:
                missing = bin(ALL_ANCHORS & ~anchors).count("1")
                self.trace(f"  {failed_window} check: {missing} components not anchors")
        for tile_index, pulses in seen_pulses:
            turn_record = pulses.turn
            window = turn_record.window
            group, h, v, _ = turn_geometry(tile_index, turn_record.index, window.lowpower)
            for lane in range(4):
                bit = 1 << lane
                if pulses.commit & bit:
                    k = 4 * group + 2 * h + (lane >> 1) + 64 * v + 32 * (lane & 1)
                    self.mirror[window.slot] |= 1 << k
                    self.count("commits", e + 1)
                    window.commits += 1
                if pulses.correct & bit:
                    self.count("corrections", e + 1)
                    window.corrections += 1
                if pulses.withdraw & bit:
                    self.count("withdrawals", e + 1)
                    window.withdrawals += 1
        slot = self.mirror_clears.pop(e, None)
        if slot is not None:
            self.mirror[slot] = 0
        checked = self.entry_checks.pop(e, None)
        if checked is not None and self.check and not checked.clamped:
            self.check_entries(checked)
        if clamped:
            for window in self.full_windows:
                window.clamped = True

        # Counters
        if e in self.clears:
            self.clears.discard(e)
            self.counters = dict.fromkeys(COUNTERS, 0)
            self.due.pop(e, None)
        for name, amount in self.due.pop(e, ()):
            self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

        # Power control and its inputs
        previous_state = self.power.state
        self.power.clock(good, self.frame_start, self.lowpower_request, self.full_windows_busy)
        if tracing and self.power.state != previous_state:
            self.trace(f"  power {previous_state} -> {self.power.state}")
        if self.power.power_fault:
            in_flight = sum(1 for window in self.full_windows if window.x <= e < window.x + FULL_BUSY)
            if in_flight:
                self.count("power_fault", e + 2, in_flight)
            if tracing:
                self.trace(f"  power fault with {in_flight} full-mode windows in flight")
        mode = self.mode_requests.pop(e, None)
        if mode is not None:
            self.lowpower_request = mode
        self.frame_start = int(offset == 0)
        self.full_windows = [w for w in self.full_windows if e < w.x + FULL_BUSY]
        self.full_windows_busy = int(bool(self.full_windows))

        self.input_register = taken
        self.windows = [w for w in self.windows if e < w.x + OUTPUT + 31]

    def busy(self, e):
        return any(e <= w.x + OUTPUT + 31 for w in self.windows) or bool(self.status_requests)

    # Acceptance

    def accept_window(self, window):
        x = window.x
        self.frame_window = window
        self.accepted.append(window)
        self.windows.append(window)
        self.count("windows", x + 2)
        if not window.lowpower:
            self.full_windows.append(window)
        self.combines.update({x + COMBINE + q: (window, q) for q in range(4)})
        self.fold_writes[x + FOLD_WRITE_LOW] = (window, 0)
        self.fold_writes[x + FOLD_WRITE_HIGH] = (window, 1)
        self.mirror_clears[x + MIRROR_CLEAR] = window.slot
        for index in range(32):
            self.turns[x + FIRST_TURN + window.phase + 4 * index] = (window, index)
        self.fail_checks[x + FAIL_CHECK] = window
        self.entry_checks[x + ENTRY_CHECK] = window
        for word in range(32):
            self.readouts[x + word + READOUT] = (window, word)
        self.trace(f"  accept {window}")

    def accept_config(self, config):
        x = config.x
        if config.opcode == MODE:
            self.mode_requests[x + 1] = config.argument
        elif config.opcode == STATUS:
            self.status_requests[x] = config
        elif config.opcode == CLEAR:
            self.clears.add(x + 2)
        self.trace(f"  accept config opcode {config.opcode:#04x}")

    # Codeword store

    def clock_ring(self, e, g):
        # reads first: they return the word as it was before this edge's writes
        readout = self.readouts.pop(e, None)
        if readout is not None:
            window, word = readout
            codeword_set, address = ring_location(window.g0 + word)
            owner = self.ring_owner[codeword_set][address]
            if self.check and (owner is None or owner[0] is not window or owner[1] != word):
                self.fail(f"ring word of {window} word {word} was overwritten before readout")
            self.ring_owner[codeword_set][address] = None
            self.readout_latch = (window, word, self.ring[codeword_set][address])

        flip_reads = {}
        for key, register in self.flip_registers.items():
            codeword_set, macro = divmod(key, 8)
            value = self.ring[codeword_set][register.address] >> (64 * macro) & ((1 << 64) - 1)
            flip_reads[key] = (register, value)
        self.flip_registers = {}

        # writes
        if self.input_register is not None:
            window, word, value = self.input_register
            stream = window.g0 + word
            codeword_set, address = ring_location(stream)
            if self.check and codeword_set != (g - 1) % 3:
                self.fail("input write outside its set slot")
            if self.check and self.ring_owner[codeword_set][address] is not None:
                old = self.ring_owner[codeword_set][address]
                self.fail(f"ring word of {old[0]} word {old[1]} overwritten before readout")
            self.ring[codeword_set][address] = value
            self.ring_owner[codeword_set][address] = (window, word, window.x + word + READOUT)
            window.words[word] = value

        for key, (register, read_value) in self.flip_rmw.items():
            codeword_set, macro = divmod(key, 8)
            mask = 0
            for bit in register.bits:
                mask |= 1 << bit
            shifted = mask << (64 * macro)
            current = self.ring[codeword_set][register.address]
            written = ((~read_value) & mask) << (64 * macro)
            self.ring[codeword_set][register.address] = (current & ~shifted) | written
            if self.check:
                self.check_flip(e, register, codeword_set, macro)
            if self.trace_sink is not None:
                self.trace(f"  flip write set {codeword_set} macro {macro} address {register.address} "
                           f"bits {register.bits} from k {register.component} E0 {register.e0}")
        self.flip_rmw = flip_reads

    def check_entries(self, window):
        """Entries of components that never committed match the codeword as it now stands."""
        words = []
        for word in range(32):
            codeword_set, address = ring_location(window.g0 + word)
            words.append(self.ring[codeword_set][address])
        entries = code.syndromes(code.words_bits(words))
        anchors = self.mirror[window.slot]
        for k in range(code.COMPONENTS):
            if anchors >> k & 1:
                continue
            bank = k % 32
            address = 2 * window.slot + (k >> 6)
            stored = self.banks[bank][address] >> (23 * (k >> 5 & 1)) & ENTRY_MASK
            if stored != int(entries[k]):
                self.fail(f"entry of component {k} of {window} is {stored:05x}, "
                          f"the codeword gives {int(entries[k]):05x}")

    def check_flip(self, e, register, codeword_set, macro):
        window = register.window
        if register in self.second_flips:
            self.second_flips.discard(register)
            if e > window.x + LAST_FLIP_WRITE:
                self.fail(f"second flip for {window} written at X + {e - window.x}, "
                          f"after X + {LAST_FLIP_WRITE}")
        owner = self.ring_owner[codeword_set][register.address]
        if owner is None:
            self.fail(f"flip for {window} written after its word was read out")
        if owner[0] is not window:
            self.fail(f"flip for {window} reaches a ring word of {owner[0]}")
        _, word, read_edge = owner
        if e >= read_edge:
            self.fail(f"flip for {window} word {word} written at {e}, read out at {read_edge}")
        for bit in register.bits:
            r = 4 * word + macro // 2
            c = 64 * (macro % 2) + bit
            if (r, c) in window.flipped:
                self.fail(f"bit A[{r}][{c}] of {window} flipped twice")
            window.flipped.add((r, c))

    # Syndrome store

    def clock_banks(self, e, g, offset):
        tracing = self.trace_sink is not None

        # RMW reads of the updates sampled at the previous edge
        rmw_reads = [None] * 32
        for bank, register in enumerate(self.delta_registers):
            if register is None:
                continue
            value = self.banks[bank][register.address]
            pending_write = self.rmw_registers[bank]
            if pending_write is not None and pending_write[0].address == register.address:
                value = self.forward(bank, pending_write)
            rmw_reads[bank] = (register, value)
        self.delta_registers = [None] * 32

        # Lane reads at E0
        latch = [None] * 8
        turn = self.turns.get(e)
        if turn is not None:
            window, index = turn
            tiles = range(4) if window.lowpower else range(8)
            skipped_text = []
            for tile in tiles:
                group, h, v, _ = turn_geometry(tile, index, window.lowpower)
                address = 2 * window.slot + v
                data = [0, 0]
                valid = [False, False]
                for half in range(2):
                    bank = 4 * group + 2 * h + half
                    if rmw_reads[bank] is not None:
                        self.count("skipped", e + 2)
                        window.skipped += 1
                        skipped_text.append(str(bank))
                    else:
                        data[half] = self.banks[bank][address]
                        valid[half] = True
                        if self.check and self.bank_owner[bank][address] is not window:
                            self.fail(f"{window} reads bank {bank} address {address} "
                                      f"before its own fold write")
                latch[tile] = Turn(window, index, e, data, valid)
            if tracing:
                skipped = f", skipped banks {' '.join(skipped_text)}" if skipped_text else ""
                self.trace(f"  turn {index} of {window} E0{skipped}")

        # Writes: fold writes at their fixed edges, RMW writes of the reads at the previous edge
        fold = self.fold_writes.pop(e, None)
        if fold is not None:
            window, half = fold
            if self.check and offset not in RESERVED_OFFSETS:
                self.fail("fold write away from its reserved offset")
            low = self.combine[2 * half]
            high = self.combine[2 * half + 1]
            address = 2 * window.slot + half
            for bank in range(32):
                self.banks[bank][address] = bank_word(low[bank], 0, high[bank], 0)
                self.bank_owner[bank][address] = window

        for bank, pending_write in enumerate(self.rmw_registers):
            if pending_write is None:
                continue
            register = pending_write[0]
            if self.check:
                if offset in RESERVED_OFFSETS:
                    self.fail(f"RMW write to bank {bank} at frame offset {offset}")
                if e - register.e0 > 14:
                    self.fail(f"delta to bank {bank} written {e - register.e0} edges after E0")
                if self.bank_owner[bank][register.address] is not register.window:
                    self.fail(f"delta of {register.window} reaches bank {bank} address "
                              f"{register.address} of another window")
            value = self.rmw_write_value(bank, pending_write)
            self.banks[bank][register.address] = value
            if tracing:
                self.trace(f"  RMW write bank {bank} address {register.address} "
                           f"deltas {register.deltas[0]:05x} {register.deltas[1]:05x} "
                           f"from k {register.component} E0 {register.e0}")
        self.rmw_registers = rmw_reads
        return latch

    def forward(self, bank, pending_write):
        # the macro returns the old word for a read at the edge of a write
        self.forwarded += 1
        return self.rmw_write_value(bank, pending_write)

    def rmw_write_value(self, bank, pending_write):
        register, read_value = pending_write
        mirror = self.mirror[register.address // 2]
        high = register.address % 2
        value = 0
        for entry_index in range(2):
            syndrome = (read_value >> (23 * entry_index) & ENTRY_MASK) ^ register.deltas[entry_index]
            component = bank + 32 * entry_index + 64 * high
            anchor = mirror >> component & 1
            value |= (syndrome | anchor << 17) << (23 * entry_index)
        return value

    # Status word

    def status_word(self):
        counters = self.counters
        word = 0
        for index, name in enumerate(COUNTERS):
            word |= counters[name] << (32 * index)
        word |= self.power.state_code << 256
        word |= self.power.lowpower_active << 259
        word |= self.lowpower_request << 260
        return word
