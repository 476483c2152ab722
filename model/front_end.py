"""Bit-exact sample-level models of the sync separator, the carrier NCO and the decimator."""

import math

NTSC_LINE = 1716
PAL_LINE = 1728
NTSC_NCO_FREQ = 0x21F07C1F
PAL_NCO_FREQ = 0x2A098ACB

HALFBAND_CENTRE = 16384
HALFBAND_TAPS = (10240, -2925, 1275, -545, 196, -49)

EDGE_RUN = 48

QUARTER_TABLE = [int(math.floor(2047 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5))
                 for k in range(256)]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def carrier_sin(theta):
    quadrant = (theta >> 8) & 3
    index = theta & 255
    if quadrant == 0:
        return QUARTER_TABLE[index]
    if quadrant == 1:
        return QUARTER_TABLE[255 - index]
    if quadrant == 2:
        return -QUARTER_TABLE[index]
    return -QUARTER_TABLE[255 - index]


def carrier_cos(theta):
    return carrier_sin((theta + 256) & 1023)


def tag_bit(tags, bit):
    return (tags >> bit) & 1


class SyncSeparator:
    """push(code) returns the sample two inputs back with its tags and clamp gate."""

    def __init__(self, pal=False, threshold=128, ref_line=15):
        self.pal = pal
        self.threshold = threshold
        self.ref_line = ref_line

        # slicer
        self.previous_low = False
        self.gap_count = 0
        self.low_count = 0
        self.run_after_gap = False
        self.run_placed = False

        # flywheel and lock
        self.delay = [0, 0]
        self.position = 0
        self.output_odd = False
        self.window_seen = False
        self.good_count = 0
        self.miss_count = 0
        self.line_locked = False
        self.sync_pending = False
        self.sync_hit = False
        self.line_normal = False

        # field
        self.run_half = False
        self.broad_count = 0
        self.field_valid = False
        self.field_bit = False
        self.field_pending = False
        self.line_number = 1023
        self.toggle = False
        self.field_lines = 0
        self.period_known = False

        self.locked = False
        self.event_lock_lost = False

    def line_length(self):
        return PAL_LINE if self.pal else NTSC_LINE

    def push(self, code):
        length = self.line_length()

        # slicer
        low = code < self.threshold
        run_start = low and not self.previous_low
        rise = (not low) and self.previous_low
        if run_start:
            self.run_after_gap = self.gap_count >= 16
        # a low run counts as a sync edge only once it is EDGE_RUN samples long, so that chroma
        # dipping below the slicer level in the picture never realigns the flywheel
        edge = low and self.low_count == EDGE_RUN - 1 and self.run_after_gap
        normal = 96 <= self.low_count <= 191
        # the gap counts the samples since the last run of EDGE_RUN or more, short runs included
        if low and self.low_count >= EDGE_RUN - 1:
            self.gap_count = 0
        else:
            self.gap_count = min(self.gap_count + 1, 16)
        if low:
            self.low_count = min(self.low_count + 1, 511)
        else:
            self.low_count = 0
        self.previous_low = low

        # flywheel
        if self.position >= length - 1 and not self.output_odd:
            predicted = 0
        else:
            predicted = self.position + 1
        in_window = EDGE_RUN - 7 <= predicted <= EDGE_RUN + 1
        hunting_free = not self.line_locked and self.good_count == 0
        realign = edge and (in_window or hunting_free)
        hit = edge and in_window
        if realign:
            position = EDGE_RUN - 3 if self.output_odd else EDGE_RUN - 2
        else:
            position = predicted

        # window and lock
        miss_check = predicted == EDGE_RUN + 2
        miss = miss_check and not self.window_seen
        if miss_check:
            self.window_seen = realign
        else:
            self.window_seen = self.window_seen or realign
        confirm = rise and self.sync_pending and self.sync_hit and normal
        lock_lost = False
        if not self.line_locked:
            if miss:
                self.good_count = 0
            elif confirm:
                if self.good_count == 3:
                    self.line_locked = True
                    self.good_count = 0
                    self.miss_count = 0
                else:
                    self.good_count += 1
        else:
            if miss:
                if self.miss_count == 3:
                    self.line_locked = False
                    self.miss_count = 0
                    self.good_count = 0
                    lock_lost = True
                else:
                    self.miss_count += 1
            elif hit:
                self.miss_count = 0

        line_start = position == 0
        if line_start:
            self.line_normal = False
        elif rise and self.sync_pending and normal:
            self.line_normal = True
        if realign:
            self.sync_pending = True
            self.sync_hit = hit
        elif rise:
            self.sync_pending = False

        # field
        half = length // 2
        if run_start:
            self.run_half = 512 <= position < 1280
            self.run_placed = (position >= length - 10 or position <= 6
                               or half - 10 <= position <= half + 6)
        broad = low and self.low_count == 256 and self.run_placed
        expected = not self.period_known or self.line_number + 2 >= self.field_lines
        field_start = broad and self.broad_count == 0 and expected
        if broad:
            self.broad_count = 4
        elif line_start and self.broad_count > 0:
            self.broad_count -= 1
        # a second field counts from the first full line after its broad pulse starts
        if field_start:
            self.period_known = self.field_valid and self.line_number != 1023
            self.field_lines = self.line_number
            self.field_bit = self.run_half
            self.field_pending = self.run_half
            self.line_number = 1023 if self.run_half else 0
        elif line_start and self.field_pending:
            self.field_pending = False
            self.line_number = 0
        elif line_start:
            self.line_number = min(self.line_number + 1, 1023)
        if lock_lost:
            self.field_valid = False
            self.period_known = False
        elif field_start and self.line_locked:
            self.field_valid = True
        if line_start:
            self.toggle = not self.toggle

        locked = self.line_locked and self.field_valid
        self.event_lock_lost = self.locked and not locked
        self.locked = locked
        self.position = position
        self.output_odd = not self.output_odd

        # tags
        if self.pal:
            in_burst = 160 <= position <= 203
        else:
            in_burst = 152 <= position <= 202
        tags = int(line_start)
        if locked:
            tags |= int(position <= 126) << 1
            tags |= int(self.line_number <= 2 or self.field_pending) << 2
            tags |= int(self.field_bit) << 3
            tags |= int(self.line_normal and in_burst) << 4
            tags |= int(self.line_number == self.ref_line) << 5
            tags |= int(self.toggle or not self.pal) << 6
            tags |= 1 << 7
        clamp = locked and self.line_normal and 220 <= position <= 275

        sample = self.delay[1]
        self.delay = [code, self.delay[0]]
        return {'code': sample, 'tags': tags, 'clamp': int(clamp)}


