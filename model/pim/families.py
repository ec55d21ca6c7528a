"""Scene families of the accuracy run"""

import numpy as np

from . import correlator, scene

WIDTHS = [9e6, 13.5e6, 18e6]
SPAN_LIMIT = 20.5e6
# Peak threshold of 40 times the noise floor (16 dB) in 1/16 steps
THRESHOLD = 640


def carrier_plan(rng):
    # Place two to four carriers side by side, gaps of up to 1 MHz, inside +-20.5 MHz
    while True:
        count = int(rng.integers(2, 5))
        widths = list(rng.choice(WIDTHS, count))
        gaps = list(rng.uniform(0, 1e6, count - 1))
        span = sum(widths) + sum(gaps)
        if 30e6 <= span <= 2 * SPAN_LIMIT:
            break
    left = rng.uniform(-SPAN_LIMIT, SPAN_LIMIT - span)
    carriers = []
    for index, width in enumerate(widths):
        carriers.append((float(left + width / 2), float(width)))
        left += width + (gaps[index] if index < len(gaps) else 0)
    return carriers


def accuracy_scene(seed, ratio_db=20.0, sizes=correlator.FULL):
    rng = np.random.default_rng([seed, 7])
    lag_offset = int(rng.integers(0, 400))
    lag = float(rng.uniform(16, sizes.n_lag - 17))
    source = scene.Source(tx_branch=int(rng.integers(0, 4)), order=int(rng.choice([3, 3, 5])),
                          rx_branch=int(rng.integers(0, 4)), delay=lag_offset + lag,
                          phase=float(rng.uniform(-np.pi, np.pi)), ratio_db=ratio_db)
    return scene.Scene(sizes=sizes, seed=seed, carriers=carrier_plan(rng), tx_rms=float(rng.uniform(4000, 7000)),
                       nco_offset_hz=float(rng.uniform(-5e6, 5e6)), norm_shift=[1, 1, 1, 1], sources=[source],
                       start_offset=int(rng.integers(64, 600)), lag_offset=lag_offset,
                       internal_delay=int(rng.integers(0, 64 * 256)), crest_db=float(rng.uniform(7.0, 9.0)),
                       peak_threshold=THRESHOLD)


def two_source_scene(seed, spacing=10.0):
    # Two sources on one map, spacing lags apart
    base = accuracy_scene(seed, ratio_db=25.0)
    rng = np.random.default_rng([seed, 11])
    first = base.sources[0]
    second = scene.Source(first.tx_branch, first.order, first.rx_branch, first.delay + spacing,
                          float(rng.uniform(-np.pi, np.pi)), float(rng.uniform(20.0, 25.0)))
    if first.delay + spacing > base.lag_offset + base.sizes.n_lag - 17:
        first = scene.Source(first.tx_branch, first.order, first.rx_branch, first.delay - spacing,
                             first.phase, first.ratio_db)
        second = scene.Source(second.tx_branch, second.order, second.rx_branch, second.delay - spacing,
                              second.phase, second.ratio_db)
    base.sources = [first, second]
    return base


# Companions of a cross-term scene, by seed // 8
COMPANIONS = ["alone", "with IM3", "with IM5", "with IM3 and IM5"]


def cross_scene(seed, ratio_db=20.0, sizes=correlator.FULL):
    """One cross-term source, alone or beside IM3 and IM5 sources on other maps

    The seed picks the branch (seed % 4), the partner (b + 1 for an even
    seed // 4, else b + 3) and the companions (seed // 8 % 4), so that a run of
    consecutive seeds covers every partner choice evenly. The other branches'
    selection bits are drawn, but a branch with an IM5 companion keeps b5.
    """
    base = accuracy_scene(seed, ratio_db=ratio_db, sizes=sizes)
    rng = np.random.default_rng([seed, 17])
    branch = seed % 4
    far = (seed // 4) % 2
    partner = (branch + (3 if far else 1)) % 4
    companions = COMPANIONS[(seed // 8) % 4]
    lag = float(rng.uniform(16, sizes.n_lag - 17))
    first = scene.Source(tx_branch=branch, order=3, rx_branch=int(rng.integers(0, 4)), delay=base.lag_offset + lag,
                         phase=float(rng.uniform(-np.pi, np.pi)), ratio_db=ratio_db, partner=partner)

    # Draw the other branches' selection
    select = first.basis_select
    for other in range(4):
        if other != branch:
            select |= int(rng.integers(0, 2)) << other
            select |= int(rng.integers(0, 2)) << (4 + other)

    # Add the companions on maps of their own
    sources = [first]
    if "IM3" in companions:
        sources.append(scene.Source(tx_branch=int(rng.integers(0, 4)), order=3, rx_branch=int(rng.integers(0, 4)),
                                    delay=base.lag_offset + float(rng.uniform(16, sizes.n_lag - 17)),
                                    phase=float(rng.uniform(-np.pi, np.pi)), ratio_db=float(rng.uniform(20, 25))))
    if "IM5" in companions:
        other = int((branch + rng.integers(1, 4)) % 4)
        select &= ~(1 << other)
        sources.append(scene.Source(tx_branch=other, order=5, rx_branch=int(rng.integers(0, 4)),
                                    delay=base.lag_offset + float(rng.uniform(16, sizes.n_lag - 17)),
                                    phase=float(rng.uniform(-np.pi, np.pi)), ratio_db=float(rng.uniform(20, 25))))
    base.sources = sources
    base.basis_select = select
    base.extra = dict(companions=companions)
    return base
