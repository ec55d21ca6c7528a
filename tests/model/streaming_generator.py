"""Sample-by-sample generator written apart from the model"""

from pim import coefficients

COS_SIN = None


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, width):
    return clamp(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def unsigned(value, width):
    return clamp(value, 0, (1 << width) - 1)


class Decimator:
    # Keeps the input that carries the pulse and every second one after it
    def __init__(self, taps, channels, delay, exponent, width):
        self.taps = taps
        self.history = [[0] * len(taps) for _ in range(channels)]
        self.pulses = [0] * delay
        self.count = 0
        self.exponent = exponent
        self.width = width
        self.pending = None

    def push(self, values, pulse):
        for channel, value in enumerate(values):
            self.history[channel] = [value] + self.history[channel][:-1]
        self.pulses.append(pulse)
        delayed = self.pulses.pop(0)
        if delayed:
            self.count = 0
        keep = self.count % 2 == 0
        self.count += 1
        if not keep:
            return None
        out = []
        for history in self.history:
            acc = sum(t * h for t, h in zip(self.taps, history))
            out.append(signed(round_half_up(acc, self.exponent), self.width))
        return out, delayed

    def push_dropping(self, values, pulse):
        # Hold each output for one input and drop it if that input carries a pulse
        delayed = self.pulses[0]
        emitted = []
        if self.pending is not None and not delayed:
            emitted.append(self.pending)
        self.pending = None
        result = self.push(values, pulse)
        if result is not None:
            self.pending = result
        return emitted

    def flush(self):
        emitted = [self.pending] if self.pending is not None else []
        self.pending = None
        return emitted


def complex_product(a, b, exponent, width):
    # Product of two complex integers held as pairs, rounded and saturated
    real = a[0] * b[0] - a[1] * b[1]
    imag = a[0] * b[1] + a[1] * b[0]
    return signed(round_half_up(real, exponent), width), signed(round_half_up(imag, exponent), width)


class StreamingGenerator:
    def __init__(self, increment, shifts, cos, sin, select=0):
        self.increment = increment
        self.shifts = shifts
        self.select = select
        self.cos = cos
        self.sin = sin
        self.phase = 0
        self.interp = [[0] * len(coefficients.INTERP) for _ in range(8)]
        self.pulses = [0] * 13
        self.first = Decimator(coefficients.DECIM1, 16, 7, 16, 18)
        self.second = Decimator(coefficients.DECIM2, 16, 31, 19, 16)
        self.outputs = []

    def step(self, values, pulse):
        # Interpolate one 122.88 Msps sample of every branch
        ys = []
        for channel, value in enumerate(values):
            self.interp[channel] = [value] + self.interp[channel][:-1]
            acc = sum(t * h for t, h in zip(coefficients.INTERP, self.interp[channel]))
            ys.append(signed(round_half_up(acc, 13), 18))
        self.pulses.append(pulse)
        pulse_y = self.pulses.pop(0)

        # Advance the NCO
        self.phase = 0 if pulse_y else (self.phase + self.increment) & 0xFFFFFFFF
        c = self.cos[self.phase >> 22]
        s = self.sin[self.phase >> 22]

        mixed = []
        for branch in range(4):
            yi, yq = ys[2 * branch], ys[2 * branch + 1]
            shift = 19 - self.shifts[branch]
            mixed.append((signed(round_half_up(yi * c - yq * s, shift), 16),
                          signed(round_half_up(yi * s + yq * c, shift), 16)))

        streams = []
        for branch in range(4):
            mi, mq = mixed[branch]
            p18 = unsigned(round_half_up(mi * mi + mq * mq, 14), 17)
            q18 = unsigned(round_half_up(p18 * p18, 17), 17)
            streams += [signed(round_half_up(mi * p18, 16), 18), signed(round_half_up(mq * p18, 16), 18)]
            if self.select >> branch & 1:
                # Square, then multiply by the partner's conjugate
                other = (branch - 1) % 4 if self.select >> (branch + 4) & 1 else (branch + 1) % 4
                square = complex_product((mi, mq), (mi, mq), 14, 18)
                ni, nq = mixed[other]
                streams += list(complex_product(square, (ni, -nq), 16, 18))
            else:
                streams += [signed(round_half_up(mi * q18, 16), 18), signed(round_half_up(mq * q18, 16), 18)]

        kept = self.first.push(streams, pulse_y)
        if kept is not None:
            for result in self.second.push_dropping(*kept):
                self.outputs.append((result[1], result[0]))

    def push(self, sample, pulse):
        # One 61.44 Msps input of I and Q per branch, then its zero-stuffed partner
        self.step(sample, pulse)
        self.step([0] * 8, 0)

    def finish(self):
        # Emit the output still held for the drop rule
        for result in self.second.flush():
            self.outputs.append((result[1], result[0]))
