from collections import namedtuple

Field = namedtuple("Field", "name lsb width reset")
Register = namedtuple("Register", "address name access fields")
Window = namedtuple("Window", "name base size access")

# access: rw, ro (writes ignored), w1c (write 1 to clear), clear (any write clears),
# command fields (cmd) read as 0 and act once when written with 1

TAPS = 16
ID_VALUE = 0x44470100 | TAPS

REGISTERS = [
    Register(0x000, "ID", "ro", [
        Field("id", 0, 32, ID_VALUE),
    ]),
    Register(0x001, "CONTROL", "rw", [
        Field("pal", 0, 1, 0),
        Field("cancel_enable", 1, 1, 1),
        Field("burst_lms_enable", 2, 1, 0),
        Field("ref_lms_enable", 3, 1, 0),
        Field("freeze", 4, 1, 0),
        Field("clear_taps", 5, 1, 0),
        Field("nco_enable", 6, 1, 1),
        Field("soft_reset_video", 8, 1, 0),
        Field("soft_reset_pipeline", 9, 1, 0),
    ]),
    Register(0x002, "STATUS", "ro", [
        Field("sync_locked", 0, 1, 0),
        Field("nco_locked", 1, 1, 0),
        Field("output_started", 2, 1, 0),
        Field("ref_aligned", 3, 1, 0),
        Field("ref_busy", 4, 1, 0),
        Field("avg_field_count", 8, 5, 0),
    ]),
    Register(0x003, "IRQ_STATUS", "w1c", [
        Field("saturation", 0, 1, 0),
        Field("lock_lost", 1, 1, 0),
        Field("input_overflow", 2, 1, 0),
        Field("output_error", 3, 1, 0),
        Field("ref_done", 4, 1, 0),
    ]),
    Register(0x004, "IRQ_ENABLE", "rw", [
        Field("enable", 0, 5, 0),
    ]),
    Register(0x005, "BURST_PHASOR", "rw", [
        Field("burst_i", 0, 16, 1792),
        Field("burst_q", 16, 16, 0),
    ]),
    Register(0x006, "NCO_FREQ", "rw", [
        Field("nco_freq", 0, 32, 0x21F07C1F),
    ]),
    Register(0x007, "NCO_GAIN", "rw", [
        Field("kp_shift", 0, 5, 2),
        Field("ki_shift", 8, 5, 17),
    ]),
    Register(0x008, "LMS_STEP", "rw", [
        Field("mu_burst", 0, 5, 6),
        Field("mu_ref", 8, 5, 6),
    ]),
    Register(0x009, "WINDOW", "rw", [
        Field("win_a", 0, 10, 9),
        Field("win_b", 16, 10, 500),
    ]),
    Register(0x00A, "REF_LINE", "rw", [
        Field("ref_line", 0, 10, 15),
    ]),
    Register(0x00B, "REF_POSITION", "rw", [
        Field("ref_w", 0, 10, 0),
        Field("ref_s", 16, 11, 0),
    ]),
    Register(0x00C, "REF_AVERAGE", "rw", [
        Field("ref_polarity", 0, 8, 0b10100101),
        Field("avg_fields_log2", 8, 3, 4),
    ]),
    Register(0x00D, "SYNC", "rw", [
        Field("sync_threshold", 0, 10, 128),
        Field("blank_level", 16, 10, 240),
    ]),
    Register(0x00E, "SAT_COUNT", "clear", [
        Field("sat_count", 0, 16, 0),
    ]),
    Register(0x00F, "SAT_LIMIT", "rw", [
        Field("sat_limit", 0, 16, 0),
    ]),
    Register(0x03F, "SCRATCH", "rw", [
        Field("scratch", 0, 32, 0),
    ]),
]

COMMAND_FIELDS = ("clear_taps", "soft_reset_video", "soft_reset_pipeline")

WINDOWS = [
    Window("COEF", 0x100, 2 * TAPS, "rw"),
    Window("WAVE", 0x800, 512, "rw"),
    Window("AVERAGE", 0x1000, 1024, "ro"),
    Window("HISTORY", 0x2000, 1024, "ro"),
]

IRQ_BITS = ("saturation", "lock_lost", "input_overflow", "output_error", "ref_done")
STATUS_INPUTS = ("sync_locked", "nco_locked", "output_started", "ref_aligned", "ref_busy", "avg_field_count")

WINDOW_MIN = 9
# the last tap of a window reaches delay 1,016 at the largest start
WINDOW_MAX = 1017 - (TAPS - 8) // 2
AVG_FIELDS_LOG2_MAX = 4
SAT_COUNT_MAX = 0xFFFF
SOFT_RESET_CYCLES = 32

BY_NAME = {register.name: register for register in REGISTERS}
BY_ADDRESS = {register.address: register for register in REGISTERS}


