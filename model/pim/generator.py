"""Basis generators"""

from dataclasses import dataclass, field

import numpy as np

from . import coefficients
from .fixed import count_sat_s, count_sat_u, rnd, sat_s, sat_u

TX_BRANCHES = 4
STREAMS = 8

INTERP = np.array(coefficients.INTERP, dtype=np.int64)
DECIM1 = np.array(coefficients.DECIM1, dtype=np.int64)
DECIM2 = np.array(coefficients.DECIM2, dtype=np.int64)

# Pulse sideband delays, the group delay of each filter
INTERP_DELAY = (len(INTERP) - 1) // 2
DECIM1_DELAY = (len(DECIM1) - 1) // 2
DECIM2_DELAY = (len(DECIM2) - 1) // 2

# Generator latency from a pulse input sample to its output, in 61.44 Msps samples
LATENCY_TX = (INTERP_DELAY + DECIM1_DELAY + 2 * DECIM2_DELAY) // 2

NCO_ENTRIES = 1024
NCO_AMPLITUDE = 131071

BASIS_SELECT_MASK = 0xFF


def nco_table():
    angle = 2 * np.pi * np.arange(NCO_ENTRIES) / NCO_ENTRIES
    cos = np.floor(NCO_AMPLITUDE * np.cos(angle) + 0.5).astype(np.int64)
    sin = np.floor(NCO_AMPLITUDE * np.sin(angle) + 0.5).astype(np.int64)
    return cos, sin


NCO_COS, NCO_SIN = nco_table()


def causal_fir(data, taps):
    # Compute sum(taps[k] data[m-k]) with zero history, exactly in int64
    data = np.atleast_2d(data)
    out = np.empty_like(data)
    for row in range(data.shape[0]):
        out[row] = np.convolve(data[row], taps)[: data.shape[1]]
    return out


def delay_flags(flags, count):
    out = np.zeros_like(flags)
    if count < len(flags):
        out[count:] = flags[: len(flags) - count]
    return out


def last_pulse_index(flags):
    index = np.where(flags, np.arange(len(flags)), -1)
    return np.maximum.accumulate(index) if len(flags) else index


def keep_mask(flags):
    # Keep the sample with the pulse and every second one after it, even indices before any pulse
    last = last_pulse_index(flags)
    position = np.arange(len(flags))
    return np.where(last >= 0, (position - last) % 2 == 0, position % 2 == 0)


def nco_phase(flags, increment):
    # Phase is 0 on a pulse sample and advances by the increment on every other sample
    increment = int(increment) & 0xFFFFFFFF
    last = last_pulse_index(flags)
    position = np.arange(len(flags), dtype=np.int64)
    steps = np.where(last >= 0, position - last, position + 1)
    return (steps * increment) & 0xFFFFFFFF


def partner(branch, basis_select):
    # Bit 4 + b picks the partner of branch b, b + 1 when clear and b + 3 when set
    step = 3 if (basis_select >> (4 + branch)) & 1 else 1
    return (branch + step) % TX_BRANCHES


def cross_selected(branch, basis_select):
    return bool((basis_select >> branch) & 1)


def square(m_i, m_q):
    """Square of a mixed sample, sr and si, with their values before saturation"""
    full_r = rnd(m_i * m_i - m_q * m_q, 14)
    full_i = rnd(2 * m_i * m_q, 14)
    return sat_s(full_r, 18), sat_s(full_i, 18), (full_r, full_i)


def cross_term(m_i, m_q, n_i, n_q):
    """Cross term c = m^2 conj(n) of two mixed samples at the same index

    Returns cr, ci and the saturation counts of the square and the product.
    Works on Python ints or int64 arrays.
    """
    s_r, s_i, (full_sr, full_si) = square(m_i, m_q)
    full_r = rnd(s_r * n_i + s_i * n_q, 16)
    full_i = rnd(s_i * n_i - s_r * n_q, 16)
    counts = dict(square=count_sat_s(np.asarray(full_sr), 18) + count_sat_s(np.asarray(full_si), 18),
                  cross=count_sat_s(np.asarray(full_r), 18) + count_sat_s(np.asarray(full_i), 18))
    return sat_s(full_r, 18), sat_s(full_i, 18), counts


