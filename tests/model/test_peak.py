"""Peak unit"""

import numpy as np
import pytest

from pim import peak


def kernel(offsets, band):
    # Correlation of a spectrum flat to band with a raised-cosine edge to 0.5, peak 1
    freqs = (np.arange(1024) - 512) / 1024
    edge = np.clip((np.abs(freqs) - band) / (0.5 - band), 0, 1) if band < 0.5 else np.zeros(1024)
    weight = 0.5 * (1 + np.cos(np.pi * edge))
    weight /= weight.sum()
    return np.exp(2j * np.pi * np.outer(offsets, freqs)) @ weight


def planted_map(lags, peaks, noise=0.0, seed=0, band=0.40):
    # Band-limited peaks of given amplitude, position and phase, rounded to 18-bit words
    rng = np.random.default_rng(seed)
    k = np.arange(lags)
    values = np.zeros(lags, dtype=complex)
    for position, amplitude, phase in peaks:
        values += amplitude * np.exp(1j * phase) * kernel(k - position, band)
    values += noise * (rng.standard_normal(lags) + 1j * rng.standard_normal(lags)) / np.sqrt(2)
    re = np.clip(np.round(values.real), -131072, 131071).astype(np.int64)
    im = np.clip(np.round(values.imag), -131072, 131071).astype(np.int64)
    return re, im


@pytest.mark.parametrize("fraction", np.linspace(0, 0.9, 10))
def test_fraction_on_planted_peaks(fraction):
    re, im = planted_map(512, [(200 + fraction, 60000, 1.0)], noise=60, seed=int(fraction * 10))
    found = peak.detect(re, im, 3, 0, 0, 640)
    assert found[0].lag in (200, 201)
    assert abs(found[0].delay_samples - (200 + fraction)) < 0.02


def test_planted_peak_check_catches_a_bad_interpolator():
    re, im = planted_map(512, [(200.3, 60000, 1.0)])
    broken = [list(row) for row in peak.peak_coefficients.PHASES]
    broken[2], broken[6] = broken[6], broken[2]
    found = peak.detect(re, im, 3, 0, 0, 640, phases=broken)
    assert abs(found[0].delay_samples - 200.3) > 0.02


def test_record_fields():
    re, im = planted_map(512, [(100.25, 50000, 0.3)], noise=100, seed=1)
    found = peak.detect(re, im, 17, 1000, 300 * 256, 640)[0]
    assert found.map == 17 and found.rank == 0 and found.lag == 100
    assert found.delay >> 8 == 1100 and abs(found.fraction - 64) <= 5
    assert (found.peak_i, found.peak_q) == (int(re[100]), int(im[100]))
    assert found.peak_power >= re[100] ** 2 + im[100] ** 2
    line = found.line()
    record = int(line, 16)
    assert len(line) == 48 and record >> 190 == 0 and record == found.record()
    assert (record >> 172) & 0xFF == 17 and (record >> 144) & 0xFFFFFF == found.delay
    assert record >> 180 == 0


# Basis, partner, shift and partner shift of streams 0 to 7 by hand
SELECTIONS = [
    ((0x5A, (4, 5, 6, 7)), [(0, 0, 4, 0), (1, 0, 4, 0), (0, 0, 5, 0), (2, 2, 5, 6),
                            (0, 0, 6, 0), (1, 0, 6, 0), (0, 0, 7, 0), (2, 0, 7, 4)]),
    ((0xAF, (1, 2, 3, 4)), [(0, 0, 1, 0), (2, 1, 1, 2), (0, 0, 2, 0), (2, 0, 2, 1),
                            (0, 0, 3, 0), (2, 3, 3, 4), (0, 0, 4, 0), (2, 2, 4, 3)]),
]