def sign_extend(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


class RegisterFile:
    # Window contents are held in dicts keyed by index. coef and wave hold the unit's 24-bit
    # word, average holds the 24-bit word and history the 32-bit word, as the units present them.

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.coef = {}
        self.wave = {}
        self.average = {}
        self.history = {}
        self.status = {name: 0 for name in STATUS_INPUTS}
        self.reset()

    def reset(self):
        self.fields = {}
        for register in REGISTERS:
            for field in register.fields:
                self.fields[field.name] = field.reset
        self.fields["id"] = 0x44470100 | self.taps
        self.clear_taps_count = 0
        self.soft_reset_video_count = 0
        self.soft_reset_pipeline_count = 0
        self.pipeline_in_reset = False

    def windows(self):
        return [Window("COEF", 0x100, 2 * self.taps, "rw")] + WINDOWS[1:]

    def find_window(self, address):
        for window in self.windows():
            if window.base <= address < window.base + window.size:
                return window, address - window.base
        return None, None

    def pack(self, register):
        value = 0
        for field in register.fields:
            if field.name in COMMAND_FIELDS:
                continue
            if register.name == "STATUS":
                field_value = self.status[field.name]
            else:
                field_value = self.fields[field.name]
            value |= (field_value & ((1 << field.width) - 1)) << field.lsb
        return value

    def read(self, address):
        address &= 0x7FFF
        register = BY_ADDRESS.get(address)
        if register is not None:
            return self.pack(register)
        window, index = self.find_window(address)
        if window is None or self.pipeline_in_reset:
            return 0
        if window.name == "COEF":
            return sign_extend(self.coef.get(index, 0), 24) & 0xFFFFFFFF
        if window.name == "WAVE":
            word = self.wave.get(index, 0)
            sample_q = sign_extend(word >> 12, 12) & 0xFFFF
            sample_i = sign_extend(word, 12) & 0xFFFF
            return (sample_q << 16) | sample_i
        if window.name == "AVERAGE":
            return sign_extend(self.average.get(index, 0), 24) & 0xFFFFFFFF
        return self.history.get(index, 0) & 0xFFFFFFFF

    def write(self, address, value):
        address &= 0x7FFF
        value &= 0xFFFFFFFF
        register = BY_ADDRESS.get(address)
        if register is not None:
            self.write_register(register, value)
            return
        window, index = self.find_window(address)
        if window is None or window.access == "ro" or self.pipeline_in_reset:
            return
        if window.name == "COEF":
            self.coef[index] = value & 0xFFFFFF
        else:
            self.wave[index] = (((value >> 16) & 0xFFF) << 12) | (value & 0xFFF)

    def write_register(self, register, value):
        if register.access == "ro":
            return
        if register.access == "clear":
            for field in register.fields:
                self.fields[field.name] = 0
            return
        if register.access == "w1c":
            for field in register.fields:
                if (value >> field.lsb) & 1:
                    self.fields[field.name] = 0
            return
        for field in register.fields:
            field_value = (value >> field.lsb) & ((1 << field.width) - 1)
            if field.name in COMMAND_FIELDS:
                if field_value:
                    self.command(field.name)
                continue
            if field.name in ("win_a", "win_b"):
                field_value = min(max(field_value, WINDOW_MIN), WINDOW_MAX)
            if field.name == "avg_fields_log2":
                field_value = min(field_value, AVG_FIELDS_LOG2_MAX)
            self.fields[field.name] = field_value

    def command(self, name):
        if name == "clear_taps":
            self.clear_taps_count += 1
        elif name == "soft_reset_video":
            self.soft_reset_video_count += 1
        else:
            self.soft_reset_pipeline_count += 1
            self.pipeline_in_reset = True

    def soft_reset_done(self):
        self.pipeline_in_reset = False

    def event(self, name):
        if name == "saturation":
            if self.fields["sat_count"] < SAT_COUNT_MAX:
                self.fields["sat_count"] += 1
                if self.fields["sat_count"] == self.fields["sat_limit"]:
                    self.fields["saturation"] = 1
            return
        self.fields[name] = 1

    def set_status(self, **values):
        for name, value in values.items():
            self.status[name] = value

    @property
    def irq(self):
        pending = 0
        for bit, name in enumerate(IRQ_BITS):
            pending |= self.fields[name] << bit
        return int((pending & self.fields["enable"]) != 0)

    def cfg(self):
        names = ("pal", "cancel_enable", "burst_lms_enable", "ref_lms_enable", "freeze", "nco_enable",
                 "burst_i", "burst_q", "nco_freq", "kp_shift", "ki_shift", "mu_burst", "mu_ref",
                 "win_a", "win_b", "ref_line", "ref_w", "ref_s", "ref_polarity", "avg_fields_log2",
                 "sync_threshold", "blank_level")
        return {"cfg_" + name: self.fields[name] for name in names}
