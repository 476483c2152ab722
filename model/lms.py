LINE_START = 0
VS = 2
BURST = 4
REF = 5
VSWITCH = 6
LOCKED = 7

WINDOW_LIMIT = 192
CAPTURE_LENGTH = 512
REF_PASSES = 8
ERROR_WIDTH = 18
STEP_WIDTH = 24
STEP_SHIFT = 19
STEP_REDUCTION = 6


def bit(value, index):
    return (value >> index) & 1


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def quarter_turn(i, q, turns):
    turns &= 3
    if turns == 0:
        return i, q
    if turns == 1:
        return -q, i
    if turns == 2:
        return -i, -q
    return q, -i


def unpack_wave(word):
    return wrap(word & 0xFFF, 12), wrap((word >> 12) & 0xFFF, 12)


class ReferenceAverager:
    def __init__(self, config):
        self.config = config
        self.wave = [0] * 512
        self.average = [(0, 0)] * 512
        self.avg_ready = False
        self.carrier_locked = False
        self.previous_vs = False
        self._clear()

    def _clear(self):
        self.field_armed = False
        self.mode = "idle"
        self.ref_aligned = False
        self.capturing = False
        self.signs = []
        self.field_count = 0
        self.sequence_position = 0
        self.avg_ready = False

    def _fields_log2(self):
        return min(self.config["avg_fields_log2"], 4)

    def _polarity(self, position):
        return bit(self.config["ref_polarity"], position % 8)

    def _pause(self):
        self.capturing = False
        self.signs = []
        if self.mode == "average":
            self.field_count = 0

    def _lose_alignment(self):
        self.field_armed = False
        self.ref_aligned = False
        self.capturing = False
        self.signs = []
        if self.mode != "hold":
            self.mode = "idle"
            self.field_count = 0

    def status(self):
        return {
            "ref_aligned": int(self.ref_aligned),
            "avg_field_count": self.field_count,
            "ref_busy": int(self.capturing or self.avg_ready),
            "avg_ready": int(self.avg_ready),
        }

    def consume(self):
        self.avg_ready = False
        self.field_count = 0
        self.mode = "average" if self.ref_aligned else "idle"

    def apply_config(self):
        if not self.config["ref_lms_enable"]:
            self._clear()

    def push_y(self, y, ref_quadrant, nco_locked):
        tags = y["tags"]
        # the carrier lock is taken at each line_start of y, where it no longer changes
        if bit(tags, LINE_START):
            self.carrier_locked = bool(nco_locked)
        vs_rise = bit(tags, VS) and not self.previous_vs
        self.previous_vs = bool(bit(tags, VS))
        if not self.config["ref_lms_enable"]:
            self._clear()
            return
        if not bit(tags, LOCKED):
            self._lose_alignment()
            return

        # one reference start per field: a start counts only after a vertical sync has begun
        # since the last one that counted
        if vs_rise:
            self.field_armed = True
        ref_start = bit(tags, LINE_START) and bit(tags, REF) and self.field_armed
        if ref_start:
            self.field_armed = False

        # a carrier-lock loss pauses the capture but keeps the polarity alignment
        if not self.carrier_locked:
            self._pause()
            if ref_start and self.ref_aligned:
                self.sequence_position = (self.sequence_position + 1) % 8
            return

        if ref_start:
            if self.capturing:
                self._lose_alignment()
            if self.ref_aligned:
                self.sequence_position = (self.sequence_position + 1) % 8
            if self.mode == "idle":
                self.mode = "probe"
            if self.mode == "probe":
                self._start_capture(self.config["ref_w"], ref_quadrant)
                self.correlation = 0
            elif self.mode == "average":
                if self.field_count == 0:
                    self.round_start = self.config["ref_s"]
                    self.round_log2 = self._fields_log2()
                negative = 1 - self._polarity(self.sequence_position)
                self._start_capture(self.round_start, ref_quadrant + 2 * negative)
        elif self.capturing:
            self.position += 1

        if self.capturing and self.position >= self.start:
            index = self.position - self.start
            turned = quarter_turn(y["i"], y["q"], self.turns)
            if self.mode == "probe":
                self._probe_sample(index, turned)
            else:
                self._average_sample(index, turned)
            if index == CAPTURE_LENGTH - 1:
                self.capturing = False
                if self.mode == "probe":
                    self._probe_decide()
                else:
                    self._field_done()

    def _start_capture(self, start, turns):
        self.capturing = True
        self.position = 0
        self.start = start
        self.turns = turns & 3

    def _probe_sample(self, index, turned):
        wave_i, wave_q = unpack_wave(self.wave[index])
        self.correlation += turned[0] * wave_i + turned[1] * wave_q

    def _probe_decide(self):
        if self.correlation == 0:
            self.signs = []
            return
        self.signs = (self.signs + [int(self.correlation > 0)])[-4:]
        if len(self.signs) < 4:
            return
        matches = [
            position
            for position in range(8)
            if all(self._polarity(position + i) == self.signs[i] for i in range(4))
        ]
        if len(matches) == 1:
            self.ref_aligned = True
            self.sequence_position = (matches[0] + 3) % 8
            self.mode = "average"
            self.field_count = 0
            self.signs = []

    def _average_sample(self, index, turned):
        if self.field_count == 0:
            total = turned
        else:
            old = self.average[index]
            total = (old[0] + turned[0], old[1] + turned[1])
        self.average[index] = (wrap(total[0], 24), wrap(total[1], 24))

    def _field_done(self):
        self.field_count += 1
        if self.field_count == 1 << self.round_log2:
            self.mode = "hold"
            self.avg_ready = True

    def wave_sample(self, index):
        if 0 <= index < 512:
            return unpack_wave(self.wave[index])
        return 0, 0

    def wave_write(self, address, data):
        self.wave[address & 511] = data & 0xFFFFFF

    def wave_read(self, address):
        return self.wave[address & 511]

    def avgmem_read(self, address):
        sample = self.average[(address >> 1) & 511]
        return sample[address & 1] & 0xFFFFFF


