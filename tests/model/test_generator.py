"""Basis generator against independent computations"""

import json
import math
import pathlib

import numpy as np
import pytest

from pim import generator
from pim.fixed import rnd, sat_s
from pim.hexfiles import iq_lines, parse_iq_lines, read_lines
from streaming_generator import StreamingGenerator
import write_vectors

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases" / "generator"


def random_record(seed, samples, scale, pulses):
    rng = np.random.default_rng(seed)
    x = rng.integers(-scale, scale, (2, 4, samples))
    pulse = np.zeros(samples, dtype=np.int64)
    pulse[pulses] = 1
    return x, pulse


def streaming(x, pulse, increment, shifts, select=0):
    model = StreamingGenerator(increment, shifts, list(generator.NCO_COS), list(generator.NCO_SIN), select)
    for n in range(x.shape[2]):
        values = []
        for branch in range(4):
            values += [int(x[0, branch, n]), int(x[1, branch, n])]
        model.push(values, int(pulse[n]))
    model.finish()
    flags = np.array([flag for flag, _ in model.outputs])
    data = np.array([values for _, values in model.outputs]).T
    return flags, data[0::2], data[1::2]


def first_mismatch(result, flags, out_i, out_q):
    if len(flags) != len(result.pulse):
        return f"lengths {len(flags)} and {len(result.pulse)}"
    for name, a, b in (("pulse", flags, result.pulse), ("I", out_i, result.i), ("Q", out_q, result.q)):
        bad = np.argwhere(np.asarray(a) != np.asarray(b))
        if len(bad):
            return f"{name} differs at {bad[0].tolist()}"
    return None


@pytest.mark.parametrize("increment, shifts, scale, pulses", [
    (0x12345679, [0, 1, 2, 3], 30000, [5, 205, 405]),
    (0xF0000001, [7, 5, 3, 1], 32768, [9, 150, 301, 306]),
])
def test_matches_streaming_reference(increment, shifts, scale, pulses):
    x, pulse = random_record(len(pulses) + increment % 97, 420, scale, pulses)
    result = generator.generate(x[0], x[1], pulse, increment, shifts)
    flags, out_i, out_q = streaming(x, pulse, increment, shifts)
    assert first_mismatch(result, flags, out_i, out_q) is None
    assert result.saturations["mixer"] > 0


@pytest.mark.parametrize("select", [0x0F, 0xFF, 0x05, 0x5A, 0xA3, 0x11, 0x08, 0x88, 0xF0, 0x6B, 0x3C])
def test_cross_selections_match_streaming_reference(select):
    x, pulse = random_record(40 + select, 300, 32768, [6, 106, 207])
    result = generator.generate(x[0], x[1], pulse, 0x2C0FFEE1, [0, 2, 1, 3], basis_select=select)
    flags, out_i, out_q = streaming(x, pulse, 0x2C0FFEE1, [0, 2, 1, 3], select)
    assert first_mismatch(result, flags, out_i, out_q) is None


def test_streaming_comparison_catches_a_swapped_partner():
    # Branch 0 with partner 3 against partner 1
    x, pulse = random_record(4, 200, 20000, [7, 107])
    result = generator.generate(x[0], x[1], pulse, 0x0ABCDEF0, [1, 2, 1, 2], basis_select=0x11)
    flags, out_i, out_q = streaming(x, pulse, 0x0ABCDEF0, [1, 2, 1, 2], 0x01)
    assert first_mismatch(result, flags, out_i, out_q).startswith("I differs at [1, ")


def test_streaming_comparison_catches_one_bit():
    x, pulse = random_record(3, 200, 20000, [7, 107])
    result = generator.generate(x[0], x[1], pulse, 0x0ABCDEF0, [2, 2, 2, 2])
    flags, out_i, out_q = streaming(x, pulse, 0x0ABCDEF0, [2, 2, 2, 2])
    out_q = out_q.copy()
    out_q[5, 60] ^= 1
    assert first_mismatch(result, flags, out_i, out_q) == "Q differs at [5, 60]"


