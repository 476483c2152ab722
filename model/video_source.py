"""Composite NTSC and PAL test signals as 10-bit ADC codes at 27 MS/s."""

import math
from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

SAMPLE_RATE = 27_000_000

SYNC_TIP = 16
BLANK = 240
WHITE = 800
BURST_AMPLITUDE = 112
CODE_MIN = 0
CODE_MAX = 1023

POLARITY_SEQUENCE = (1, -1, 1, -1, -1, 1, -1, 1)


@dataclass(frozen=True)
class Standard:
    name: str
    line_samples: int
    subcarrier_per_line: Fraction
    vertical_half_lines: tuple
    sync_width: int
    equalizing_width: int
    serration_width: int
    sync_rise_us: float
    burst_start: int
    burst_cycles: int
    burst_phase_deg: tuple
    active_start: int
    active_end: int
    pulse_t_us: float
    chirp_stop_mhz: float
    vertical_at_line_start_first: bool
    v_switch: bool

    @property
    def half_samples(self):
        return self.line_samples // 2


# PAL leaves out the 25 Hz offset: in a short frame it would turn the reference line by about
# 5 degrees from field to field, against 0.3 in a full frame
NTSC = Standard(
    name="ntsc",
    line_samples=1716,
    subcarrier_per_line=Fraction(455, 2),
    vertical_half_lines=(6, 6, 6),
    sync_width=127,
    equalizing_width=62,
    serration_width=127,
    sync_rise_us=0.14,
    burst_start=143,
    burst_cycles=9,
    burst_phase_deg=(180.0, 180.0),
    active_start=254,
    active_end=1676,
    pulse_t_us=0.125,
    chirp_stop_mhz=4.2,
    vertical_at_line_start_first=True,
    v_switch=False,
)

PAL = Standard(
    name="pal",
    line_samples=1728,
    subcarrier_per_line=Fraction(1135, 4),
    vertical_half_lines=(5, 5, 5),
    sync_width=127,
    equalizing_width=63,
    serration_width=127,
    sync_rise_us=0.2,
    burst_start=151,
    burst_cycles=10,
    burst_phase_deg=(135.0, 225.0),
    active_start=284,
    active_end=1683,
    pulse_t_us=0.1,
    chirp_stop_mhz=5.0,
    vertical_at_line_start_first=False,
    v_switch=True,
)

STANDARDS = {"ntsc": NTSC, "pal": PAL}

# line contents after the vertical interval, the same in both fields
DEFAULT_LINES = (
    "blank", "blank", "reference", "blank",
    "ramp", "bars", "pulse", "bars", "ramp", "bars", "blank",
)

# 75% colour bars: white, yellow, cyan, green, magenta, red, blue, black
BAR_RGB = (
    (1, 1, 1), (1, 1, 0), (0, 1, 1), (0, 1, 0),
    (1, 0, 1), (1, 0, 0), (0, 0, 1), (0, 0, 0),
)

REFERENCE_START_US = 13.0
REFERENCE_STOP_US = 47.0
REFERENCE_CHIRP_START_MHZ = 0.2
REFERENCE_TAPER = 0.2
REFERENCE_AMPLITUDE = 180
REFERENCE_PEDESTAL = 200
REFERENCE_PEDESTAL_US = (11.0, 60.0)


def smooth_step(t, rise):
    """Sine-squared edge, 0 to 1, 50% at t = 0, rise is 10% to 90%."""
    width = rise / 0.59
    x = np.clip(t / width, -0.5, 0.5)
    return 0.5 + 0.5 * np.sin(math.pi * x)


def window(t, start, stop, rise):
    return smooth_step(t - start, rise) * (1.0 - smooth_step(t - stop, rise))


