"""Snapshot from a built scene to detections"""

from dataclasses import dataclass

import numpy as np

from . import correlator, peak


@dataclass
class Snapshot:
    rx_window: tuple
    basis_window: tuple
    acc_re: np.ndarray
    acc_im: np.ndarray
    map_shift: int
    map_re: np.ndarray
    map_im: np.ndarray
    saturated: np.ndarray
    detections: list


def run(built, maps=None, phases=None):
    """Correlate one snapshot and run the peak unit on the chosen maps (all by default)"""
    scene = built.scene
    sizes = scene.sizes
    window_r, window_b, (acc_re, acc_im) = correlator.snapshot(
        built.rx_i, built.rx_q, built.basis_i, built.basis_q, scene.start_offset, scene.lag_offset, sizes)
    shift = scene.map_shift if scene.map_shift is not None else correlator.choose_map_shift(acc_re, acc_im)
    map_re, map_im, saturated = correlator.map_words(acc_re, acc_im, shift)
    chosen = range(correlator.MAPS) if maps is None else maps
    # Carry BASIS_SELECT and the four shifts to the peak unit, as the snapshot does
    selection = (scene.basis_select, tuple(int(shift) for shift in scene.norm_shift))
    found = []
    for index in chosen:
        found += peak.detect(map_re[index], map_im[index], index, scene.lag_offset, scene.internal_delay,
                             scene.peak_threshold, phases, selection=selection)
    return Snapshot(window_r, window_b, acc_re, acc_im, shift, map_re, map_im, saturated, found)