def test_stages_against_float():
    x, pulse = random_record(11, 600, 32768, [20, 320])
    shifts = [0, 3, 5, 7]
    result = generator.generate(x[0], x[1], pulse, 0x3A000000, shifts, keep_stages=True)
    stages = result.stages

    # Interpolate in float, exact below 2^53
    u = np.zeros((4, 1200), dtype=float)
    u[:, 0::2] = x[0]
    v = np.array([np.convolve(row, np.array(generator.INTERP, dtype=float))[:1200] for row in u])
    assert np.array_equal(np.clip(np.floor(v / 2**13 + 0.5), -2**17, 2**17 - 1), stages["y_i"])

    # Mix as a complex product
    y = stages["y_i"] + 1j * stages["y_q"]
    product = y * (stages["cos"] + 1j * stages["sin"])
    for branch, shift in enumerate(shifts):
        expected = np.clip(np.floor(product[branch].real / 2 ** (19 - shift) + 0.5), -32768, 32767)
        assert np.array_equal(expected, stages["m_i"][branch])

    # Form the IM3 basis from the float power
    power = np.abs(stages["m_i"] + 1j * stages["m_q"]) ** 2
    p18 = np.clip(np.floor(power / 2**14 + 0.5), 0, 131071)
    assert np.array_equal(p18, stages["p18"])
    assert np.array_equal(np.floor(stages["m_i"] * p18 / 2**16 + 0.5), stages["b_i"][0::2])


def test_nco_phase_restarts_on_pulse():
    flags = np.zeros(12, dtype=bool)
    flags[4] = True
    phase = generator.nco_phase(flags, 0x40000000)
    assert list(phase[:6]) == [0x40000000, 0x80000000, 0xC0000000, 0, 0, 0x40000000]


def test_pulse_output_is_aligned_with_its_input():
    # An impulse 20 inputs after the pulse peaks on output line 10
    samples = 400
    x = np.zeros((2, 4, samples), dtype=np.int64)
    pulse = np.zeros(samples, dtype=np.int64)
    pulse[30] = 1
    x[0, :, 50] = 30000
    result = generator.generate(x[0], x[1], pulse, 0, [0, 0, 0, 0])
    start = result.first_pulse()
    magnitude = np.abs(result.i[0, start:]) + np.abs(result.q[0, start:])
    assert int(np.argmax(magnitude)) == 10


def test_quiet_start_hides_reset_state():
    # Outputs from the first pulse on do not depend on the phase or grid before it
    x, pulse = random_record(5, 500, 20000, [40, 240])
    x[:, :, :50] = 0
    base = generator.generate(x[0], x[1], pulse, 0x11111111, [1, 1, 1, 1])
    shifted = generator.generate(np.concatenate([np.zeros((4, 3), dtype=np.int64), x[0]], axis=1),
                                 np.concatenate([np.zeros((4, 3), dtype=np.int64), x[1]], axis=1),
                                 np.concatenate([np.zeros(3, dtype=np.int64), pulse]), 0x11111111, [1, 1, 1, 1])
    a, b = base.first_pulse(), shifted.first_pulse()
    length = min(base.i.shape[1] - a, shifted.i.shape[1] - b)
    assert np.array_equal(base.i[:, a:a + length], shifted.i[:, b:b + length])


def test_periodic_basis_repeats():
    x, _ = random_record(8, 1024, 15000, [])
    i3, q3, _ = generator.periodic_basis(x[0], x[1], 0x2468ACE1, [1, 1, 1, 1], slots=3)
    i5, q5, _ = generator.periodic_basis(x[0], x[1], 0x2468ACE1, [1, 1, 1, 1], slots=5)
    assert np.array_equal(i3, i5) and np.array_equal(q3, q5)


def test_bad_settings_are_refused():
    x, pulse = random_record(1, 20, 100, [0])
    with pytest.raises(ValueError):
        generator.generate(x[0], x[1], pulse, 0, [0, 0, 0, 8])
    with pytest.raises(ValueError):
        generator.generate(x[0] * 1000, x[1], pulse, 0, [0, 0, 0, 0])


