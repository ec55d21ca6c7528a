#!/usr/bin/env python3
"""Fractional-delay FIR and fraction correction for the peak interpolator

Writes model/pim/peak_coefficients.py.
"""

import os
import pathlib
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from pim import coefficients, peak  # noqa: E402

TAPS = 16
FIRST_TAP = -7
PHASES = 8
SUM_EXPONENT = 14
# Band of the map spectrum to fit, in cycles per sample
BAND = 0.46
GRID = 2001

# Correction table: one entry per four codes of the 8-bit fraction
CORRECTION_SHIFT = 2
# True delays per sample in the bias sweep, and the source band of the scenes
SWEEP_STEPS = 1024
SOURCE_BAND = 0.49


def design_phase(offset):
    # Least-squares fit of exp(j 2 pi f offset) over the band with taps at t = FIRST_TAP onwards
    taps = np.arange(FIRST_TAP, FIRST_TAP + TAPS)
    freqs = np.linspace(-BAND, BAND, GRID)
    basis = np.exp(2j * np.pi * np.outer(freqs, taps))
    target = np.exp(2j * np.pi * freqs * offset)
    matrix = np.vstack([basis.real, basis.imag])
    vector = np.concatenate([target.real, target.imag])
    coeffs, *_ = np.linalg.lstsq(matrix, vector, rcond=None)
    return coeffs


def quantize(coeffs):
    # Round to the sum exponent and put the rounding error on the largest tap
    scaled = np.round(coeffs / coeffs.sum() * 2**SUM_EXPONENT).astype(np.int64)
    scaled[np.argmax(np.abs(scaled))] += 2**SUM_EXPONENT - scaled.sum()
    return [int(c) for c in scaled]


def error_db(coeffs, offset):
    taps = np.arange(FIRST_TAP, FIRST_TAP + TAPS)
    freqs = np.linspace(-BAND, BAND, GRID)
    response = np.exp(2j * np.pi * np.outer(freqs, taps)) @ (np.array(coeffs) / 2**SUM_EXPONENT)
    error = np.abs(response - np.exp(2j * np.pi * freqs * offset)).max()
    return 20 * np.log10(max(error, 1e-12))


def map_spectrum(freqs):
    # Map power spectrum of white traffic: both decimators with their aliases, cut at the source band
    first = np.array(coefficients.DECIM1) / 2**coefficients.DECIM1_SUM_EXPONENT
    second = np.array(coefficients.DECIM2) / 2**coefficients.DECIM2_SUM_EXPONENT
    total = np.zeros(len(freqs))
    for alias in range(-3, 4):
        shifted = freqs + alias
        h1 = np.exp(-2j * np.pi * np.outer(shifted / 4, np.arange(len(first)))) @ first
        h2 = np.exp(-2j * np.pi * np.outer(shifted / 2, np.arange(len(second)))) @ second
        total += np.abs(h1 * h2) ** 2
    total *= np.abs(freqs) < SOURCE_BAND
    return total / total.sum()


def raw_errors(table):
    # Run the model's search on noise-free peaks and collect the error by raw fraction code
    freqs = (np.arange(1024) - 512) / 1024
    weight = map_spectrum(freqs)
    lags = np.arange(180, 225)
    errors = {}
    for step in range(SWEEP_STEPS):
        position = 200 + step / SWEEP_STEPS
        values = 100000 * (np.exp(2j * np.pi * np.outer(lags - position, freqs)) @ weight) * np.exp(0.7j)
        re = np.zeros(512, dtype=np.int64)
        im = np.zeros(512, dtype=np.int64)
        re[lags] = np.round(values.real)
        im[lags] = np.round(values.imag)
        lag = peak.candidates(peak.powers(re, im))[0]
        power, _ = peak.interpolate(re, im, lag, table, first_tap=FIRST_TAP, exponent=SUM_EXPONENT)
        _, offset = peak.vertex(power)
        errors.setdefault((offset & 0xFF) >> CORRECTION_SHIFT, []).append(256 * position - 256 * lag - offset)
    return errors


def main():
    table = []
    for phase in range(PHASES + 1):
        coeffs = quantize(design_phase(phase / PHASES))
        table.append(coeffs)
        print(f"phase {phase}/8: {coeffs}, worst error {error_db(coeffs, phase / PHASES):.1f} dB")

    # Correct each fraction code by the mean error of the codes that it covers
    errors = raw_errors(table)
    entries = 256 >> CORRECTION_SHIFT
    missing = [code for code in range(entries) if code not in errors]
    if missing:
        raise SystemExit(f"fraction codes {missing} never occur in the sweep")
    correction = [int(np.round(np.mean(errors[code]))) for code in range(entries)]
    largest = max(abs(e) for found in errors.values() for e in found)
    residual = max(abs(e - correction[code]) for code, found in errors.items() for e in found)
    print(f"largest error without noise {largest / 256:.4f} sample, {residual / 256:.4f} after correction")
    print(f"correction: {correction}")

    lines = ['"""Peak interpolator coefficients, written by model/design_peak_fir.py"""', "",
             f"FIRST_TAP = {FIRST_TAP}", f"SUM_EXPONENT = {SUM_EXPONENT}", f"BAND = {BAND}",
             "# Row p interpolates the map at lag k0 + p / 8 from lags k0 - 7 to k0 + 8", "PHASES = ["]
    lines += [f"    {row}," for row in table]
    lines += ["]", "",
              f"CORRECTION_SHIFT = {CORRECTION_SHIFT}",
              "# Added to the vertex offset in 1/256 sample, indexed by its low eight bits shifted right",
              f"CORRECTION = {correction}", ""]
    (ROOT / "model/pim/peak_coefficients.py").write_text("\n".join(lines))
    print("wrote model/pim/peak_coefficients.py")


if __name__ == "__main__":
    main()
