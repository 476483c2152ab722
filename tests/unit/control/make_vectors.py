#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", ".."))

from model import registers  # noqa: E402

OP_WRITE = 0x01
OP_READ = 0x02
OP_CUT = 0x03
OP_RESET_IN_FRAME = 0x04
OP_EVENT = 0x05
OP_STATUS = 0x06
OP_CHECK_CFG = 0x07
OP_CHECK_IRQ = 0x08
OP_CHECK_CLEAR = 0x09
OP_RESET = 0x0A
OP_IDLE = 0x0B
OP_CHECK_SOFT = 0x0C
OP_DIRECT_WRITE = 0x0D
OP_DIRECT_READ = 0x0E
OP_DIRECT_WRITE_EVENT = 0x0F
OP_CHECK_REQUESTS = 0x10
OP_END = 0xFF

CFG_ORDER = (
    ("cfg_pal", 1), ("cfg_cancel_enable", 1), ("cfg_burst_lms_enable", 1), ("cfg_ref_lms_enable", 1),
    ("cfg_freeze", 1), ("cfg_nco_enable", 1), ("cfg_burst_i", 16), ("cfg_burst_q", 16),
    ("cfg_nco_freq", 32), ("cfg_kp_shift", 5), ("cfg_ki_shift", 5), ("cfg_mu_burst", 5),
    ("cfg_mu_ref", 5), ("cfg_win_a", 10), ("cfg_win_b", 10), ("cfg_ref_line", 10), ("cfg_ref_w", 10),
    ("cfg_ref_s", 11), ("cfg_ref_polarity", 8), ("cfg_avg_fields_log2", 3), ("cfg_sync_threshold", 10),
    ("cfg_blank_level", 10),
)

EVENT_BITS = {"saturation": 0, "lock_lost": 1, "input_overflow": 2, "output_error": 3, "ref_done": 4}

# the testbench fills the read-only windows with the same patterns


def average_word(index):
    return (index * 40503 + 291) & 0xFFFFFF


def history_word(index):
    return ((index * 2654435761) ^ 0x5A5A0F0F) & 0xFFFFFFFF


class Writer:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.model = registers.RegisterFile()
        self.model.average = {index: average_word(index) for index in range(1024)}
        self.model.history = {index: history_word(index) for index in range(1024)}
        self.lines = []
        self.reads = 0
        self.requests = 0

    def emit(self, op, address=0, data=0, argument=0, cfg=0):
        if op in (OP_WRITE, OP_READ, OP_DIRECT_WRITE, OP_DIRECT_READ, OP_DIRECT_WRITE_EVENT):
            self.requests += 1
        elif op == OP_CUT and not argument & 0x80 and (argument & 0x7F) >= 16:
            self.requests += 1
        elif op in (OP_RESET, OP_RESET_IN_FRAME):
            self.requests = 0
        word = (op << 248) | ((address & 0xFFFF) << 232) | ((data & 0xFFFFFFFF) << 200)
        word |= (argument & 0xFF) << 192
        word |= cfg & ((1 << 192) - 1)
        self.lines.append("%064x" % word)

    def cfg_word(self):
        cfg = self.model.cfg()
        word = 0
        for name, width in CFG_ORDER:
            word = (word << width) | (cfg[name] & ((1 << width) - 1))
        return word

    def write(self, address, data):
        self.model.write(address, data)
        self.emit(OP_WRITE, address, data)

    def read(self, address):
        self.emit(OP_READ, address, self.model.read(address))
        self.reads += 1

    def check_cfg(self):
        self.emit(OP_CHECK_CFG, cfg=self.cfg_word())

    def check_irq(self):
        self.emit(OP_CHECK_IRQ, argument=self.model.irq)

    def event(self, name, count=1):
        for _ in range(count):
            self.model.event(name)
        self.emit(OP_EVENT, data=count, argument=1 << EVENT_BITS[name])

    def status(self, **values):
        self.model.set_status(**values)
        word = 0
        for bit, name in enumerate(("sync_locked", "nco_locked", "output_started", "ref_aligned", "ref_busy")):
            word |= (self.model.status[name] & 1) << bit
        word |= (self.model.status["avg_field_count"] & 0x1F) << 8
        self.emit(OP_STATUS, data=word)

    def reset(self):
        self.model.reset()
        self.emit(OP_RESET)

    def idle(self, nanoseconds):
        self.emit(OP_IDLE, data=nanoseconds)

    def check_clear(self):
        self.emit(OP_CHECK_CLEAR, data=self.model.clear_taps_count)

    def check_requests(self):
        self.emit(OP_CHECK_REQUESTS, data=self.requests)

    def check_soft(self):
        self.emit(OP_CHECK_SOFT, data=(self.model.soft_reset_pipeline_count << 16) | self.model.soft_reset_video_count)

    def read_all(self):
        for register in registers.REGISTERS:
            self.read(register.address)

    def random_value(self):
        choice = self.random.randrange(4)
        if choice == 0:
            return 0
        if choice == 1:
            return 0xFFFFFFFF
        return self.random.getrandbits(32)


