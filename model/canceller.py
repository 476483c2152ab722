"""Bit-exact sample model of the canceller."""

HISTORY_DEPTH = 1024


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


class Canceller:
    """One call of push() per canceller input sample.

    Coefficient changes (apply_update, write_coef, clear) are held until the next slot
    boundary, which is the next push(), or until commit() when the chip is idle.
    """

    def __init__(self, taps=16):
        if taps not in (16, 24, 32):
            raise ValueError("taps must be 16, 24 or 32")
        self.taps = taps
        self.window_length = (taps - 8) // 2
        self.cancel_enable = True
        self.freeze = False
        self.win_a = 9
        self.win_b = 9
        self.coef_i = [0] * taps
        self.coef_q = [0] * taps
        self._pending_update = None
        self._pending_writes = []
        self._pending_clear = False
        self.reset_pipeline()

    # resets
    def reset_pipeline(self):
        self.history = []
        self.count = 0
        self.last_position = 15

    def reset_coefficients(self):
        self.coef_i = [0] * self.taps
        self.coef_q = [0] * self.taps
        self._pending_update = None
        self._pending_writes = []
        self._pending_clear = False

    # delays and positions
    def delay_of(self, tap):
        if tap < 8:
            return tap + 1
        position = tap - 8
        if position < self.window_length:
            return self.win_a + position
        return self.win_b + position - self.window_length

    def position_of_next(self, tags):
        if tags & 1:
            return 0
        return min(self.last_position + 1, 15)

    # coefficient changes
    def apply_update(self, tap, inc_i, inc_q):
        self._pending_update = (tap, _signed(inc_i, 24), _signed(inc_q, 24))

    def write_coef(self, tap, part, value):
        self._pending_writes.append((tap, part, _signed(value, 24)))

    def clear(self):
        self._pending_clear = True

    def read_coef(self, tap, part):
        if tap >= self.taps:
            return 0
        return self.coef_q[tap] if part else self.coef_i[tap]

    def commit(self):
        written = set()
        if self._pending_clear:
            self.coef_i = [0] * self.taps
            self.coef_q = [0] * self.taps
        for tap, part, value in self._pending_writes:
            if tap >= self.taps:
                continue
            written.add(tap)
            if part:
                self.coef_q[tap] = value
            else:
                self.coef_i[tap] = value
        update = self._pending_update
        if update is not None and not self.freeze and not self._pending_clear:
            tap, inc_i, inc_q = update
            if tap < self.taps and tap not in written:
                self.coef_i[tap] = _saturate(self.coef_i[tap] + inc_i, 24)
                self.coef_q[tap] = _saturate(self.coef_q[tap] + inc_q, 24)
        self._pending_update = None
        self._pending_writes = []
        self._pending_clear = False

    # samples
    def past(self, delay):
        if delay > len(self.history):
            return (0, 0)
        return self.history[-delay]

    def push(self, x):
        position = self.position_of_next(x['tags'])
        if self._pending_update is not None and position > 8:
            raise ValueError("an update is only taken before positions 0 to 8")
        self.commit()
        self.last_position = position

        acc_i = x['i'] * 2**15
        acc_q = x['q'] * 2**15
        if self.cancel_enable:
            for tap in range(self.taps):
                c_i = self.coef_i[tap] >> 8
                c_q = self.coef_q[tap] >> 8
                y_i, y_q = self.past(self.delay_of(tap))
                acc_i -= c_i * y_i - c_q * y_q
                acc_q -= c_i * y_q + c_q * y_i
        out_i = (acc_i + 2**14) >> 15
        out_q = (acc_q + 2**14) >> 15
        y_i = _saturate(out_i, 16)
        y_q = _saturate(out_q, 16)

        self.history.append((y_i, y_q))
        if len(self.history) > HISTORY_DEPTH:
            del self.history[0]
        self.count += 1
        return {'i': y_i, 'q': y_q, 'tags': x['tags'],
                'saturated': y_i != out_i or y_q != out_q}
