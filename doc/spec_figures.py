#!/usr/bin/env python3
# Card specification figures

import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
from pim import coefficients  # noqa: E402

OUT_RATE = 30.72e6
SLOT_US = 250.0

results = {"passed": 0, "failed": 0}


def report(name, value, expected, tolerance):
    ok = abs(value - expected) <= tolerance
    results["passed" if ok else "failed"] += 1
    status = "ok  " if ok else "FAIL"
    print(f"{status} {name}: {value:.7g} (specification {expected}, tolerance {tolerance})")


def response(coeffs, exponent, freqs):
    n = np.arange(len(coeffs)) - (len(coeffs) - 1) / 2
    c = np.array(coeffs, dtype=float)
    return np.array([(c * np.cos(2 * np.pi * f * n)).sum() for f in np.atleast_1d(freqs)]) / 2**exponent


def chain(freqs_hz):
    return (response(coefficients.DECIM1, 16, freqs_hz / 122.88e6)
            * response(coefficients.DECIM2, 18, freqs_hz / 61.44e6))


def rms_bandwidth(psd, freqs):
    weights = psd / psd.sum()
    centroid = (weights * freqs).sum()
    return math.sqrt((weights * (freqs - centroid) ** 2).sum())


def within(sigma, tolerance=0.1):
    return math.erf(tolerance / (sigma * math.sqrt(2)))


def crb_sigma(b_rms, ratio=100.0):
    return OUT_RATE / (2 * math.pi * b_rms * math.sqrt(2 * ratio))


def run_below(p, scenes=300, fraction=0.95):
    need = math.ceil(fraction * scenes)
    return sum(math.comb(scenes, i) * p**i * (1 - p) ** (scenes - i) for i in range(need))


# Decimator passband and rejection
print("decimator chain")
freqs = np.linspace(0, OUT_RATE, 30721)
db = 20 * np.log10(np.maximum(np.abs(chain(freqs)), 1e-12))
band = freqs <= 13.52e6
report("chain ripple to 13.52 MHz, dB", db[band].max() - db[band].min(), 0.047, 0.0005)
report("chain 0.1 dB edge, MHz", freqs[np.argmax(db < -0.1)] / 1e6, 13.96, 0.005)
report("chain 1 dB edge, MHz", freqs[np.argmax(db < -1)] / 1e6, 14.51, 0.005)
report("chain 3 dB edge, MHz", freqs[np.argmax(db < -3)] / 1e6, 14.97, 0.005)

stop = np.linspace(61.44e6 - 22e6, 61.44e6, 5000) / 122.88e6
report("interpolator rejection, dB", -20 * np.log10(np.abs(response(coefficients.INTERP, 16, stop)).max()), 54.0, 0.05)
passband = np.linspace(0, 22e6, 5000) / 122.88e6
interp_db = 20 * np.log10(np.abs(response(coefficients.INTERP, 16, passband)))
report("interpolator ripple to 22 MHz, dB", interp_db.max() - interp_db.min(), 0.025, 0.0005)
stop = np.linspace(61.44e6 - 13.5e6, 61.44e6, 5000) / 122.88e6
report("first decimator rejection, dB", -20 * np.log10(np.abs(response(coefficients.DECIM1, 16, stop)).max()), 53.5, 0.05)
stop = np.linspace(30.72e6 - 13.5e6, 30.72e6, 5000) / 61.44e6
report("second decimator rejection, dB", -20 * np.log10(np.abs(response(coefficients.DECIM2, 18, stop)).max()), 53.9, 0.05)

