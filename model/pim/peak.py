"""Peak unit"""

from dataclasses import dataclass

import numpy as np

from . import peak_coefficients
from .fixed import rnd, sat_s, to_unsigned

CANDIDATES = 8
DETECTIONS = 4
GUARD = 8
# A maximum within GUARD lags of a detection must exceed MASK[distance] / 256 of its power
MASK = {2: 26, 3: 26, 4: 13, 5: 13, 6: 13, 7: 13, 8: 13}
INTERP_W = 20
FRACTION_BITS = 6
NOISE_SUM_W = 45

TX_BRANCHES = 4
RX_BRANCHES = 4
BASIS_IM3 = 0
BASIS_IM5 = 1
BASIS_CROSS = 2
NO_SELECTION = (0, (0, 0, 0, 0))

# Distance per 1/256 sample in mm, scaled by 2^24
METERS_PER_SAMPLE = 299792458.0 / (2 * 30.72e6)
DISTANCE_SHIFT = 24
DISTANCE_SCALE = round(METERS_PER_SAMPLE * 1000 / 256 * 2**DISTANCE_SHIFT)


@dataclass(frozen=True)
class NoiseRule:
    regions: int
    guard: int


# Bins within guard lags of the largest candidates are left out of the noise floor
FULL_NOISE = NoiseRule(regions=4, guard=8)
# A short build has 24 lags, so it leaves out one narrower region
SHORT_NOISE = NoiseRule(regions=1, guard=4)


def noise_rule(lags):
    return FULL_NOISE if lags >= 512 else SHORT_NOISE


@dataclass
class Detection:
    map: int
    rank: int
    lag: int
    delay: int
    distance_mm: int
    peak_power: int
    noise_power: int
    offset: int
    peak_i: int
    peak_q: int
    basis: int = BASIS_IM3
    partner: int = 0
    shift: int = 0
    partner_shift: int = 0

    @property
    def fraction(self):
        return self.delay & 0xFF

    @property
    def delay_samples(self):
        return self.delay / 256

    def record(self):
        # 190 bits, basis in the top field and the peak value in the bottom one
        fields = [(self.basis, 2), (self.partner, 2), (self.shift, 3), (self.partner_shift, 3), (self.map, 8),
                  (self.rank, 4), (self.delay, 24), (to_unsigned(self.distance_mm, 32), 32), (self.peak_power, 40),
                  (self.noise_power, 36), (to_unsigned(self.peak_i, 18), 18), (to_unsigned(self.peak_q, 18), 18)]
        value = 0
        for field, width in fields:
            if not 0 <= field < 1 << width:
                raise ValueError(f"record field {field} does not fit {width} bits")
            value = (value << width) | field
        return value

    def line(self):
        # 48 hex digits, the record right-aligned in 192 bits
        return f"{self.record():048X}"


def selection_fields(map_index, selection):
    """Basis, partner, shift and partner shift of a map under (BASIS_SELECT, NORM_SHIFT of branches 0 to 3)"""
    basis_select, shifts = selection
    stream = map_index // RX_BRANCHES
    branch = stream // 2
    if stream % 2 == 0:
        return BASIS_IM3, 0, shifts[branch], 0
    if not (basis_select >> branch) & 1:
        return BASIS_IM5, 0, shifts[branch], 0
    step = 3 if (basis_select >> (4 + branch)) & 1 else 1
    partner = (branch + step) % TX_BRANCHES
    return BASIS_CROSS, partner, shifts[branch], shifts[partner]


def selection_word(selection):
    """The 20-bit selection that the peak unit takes: [19:12] BASIS_SELECT, NORM_SHIFT of branch b at [3b+2:3b]"""
    basis_select, shifts = selection
    word = basis_select << 12
    for branch, shift in enumerate(shifts):
        word |= shift << (3 * branch)
    return word


def restoring_divide(numerator, denominator, bits):
    """Quotient of a sequential restoring divider, one bit per step

    Gives floor(numerator * 2^bits / denominator) for 0 <= numerator < denominator
    """
    if not 0 <= numerator < denominator:
        raise ValueError("restoring divider needs 0 <= numerator < denominator")
    remainder = numerator
    quotient = 0
    for _ in range(bits):
        remainder <<= 1
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
    return quotient


def integer_divide(numerator, denominator, width):
    # Unsigned sequential divider over a width-bit numerator
    if numerator < 0 or numerator >> width or denominator <= 0:
        raise ValueError("divider operands out of range")
    remainder = 0
    quotient = 0
    for position in range(width - 1, -1, -1):
        remainder = (remainder << 1) | ((numerator >> position) & 1)
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
    return quotient


