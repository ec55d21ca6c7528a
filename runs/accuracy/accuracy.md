# Delay accuracy run

Command: `python3 model/accuracy.py --scenes 300 --seed 10000 --cross-scenes 256`

Commit: b199205, with uncommitted changes to the model

Run on 2026-12-22 06:45 UTC, 218 s.

| Check | Result | Bar |
|---|---|---|
| Delay within 0.1 sample at 20 dB | 295 of 300 (98.3%) | 95% |
| Expected from the bound per scene | 98.3% | |
| RMS error | 0.0441 sample | |
| Mean error | +0.0006 sample | |
| B_rms of the planted basis | 7.05 to 8.70 MHz, mean 8.28 | at least 6.8 MHz |
| One source at 30 to 40 dB gives one detection | 40 of 40 | all |
| Two sources 10 lags apart give two detections | 20 of 20 | all |
| Distance cases | 4 of 4 | all |

Each scene carries one source of order 3 or 5 on a random pair of TX and RX branches, with two to four
adjacent carriers of 9, 13.5 and 18 MHz spanning 30 to 41 MHz, crest factor reduction to 7 to 9 dB and an
NCO offset of at most 5 MHz. The error is the delay of the first detection of the planted map less the planted
delay. Every scene's seed, error, RMS bandwidth and bound are in scenes.csv beside this record.

## Misses

| Scene | Seed | Map | Error (samples) | B_rms (MHz) | CRB sigma |
|---|---|---|---|---|---|
| 18 | 10018 | 3 | +0.1227 | 8.30 | 0.0416 |
| 50 | 10050 | 25 | +0.1043 | 8.22 | 0.0421 |
| 188 | 10188 | 17 | +0.1023 | 8.42 | 0.0411 |
| 234 | 10234 | 28 | -0.1287 | 8.46 | 0.0409 |
| 236 | 10236 | 28 | +0.1442 | 7.65 | 0.0452 |

## Cross-term scenes

Each scene carries one cross-term source x_b^2 conj(x_n) on stream 2b+1, with BASIS_SELECT selecting it,
alone or beside IM3 and IM5 sources at 20 to 25 dB on other maps. The seed sets the branch, the partner and
the companions in turn, and the other branches' selection bits are drawn.

| Check | Result | Bar |
|---|---|---|
| Delay within 0.1 sample at 20 dB | 251 of 256 (98.0%) | 95% |
| Expected from the bound per scene | 98.3% | |
| RMS error | 0.0425 sample | |
| Mean error | +0.0036 sample | |
| B_rms of the planted cross term | 7.92 to 8.43 MHz, mean 8.24 | at least 6.8 MHz |

| Branch b | Partner n | Scenes | Within 0.1 sample |
|---|---|---|---|
| 0 | 1 | 32 | 31 |
| 0 | 3 | 32 | 30 |
| 1 | 0 | 32 | 32 |
| 1 | 2 | 32 | 32 |
| 2 | 1 | 32 | 32 |
| 2 | 3 | 32 | 32 |
| 3 | 0 | 32 | 32 |
| 3 | 2 | 32 | 30 |

| Companions | Scenes | Within 0.1 sample |
|---|---|---|
| alone | 64 | 63 |
| with IM3 | 64 | 64 |
| with IM5 | 64 | 61 |
| with IM3 and IM5 | 64 | 63 |

### Cross-term misses

| Scene | Seed | Map | b, n | BASIS_SELECT | Companions | Error (samples) | B_rms (MHz) | CRB sigma |
|---|---|---|---|---|---|---|---|---|
| 47 | 410047 | 29 | 3, 2 | 0xB8 | with IM3 and IM5 | +0.1270 | 8.26 | 0.0419 |
| 160 | 410160 | 7 | 0, 1 | 0xE5 | with IM5 | +0.1102 | 8.35 | 0.0414 |
| 196 | 410196 | 4 | 0, 3 | 0x9D | with IM5 | -0.1202 | 8.26 | 0.0419 |
| 215 | 410215 | 30 | 3, 2 | 0xE9 | alone | +0.1318 | 8.10 | 0.0427 |
| 228 | 410228 | 4 | 0, 3 | 0x17 | with IM5 | +0.1105 | 8.16 | 0.0424 |

## Distance cases

- lag offset 200, internal delay 180.0, delay 260.0: reported 390.374 m, hand 390.355 m, formula on reported delay 390.374 m
- lag offset 1000, internal delay 37.5, delay 1123.25: reported 5297.884 m, hand 5297.846 m, formula on reported delay 5297.884 m
- lag offset 10, internal delay 60.0, delay 30.6: reported -143.448 m, hand -143.455 m, formula on reported delay -143.448 m
- lag offset 4000, internal delay 0.0, delay 4300.4: reported 20983.589 m, hand 20983.520 m, formula on reported delay 20983.589 m
