#!/usr/bin/env python3
"""Writes the canceller unit test vectors: stimulus and the model's expected outputs."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))

from model.canceller import Canceller  # noqa: E402

MODE_NONE = 0
MODE_IDLE = 1
MODE_SLOT = 2

WRITE = 1
READ = 2
CLEAR = 3
CANCEL = 4
WINDOWS = 5
PIPE_RESET = 6
COEF_RESET = 7
HIST_READ = 8



class Generator:
    def __init__(self, taps, seed, samples):
        self.rng = random.Random(seed)
        self.taps = taps
        self.samples = samples
        self.model = Canceller(taps)
        self.window_max = 1017 - (taps - 8) // 2
        self.edge_starts = [9, 10, 11, 12] + list(range(self.window_max - 3, self.window_max + 1))
        self.memory = [None] * 1024
        self.records = []
        self.line_left = 0
        self.no_sync_left = 0
        self.busy_until = 0
        self.starts = []
        self.time = 0
        self.coef_scale = 0.03
        self.stats = {'slot_events': 0, 'idle_events': 0, 'precedence': 0, 'mid_resets': 0,
                      'far_reads': 0, 'delay9_reads': 0}
        self.alignments = set()

    # stimulus pieces
    def small_coef(self):
        return int(self.rng.uniform(-self.coef_scale, self.coef_scale) * 2**23)

    def window_start(self):
        if self.rng.random() < 0.6:
            return self.rng.choice(self.edge_starts)
        return self.rng.randint(9, self.window_max)

    def tags(self):
        tags = self.rng.getrandbits(8) & 0xFE
        if self.no_sync_left > 0:
            self.no_sync_left -= 1
            return tags
        if self.line_left == 0:
            if self.rng.random() < 0.05:
                self.no_sync_left = self.rng.randint(20, 60)
            self.line_left = self.rng.randint(12, 48)
            return tags | 1
        self.line_left -= 1
        return tags

    def sample_value(self):
        if self.rng.random() < 0.02:
            return self.rng.choice([-32768, 32767])
        return self.rng.randint(-20000, 20000)

    def gap(self):
        # keep at most four waiting samples under 10-cycle slots, which bounds the 9-cycle case
        if self.rng.random() < 0.04:
            gap = 1
        elif self.rng.random() < 0.1:
            gap = self.rng.randint(1, 8)
        else:
            gap = self.rng.choice([9, 10, 10, 10, 11, 12])
        while True:
            arrival = self.time + gap
            waiting = sum(1 for start in self.starts if start > arrival)
            if waiting <= 3:
                break
            gap += 1
        self.time += gap
        start = max(self.time + 3, (self.starts[-1] + 10) if self.starts else 0)
        self.starts.append(start)
        self.starts = self.starts[-8:]
        return gap

    def idle_reset_queue(self):
        self.starts = []

    def update_entry(self, position):
        if position > 8:
            return None
        valid = self.rng.random() < 0.8
        if self.rng.random() < 0.6 and position < 8:
            tap = position
        else:
            tap = self.rng.randrange(32 if self.rng.random() < 0.1 else self.taps)
        if self.rng.random() < 0.003:
            inc_i = self.rng.choice([-(1 << 23), (1 << 23) - 1])
            inc_q = self.rng.choice([-(1 << 23), (1 << 23) - 1])
        else:
            inc_i = self.rng.randint(-4096, 4096)
            inc_q = self.rng.randint(-4096, 4096)
        freeze = int(self.rng.random() < 0.15)
        return [int(valid), tap, inc_i, inc_q, freeze]

    def hist_expect(self, location):
        value = self.memory[location]
        if value is None:
            return (0, 0)
        y_i, y_q = value
        return (((y_q & 0xFFFF) << 16) | (y_i & 0xFFFF), 1)

    # events before a sample
    def slot_events(self, n, entry):
        events = []
        model = self.model
        choice = self.rng.random()
        if self.rng.random() < 0.5:
            tap = self.rng.randrange(self.taps)
            part = self.rng.randrange(2)
            events.append([READ, tap, part, model.read_coef(tap, part)])
        if self.rng.random() < 0.3:
            location = self.rng.randrange(1024)
            if location == (model.count - 2) % 1024:
                location = (location + 1) % 1024
            word, known = self.hist_expect(location)
            events.append([HIST_READ, location, word, known])
        if self.rng.random() < 0.3:
            model.win_a = self.window_start()
            model.win_b = self.window_start()
            events.append([WINDOWS, model.win_a, model.win_b, 0])
        if self.rng.random() < 0.08:
            model.cancel_enable = not model.cancel_enable
            events.append([CANCEL, int(model.cancel_enable), 0, 0])
        if choice < 0.1:
            model.clear()
            events.append([CLEAR, 0, 0, 0])
        if self.rng.random() < 0.6:
            if entry is not None and entry[0] and entry[1] < self.taps and self.rng.random() < 0.5:
                tap = entry[1]
                if not entry[4]:
                    self.stats['precedence'] += 1
            else:
                tap = self.rng.randrange(self.taps)
            part = self.rng.randrange(2)
            value = self.small_coef()
            model.write_coef(tap, part, value)
            events.append([WRITE, tap, part, value])
        if not events:
            events.append([CANCEL, int(model.cancel_enable), 0, 0])
        return events

    def idle_events(self, n, first):
        events = []
        model = self.model
        if first:
            model.win_a = 9
            model.win_b = self.window_max
            events.append([WINDOWS, model.win_a, model.win_b, 0])
            for tap in range(self.taps):
                for part in range(2):
                    value = self.small_coef()
                    model.write_coef(tap, part, value)
                    model.commit()
                    events.append([WRITE, tap, part, value])
            return events
        roll = self.rng.random()
        if roll < 0.15 and n > self.samples * 0.6:
            model.reset_pipeline()
            events.append([PIPE_RESET, 0, 0, 0])
        elif roll < 0.22:
            model.reset_coefficients()
            events.append([COEF_RESET, 0, 0, 0])
            for tap in range(self.taps):
                value = self.small_coef()
                model.write_coef(tap, 0, value)
                model.commit()
                events.append([WRITE, tap, 0, value])
        for _ in range(self.rng.randint(1, 4)):
            tap = self.rng.randrange(32)
            part = self.rng.randrange(2)
            kind = self.rng.random()
            if kind < 0.4:
                value = self.small_coef()
                model.write_coef(tap, part, value)
                model.commit()
                events.append([WRITE, tap, part, value])
            elif kind < 0.7:
                events.append([READ, tap, part, model.read_coef(tap, part)])
            elif kind < 0.8:
                model.clear()
                model.commit()
                events.append([CLEAR, 0, 0, 0])
            else:
                location = self.rng.randrange(1024)
                word, known = self.hist_expect(location)
                events.append([HIST_READ, location, word, known])
        if self.rng.random() < 0.3:
            model.win_a = self.window_start()
            model.win_b = self.window_start()
            events.append([WINDOWS, model.win_a, model.win_b, 0])
        return events

    def saturation_phase(self, events):
        # an unstable delay-1 tap drives the output into saturation until the next clear
        self.model.write_coef(0, 0, -(1 << 23))
        self.model.commit()
        events.append([WRITE, 0, 0, -(1 << 23)])

    # main loop
    def run(self):
        model = self.model
        lost_next = False
        saturation_at = self.samples // 3
        for n in range(self.samples):
            tags = self.tags()
            position = model.position_of_next(tags)
            entry = self.update_entry(position)
            mode = MODE_NONE
            events = []
            roll = self.rng.random()
            if n == 0:
                mode = MODE_IDLE
                events = self.idle_events(n, True)
            elif lost_next:
                mode = MODE_SLOT
                # the reset lands in cycle 4 to 11 of the slot of the lost sample, after the
                # previous output and before its own, which is loaded in cycle 12
                events = [[PIPE_RESET, self.rng.randint(4, 11), 0, 0]]
                lost_next = False
            elif n == saturation_at:
                mode = MODE_IDLE
                events = self.idle_events(n, False)
                self.saturation_phase(events)
            elif n == saturation_at + 40:
                mode = MODE_SLOT
                model.clear()
                events = [[CLEAR, 0, 0, 0]]
            elif roll < 0.006:
                mode = MODE_IDLE
                events = self.idle_events(n, False)
            elif roll < 0.05:
                mode = MODE_SLOT
                events = self.slot_events(n, entry)

            if mode == MODE_IDLE:
                self.stats['idle_events'] += 1
                self.idle_reset_queue()
                self.time += 200
            elif mode == MODE_SLOT:
                self.stats['slot_events'] += 1

            if mode == MODE_IDLE and any(event[0] == PIPE_RESET for event in events):
                # the reset restarts the line position count, so the update slot moves
                position = model.position_of_next(tags)
                entry = self.update_entry(position)

            if mode == MODE_SLOT and events[0][0] == PIPE_RESET:
                model.reset_pipeline()
                self.idle_reset_queue()
                self.time += 200
                position = model.position_of_next(tags)
                entry = self.update_entry(position)
                gap = 1
            elif mode == MODE_SLOT:
                self.starts = self.starts[-1:]
                gap = 0
            else:
                gap = self.gap()

            if entry is not None:
                update = entry
                model.freeze = bool(entry[4])
                if entry[0]:
                    model.apply_update(entry[1], entry[2], entry[3])
            else:
                update = [0, 0, 0, 0, 0]

            index = model.count
            for tap in range(8, self.taps):
                delay = model.delay_of(tap)
                if delay <= index:
                    if delay >= 1013:
                        self.stats['far_reads'] += 1
                    if delay == 9:
                        self.stats['delay9_reads'] += 1
                    self.alignments.add((tap, delay % 4))
            x = {'i': self.sample_value(), 'q': self.sample_value(), 'tags': tags}
            y = model.push(x)
            if index >= 1:
                self.memory[(index - 1) % 1024] = model.history[-2]

            expect = 1
            if (self.rng.random() < 0.006 and n + 1 < self.samples and n > self.samples * 0.6
                    and mode == MODE_NONE):
                lost_next = True
                expect = 0
                self.stats['mid_resets'] += 1

            self.records.append((
                [1, n, gap, mode, len(events), x['i'], x['q'], tags, position,
                 int(entry is not None)] + update +
                [expect, y['i'], y['q'], int(y['saturated'])],
                events))

    def write(self, path):
        with open(path, 'w') as handle:
            handle.write('# generated by make_vectors.py, do not edit\n')
            handle.write('0 %d %d\n' % (self.taps, len(self.records)))
            for sample, events in self.records:
                handle.write(' '.join(str(value) for value in sample) + '\n')
                for event in events:
                    handle.write(' '.join(str(value) for value in [2] + event) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--taps', type=int, default=24)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--samples', type=int, default=4000)
    parser.add_argument('--output', default='canceller_vectors.txt')
    args = parser.parse_args()

    generator = Generator(args.taps, args.seed, args.samples)
    generator.run()
    generator.write(args.output)
    saturated = sum(record[0][-1] for record in generator.records)
    missing = 4 * (args.taps - 8) - len(generator.alignments)
    print('wrote %s: %d samples, %d saturated, %s, %d window tap alignments not reached' % (
        args.output, len(generator.records), saturated, generator.stats, missing))


if __name__ == '__main__':
    main()