# per slot the chip model calls update_for(p) and take(p) for the boundary, then
# LmsEngine.push_y before ReferenceAverager.push_y for the output sample; after a write
# to an enable it calls apply_config on both, because the hardware acts on it at once
class LmsEngine:
    def __init__(self, config, averager, taps=16):
        self.config = config
        self.averager = averager
        self.taps = taps
        self.window_open = False
        self.position = 0
        self.burst_seen = False
        self.burst_active = False
        self.gradient = [(0, 0)] * 8
        self.pending = [None] * 8
        self.ref_state = "idle"
        self.ref_tap = 0
        self.ref_pass = 0
        self.energy = 0
        self.ref_increment = (0, 0)
        self.event_ref_done = 0
        self.avg_consumed = 0

    def tap_delay(self, tap):
        per_window = (self.taps - 8) // 2
        if tap < 8:
            return tap + 1
        if tap < 8 + per_window:
            return self.ref_config["win_a"] + tap - 8
        return self.ref_config["win_b"] + tap - 8 - per_window

    def apply_config(self):
        if not self.config["ref_lms_enable"]:
            self.ref_state = "idle"
        if not self.config["burst_lms_enable"]:
            self.pending = [None] * 8

    def push_y(self, y, near):
        config = self.config
        if not config["ref_lms_enable"]:
            self.ref_state = "idle"
        tags = y["tags"]
        if bit(tags, LINE_START):
            self.window_open = True
            self.position = 0
            self.burst_seen = False
        elif self.window_open:
            self.position += 1
        if not self.window_open:
            return

        if self.position == WINDOW_LIMIT:
            self._close()
        elif bit(tags, BURST):
            if not self.burst_seen:
                self.burst_seen = True
                self.burst_active = bool(config["burst_lms_enable"])
                self.pending = [None] * 8
                self.gradient = [(0, 0)] * 8
            if self.burst_active:
                self._burst_sample(y, near)
        elif self.burst_seen:
            self._close()

    def _burst_sample(self, y, near):
        config = self.config
        phasor_i = wrap(config["burst_i"], 16)
        phasor_q = wrap(config["burst_q"], 16)
        if config["pal"] and not bit(y["tags"], VSWITCH):
            phasor_q = -phasor_q
        # the pair mean has a zero near the decimator's image of the burst at 6.3 MHz (NTSC)
        error_i = ((y["i"] + near["i"][0] + 1) >> 1) - phasor_i
        error_q = ((y["q"] + near["q"][0] + 1) >> 1) - phasor_q
        for delay in range(8):
            near_i = near["i"][delay]
            near_q = near["q"][delay]
            real = error_i * near_i + error_q * near_q
            imag = error_q * near_i - error_i * near_q
            old = self.gradient[delay]
            self.gradient[delay] = (old[0] + real, old[1] + imag)

    def _close(self):
        self.window_open = False
        if self.burst_seen and self.burst_active and self.config["burst_lms_enable"]:
            shift = 7 + self.config["mu_burst"]
            self.pending = [
                (saturate(round_shift(g[0], shift), 24), saturate(round_shift(g[1], shift), 24))
                for g in self.gradient
            ]
        if not self.config["ref_lms_enable"]:
            return
        if self.ref_state == "idle" and self.averager.avg_ready:
            config = self.config
            self.ref_config = {
                "ref_w": config["ref_w"],
                "ref_s": config["ref_s"],
                "log2": min(config["avg_fields_log2"], 4),
                "win_a": config["win_a"],
                "win_b": config["win_b"],
            }
            self._solve_start()
            self.ref_tap = 0
            self.ref_pass = 0
            self.ref_state = "due"
        elif self.ref_state == "due":
            self._solve_step()

    def _solve_start(self):
        """Error of the held average against the target, written over the average, and the
        waveform energy."""
        config = self.ref_config
        offset = config["ref_s"] - config["ref_w"]
        log2 = config["log2"]
        average = self.averager.average
        for index in range(CAPTURE_LENGTH):
            target = self.averager.wave_sample(offset + index)
            average[index] = (saturate((average[index][0] >> log2) - 16 * target[0], ERROR_WIDTH),
                              saturate((average[index][1] >> log2) - 16 * target[1], ERROR_WIDTH))
        self.energy = 0
        for index in range(CAPTURE_LENGTH):
            wave_i, wave_q = self.averager.wave_sample(index)
            self.energy += wave_i * wave_i + wave_q * wave_q

    # the coordinate after the last tap sits at delay 0 and is never offered: it takes up the
    # gain and phase error that the carrier loop leaves in the round, which the near taps would
    # otherwise follow
    def coordinate_delay(self, coordinate):
        return self.tap_delay(coordinate) if coordinate < self.taps else 0

    def solve_step_value(self, total):
        if self.energy == 0:
            return 0
        return saturate((total << STEP_SHIFT) // self.energy, STEP_WIDTH)

    def _solve_step(self):
        """One coordinate of the descent: correlation, step, and the error updated in place."""
        config = self.ref_config
        start = config["ref_s"] - config["ref_w"] - self.coordinate_delay(self.ref_tap)
        error = self.averager.average
        total_i = 0
        total_q = 0
        for index in range(CAPTURE_LENGTH):
            wave_i, wave_q = self.averager.wave_sample(start + index)
            error_i, error_q = error[index]
            total_i += error_i * wave_i + error_q * wave_q
            total_q += error_q * wave_i - error_i * wave_q
        step_i = self.solve_step_value(total_i)
        step_q = self.solve_step_value(total_q)

        # the update product takes the step without its low bits, so that it fits the
        # multiplier's 18-bit operand
        reduced_i = step_i >> STEP_REDUCTION
        reduced_q = step_q >> STEP_REDUCTION
        shift = STEP_SHIFT - STEP_REDUCTION
        for index in range(CAPTURE_LENGTH):
            wave_i, wave_q = self.averager.wave_sample(start + index)
            error_i, error_q = error[index]
            error_i -= round_shift(reduced_i * wave_i - reduced_q * wave_q, shift)
            error_q -= round_shift(reduced_i * wave_q + reduced_q * wave_i, shift)
            error[index] = (saturate(error_i, ERROR_WIDTH), saturate(error_q, ERROR_WIDTH))

        if self.ref_tap < self.taps:
            self.ref_increment = (step_i, step_q)
            self.ref_state = "offer"
        else:
            self.ref_tap = 0
            self.ref_pass += 1

    def update_for(self, position):
        config = self.config
        if position < 8:
            if not config["burst_lms_enable"]:
                self.pending = [None] * 8
            increment = self.pending[position]
            if increment is not None:
                return True, position, increment[0], increment[1]
        elif position == 8:
            if not config["ref_lms_enable"]:
                self.ref_state = "idle"
            if self.ref_state == "offer":
                return True, self.ref_tap, self.ref_increment[0], self.ref_increment[1]
        return False, 0, 0, 0

    def take(self, position):
        if position < 8:
            self.pending[position] = None
        elif position == 8 and self.ref_state == "offer":
            # the delay-0 coordinate of the last pass would change no tap, so the solve ends
            # with the take of the last tap
            if self.ref_tap == self.taps - 1 and self.ref_pass == REF_PASSES - 1:
                self.ref_state = "idle"
                self.event_ref_done += 1
                self.avg_consumed += 1
                self.averager.consume()
            else:
                self.ref_tap += 1
                self.ref_state = "due"
