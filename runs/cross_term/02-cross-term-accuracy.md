# Cross-term delay accuracy

The accuracy run gained 256 cross-term scenes beside the 300 scenes of release 1.0. Each plants one source
x_b^2 conj(x_n) at 20 dB post-integration PIM-to-noise on a random RX branch, with BASIS_SELECT set so that
stream 2b+1 carries c_b with partner n. Consecutive seeds step through the eight partner choices, so every
choice has 32 scenes, the wrap between branches 3 and 0 (b = 0 with n = 3, and b = 3 with n = 0) among them.
A quarter of the scenes carry the cross term alone, and the rest add an IM3 source, an IM5 source or both at
20 to 25 dB on other maps. The other branches' selection bits are drawn, which gave 154 different
BASIS_SELECT values, and a branch with an IM5 companion keeps b5.

The planted PIM is the generators' cross term formed from the TX words with the source's own selection, so
the RX carries it whatever the card selects, as IM3 and IM5 sources carry the generators' own products.

Command: `python3 model/accuracy.py --record build/accuracy_final/accuracy.md`, which the record prints as
`python3 model/accuracy.py --scenes 300 --seed 10000 --cross-scenes 256`. It ran on 2026-12-22 at 05:50 UTC
in 289 s on one process with at most two threads (335 s of CPU time).

Tree: b199205 with the cross-term model not yet committed, so the record prints "b199205, with uncommitted
changes to the model". The sources that ran have these MD5 prefixes: model/accuracy.py e0c274d7c38c,
model/pim/generator.py dc68b54ebe92, model/pim/scene.py f1d9f9593e66, model/pim/families.py 76eaec3fdfe0,
model/pim/pipeline.py 7e0d714bc98d, model/pim/peak.py ffa788d7e6b7, model/pim/peak_coefficients.py
b3f38a1663a4.

Estimator: the peak unit of b199205, unchanged (interpolation by eight with the 16-tap table, then a parabola
through the three largest interpolated powers). A revision of its fractional bias was not in this tree, so
these figures do not cover it, and the run must be repeated once it lands.

## Results

| Check | Release 1.0 accuracy record | This run | Bar |
|---|---|---|---|
| IM3 and IM5, delay within 0.1 sample at 20 dB | 296 of 300 (98.7%) | 296 of 300 (98.7%) | 95% |
| Cross term, delay within 0.1 sample at 20 dB | not run | 250 of 256 (97.7%) | 95% |
| Cross term, expected from the bound per scene | | 98.3% | |
| Cross term, RMS and mean error | | 0.0426, +0.0036 sample | |
| Cross term, B_rms of the planted stream | | 7.92 to 8.43 MHz, mean 8.24 | at least 6.8 MHz |
| Partner choices covered | | 8 of 8 | all |
| One source at 30 to 40 dB gives one detection | 40 of 40 | 40 of 40 | all |
| Two sources 10 lags apart give two detections | 20 of 20 | 20 of 20 | all |
| Distance cases | 4 of 4 | 4 of 4 | all |

The per-scene table of the 300 scenes is identical to runs/accuracy/scenes.csv, seed for seed and error for
error, so the cross-term change did not move them. Every cross-term scene is in 02-cross-term-scenes.csv.

```
PASS 296 of 300 delays within 0.1 sample (bar 95%)
PASS every planted basis has B_rms of at least 6.8 MHz
PASS 250 of 256 cross-term delays within 0.1 sample (bar 95%)
PASS every planted cross term has B_rms of at least 6.8 MHz
PASS cross-term scenes cover all eight partner choices
PASS sidelobe scenes
PASS distance cases
7 passed, 0 failed
```

| Branch b | Partner n | Scenes | Within 0.1 sample |
|---|---|---|---|
| 0 | 1 | 32 | 31 |
| 0 | 3 | 32 | 30 |
| 1 | 0 | 32 | 31 |
| 1 | 2 | 32 | 32 |
| 2 | 1 | 32 | 32 |
| 2 | 3 | 32 | 32 |
| 3 | 0 | 32 | 32 |
| 3 | 2 | 32 | 30 |

| Companions | Scenes | Within 0.1 sample | RMS error (sample) |
|---|---|---|---|
| alone | 64 | 63 | 0.0425 |
| with IM3 | 64 | 63 | 0.0376 |
| with IM5 | 64 | 61 | 0.0503 |
| with IM3 and IM5 | 64 | 63 | 0.0388 |

## Misses

Six cross-term scenes missed, all detected on the right map with errors between 0.10 and 0.14 sample, about
2.4 to 3.1 times the bound's sigma. The bound predicts 4.4 misses in 256 scenes (1.7%), and six or more come
up with a probability of about 0.3. The mean error of +0.0036 sample shows no bias of the cross term's own.

| Scene | Seed | Map | b, n | BASIS_SELECT | Companions | Error (samples) | B_rms (MHz) | CRB sigma |
|---|---|---|---|---|---|---|---|---|
| 47 | 410047 | 29 | 3, 2 | 0xB8 | with IM3 and IM5 | +0.1270 | 8.26 | 0.0419 |
| 160 | 410160 | 7 | 0, 1 | 0xE5 | with IM5 | +0.1102 | 8.35 | 0.0414 |
| 189 | 410189 | 12 | 1, 0 | 0xB2 | with IM3 | -0.1016 | 8.20 | 0.0422 |
| 196 | 410196 | 4 | 0, 3 | 0x9D | with IM5 | -0.1202 | 8.26 | 0.0419 |
| 215 | 410215 | 30 | 3, 2 | 0xE9 | alone | +0.1318 | 8.10 | 0.0427 |
| 228 | 410228 | 4 | 0, 3 | 0x17 | with IM5 | +0.1105 | 8.16 | 0.0424 |

The four misses of the 300 scenes are those of release 1.0 (seeds 10018, 10050, 10234 and 10236).

## Not covered

- The IM5 companions' RMS error (0.0503 sample) is the largest of the four groups. With 64 scenes this is not
  told apart from chance, and no run at more scenes was made.
- The companions' own delays are not scored, only the cross term's.
- All four TX branches carry the same carrier plan with their own symbols, so 2f_b - f_n and 2f_n - f_b fall
  on the same band. Branches on different carriers were not run.
- The planted PIM is the card's own cross term, formed at 122.88 Msps. An unfolded cross term, as the IM3 and
  IM5 products of the unfolded-PIM run, was not made.
- Ratios other than 20 dB, and the cross term with the fractional-bias revision of the peak unit, were not run.