def tukey(u, taper):
    """Tukey window over u in [0, 1], zero outside."""
    w = np.zeros_like(u)
    inside = (u >= 0.0) & (u <= 1.0)
    w[inside] = 1.0
    edge = taper / 2.0
    rising = inside & (u < edge)
    falling = inside & (u > 1.0 - edge)
    w[rising] = 0.5 - 0.5 * np.cos(math.pi * u[rising] / edge)
    w[falling] = 0.5 - 0.5 * np.cos(math.pi * (1.0 - u[falling]) / edge)
    return w


def reference_waveform(standard, t_us):
    """Ghost-cancel reference signal in codes about its pedestal, at times in us from line start."""
    duration = REFERENCE_STOP_US - REFERENCE_START_US
    tau = np.asarray(t_us, dtype=float) - REFERENCE_START_US
    f0 = REFERENCE_CHIRP_START_MHZ
    f1 = standard.chirp_stop_mhz
    phase = 2.0 * math.pi * (f0 * tau + 0.5 * (f1 - f0) * tau * tau / duration)
    return REFERENCE_AMPLITUDE * tukey(tau / duration, REFERENCE_TAPER) * np.sin(phase)


def bar_colours():
    """Luma and colour difference of the 75% bars, in codes above black."""
    span = WHITE - BLANK
    bars = []
    for red, green, blue in BAR_RGB:
        r, g, b = 0.75 * red, 0.75 * green, 0.75 * blue
        luma = 0.299 * r + 0.587 * g + 0.114 * b
        u = 0.493 * (b - luma)
        v = 0.877 * (r - luma)
        bars.append((span * luma, span * u, span * v))
    return bars


@dataclass
class Echo:
    delay: float
    gain: complex


@dataclass
class SourceConfig:
    standard: str = "ntsc"
    lines: tuple = DEFAULT_LINES
    first_field: int = 0
    polarity: tuple = POLARITY_SEQUENCE
    echoes: list = field(default_factory=list)
    noise: float = 0.0
    seed: int = 1
    subcarrier_phase_deg: float = 45.0