@dataclass
class GeneratorResult:
    pulse: np.ndarray
    i: np.ndarray
    q: np.ndarray
    saturations: dict
    stages: dict = field(default_factory=dict)

    def first_pulse(self):
        hits = np.flatnonzero(self.pulse)
        return int(hits[0]) if len(hits) else None


def generate(x_i, x_q, pulse, nco_increment, norm_shift, keep_stages=False, basis_select=0):
    """Run the four branch generators over a record of 61.44 Msps input samples

    x_i, x_q are (4, N) integer arrays, pulse is the (N,) sideband. Returns the
    30.72 Msps streams as (8, K) arrays, stream s = 2t + o. Stream 2t + 1
    carries the cross term of branch t instead of IM5 when bit t of
    basis_select is set.
    """
    x_i = np.asarray(x_i, dtype=np.int64).reshape(TX_BRANCHES, -1)
    x_q = np.asarray(x_q, dtype=np.int64).reshape(TX_BRANCHES, -1)
    pulse = np.asarray(pulse).astype(bool)
    samples = pulse.shape[0]
    if x_i.shape[1] != samples or x_q.shape[1] != samples:
        raise ValueError("input and pulse lengths differ")
    if len(norm_shift) != TX_BRANCHES or any(not 0 <= s <= 7 for s in norm_shift):
        raise ValueError(f"bad normalization shifts {norm_shift}")
    if not 0 <= int(basis_select) <= BASIS_SELECT_MASK:
        raise ValueError(f"bad basis select {basis_select}")
    basis_select = int(basis_select)
    if x_i.min(initial=0) < -32768 or x_i.max(initial=0) > 32767 or x_q.min(initial=0) < -32768 or x_q.max(initial=0) > 32767:
        raise ValueError("input sample outside 16 bits")
    saturations = {}
    stages = {}

    # Zero-stuff and interpolate
    u_i = np.zeros((TX_BRANCHES, 2 * samples), dtype=np.int64)
    u_q = np.zeros_like(u_i)
    u_i[:, 0::2] = x_i
    u_q[:, 0::2] = x_q
    v_i = rnd(causal_fir(u_i, INTERP), 13)
    v_q = rnd(causal_fir(u_q, INTERP), 13)
    saturations["interpolator"] = count_sat_s(v_i, 18) + count_sat_s(v_q, 18)
    y_i = sat_s(v_i, 18)
    y_q = sat_s(v_q, 18)
    pulse_u = np.zeros(2 * samples, dtype=bool)
    pulse_u[0::2] = pulse
    pulse_y = delay_flags(pulse_u, INTERP_DELAY)

    # Look up the NCO
    phase = nco_phase(pulse_y, nco_increment)
    address = phase >> 22
    cos = NCO_COS[address]
    sin = NCO_SIN[address]

    # Mix and normalize
    m_i = np.empty_like(y_i)
    m_q = np.empty_like(y_q)
    saturations["mixer"] = 0
    for branch in range(TX_BRANCHES):
        shift = 19 - norm_shift[branch]
        full_i = rnd(y_i[branch] * cos - y_q[branch] * sin, shift)
        full_q = rnd(y_i[branch] * sin + y_q[branch] * cos, shift)
        saturations["mixer"] += count_sat_s(full_i, 16) + count_sat_s(full_q, 16)
        m_i[branch] = sat_s(full_i, 16)
        m_q[branch] = sat_s(full_q, 16)

    # Form the power and its square
    p = rnd(m_i * m_i + m_q * m_q, 14)
    saturations["power"] = count_sat_u(p, 17)
    p18 = sat_u(p, 17)
    q = rnd(p18 * p18, 17)
    saturations["power_squared"] = count_sat_u(q, 17)
    q18 = sat_u(q, 17)

    # Form the IM3 and IM5 bases
    basis = {}
    saturations["im3"] = 0
    saturations["im5"] = 0
    for name, power in (("im3", p18), ("im5", q18)):
        full_i = rnd(m_i * power, 16)
        full_q = rnd(m_q * power, 16)
        saturations[name] += count_sat_s(full_i, 18) + count_sat_s(full_q, 18)
        basis[name] = (sat_s(full_i, 18), sat_s(full_q, 18))

    # Interleave into streams 2t + o
    b_i = np.empty((STREAMS, 2 * samples), dtype=np.int64)
    b_q = np.empty_like(b_i)
    b_i[0::2], b_q[0::2] = basis["im3"]
    b_i[1::2], b_q[1::2] = basis["im5"]

    # Put the cross term of each selected branch in place of IM5
    saturations["square"] = 0
    saturations["cross"] = 0
    partners = []
    for branch in range(TX_BRANCHES):
        if not cross_selected(branch, basis_select):
            partners.append(None)
            continue
        other = partner(branch, basis_select)
        partners.append(other)
        c_i, c_q, counts = cross_term(m_i[branch], m_q[branch], m_i[other], m_q[other])
        saturations["square"] += counts["square"]
        saturations["cross"] += counts["cross"]
        b_i[2 * branch + 1] = c_i
        b_q[2 * branch + 1] = c_q

    # Decimate by two at 122.88 Msps
    pulse_w = delay_flags(pulse_y, DECIM1_DELAY)
    keep = keep_mask(pulse_w)
    w_i = rnd(causal_fir(b_i, DECIM1)[:, keep], 16)
    w_q = rnd(causal_fir(b_q, DECIM1)[:, keep], 16)
    saturations["decimator1"] = count_sat_s(w_i, 18) + count_sat_s(w_q, 18)
    d1_i = sat_s(w_i, 18)
    d1_q = sat_s(w_q, 18)
    pulse_d1 = pulse_w[keep]

    # Decimate by two at 61.44 Msps
    pulse_z = delay_flags(pulse_d1, DECIM2_DELAY)
    keep2 = keep_mask(pulse_z)

    # Drop a kept sample whose successor carries a pulse, as the hardware does
    # when a pulse moves the grid, since one adder tree cannot give two outputs
    # on adjacent samples
    successor_pulse = np.zeros(len(pulse_z), dtype=bool)
    successor_pulse[:-1] = pulse_z[1:]
    keep2 &= ~successor_pulse
    z_i = rnd(causal_fir(d1_i, DECIM2)[:, keep2], 19)
    z_q = rnd(causal_fir(d1_q, DECIM2)[:, keep2], 19)
    saturations["decimator2"] = count_sat_s(z_i, 16) + count_sat_s(z_q, 16)
    out_i = sat_s(z_i, 16)
    out_q = sat_s(z_q, 16)

    if keep_stages:
        stages = dict(y_i=y_i, y_q=y_q, pulse_y=pulse_y, phase=phase, cos=cos, sin=sin,
                      m_i=m_i, m_q=m_q, p18=p18, q18=q18, b_i=b_i, b_q=b_q, partners=partners,
                      d1_i=d1_i, d1_q=d1_q, pulse_d1=pulse_d1, keep=keep, keep2=keep2)
    return GeneratorResult(pulse_z[keep2], out_i, out_q, saturations, stages)


def periodic_basis(x_i, x_q, nco_increment, norm_shift, slots=3, basis_select=0):
    """Basis of one slot of a stimulus that repeats every slot

    x_i, x_q hold one slot of 61.44 Msps samples, the pulse on the first. The
    generator runs over the repeated slots and the returned (8, slot / 2)
    arrays start at the output that carries the pulse of the second slot.
    """
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    slot_tx = x_i.shape[1]
    if slot_tx % 2:
        raise ValueError("slot length must be even")
    slot_basis = slot_tx // 2
    pulse = np.zeros(slot_tx * slots, dtype=bool)
    pulse[::slot_tx] = True
    result = generate(np.tile(x_i, slots), np.tile(x_q, slots), pulse, nco_increment, norm_shift,
                      basis_select=basis_select)
    starts = np.flatnonzero(result.pulse)
    if len(starts) < 2 or starts[1] - starts[0] != slot_basis:
        raise RuntimeError("generator did not settle on the slot grid")
    start = starts[1]
    if result.i.shape[1] < start + slot_basis:
        raise RuntimeError("too few slots for a whole periodic slot")
    return (result.i[:, start : start + slot_basis], result.q[:, start : start + slot_basis],
            result.saturations)