def generate(seed):
    out = Writer(seed)
    rng = out.random
    writable = [r for r in registers.REGISTERS if r.access == "rw" and r.name != "CONTROL"]

    # reset values
    out.reset()
    out.check_cfg()
    out.read_all()
    for address in (0x010, 0x03E, 0x040, 0x0FF, 0x130, 0x7FF, 0xA00, 0x1400, 0x2400, 0x4000, 0x7FFF):
        out.read(address)

    # every register written and read back
    for register in writable:
        for _ in range(3):
            out.write(register.address, out.random_value())
            out.read(register.address)
            out.check_cfg()
    for value in (0x00000000, 0x00080008, 0x00090009, 0x03F103F1, 0x03F203F2, 0x03FF03FF, 0x01F40200):
        out.write(0x009, value)
        out.read(0x009)
    out.check_cfg()
    for value in (0x0300, 0x0400, 0x0500, 0x0700, 0x01A5):
        out.write(0x00C, value)
        out.read(0x00C)
    out.check_cfg()
    for register in ("ID", "STATUS"):
        out.write(registers.BY_NAME[register].address, 0xFFFFFFFF)
        out.read(registers.BY_NAME[register].address)

    # control bits and commands
    for value in (0x0000005F, 0x00000000, 0x00000020, 0x00000041, 0x0000007F, 0x00000042):
        out.write(0x001, value)
        out.read(0x001)
        out.check_cfg()
    out.check_clear()
    out.write(0x001, 0x00000142)
    out.idle(1500)
    out.write(0x001, 0x00000242)
    out.idle(1500)
    out.model.soft_reset_done()
    out.write(0x001, 0x00000342)
    out.idle(1500)
    out.model.soft_reset_done()
    out.check_soft()
    out.read(0x001)

    # back-to-back single-access frames, then every register read back
    for _ in range(40):
        register = rng.choice(writable)
        out.write(register.address, out.random_value())
    out.read_all()
    out.check_cfg()
    out.check_requests()

    # status, events and interrupt
    out.status(sync_locked=1, nco_locked=0, output_started=1, ref_aligned=0, ref_busy=1, avg_field_count=21)
    out.read(0x002)
    out.status(sync_locked=0, nco_locked=1, output_started=0, ref_aligned=1, ref_busy=0, avg_field_count=10)
    out.read(0x002)
    out.write(0x003, 0x1F)
    out.write(0x004, 0x00)
    out.write(0x00F, 0)
    out.write(0x00E, 0)
    out.check_irq()
    for name in ("lock_lost", "input_overflow", "output_error", "ref_done"):
        out.event(name)
        out.read(0x003)
        out.check_irq()
        out.write(0x004, 1 << EVENT_BITS[name])
        out.check_irq()
        out.write(0x003, 0x1F & ~(1 << EVENT_BITS[name]))
        out.check_irq()
        out.write(0x003, 1 << EVENT_BITS[name])
        out.read(0x003)
        out.check_irq()
    out.write(0x004, 0x1F)
    out.write(0x00F, 5)
    out.event("saturation", 4)
    out.read(0x00E)
    out.read(0x003)
    out.check_irq()
    out.event("saturation", 1)
    out.read(0x00E)
    out.read(0x003)
    out.check_irq()
    out.event("saturation", 3)
    out.read(0x00E)
    out.write(0x00E, 0x1234)
    out.read(0x00E)
    out.write(0x003, 0x01)
    out.check_irq()
    out.write(0x00F, 2)
    out.event("saturation", 2)
    out.read(0x003)
    out.check_irq()
    out.write(0x003, 0x1F)
    out.check_irq()

    # memory windows
    for _ in range(24):
        tap = rng.randrange(registers.TAPS)
        part = rng.randrange(2)
        out.write(0x100 + 2 * tap + part, out.random_value())
        out.read(0x100 + 2 * tap + part)
    for index in range(0, 2 * registers.TAPS, 7):
        out.read(0x100 + index)
    for _ in range(24):
        sample = rng.randrange(512)
        out.write(0x800 + sample, out.random_value())
        out.read(0x800 + sample)
    out.write(0x800, 0x08007FF0)
    out.read(0x800)
    out.write(0x9FF, 0x07FF0800)
    out.read(0x9FF)
    for _ in range(12):
        out.read(0x1000 + rng.randrange(1024))
        out.read(0x2000 + rng.randrange(1024))
    out.read(0x1000)
    out.read(0x13FF)
    out.read(0x2000)
    out.read(0x23FF)
    out.write(0x1005, 0x12345678)
    out.read(0x1005)
    out.write(0x2005, 0x12345678)
    out.read(0x2005)
    out.write(0x0130, 0x12345678)
    out.read(0x0130)
    out.read(0x012F)

    # frames cut short never write
    for bits in (1, 8, 16, 17, 24, 40, 55):
        out.emit(OP_CUT, 0x03F, 0xA5A5A5A5, 0x80 | bits)
        out.read(0x03F)
    for bits in (8, 16, 20, 30):
        out.emit(OP_CUT, 0x03F, 0, bits)
    out.read_all()
    out.check_requests()

    # rst_n released inside a frame; the tail is a valid write to SCRATCH that must be ignored
    out.write(0x03F, 0x0BADF00D)
    for release_bit in (4, 12, 30):
        out.model.reset()
        out.emit(OP_RESET_IN_FRAME, 0x03F, 0xCAFE0000 | release_bit, release_bit)
        out.read(0x03F)
        out.check_cfg()
        out.write(0x03F, 0x600D0000 | release_bit)
        out.read(0x03F)
        out.check_requests()

    # window access while the pipeline is in soft reset, through the request port directly
    out.reset()
    out.emit(OP_DIRECT_WRITE, 0x104, 0x00ABCDEF)
    out.model.write(0x104, 0x00ABCDEF)
    out.emit(OP_DIRECT_WRITE, 0x001, 0x00000242)
    out.model.write(0x001, 0x00000242)
    out.emit(OP_DIRECT_READ, 0x104, out.model.read(0x104))
    out.emit(OP_DIRECT_WRITE, 0x104, 0x00111111)
    out.model.write(0x104, 0x00111111)
    out.emit(OP_DIRECT_READ, 0x2001, out.model.read(0x2001))
    out.emit(OP_DIRECT_READ, 0x001, out.model.read(0x001))
    out.idle(400)
    out.model.soft_reset_done()
    out.emit(OP_DIRECT_READ, 0x104, out.model.read(0x104))
    out.check_soft()

    # an event in the cycle of the write that clears it
    out.emit(OP_DIRECT_WRITE, 0x00F, 1)
    out.model.write(0x00F, 1)
    for name in ("lock_lost", "ref_done", "input_overflow", "output_error"):
        out.event(name)
        out.emit(OP_DIRECT_WRITE_EVENT, 0x003, 0x1F, 1 << EVENT_BITS[name])
        out.model.write(0x003, 0x1F)
        out.model.event(name)
        out.emit(OP_DIRECT_READ, 0x003, out.model.read(0x003))
    out.event("saturation", 3)
    out.emit(OP_DIRECT_WRITE_EVENT, 0x00E, 0, 1 << EVENT_BITS["saturation"])
    out.model.write(0x00E, 0)
    out.model.event("saturation")
    out.emit(OP_DIRECT_READ, 0x00E, out.model.read(0x00E))
    out.emit(OP_DIRECT_READ, 0x003, out.model.read(0x003))

    out.check_requests()
    out.reset()
    out.read(0x104)
    out.read_all()
    out.check_requests()

    out.emit(OP_END)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(HERE, "frames.hex"))
    arguments = parser.parse_args()
    out = generate(arguments.seed)
    with open(arguments.out, "w") as handle:
        handle.write("// generated by tests/unit/control/make_vectors.py --seed %d\n" % arguments.seed)
        handle.write("\n".join(out.lines) + "\n")
    print("%d commands, %d reads" % (len(out.lines), out.reads))


if __name__ == "__main__":
    main()
