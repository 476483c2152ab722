"""Sample-level chip model of dragonet-gc, chained from the unit models."""

import numpy as np

from back_end import Interpolator, Remixer, VideoOutput
from canceller import Canceller
from front_end import CarrierNco, Decimator, SyncSeparator
from lms import LmsEngine, ReferenceAverager
from registers import REGISTERS, TAPS

# mixer samples between a mixer sample and the interpolator output that carries it
REMIX_DELAY = 8

# ADC samples from an input code to the output code that carries it
SYNC_DELAY = 2
HILBERT_DELAY = 7
CHIP_DELAY = SYNC_DELAY + REMIX_DELAY + HILBERT_DELAY

LINE_START = 0
REF = 5
LOCKED = 7


def register_defaults():
    settings = {}
    for register in REGISTERS:
        for field in register.fields:
            settings[field.name] = field.reset
    return settings


def register_writes(settings):
    """(address, value) pairs that load `settings` over the register port."""
    values = register_defaults()
    values.update(settings)
    writes = []
    for register in REGISTERS:
        if register.access != "rw":
            continue
        value = 0
        for field in register.fields:
            if field.name in ("clear_taps", "soft_reset_video", "soft_reset_pipeline"):
                continue
            value |= (values[field.name] & ((1 << field.width) - 1)) << field.lsb
        writes.append((register.address, value))
    return writes


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_wave(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


class Dragonet:
    def __init__(self, settings=None, taps=TAPS, waveform=None):
        self.settings = register_defaults()
        if settings:
            unknown = set(settings) - set(self.settings)
            if unknown:
                raise KeyError(f"unknown register fields {sorted(unknown)}")
            self.settings.update(settings)
        s = self.settings
        self.taps = taps

        self.sync = SyncSeparator(pal=bool(s["pal"]), threshold=s["sync_threshold"],
                                  ref_line=s["ref_line"])
        self.nco = CarrierNco(pal=bool(s["pal"]), nco_enable=bool(s["nco_enable"]),
                              nco_freq=s["nco_freq"], kp_shift=s["kp_shift"],
                              ki_shift=s["ki_shift"], burst_i=to_signed(s["burst_i"], 16),
                              burst_q=to_signed(s["burst_q"], 16), blank_level=s["blank_level"])
        self.decimator = Decimator()

        self.canceller = Canceller(taps)
        self.canceller.cancel_enable = bool(s["cancel_enable"])
        self.canceller.freeze = bool(s["freeze"])
        self.canceller.win_a = s["win_a"]
        self.canceller.win_b = s["win_b"]

        self.lms_config = {
            "pal": s["pal"],
            "burst_lms_enable": s["burst_lms_enable"],
            "ref_lms_enable": s["ref_lms_enable"],
            "burst_i": s["burst_i"],
            "burst_q": s["burst_q"],
            "mu_burst": s["mu_burst"],
            "mu_ref": s["mu_ref"],
            "win_a": s["win_a"],
            "win_b": s["win_b"],
            "ref_w": s["ref_w"],
            "ref_s": s["ref_s"],
            "ref_polarity": s["ref_polarity"],
            "avg_fields_log2": s["avg_fields_log2"],
        }
        self.averager = ReferenceAverager(self.lms_config)
        self.lms = LmsEngine(self.lms_config, self.averager, taps)
        if waveform is not None:
            self.load_waveform(waveform)

        self.interpolator = Interpolator()
        self.remixer = Remixer(REMIX_DELAY, blank_level=s["blank_level"])
        self.video_output = VideoOutput()

        self.trace = None
        self.sample_count = 0
        self.decimated_count = 0
        self.averages = []
        self.ref_done = 0
        self.ref_lines = []
        self.nco_history = []

    def load_waveform(self, waveform):
        for index, (i, q) in enumerate(waveform):
            self.averager.wave_write(index, pack_wave(i, q))

    def write_tap(self, tap, value):
        """Set tap `tap` to the complex 24-bit value, taking effect at the next sample."""
        self.canceller.write_coef(tap, 0, int(value.real) & 0xFFFFFF)
        self.canceller.write_coef(tap, 1, int(value.imag) & 0xFFFFFF)

    def taps_value(self):
        return [complex(i, q) for i, q in zip(self.canceller.coef_i, self.canceller.coef_q)]

    def start_trace(self):
        self.trace = {"y": [], "tags": [], "n": []}

    def push(self, code):
        """One ADC code in, one output sample out."""
        ss = self.sync.push(int(code))
        mx = self.nco.push(ss)
        self.remixer.push_phase(mx["phase"])
        dc = self.decimator.push(mx)
        outputs = []
        if dc is not None:
            for ip in self._cancel(dc):
                outputs.append(self.video_output.push(self.remixer.push(ip)))
        self.sample_count += 1
        return outputs

    def _cancel(self, dc):
        canceller = self.canceller
        done = self.lms.event_ref_done
        position = canceller.position_of_next(dc["tags"])
        if position <= 8:
            valid, tap, inc_i, inc_q = self.lms.update_for(position)
            if valid:
                canceller.apply_update(tap, inc_i & 0xFFFFFF, inc_q & 0xFFFFFF)
            self.lms.take(position)
        y = canceller.push(dc)
        near = {"i": [], "q": []}
        for delay in range(1, 9):
            past_i, past_q = canceller.past(delay + 1)
            near["i"].append(past_i)
            near["q"].append(past_q)

        kept = self.nco.kept
        self.nco.push_y(y)
        if self.nco.kept is not None and self.nco.kept is not kept:
            self.nco_history.append(self.nco.kept)
        ready = self.averager.avg_ready
        self.lms.push_y(y, near)
        self.averager.push_y(y, self.nco.ref_quadrant, self.nco.nco_locked)
        if self.averager.avg_ready and not ready:
            self.averages.append(list(self.averager.average))
        if self.lms.event_ref_done != done:
            self.ref_done += 1

        tags = y["tags"]
        if (tags >> LINE_START) & 1 and (tags >> REF) & 1 and (tags >> LOCKED) & 1:
            self.ref_lines.append((self.decimated_count, self.nco.ref_quadrant))
        if self.trace is not None:
            self.trace["y"].append(complex(y["i"], y["q"]))
            self.trace["tags"].append(y["tags"])
            self.trace["n"].append(self.sample_count)
        self.decimated_count += 1
        return self.interpolator.push(y)

    def run(self, codes):
        """Codes in, arrays of output code and flags out (one per input sample)."""
        out_code = []
        out_flags = []
        for code in codes:
            for sample in self.push(code):
                out_code.append(sample["code"])
                out_flags.append(sample["hs"] | (sample["vs"] << 1) | (sample["field"] << 2))
        return np.array(out_code, dtype=np.int64), np.array(out_flags, dtype=np.int64)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def turn(i, q, quarter_turns):
    quarter_turns &= 3
    if quarter_turns == 0:
        return i, q
    if quarter_turns == 1:
        return -q, i
    if quarter_turns == 2:
        return -i, -q
    return q, -i


def derive_waveform(source, settings, fields=6, taps=TAPS, require_lock=True):
    """Stored waveform from the clean reference line through the front end, in units of y / 16.

    The clean stream (every field positive) runs once with the reference signal and once with
    its pedestal alone, every tap at zero and the LMS off, so both runs keep the same NCO. The
    difference on the last reference line, turned by j**q as the averager turns a positive
    field, is rounded to units of y / 16.
    """
    quiet = dict(settings)
    quiet.update(burst_lms_enable=0, ref_lms_enable=0)
    runs = []
    for with_reference in (True, False):
        chip = Dragonet(quiet, taps)
        chip.start_trace()
        chip.run(source.samples(fields, with_reference=with_reference, echoes=False,
                                noise=False, signed=False))
        runs.append(chip)
    with_ref, pedestal = runs
    if not with_ref.ref_lines:
        raise RuntimeError("no locked reference line in the waveform run")
    if require_lock and not with_ref.nco.nco_locked:
        raise RuntimeError("the carrier loop is not locked in the waveform run")
    start, quadrant = with_ref.ref_lines[-1]
    if pedestal.ref_lines[-1] != (start, quadrant):
        raise RuntimeError("the two waveform runs disagree on the reference line")
    ref_w = settings["ref_w"]
    wave = []
    for index in range(512):
        k = start + ref_w + index
        diff_i = with_ref.trace["y"][k].real - pedestal.trace["y"][k].real
        diff_q = with_ref.trace["y"][k].imag - pedestal.trace["y"][k].imag
        i, q = turn(int(diff_i), int(diff_q), quadrant)
        wave.append((round_shift(i, 4), round_shift(q, 4)))
    return wave
