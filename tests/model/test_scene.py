"""Scene generator"""

import dataclasses

import numpy as np

from pim import correlator, families, pipeline, scene
from pim.correlator import SHORT


def short_scene(**changes):
    case = scene.Scene(sizes=SHORT, seed=5, carriers=[(-10e6, 18e6), (10e6, 18e6)], tx_rms=6000, nco_offset_hz=-2e6,
                       norm_shift=[1, 1, 1, 1], sources=[scene.Source(1, 3, 2, 10.4, 0.5, 20.0)], crest_db=8.0)
    return dataclasses.replace(case, **changes)


def test_seeded_and_reproducible():
    first = scene.build(short_scene())
    second = scene.build(short_scene())
    other = scene.build(short_scene(seed=6))
    assert np.array_equal(first.tx_i, second.tx_i) and np.array_equal(first.rx_q, second.rx_q)
    assert not np.array_equal(first.tx_i, other.tx_i)


def test_multicarrier_occupies_its_carriers():
    rng = np.random.default_rng(1)
    wave = scene.multicarrier(rng, 15360, [(-12e6, 9e6), (5e6, 4.5e6)], 5000, crest_db=8.0)
    spectrum = np.abs(np.fft.fft(wave)) ** 2
    freqs = np.fft.fftfreq(15360, 1 / 61.44e6)
    inside = (np.abs(freqs + 12e6) <= 4.5e6) | (np.abs(freqs - 5e6) <= 2.25e6)
    assert spectrum[~inside].sum() < 1e-20 * spectrum.sum()
    assert abs(np.sqrt(np.mean(np.abs(wave) ** 2)) - 5000) < 1
    assert 20 * np.log10(np.abs(wave).max() / 5000) < 8.6


def test_fractional_delay_of_whole_samples_is_a_rotation():
    rng = np.random.default_rng(2)
    values = rng.standard_normal(512) + 1j * rng.standard_normal(512)
    band_limited = np.fft.ifft(scene.band_limit(values))
    assert np.allclose(scene.fractional_delay(values, 7.0), np.roll(band_limited, 7))
    assert not np.allclose(scene.fractional_delay(values, 7.5), np.roll(band_limited, 7))


def test_rms_bandwidth_of_a_flat_band():
    # A flat band of width W has B_rms = W / sqrt(12)
    freqs = np.fft.fftfreq(7680, 1 / 30.72e6)
    spectrum = np.where(np.abs(freqs - 2e6) <= 10e6, 1.0, 0.0)
    bandwidth, centroid = scene.rms_bandwidth(np.fft.ifft(spectrum))
    assert abs(bandwidth - 20e6 / np.sqrt(12)) < 0.01e6
    assert abs(centroid - 2e6) < 0.01e6


def test_ratio_definition():
    # Peak power of the source term over the noise variance of a map bin
    sizes = correlator.FULL
    case = families.accuracy_scene(77, ratio_db=20.0)
    built = scene.build(case)
    planted = built.sources[0]
    peak_power = planted["amplitude"] ** 2 * planted["window_energy"] ** 2

    quiet = scene.build(dataclasses.replace(case, sources=[]))
    _, _, (re, im) = correlator.snapshot(quiet.rx_i, quiet.rx_q, quiet.basis_i, quiet.basis_q,
                                         case.start_offset, case.lag_offset, sizes)
    index = planted["map"]
    noise = np.mean(re[index].astype(float) ** 2 + im[index].astype(float) ** 2)
    ratio_db = 10 * np.log10(peak_power / noise)
    assert abs(ratio_db - 20.0) < 0.8


def test_accuracy_family_meets_the_bandwidth():
    for seed in range(3):
        built = scene.build(families.accuracy_scene(500 + seed))
        assert built.sources[0]["rms_bandwidth_hz"] >= 6.8e6


def test_link_quantization_saturates():
    i, q = scene.quantize(np.array([40000.4 - 50000j, -0.5 + 0.5j, 1.5 - 1.5j]))
    assert list(i) == [32767, 0, 2] and list(q) == [-32768, 1, -1]