class CarrierNco:
    """push(ss) mixes one input sample; push_y(y) feeds the phase detector from the canceller output.

    A burst is complete at the first y sample without the burst tag. push applies the loop update
    at a line_start with the E of the last burst completed before that push.
    """

    def __init__(self, pal=False, nco_enable=True, nco_freq=None, kp_shift=2, ki_shift=17,
                 burst_i=1792, burst_q=0, blank_level=240):
        self.pal = pal
        self.nco_enable = nco_enable
        if nco_freq is None:
            nco_freq = PAL_NCO_FREQ if pal else NTSC_NCO_FREQ
        self.nco_freq = nco_freq
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.burst_i = burst_i
        self.burst_q = burst_q
        self.blank_level = blank_level

        self.accumulator = 0
        self.freq_adj = 0
        self.sum_re = 0
        self.sum_im = 0
        self.in_burst = False
        self.kept = None
        self.lock_count = 0
        self.nco_locked = False
        self.ref_quadrant = 0

        self.flip = False
        self.flip_pending = False
        self.previous_scaled = None
        self.negative_count = 0

    def push(self, ss):
        tags = ss['tags']
        line_start = tag_bit(tags, 0)
        theta = self.accumulator >> 22

        # loop update
        step = self.nco_freq + self.freq_adj
        if line_start and self.kept is not None:
            real, imaginary = self.kept
            self.kept = None
            error = saturate(6 * imaginary, 32)
            if abs(error) < (1 << 25) and real > (1 << 24):
                self.lock_count = min(self.lock_count + 1, 8)
            else:
                self.lock_count = 0
            self.nco_locked = self.lock_count == 8
            if self.nco_enable:
                self.freq_adj = saturate(self.freq_adj + (error >> self.ki_shift), 24)
                step = self.nco_freq + self.freq_adj + (error >> self.kp_shift)
        if not self.nco_enable:
            self.freq_adj = 0
            step = self.nco_freq
        self.accumulator = (self.accumulator + step) & 0xFFFFFFFF

        # v switch correction
        if not self.pal:
            self.flip = False
        elif line_start and self.flip_pending:
            self.flip = not self.flip
            self.flip_pending = False
        if line_start and tag_bit(tags, 5):
            self.ref_quadrant = theta >> 8

        # mixer
        offset = ss['code'] - self.blank_level
        i = (offset * carrier_cos(theta) + 32) >> 6
        q = (-(offset * carrier_sin(theta)) + 32) >> 6
        vswitch = tag_bit(tags, 7) & (tag_bit(tags, 6) ^ int(self.flip))
        out_tags = (tags & ~0x40) | (vswitch << 6)
        return {'i': i, 'q': q, 'tags': out_tags, 'phase': theta}

    def push_y(self, y):
        tags = y['tags']
        if tag_bit(tags, 4):
            sign = 1 if tag_bit(tags, 6) else -1
            self.sum_re += y['i'] * self.burst_i + sign * y['q'] * self.burst_q
            self.sum_im += y['q'] * self.burst_i - sign * y['i'] * self.burst_q
            self.sum_re = wrap(self.sum_re, 40)
            self.sum_im = wrap(self.sum_im, 40)
            self.in_burst = True
        elif self.in_burst:
            self.kept = (self.sum_re, self.sum_im)
            self.complete(self.sum_re, self.sum_im)
            self.sum_re = 0
            self.sum_im = 0
            self.in_burst = False

    def complete(self, real, imaginary):
        if not self.pal:
            self.previous_scaled = None
            self.negative_count = 0
            self.flip_pending = False
            return
        scaled = (saturate(real >> 20, 8), saturate(imaginary >> 20, 8))
        if self.previous_scaled is not None:
            dot = scaled[0] * self.previous_scaled[0] + scaled[1] * self.previous_scaled[1]
            if dot < -1024:
                self.negative_count += 1
            else:
                self.negative_count = 0
        if self.negative_count == 2:
            self.flip_pending = True
            self.negative_count = 0
            self.previous_scaled = None
        else:
            self.previous_scaled = scaled


class Decimator:
    """push(mx) returns the decimated sample of the pair centred 11 inputs back, or None."""

    def __init__(self):
        self.window_i = [0] * 23
        self.window_q = [0] * 23
        self.tags = [0] * 12
        self.second = [False] * 11
        self.last_was_first = False

    def push(self, mx):
        # entry j of each history is input n - j
        self.window_i = [mx['i']] + self.window_i[:-1]
        self.window_q = [mx['q']] + self.window_q[:-1]
        tags = mx['tags']
        first = tag_bit(tags, 0) == 1 or not self.last_was_first
        self.last_was_first = first
        self.tags = [tags] + self.tags[:-1]
        self.second = [not first] + self.second[:-1]
        if not self.second[10]:
            return None
        out_tags = self.tags[10] | (self.tags[11] & 1)
        return {'i': self.filter(self.window_i), 'q': self.filter(self.window_q), 'tags': out_tags}

    @staticmethod
    def filter(window):
        total = HALFBAND_CENTRE * window[11]
        for index, coefficient in enumerate(HALFBAND_TAPS):
            offset = 2 * index + 1
            total += coefficient * (window[11 - offset] + window[11 + offset])
        return saturate((total + (1 << 14)) >> 15, 16)