@pytest.mark.parametrize("case", sorted(p.name for p in CASES.iterdir() if p.is_dir()))
def test_written_vectors_match_model(case):
    folder = CASES / case
    settings = json.loads((folder / "settings.json").read_text())
    flags, x_i, x_q = parse_iq_lines(read_lines(folder / "gen_in.hex"), 4, flagged=True)
    result = generator.generate(x_i, x_q, flags, settings["nco_increment"], settings["norm_shift"],
                                basis_select=settings["basis_select"])
    start = result.first_pulse()
    expected = iq_lines(result.i[:, start:], result.q[:, start:], result.pulse[start:])
    assert read_lines(folder / "gen_out.hex") == expected
    first = settings["first_pulse_input"]
    assert flags[first] == 1 and not flags[:first].any()
    assert not x_i[:, : first + 10].any() and not x_q[:, : first + 10].any()


def test_vectors_reach_every_reachable_saturation():
    totals = {}
    for folder in CASES.iterdir():
        if folder.is_dir():
            for stage, count in json.loads((folder / "settings.json").read_text())["saturations"].items():
                totals[stage] = totals.get(stage, 0) + count
    for stage in ("interpolator", "mixer", "power", "decimator2"):
        assert totals[stage] > 0, stage
    # The others are bounded by the stages before them
    assert rnd(32768 * 131071, 16) == 65536 and sat_s(65536, 18) == 65536
    assert rnd(131071 * 131071, 17) == 131070
    assert sum(abs(c) for c in generator.DECIM1) * 65536 >> 16 < 2**17


def float_cross(mi, mq, ni, nq):
    # Square and cross term rows computed apart, exact in float64 below 2^53
    def row(value, exponent):
        return min(max(math.floor(value / 2**exponent + 0.5), -131072), 131071)
    sr, si = row(mi * mi - mq * mq, 14), row(2.0 * mi * mq, 14)
    return row(sr * ni + si * nq, 16), row(si * ni - sr * nq, 16)


def test_square_and_cross_rows():
    # m = 1000 + j2000 squares to -3e6 + j4e6, so s = -183 + j244
    assert generator.square(1000, 2000)[:2] == (-183, 244)
    # s conj(300 - j400) = (-183 + j244)(300 + j400) = -152,500 + j0
    assert generator.cross_term(1000, 2000, 300, -400)[:2] == (-2, 0)
    rng = np.random.default_rng(21)
    for mi, mq, ni, nq in rng.integers(-32768, 32768, (2000, 4)).tolist():
        assert generator.cross_term(mi, mq, ni, nq)[:2] == float_cross(mi, mq, ni, nq)


def test_cross_term_is_the_scaled_product():
    # c is m^2 conj(n) / 2^30 to within the two roundings
    rng = np.random.default_rng(22)
    m = rng.integers(-20000, 20000, (2, 500))
    n = rng.integers(-20000, 20000, (2, 500))
    c_i, c_q, counts = generator.cross_term(m[0], m[1], n[0], n[1])
    exact = (m[0] + 1j * m[1]) ** 2 * (n[0] - 1j * n[1]) / 2**30
    assert np.abs(c_i - exact.real).max() < 1.0 and np.abs(c_q - exact.imag).max() < 1.0
    assert counts == dict(square=0, cross=0)


