"""Power control sequencer for the switched tiles."""

ON_WAIT = "ON_WAIT"
RESET_HOLD = "RESET_HOLD"
ARM = "ARM"
FULL = "FULL"
DRAIN = "DRAIN"
OFF_WAIT = "OFF_WAIT"
OFF = "OFF"

STATE_CODE = {
    ON_WAIT: 0,
    RESET_HOLD: 1,
    ARM: 2,
    FULL: 3,
    DRAIN: 4,
    OFF_WAIT: 5,
    OFF: 6,
}

RESET_EDGES = 16
OFF_EDGES = 64

SUPPLY_EXPECTED = (RESET_HOLD, ARM, FULL, DRAIN)
TILES_IN_USE = (FULL, DRAIN)


class PowerControl:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = ON_WAIT
        self.sw_request = 1
        self.clamp_closed = 1
        self.switched_reset = 1
        self.lowpower_active = 1
        self.power_fault = 0
        self.count = 0
        self.count_good = 0
        self.good_first = 0
        self.good = 0

    @property
    def clamp_enable(self):
        # a low synchronized good closes the clamps before the sequencer reacts
        return int(self.clamp_closed or not self.good)

    @property
    def state_code(self):
        return STATE_CODE[self.state]

    def clock(self, good_pin, frame_start, lowpower_request, full_windows_busy):
        """One edge; the other inputs are the values left by the previous edge."""
        good = self.good
        self.good = self.good_first
        self.good_first = good_pin
        self.power_fault = 0

        state = self.state
        if state in SUPPLY_EXPECTED and not good:
            self.state = OFF_WAIT
            self.count = 1
            self.count_good = 0
            self.sw_request = 0
            self.clamp_closed = 1
            self.switched_reset = 1
            self.lowpower_active = 1
            self.power_fault = int(state in TILES_IN_USE)
        elif state == ON_WAIT:
            if good:
                self.state = RESET_HOLD
                self.count = 0
        elif state == RESET_HOLD:
            if self.count == RESET_EDGES - 1:
                self.state = ARM
                self.switched_reset = 0
                self.clamp_closed = 0
            else:
                self.count += 1
        elif state == ARM:
            if frame_start:
                self.state = FULL
                self.lowpower_active = 0
        elif state == FULL:
            if frame_start and lowpower_request:
                self.state = DRAIN
                self.lowpower_active = 1
        elif state == DRAIN:
            if not full_windows_busy:
                self.state = OFF_WAIT
                self.count = 0
                self.count_good = 1
                self.sw_request = 0
                self.clamp_closed = 1
                self.switched_reset = 1
        elif state == OFF_WAIT:
            # The off time runs at either level, because the regulator may
            # leave VDD_SW on after the request falls.
            if good != self.count_good:
                self.count = 1
                self.count_good = int(good)
            elif self.count == OFF_EDGES - 1:
                self.state = OFF
            else:
                self.count += 1
        elif state == OFF:
            if not lowpower_request:
                self.state = ON_WAIT
                self.sw_request = 1