def powers(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return re * re + im * im


def local_maxima(power):
    # Lags 1 to N-2 above the left neighbour and not below the right one
    inner = np.arange(1, len(power) - 1)
    hit = (power[inner] > power[inner - 1]) & (power[inner] >= power[inner + 1])
    return inner[hit]


def candidates(power):
    # Largest maxima first, the lower lag first among equal powers
    lags = local_maxima(power)
    order = sorted(lags, key=lambda k: (-int(power[k]), int(k)))
    return [int(k) for k in order[:CANDIDATES]]


def noise_power(power, candidate_lags):
    rule = noise_rule(len(power))
    outside = np.ones(len(power), dtype=bool)
    for lag in candidate_lags[: rule.regions]:
        outside[max(0, lag - rule.guard) : lag + rule.guard + 1] = False
    if not outside.any():
        outside[:] = True
    total = int(power[outside].sum())
    return integer_divide(total, int(outside.sum()), NOISE_SUM_W)


def interpolate(re, im, lag, phases=None, first_tap=None, exponent=None):
    """Interpolated powers at lag + p / 8 for p = -8 to 8, and the complex values"""
    phases = peak_coefficients.PHASES if phases is None else phases
    first = peak_coefficients.FIRST_TAP if first_tap is None else first_tap
    taps = len(phases[0])
    exponent = peak_coefficients.SUM_EXPONENT if exponent is None else exponent
    size = len(re)

    def tap(offset):
        index = lag + offset
        if 0 <= index < size:
            return int(re[index]), int(im[index])
        return 0, 0

    values = {}
    for p in range(-8, 9):
        row = phases[abs(p)]
        acc_i = 0
        acc_q = 0
        for t in range(taps):
            offset = first + t if p >= 0 else -(first + t)
            value_i, value_q = tap(offset)
            acc_i += row[t] * value_i
            acc_q += row[t] * value_q
        values[p] = (sat_s(rnd(acc_i, exponent), INTERP_W), sat_s(rnd(acc_q, exponent), INTERP_W))
    power = {p: i * i + q * q for p, (i, q) in values.items()}
    return power, values


def vertex(power):
    """Largest interpolated power and the vertex offset from lag k0 in 1/256 sample"""
    best = max(range(-7, 8), key=lambda p: (power[p], -p))
    left, centre, right = power[best - 1], power[best], power[best + 1]
    numerator = right - left
    denominator = 2 * (2 * centre - left - right)
    step = 0
    if denominator > 0:
        if 2 * abs(numerator) >= denominator:
            quotient = 1 << (FRACTION_BITS - 1)
        else:
            quotient = restoring_divide(abs(numerator), denominator, FRACTION_BITS)
        step = (quotient + 1) >> 1
        if numerator < 0:
            step = -step
    return centre, 32 * best + step


def corrected(offset):
    """Vertex offset less the interpolator's bias at its fraction code"""
    code = (offset & 0xFF) >> peak_coefficients.CORRECTION_SHIFT
    return offset + peak_coefficients.CORRECTION[code]


def distance_mm(delay, internal_delay):
    return rnd((delay - internal_delay) * DISTANCE_SCALE, DISTANCE_SHIFT)


def detect(re, im, map_index, lag_offset, internal_delay, threshold, phases=None, *, selection=NO_SELECTION):
    """Detections of one map of 18-bit words"""
    power = powers(re, im)
    listed = candidates(power)
    noise = noise_power(power, listed)

    # Test the candidates in order on their interpolated peak power
    accepted = []
    for lag in listed:
        if len(accepted) == DETECTIONS:
            break
        interpolated, _ = interpolate(re, im, lag, phases)
        top, offset = vertex(interpolated)
        offset = corrected(offset)
        if 16 * top <= threshold * noise:
            continue
        if any(abs(lag - other) <= GUARD and 256 * top <= MASK.get(abs(lag - other), MASK[2]) * other_top
               for other, other_top, _ in accepted):
            continue
        accepted.append((lag, top, offset))

    basis, partner, shift, partner_shift = selection_fields(map_index, selection)
    found = []
    for rank, (lag, top, offset) in enumerate(accepted):
        delay = 256 * (lag_offset + lag) + offset
        found.append(Detection(map_index, rank, lag, delay, distance_mm(delay, internal_delay),
                               top, noise, offset, int(re[lag]), int(im[lag]),
                               basis, partner, shift, partner_shift))
    return found


def detect_all(re, im, lag_offset, internal_delay, threshold, phases=None, *, selection=NO_SELECTION):
    found = []
    for index in range(re.shape[0]):
        found += detect(re[index], im[index], index, lag_offset, internal_delay, threshold, phases,
                        selection=selection)
    return found