def test_cross_source_selection_bits():
    assert scene.Source(0, 3, 1, 9.0, 0.0, 20.0, partner=1).basis_select == 0x01
    assert scene.Source(0, 3, 1, 9.0, 0.0, 20.0, partner=3).basis_select == 0x11
    assert scene.Source(3, 3, 1, 9.0, 0.0, 20.0, partner=0).basis_select == 0x08
    assert scene.Source(3, 3, 1, 9.0, 0.0, 20.0, partner=2).basis_select == 0x88
    source = scene.Source(2, 3, 1, 9.0, 0.0, 20.0, partner=1)
    assert source.stream == 5 and source.map == 21
    assert source.selected_by(0x44) and source.selected_by(0xFF) and not source.selected_by(0x04)
    assert not source.selected_by(0x40)
    im5 = scene.Source(2, 5, 1, 9.0, 0.0, 20.0)
    assert im5.selected_by(0xFB) and not im5.selected_by(0x04)


def test_cross_source_needs_a_neighbour_and_order_3():
    for partner, order in ((2, 3), (0, 3), (1, 5)):
        try:
            scene.Source(0, order, 1, 9.0, 0.0, 20.0, partner=partner)
        except ValueError:
            continue
        raise AssertionError(f"partner {partner}, order {order} accepted")


def cross_case(select, partner=3, **changes):
    source = scene.Source(0, 3, 2, 10.4, 0.5, 30.0, partner=partner)
    return short_scene(sources=[source], basis_select=select, **changes)


def test_cross_source_plants_the_product_it_names():
    # Selected, the planted product is the card's stream 1, and the map finds it
    built = scene.build(cross_case(0x11))
    basis = built.basis_i[1] + 1j * built.basis_q[1]
    assert built.sources[0]["selected"]
    assert abs(built.sources[0]["rms_bandwidth_hz"] - scene.rms_bandwidth(basis)[0]) < 1.0
    snap = pipeline.run(built, maps=[6])
    assert [round(d.delay_samples - 10.4, 1) for d in snap.detections][:1] == [0.0]

    # The same source with b5 selected reaches the RX all the same
    other = scene.build(cross_case(0x00))
    assert not other.sources[0]["selected"]
    assert np.array_equal(other.rx_i, built.rx_i) and np.array_equal(other.rx_q, built.rx_q)
    assert not np.array_equal(other.basis_i[1], built.basis_i[1])

    # The other partner is another product, so that map does not find it
    wrong = scene.build(cross_case(0x01))
    snap = pipeline.run(wrong, maps=[6])
    assert all(abs(d.delay_samples - 10.4) > 0.5 for d in snap.detections)


def test_cross_family_covers_every_partner_choice():
    choices = set()
    for seed in range(41000, 41016):
        case = families.cross_scene(seed)
        first = case.sources[0]
        choices.add((first.tx_branch, first.partner))
        assert first.cross and first.selected_by(case.basis_select)
        for source in case.sources[1:]:
            assert not source.cross and source.selected_by(case.basis_select) and source.map != first.map
        assert case.extra["companions"] == families.COMPANIONS[(seed // 8) % 4]
    assert choices == {(0, 1), (0, 3), (1, 2), (1, 0), (2, 3), (2, 1), (3, 0), (3, 2)}


def test_pipeline_hands_the_selection_to_the_peak_unit(monkeypatch):
    seen = []

    def detect(re, im, map_index, lag_offset, internal_delay, threshold, phases=None, selection=(0, (0, 0, 0, 0))):
        seen.append(selection)
        return []

    monkeypatch.setattr(pipeline.peak, "detect", detect)
    built = scene.build(cross_case(0x5B, norm_shift=[1, 2, 3, 0]))
    pipeline.run(built, maps=[6, 7])
    assert seen == [(0x5B, (1, 2, 3, 0))] * 2