def test_saturating_corners():
    # mi = -32768, mq = -32767 gives sr = 4, si = 131,068, so sr + si needs 19 bits
    sr, si, (full_r, full_i) = generator.square(-32768, -32767)
    assert (sr, si, full_r, full_i) == (4, 131068, 4, 131068)
    assert sr + si == 131072 > sat_s(sr + si, 18)
    assert generator.cross_term(-32768, -32767, -32768, -32767)[:2] == (-65534, -65532)
    assert generator.cross_term(-32768, -32767, 32767, -32768)[:2] == (-65532, 65534)

    # mi = mq = -32768 saturates si from 131,072, the only reachable saturation
    sr, si, (full_r, full_i) = generator.square(-32768, -32768)
    assert (sr, si, full_i) == (0, 131071, 131072)
    c_i, c_q, counts = generator.cross_term(-32768, -32768, -32768, -32768)
    assert (c_i, c_q) == (-65535, -65535) and counts == dict(square=1, cross=0)
    assert (c_i, c_q) == float_cross(-32768, -32768, -32768, -32768)

    # |s| is at most 131,072 and |n| at most 46,341, so |c| stays below 92,683
    assert rnd(131072 * 46341, 16) < 92683 < 131071


@pytest.mark.parametrize("branch, select, expected", [
    (0, 0x01, 1), (0, 0x11, 3), (1, 0x02, 2), (1, 0x22, 0),
    (2, 0x04, 3), (2, 0x44, 1), (3, 0x08, 0), (3, 0x88, 2),
])
def test_partner_choice(branch, select, expected):
    assert generator.cross_selected(branch, select)
    assert generator.partner(branch, select) == expected


def corner_record(samples=240):
    # Hold (-32768, -32767) on branch 0 and (-32768, -32768) on branch 3 with the NCO at phase 0
    x = np.zeros((2, 4, samples), dtype=np.int64)
    x[0, 0], x[1, 0] = -32768, -32767
    x[0, 3], x[1, 3] = -32768, -32768
    x[0, 1], x[1, 1] = 20000, -15000
    x[0, 2], x[1, 2] = -9000, 31000
    pulse = np.zeros(samples, dtype=np.int64)
    pulse[10] = 1
    return x, pulse


@pytest.mark.parametrize("select", [0x00, 0x0F, 0xFF, 0x05, 0x5A, 0xA3, 0x11, 0x08, 0x88, 0xF0])
def test_streams_follow_the_selection(select):
    x, pulse = random_record(9, 400, 32768, [12, 212])
    shifts = [0, 3, 1, 5]
    plain = generator.generate(x[0], x[1], pulse, 0x1F2E3D4C, shifts, keep_stages=True)
    result = generator.generate(x[0], x[1], pulse, 0x1F2E3D4C, shifts, keep_stages=True, basis_select=select)
    stages = result.stages
    assert np.array_equal(result.i[0::2], plain.i[0::2]) and np.array_equal(result.q[0::2], plain.q[0::2])
    for branch in range(4):
        stream = 2 * branch + 1
        if select >> branch & 1:
            other = generator.partner(branch, select)
            c_i, c_q, _ = generator.cross_term(stages["m_i"][branch], stages["m_q"][branch],
                                               stages["m_i"][other], stages["m_q"][other])
            assert stages["partners"][branch] == other
            assert np.array_equal(stages["b_i"][stream], c_i) and np.array_equal(stages["b_q"][stream], c_q)
            assert not np.array_equal(result.i[stream], plain.i[stream])
        else:
            assert stages["partners"][branch] is None
            assert np.array_equal(result.i[stream], plain.i[stream]) and np.array_equal(result.q[stream], plain.q[stream])


def test_wrap_between_branches_3_and_0():
    # 0x11 pairs branch 0 with 3 and 0x08 branch 3 with 0, while 0x88 pairs branch 3 with 2
    x, pulse = random_record(12, 300, 25000, [9, 209])
    runs = {select: generator.generate(x[0], x[1], pulse, 0x3579BDF1, [1, 1, 2, 0], keep_stages=True,
                                       basis_select=select) for select in (0x11, 0x01, 0x08, 0x88)}
    m_i, m_q = runs[0x11].stages["m_i"], runs[0x11].stages["m_q"]
    assert np.array_equal(runs[0x11].stages["b_i"][1], generator.cross_term(m_i[0], m_q[0], m_i[3], m_q[3])[0])
    assert np.array_equal(runs[0x08].stages["b_i"][7], generator.cross_term(m_i[3], m_q[3], m_i[0], m_q[0])[0])
    assert not np.array_equal(runs[0x11].i[1], runs[0x01].i[1])
    assert not np.array_equal(runs[0x08].i[7], runs[0x88].i[7])


