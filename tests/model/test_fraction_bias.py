"""Fractional delay bias without noise"""

import dataclasses

import numpy as np
import pytest

from pim import families, generator, peak, pipeline, scene

BOUND = 0.01
STEPS = 32
SEEDS = (41, 42)

# The noise is far below one LSB, so the RX words carry only their own rounding
NOISE_RMS = 1e-3
RATIO_DB = 150.0


def cached_basis(original):
    # Run the generators once per traffic draw, since only the sources change
    store = {}

    def basis(tx_i, tx_q, increment, shifts, slots=3):
        key = (tx_i.tobytes(), tx_q.tobytes(), increment, tuple(shifts), slots)
        if key not in store:
            store[key] = original(tx_i, tx_q, increment, shifts, slots)
        return store[key]

    return basis


def sweep_scenes(seed):
    # Four sources per scene, one per RX branch, so that no map sees another source
    base = families.accuracy_scene(seed)
    rng = np.random.default_rng([seed, 3])
    tx_branches = rng.permutation(4)
    lags = rng.uniform(40, 470, 4).round()
    phases = rng.uniform(-np.pi, np.pi, 4)
    for step in range(STEPS + 1):
        fraction = step / STEPS
        sources = []
        for rx_branch in range(4):
            order = 3 if (rx_branch + seed) % 2 else 5
            sources.append(scene.Source(int(tx_branches[rx_branch]), order, rx_branch,
                                        base.lag_offset + lags[rx_branch] + fraction, phases[rx_branch], RATIO_DB))
        yield fraction, dataclasses.replace(base, sources=sources, noise_rms=NOISE_RMS)


def plain_parabola(map_re, map_im, lag_offset):
    # Vertex of a parabola through the largest integer-lag power and its neighbours
    power = map_re.astype(float) ** 2 + map_im.astype(float) ** 2
    top = int(np.argmax(power[1:-1])) + 1
    left, centre, right = power[top - 1], power[top], power[top + 1]
    return lag_offset + top + 0.5 * (left - right) / (left - 2 * centre + right)


def uncorrected(map_re, map_im, detection, lag_offset):
    # Vertex of the same search without the fraction correction
    power, _ = peak.interpolate(map_re, map_im, detection.lag)
    _, offset = peak.vertex(power)
    return lag_offset + detection.lag + offset / 256


@pytest.fixture(scope="module")
def sweep():
    points = []
    original = generator.periodic_basis
    generator.periodic_basis = cached_basis(original)
    try:
        for seed in SEEDS:
            print(f"\nsweep of traffic seed {seed}: {STEPS + 1} delays on four branch pairs")
            for fraction, case in sweep_scenes(seed):
                built = scene.build(case)
                for rx_branch in range(4):
                    words = np.abs(np.concatenate([built.rx_i[rx_branch], built.rx_q[rx_branch]]))
                    assert words.max() < 32767, "planted source saturates the RX words"
                snap = pipeline.run(built, maps=[source.map for source in case.sources])
                for source in case.sources:
                    found = [d for d in snap.detections if d.map == source.map]
                    model = found[0].delay_samples if found else None
                    raw = (uncorrected(snap.map_re[source.map], snap.map_im[source.map], found[0], case.lag_offset)
                           if found else None)
                    plain = plain_parabola(snap.map_re[source.map], snap.map_im[source.map], case.lag_offset)
                    points.append(dict(seed=seed, map=source.map, order=source.order, fraction=fraction,
                                       delay=source.delay, model=model, uncorrected=raw, plain=plain))
    finally:
        generator.periodic_basis = original
    return points


def bias_misses(points, estimator):
    misses = []
    for point in points:
        estimate = point[estimator]
        if estimate is None or abs(estimate - point["delay"]) >= BOUND:
            misses.append(point)
    return misses


def worst(points, estimator):
    return max(abs(p[estimator] - p["delay"]) for p in points if p[estimator] is not None)


def test_sweep_covers_both_orders_and_every_fraction(sweep):
    assert {p["order"] for p in sweep} == {3, 5}
    assert len({p["map"] for p in sweep}) == 4 * len(SEEDS)
    assert len({p["fraction"] for p in sweep}) == STEPS + 1


def test_model_bias_below_bound(sweep):
    misses = bias_misses(sweep, "model")
    print(f"\nmodel estimator: {len(misses)} of {len(sweep)} points at or above {BOUND} sample")
    for order in (3, 5):
        points = [p for p in sweep if p["order"] == order]
        print(f"  IM{order}: largest error {worst(points, 'model'):.4f} sample over {len(points)} points")
    for point in misses:
        error = "no detection" if point["model"] is None else f"{point['model'] - point['delay']:+.4f}"
        print(f"  MISS seed {point['seed']} map {point['map']} IM{point['order']} fraction {point['fraction']:.4f} "
              f"error {error}")
    assert not misses


def test_estimator_without_correction_fails_the_bound(sweep):
    misses = bias_misses(sweep, "uncorrected")
    print(f"\nwithout the fraction correction: largest error {worst(sweep, 'uncorrected'):.4f} sample, "
          f"{len(misses)} of {len(sweep)} points at or above {BOUND}")
    assert misses


def test_plain_parabola_fails_the_bound(sweep):
    misses = bias_misses(sweep, "plain")
    largest = worst(sweep, "plain")
    print(f"\nplain parabola through integer lags: largest error {largest:.4f} sample, "
          f"{len(misses)} of {len(sweep)} points at or above {BOUND}")
    assert misses and largest > 10 * BOUND