@pytest.mark.parametrize("selection, streams", SELECTIONS)
def test_selection_fields(selection, streams):
    for map_index in range(32):
        assert peak.selection_fields(map_index, selection) == streams[map_index // 4], map_index


def test_selection_fields_in_records():
    re, im = planted_map(512, [(100.25, 50000, 0.3)], noise=100, seed=1)
    selection, streams = SELECTIONS[1]
    for map_index in (5, 13, 31):
        found = peak.detect(re, im, map_index, 0, 0, 640, selection=selection)[0]
        assert (found.basis, found.partner, found.shift, found.partner_shift) == streams[map_index // 4]
        assert int(found.line(), 16) >> 180 == ((found.basis << 8) | (found.partner << 6) | (found.shift << 3)
                                                | found.partner_shift)
    plain = peak.detect(re, im, 13, 0, 0, 640)[0]
    assert (plain.basis, plain.partner, plain.shift, plain.partner_shift) == (1, 0, 0, 0)


def test_selection_word():
    assert peak.selection_word(SELECTIONS[0][0]) == 0x5AFAC
    assert peak.selection_word(SELECTIONS[1][0]) == 0xAF8D1


def test_record_refuses_a_field_too_wide():
    re, im = planted_map(512, [(100.25, 50000, 0.3)])
    found = peak.detect(re, im, 0, 0, 0, 640)[0]
    found.shift = 8
    with pytest.raises(ValueError):
        found.line()


def test_fraction_correction_table():
    # One entry per four fraction codes
    table = peak.peak_coefficients.CORRECTION
    assert len(table) == 256 >> peak.peak_coefficients.CORRECTION_SHIFT
    assert peak.corrected(0) == 0 and peak.corrected(-256) == -256
    for offset in range(-240, 241):
        assert peak.corrected(offset) - offset == table[(offset & 0xFF) >> 2]


def test_threshold_against_noise():
    # 10 dB stays below a 16 dB threshold and 25 dB passes
    for ratio_db, expected in ((10.0, 0), (25.0, 1)):
        noise = 2000.0
        amplitude = noise * 10 ** (ratio_db / 20)
        re, im = planted_map(512, [(256.5, amplitude, 0.0)], noise=noise, seed=2)
        found = peak.detect(re, im, 0, 0, 0, 640)
        assert len([d for d in found if abs(d.delay_samples - 256.5) < 1]) == expected
        assert all(abs(d.delay_samples - 256.5) < 1 for d in found)


def test_noise_floor_leaves_out_peak_regions():
    re, im = planted_map(512, [(100.0, 100000, 0.0), (300.0, 80000, 1.0)], noise=1000, seed=3)
    power = peak.powers(re, im)
    lags = peak.candidates(power)
    assert lags[:2] == [100, 300]
    noise = peak.noise_power(power, lags)
    assert 0.7e6 < noise < 1.3e6
    assert noise < power.mean() / 2


def test_sidelobe_mask():
    # A maximum 3 lags from a stronger one is kept above -10 dB, one 6 lags away above -13 dB
    main = (200.0, 100000, 0.0)
    for offset, level_db, kept in ((3, -8.0, True), (3, -11.5, False), (6, -12.0, True), (6, -14.5, False),
                                   (10, -14.5, True)):
        second = (200.0 + offset, 100000 * 10 ** (level_db / 20), 2.0)
        re, im = planted_map(512, [main, second], band=0.44)
        found = peak.detect(re, im, 0, 0, 0, 0)
        near = [d for d in found if d.lag == 200 + offset]
        assert bool(near) == kept, (offset, level_db)


def test_at_most_four_detections():
    re, im = planted_map(512, [(50.0 + 60 * n, 60000 - 5000 * n, n) for n in range(6)])
    found = peak.detect(re, im, 0, 0, 0, 640)
    assert [d.lag for d in found] == [50, 110, 170, 230]
    assert [d.rank for d in found] == [0, 1, 2, 3]


def test_local_maxima_rules():
    power = np.array([5, 3, 3, 7, 7, 2, 9, 9, 9, 1, 4])
    assert list(peak.local_maxima(power)) == [3, 6]
    assert peak.candidates(power) == [6, 3]


def test_dividers():
    rng = np.random.default_rng(4)
    for _ in range(300):
        denominator = int(rng.integers(1, 2**43))
        numerator = int(rng.integers(0, denominator))
        assert peak.restoring_divide(numerator, denominator, 6) == (numerator << 6) // denominator
        total = int(rng.integers(0, 2**45))
        count = int(rng.integers(1, 513))
        assert peak.integer_divide(total, count, 45) == total // count
    with pytest.raises(ValueError):
        peak.restoring_divide(5, 5, 6)
    with pytest.raises(ValueError):
        peak.integer_divide(2**45, 3, 45)


def test_distance_arithmetic():
    # Lag offset 200, internal delay 180, PIM at 260 samples: 80 x 4.87943 m
    assert peak.distance_mm(260 * 256, 180 * 256) == 390355
    assert peak.distance_mm(int(1123.25 * 256), int(37.5 * 256)) == 5297846
    assert peak.distance_mm(0, 60 * 256) == -292766
    assert peak.distance_mm(100, 100) == 0
    for delay in range(0, 4608 * 256, 9973):
        assert abs(peak.distance_mm(delay, 0) - delay / 256 * peak.METERS_PER_SAMPLE * 1000) <= 0.51


def test_distance_check_catches_a_dropped_lag_offset():
    re, im = planted_map(512, [(60.0, 60000, 0.0)])
    found = peak.detect(re, im, 0, 200, 180 * 256, 640)[0]
    assert abs(found.distance_mm - 390355) < 30
    wrong = peak.detect(re, im, 0, 0, 180 * 256, 640)[0]
    assert abs(wrong.distance_mm - 390355) > 100000


def test_correction_table_matches_the_specification():
    import pathlib
    import re

    text = (pathlib.Path(__file__).resolve().parents[2] / "doc/specification.rst").read_text()
    rows = re.findall(r"\* - (\d+) to (\d+)\n\s+- ((?:-?\d+, ){15}-?\d+)\n", text)
    assert [(int(first), int(last)) for first, last, _ in rows] == [(16 * n, 16 * n + 15) for n in range(4)]
    entries = [int(value) for _, _, values in rows for value in values.split(", ")]
    assert entries == peak.peak_coefficients.CORRECTION