def test_cross_term_scales_with_both_shifts():
    # c scales as 2^(2 shift_b + shift_n): shifts 2 and 1 give 32 times shifts 0 and 0
    x, pulse = random_record(13, 600, 3000, [20, 320])
    low = generator.generate(x[0], x[1], pulse, 0x0F000000, [0, 0, 0, 0], keep_stages=True, basis_select=0x01)
    high = generator.generate(x[0], x[1], pulse, 0x0F000000, [2, 1, 0, 0], keep_stages=True, basis_select=0x01)
    assert high.saturations["mixer"] == 0
    a = low.stages["b_i"][1] + 1j * low.stages["b_q"][1]
    b = high.stages["b_i"][1] + 1j * high.stages["b_q"][1]
    gain = np.vdot(a, b).real / np.vdot(a, a).real
    assert abs(gain / 32 - 1) < 0.01
    # The other order, branch 1 with partner 0, scales by 2^(2 + 2) = 16
    swap = generator.generate(x[0], x[1], pulse, 0x0F000000, [2, 1, 0, 0], keep_stages=True, basis_select=0x22)
    base = generator.generate(x[0], x[1], pulse, 0x0F000000, [0, 0, 0, 0], keep_stages=True, basis_select=0x22)
    a = base.stages["b_i"][3] + 1j * base.stages["b_q"][3]
    b = swap.stages["b_i"][3] + 1j * swap.stages["b_q"][3]
    assert abs(np.vdot(a, b).real / np.vdot(a, a).real / 16 - 1) < 0.01


def test_tx_words_reach_the_saturating_corners():
    x, pulse = corner_record()
    result = generator.generate(x[0], x[1], pulse, 0, [0, 1, 2, 0], keep_stages=True, basis_select=0x19)
    stages = result.stages
    settled = slice(60, 200)
    assert (stages["m_i"][0, settled] == -32768).all() and (stages["m_q"][0, settled] == -32767).all()
    assert (stages["m_i"][3, settled] == -32768).all() and (stages["m_q"][3, settled] == -32768).all()
    # Branch 0 pairs with 3 and branch 3 with 0, each at a corner
    assert float_cross(-32768, -32767, -32768, -32768) == (-65536, -65532)
    assert float_cross(-32768, -32768, -32768, -32767) == (-65534, -65535)
    assert (stages["b_i"][1, settled] == -65536).all() and (stages["b_q"][1, settled] == -65532).all()
    assert (stages["b_i"][7, settled] == -65534).all() and (stages["b_q"][7, settled] == -65535).all()
    assert result.saturations["square"] > 0 and result.saturations["cross"] == 0


def test_cross_vectors_cover_every_partner_and_corner():
    choices = set()
    corners = {"-32768,-32767": 0, "-32768,-32768": 0}
    square = 0
    selections = set()
    for folder in CASES.iterdir():
        if not folder.is_dir():
            continue
        settings = json.loads((folder / "settings.json").read_text())
        select = settings["basis_select"]
        selections.add(select)
        choices |= {(b, generator.partner(b, select)) for b in range(4) if generator.cross_selected(b, select)}
        if not select:
            continue

        # Count the corners again from the written inputs
        flags, x_i, x_q = parse_iq_lines(read_lines(folder / "gen_in.hex"), 4, flagged=True)
        result = generator.generate(x_i, x_q, flags, settings["nco_increment"], settings["norm_shift"],
                                    keep_stages=True, basis_select=select)
        for corner, count in write_vectors.corner_counts(result, select).items():
            corners[corner] += count
        square += result.saturations["square"]
    assert choices == {(0, 1), (0, 3), (1, 2), (1, 0), (2, 3), (2, 1), (3, 0), (3, 2)}
    assert {0x00, 0x0F, 0xFF, 0x11, 0x08}.issubset(selections)
    assert all(count > 0 for count in corners.values()) and square > 0