# TX words that basis sample 0 depends on, through the nonzero taps, with
# the pulse delayed by each filter's group delay as the generators delay it
print("TX words of one basis sample")
interp_delay = (len(coefficients.INTERP) - 1) // 2
decim1_delay = (len(coefficients.DECIM1) - 1) // 2
decim2_delay = (len(coefficients.DECIM2) - 1) // 2
first_outputs = [decim2_delay - k for k in np.flatnonzero(coefficients.DECIM2)]
products = {interp_delay + decim1_delay + 2 * i - k for i in first_outputs for k in np.flatnonzero(coefficients.DECIM1)}
words = [(j - k) // 2 for j in products for k in np.flatnonzero(coefficients.INTERP) if (j - k) % 2 == 0]
report("earliest TX word of basis sample 0", min(words), -41, 0)
report("latest TX word of basis sample 0", max(words), 41, 0)

# Sidelobes of the flat-spectrum correlation peak
print("correlation peak")
points = 1 << 14
upsample = 64
cycles = np.fft.fftfreq(points)
power = np.abs(chain(cycles * OUT_RATE)) ** 2 * (np.abs(cycles) <= 0.5)
padded = np.zeros(points * upsample, dtype=complex)
padded[: points // 2] = power[: points // 2]
padded[-points // 2:] = power[-points // 2:]
peak = np.abs(np.fft.ifft(padded))
peak /= peak[0]
peak_db = 20 * np.log10(np.maximum(peak, 1e-9))
lobes = [(i / upsample, peak_db[i]) for i in range(1, 9 * upsample)
         if peak_db[i] > peak_db[i - 1] and peak_db[i] >= peak_db[i + 1]]
for (position, level), (want_position, want_level) in zip(
        lobes, [(1.47, -13.3), (2.53, -18.0), (3.58, -21.2), (4.61, -23.7), (5.64, -25.8), (6.67, -27.7), (7.70, -29.4)]):
    report(f"sidelobe position near {want_position}, lags", position, want_position, 0.01)
    report(f"sidelobe level near {want_position}, dB", level, want_level, 0.05)
first_null = next(i for i in range(1, len(peak)) if peak[i] > peak[i - 1]) / upsample
report("first null, lags", first_null, 1.05, 0.03)

# Bias of a plain parabola through integer lags
worst = 0.0
for fraction in np.linspace(0.0, 0.5, 51):
    values = np.interp(np.abs(np.array([-1, 0, 1]) - fraction) * upsample, np.arange(len(peak)), peak) ** 2
    estimate = 0.5 * (values[0] - values[2]) / (values[0] - 2 * values[1] + values[2])
    worst = max(worst, abs(estimate - fraction))
report("largest plain parabola bias, samples", worst, 0.27, 0.005)

# Cramer-Rao bound at 20 dB
print("accuracy")
flat_freqs = np.linspace(-15.36e6, 15.36e6, 30721)
white = rms_bandwidth(np.abs(chain(flat_freqs)) ** 2, flat_freqs)
report("B_rms of white noise through the decimators, MHz", white / 1e6, 8.62, 0.005)
needed = OUT_RATE / (2 * math.pi * (0.1 / 1.959964) * math.sqrt(200))
report("B_rms needed for 95 % within 0.1 sample, MHz", needed / 1e6, 6.78, 0.005)
report("flat width that gives it, MHz", needed * math.sqrt(12) / 1e6, 23.5, 0.05)
for name, b_rms, share, miss in [("white", white, 98.7, 0.0), ("flat 27 MHz", 27e6 / math.sqrt(12), 97.6, 0.3),
                                 ("flat 23.5 MHz", needed, 95.0, 43.0), ("flat 18 MHz", 18e6 / math.sqrt(12), 86.7, 100.0)]:
    sigma = crb_sigma(b_rms)
    report(f"{name}: within 0.1 sample, %", 100 * within(sigma), share, 0.05)
    report(f"{name}: 300-scene run below 95 %, %", 100 * run_below(within(sigma)), miss, 0.5)
report("R needed at B_rms 5.93 MHz, dB", 10 * math.log10(100 * (needed / 5.93e6) ** 2), 21.2, 0.05)

# RMS bandwidth of IM products of Gaussian traffic
print("IM products of Gaussian traffic, 8 draws each")
rng = np.random.default_rng(1)
samples = 1 << 16
rate = 122.88e6
freqs = np.fft.fftfreq(samples, 1 / rate)
window = np.abs(chain(freqs)) ** 2 * (np.abs(freqs) < OUT_RATE / 2)
cases = [
    ("one 18 MHz carrier", [(0.0, 18e6)], {(3, 0): 5.93, (3, 10): 4.98, (5, 0): 6.71, (5, 10): 5.89}),
    ("two 18 MHz carriers 20 MHz apart", [(-10e6, 18e6), (10e6, 18e6)],
     {(3, 0): 8.79, (3, 10): 7.28, (5, 0): 8.62, (5, 10): 7.78}),
]
for name, carriers, expected in cases:
    spectra = {3: 0.0, 5: 0.0}
    for draw in range(8):
        spectrum = np.zeros(samples, dtype=complex)
        for centre, width in carriers:
            inside = np.abs(freqs - centre) <= width / 2
            spectrum[inside] = rng.standard_normal(inside.sum()) + 1j * rng.standard_normal(inside.sum())
        x = np.fft.ifft(spectrum)
        for order in (3, 5):
            spectra[order] = spectra[order] + np.abs(np.fft.fft(x * np.abs(x) ** (order - 1))) ** 2
    for (order, offset), want in expected.items():
        shifted = np.roll(spectra[order], -int(round(offset * 1e6 / rate * samples))) * window
        report(f"{name}, IM{order}, window {offset} MHz off centre, B_rms MHz",
               rms_bandwidth(shifted, freqs) / 1e6, want, 0.05)

# Generator word levels
print("generator levels")
sigma = 11600.0
report("mixer RMS, dBFS", 20 * math.log10(sigma / 32768), -9.0, 0.05)
report("IM3 RMS before the decimators, LSB", math.sqrt(6) * sigma**3 / 2**30, 3560, 10)
report("IM5 RMS before the decimators, LSB", math.sqrt(120) * sigma**5 / 2**61, 1000, 10)

# Correlator schedule
print("correlator")
passes = 8 * math.ceil(512 / 6)
cycles = passes * (1024 + 5 + 3)
report("cycles per snapshot", cycles, 710016, 0)
report("snapshot rate limit, per second", 90e6 / cycles, 126.8, 0.05)
report("spare cycles at 120 per second", 90e6 / 120 - cycles, 39984, 0)
report("largest pass at 120 per second, cycles", math.floor(90e6 / 120 / passes), 1090, 0)

# Resume and capture timing
print("resume")
resume_us = 10 + 1 + 4 + 3 * SLOT_US + 1 + 1536 / 30.72 + 1
report("resume without offsets, us", resume_us, 817, 0.01)
report("largest S + L for 1 ms, samples", math.floor((1000 - resume_us) * 30.72), 5621, 0)
report("longest capture from arming, us", SLOT_US + 120 + (4095 + 4095 + 1536) / 30.72, 690, 5)
report("capture time-out margin, us", 3 * SLOT_US - (SLOT_US + 120 + (4095 + 4095 + 1536) / 30.72), 60, 5)
report("distance per sample, m", 299792458 / (2 * 30.72e6), 4.8794345, 5e-8)

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
