# Fraction correction of the peak unit

The Card Specification (section Fractional delay) bounds the estimator's bias
without noise at 0.01 sample. `tests/model/test_fraction_bias.py` sweeps 33
fractions on four branch pairs of two traffic draws (seeds 41 and 42) with a
source at 150 dB, and the 16-tap interpolator with its parabola gave up to
0.0117 sample at fractions 1/16 and 15/16, five of 264 points at or above the
bound. The test was marked as an expected failure.

## Cause

The interpolator is exact at the integer lags (phases 0 and 8) and least
exact halfway between them. Its gain at phase 4 ripples by a few percent over
the band, and the map spectrum of wideband traffic stays almost flat up to
the Nyquist frequency, where a 16-tap filter cannot follow it. The
interpolated powers therefore lie on a slightly distorted curve, and the
parabola through the three largest points is pulled by up to 3/256 sample.
The error depends only on the position of the peak within the sample, so it
is a fixed function of the fraction for a given map spectrum.

Longer or reweighted filters were tried first with scratch scripts that are
not kept in the repository. A 20-tap filter fitted with a weight on the
decimators' response and on low frequencies still gave 0.0117 sample on
three held-out traffic draws (seeds 43 to 45 of the same sweep), because the
map spectrum reaches beyond the band that such a filter fits. The earlier
record Peak unit choices found the same floor for 32 and 48 taps.

## Fix

`model/design_peak_fir.py` now also writes a correction table. It places a
noise-free peak with the map spectrum of white traffic through both
decimators (aliases included, cut at the scenes' source band of 0.49) at
1,024 delays per sample, runs the model's search, and takes the mean error of
the raw vertex offset for each group of four codes of its low eight bits. The
64 entries lie between -2 and +2 in 1/256 sample, and the script reports
0.0098 sample before and 0.0039 sample after the correction on that sweep.
The model and the peak unit add the entry to the raw offset before they form
the delay. The interpolator coefficients did not change. The table was made
from the analytic spectrum, never from the scenes of the test or of the
accuracy run. On the held-out draws 43 to 45 it left at most 2/256 sample.

    python3 model/design_peak_fir.py
    python3 rtl/peak/write_peak_coeffs.py

## Results

    python3 -m pytest -q -s tests/model/test_fraction_bias.py
    make accuracy        (python3 model/accuracy.py, 114 s, run 2026-12-22 06:24 UTC)

| Figure | Commit b199205 | With the correction |
|---|---|---|
| Bias sweep, largest error IM3 | 0.0117 sample | 0.0078 sample |
| Bias sweep, largest error IM5 | 0.0078 sample | 0.0039 sample |
| Bias sweep, points at or above 0.01 | 5 of 264 | 0 of 264 |
| Accuracy run, within 0.1 sample at 20 dB | 296 of 300 (98.7%) | 295 of 300 (98.3%) |
| Accuracy run, RMS error | 0.0442 sample | 0.0441 sample |
| Accuracy run, mean error | +0.0002 sample | +0.0006 sample |
| One source at 30 to 40 dB, one detection | 40 of 40 | 40 of 40 |
| Two sources 10 lags apart, two detections | 20 of 20 | 20 of 20 |
| Distance cases | 4 of 4 | 4 of 4 |

The figures of b199205 are those of its committed accuracy record. The test
is now a plain test and passes. A new test in the same file runs the sweep
without the correction and requires it to miss the bound, and it does (0.0117
sample).

In the accuracy run 140 of the 300 estimates moved, none by more than 2/256
sample. Scene 188 (seed 10188, map 17, IM3) moved from +0.0984 to +0.1023 and
became a fifth miss. Its raw estimate lay at fraction 0.844, where the table
adds 1/256. The noise of that scene (CRB sigma 0.0411) is what puts it near
the edge, and the run stays above the bar of 95%.

| Scene | Seed | Map | Error, b199205 | Error, corrected |
|---|---|---|---|---|
| 18 | 10018 | 3 | +0.1227 | +0.1227 |
| 50 | 10050 | 25 | +0.1082 | +0.1043 |
| 188 | 10188 | 17 | +0.0984 | +0.1023 |
| 234 | 10234 | 28 | -0.1326 | -0.1287 |
| 236 | 10236 | 28 | +0.1403 | +0.1442 |

## Not covered

The table fits spectra close to that of white traffic through the decimators,
which the accuracy condition of the specification (B_rms of at least 6.8 MHz)
asks for. The scratch sweeps over synthetic spectra showed the uncorrected
16-tap estimator at about 0.05 sample for a Gaussian spectrum of sigma 0.15 cycles
per sample and 0.086 sample for a flat spectrum to 0.2 cycles per sample. The
table does not remove that, and no test covers narrow spectra. The cross-term
basis was not part of the sweep.