class VideoSource:
    def __init__(self, config):
        self.config = config
        self.standard = STANDARDS[config.standard]
        std = self.standard
        self.pre, self.broad, self.post = std.vertical_half_lines
        self.vertical = self.pre + self.broad + self.post
        self.lines = tuple(config.lines)
        count = len(self.lines)
        if std.name == "ntsc":
            self.field_half_lines = self.vertical + 2 * count + 1
        else:
            self.field_half_lines = self.vertical + 2 * count
        self.offset = 0 if std.vertical_at_line_start_first else 1
        per_line = std.subcarrier_per_line
        step = per_line / std.line_samples
        self.phase_num = step.numerator
        self.phase_den = step.denominator
        self.subcarrier_hz = float(per_line) * SAMPLE_RATE / std.line_samples

    # field layout

    def field_start(self, f):
        return (f * self.field_half_lines + self.offset) * self.standard.half_samples

    def field_samples(self, f):
        return self.field_start(f + 1) - self.field_start(f)

    def entry_line_start(self, f, entry):
        """Sample of the line start of layout entry `entry` in field f."""
        first = f * self.field_half_lines + self.offset + self.vertical
        first += first % 2
        return (first // 2 + entry) * self.standard.line_samples

    def chip_line(self, f, entry):
        """Line number that the sync separator gives entry `entry` of field f.

        A field whose broad pulses start at a line start is numbered from that line, and one whose
        pulses start at a half line from the first full line after it, so an entry of the layout
        gets the same number in both fields.
        """
        broad = f * self.field_half_lines + self.offset + self.pre
        return (self.entry_line_start(f, entry) // self.standard.line_samples) - (broad + 1) // 2

    def reference_line_number(self):
        entry = self.lines.index("reference")
        f = 0 if self.field_is_first(0) else 1
        return self.chip_line(f, entry)

    def polarity_of(self, f):
        return self.config.polarity[f % len(self.config.polarity)]

    def v_switch(self, line):
        if not self.standard.v_switch:
            return 1
        return 1 if line % 2 == 0 else -1

    def field_is_first(self, f):
        """Field 1 is the field whose broad pulses start at a line start."""
        half = f * self.field_half_lines + self.offset + self.pre
        return half % 2 == 0

    # rendering

    def subcarrier_phase(self, n):
        n = np.asarray(n, dtype=np.int64)
        frac = (n * self.phase_num) % self.phase_den
        base = 2.0 * math.pi * frac.astype(float) / self.phase_den
        return base + math.radians(self.config.subcarrier_phase_deg)

    def render(self, first_sample, count, with_reference=True, signed=True):
        """Clean composite in codes relative to blanking, for samples first_sample onward."""
        std = self.standard
        half = std.half_samples
        margin = 16
        out = np.zeros(count)
        stop = first_sample + count
        h0 = (first_sample - margin) // half - 1
        h1 = (stop + margin) // half + 1
        for h in range(h0, h1 + 1):
            unit = self._unit(h)
            if unit is None:
                continue
            kind, f, entry, length = unit
            lo = max(h * half - margin, first_sample)
            hi = min(h * half + length + margin, stop)
            if lo >= hi:
                continue
            n = np.arange(lo, hi, dtype=np.int64)
            sel = slice(lo - first_sample, hi - first_sample)
            out[sel] += self._render_unit(kind, f, entry, h, n, with_reference, signed)
        return out

    def _half_kind(self, h):
        """Kind of half-line h: ('pre'|'broad'|'post'|'line'|'blank_half', field, entry)."""
        rel = h - self.offset
        f = rel // self.field_half_lines
        pos = rel - f * self.field_half_lines
        if pos < self.pre:
            return "pre", f, None
        if pos < self.pre + self.broad:
            return "broad", f, None
        if pos < self.vertical:
            return "post", f, None
        first = h - pos + self.vertical
        if first % 2 == 1:
            if h == first:
                return "blank_half", f, None
            first += 1
        entry = (h - first) // 2
        return "line", f, entry

    def _unit(self, h):
        """The unit that begins at half-line h (a vertical half-line or a line), or None."""
        half = self.standard.half_samples
        kind, f, entry = self._half_kind(h)
        if kind in ("pre", "broad", "post"):
            return kind, f, None, half
        if kind == "blank_half" or h % 2 == 1:
            return None
        if self._half_kind(h + 1)[0] != "line" or entry >= len(self.lines):
            return "short_line", f, entry, half
        return "line", f, entry, 2 * half

    def _render_unit(self, kind, f, entry, h, n, with_reference, signed):
        std = self.standard
        half = std.half_samples
        t = (n - h * half).astype(float) + 0.5
        rise = std.sync_rise_us * SAMPLE_RATE / 1e6
        depth = SYNC_TIP - BLANK
        if kind in ("pre", "post"):
            return depth * window(t, 0.0, std.equalizing_width, rise)
        if kind == "broad":
            return depth * window(t, 0.0, half - std.serration_width, rise)
        line = h // 2
        value = depth * window(t, 0.0, std.sync_width, rise)
        value += self._burst(n, t, line)
        if kind == "line":
            value += self._content(self.lines[entry], f, n, t, line, with_reference, signed)
        return value

    def _burst(self, n, t, line):
        std = self.standard
        length = std.burst_cycles * SAMPLE_RATE / self.subcarrier_hz
        envelope = window(t, std.burst_start, std.burst_start + length, 0.3 * SAMPLE_RATE / 1e6)
        swing = 0 if self.v_switch(line) > 0 else 1
        phase = math.radians(std.burst_phase_deg[swing])
        return BURST_AMPLITUDE * envelope * np.sin(self.subcarrier_phase(n) + phase)

    def _content(self, kind, f, n, t, line, with_reference, signed):
        std = self.standard
        edge = 0.15 * SAMPLE_RATE / 1e6
        active = window(t, std.active_start, std.active_end, edge)
        span = WHITE - BLANK
        t_us = t * 1e6 / SAMPLE_RATE
        if kind == "blank":
            return np.zeros(len(n))
        if kind == "ramp":
            width = std.active_end - std.active_start
            ramp = np.clip((t - std.active_start) / width, 0.0, 1.0)
            return span * ramp * active
        if kind == "bars":
            return self._bars(n, t, line, edge)
        if kind == "pulse":
            return self._pulse(t_us, edge)
        if kind == "reference":
            lo, hi = REFERENCE_PEDESTAL_US
            pedestal = REFERENCE_PEDESTAL * window(t_us, lo, hi, 0.5)
            if not with_reference:
                return pedestal
            sign = self.polarity_of(f) if signed else 1
            return pedestal + sign * reference_waveform(std, t_us)
        raise ValueError(f"unknown line type {kind}")

    def _bars(self, n, t, line, edge):
        std = self.standard
        width = (std.active_end - std.active_start) / len(BAR_RGB)
        phase = self.subcarrier_phase(n)
        v_sign = self.v_switch(line)
        out = np.zeros(len(n))
        for index, (luma, u, v) in enumerate(bar_colours()):
            start = std.active_start + index * width
            gate = window(t, start, start + width, edge)
            chroma = u * np.sin(phase) + v_sign * v * np.cos(phase)
            out += gate * (luma + chroma)
        return out

    def _pulse(self, t_us, edge):
        std = self.standard
        span = WHITE - BLANK
        half_width = 2.0 * std.pulse_t_us
        x = (t_us - 20.0) / half_width
        pulse = np.where(np.abs(x) < 1.0, np.cos(0.5 * math.pi * x) ** 2, 0.0)
        bar = window(t_us, 30.0, 55.0, std.pulse_t_us * 2.0)
        return span * (pulse + bar)

    # echoes, noise and quantization

    def apply_echoes(self, clean):
        if not self.config.echoes:
            return clean
        size = 1 << (len(clean) - 1).bit_length()
        spectrum = np.fft.rfft(clean, size)
        freq = np.fft.rfftfreq(size)
        total = spectrum.copy()
        omega = 2.0 * math.pi * self.subcarrier_hz / SAMPLE_RATE
        for echo in self.config.echoes:
            delay = 2.0 * echo.delay
            composite_gain = echo.gain * complex(math.cos(omega * delay), math.sin(omega * delay))
            response = composite_gain * np.exp(-2j * math.pi * freq * delay)
            response[0] = composite_gain.real
            total = total + spectrum * response
        return np.fft.irfft(total, size)[: len(clean)]

    def samples(self, fields, with_reference=True, echoes=True, noise=True, signed=True, lead=0):
        """ADC codes for `fields` fields from the configured first field, after `lead` samples."""
        f0 = self.config.first_field
        start = self.field_start(f0) - lead
        stop = self.field_start(f0 + fields)
        preroll = 0
        if echoes and self.config.echoes:
            longest = max(2.0 * e.delay for e in self.config.echoes)
            preroll = int(math.ceil(longest)) + 4 * self.standard.line_samples
        clean = self.render(start - preroll, stop - start + preroll, with_reference, signed)
        if echoes:
            clean = self.apply_echoes(clean)
        clean = clean[preroll:]
        if noise and self.config.noise > 0.0:
            rng = np.random.default_rng(self.config.seed)
            clean = clean + rng.normal(0.0, self.config.noise, len(clean))
        codes = np.rint(clean + BLANK)
        return np.clip(codes, CODE_MIN, CODE_MAX).astype(np.int64)

    def fields_info(self, fields, lead=0):
        """Per field: start sample, field parity, polarity and the line starts of the layout."""
        f0 = self.config.first_field
        origin = self.field_start(f0) - lead
        info = []
        for f in range(f0, f0 + fields):
            entries = [self.entry_line_start(f, e) - origin for e in range(len(self.lines))]
            info.append({
                "field": f,
                "start": self.field_start(f) - origin,
                "first": self.field_is_first(f),
                "polarity": self.polarity_of(f),
                "entries": entries,
            })
        return info
