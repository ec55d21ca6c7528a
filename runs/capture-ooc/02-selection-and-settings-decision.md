# Selection with the snapshot, and the registered settings decision

Two changes to the capture unit and the settings crossing were synthesized
out of context with `tests/unit/capture/synth.sh` and in the full image with
`make synth`. The starting point is commit b199205, whose full image was
synthesized again for the comparison below.

## Cause

A detection could not name the basis, partner and shifts of its own
snapshot, because nothing carried BASIS_SELECT and NORM_SHIFT with a bank. A
report built from the live registers would label the b5 maps of a snapshot
as cross terms when the host changes BASIS_SELECT while that snapshot is
being correlated.

In the release 1.0 run (`runs/release/01-release-1.0.md`, seed 1) the worst
clk_host path took 7,842 ps at 125 MHz, 2.0% of margin, from the host
register file through the full-word compare of `settings_sync`
(`held != src_settings`) to the clock enables of the held copy:

```
    7842 ps  u_host.u_regs.settings_TRELLIS_FF_Q_48 -> u_tx_settings.held_TRELLIS_FF_Q_40/CE
```

In the synthesized netlist of b199205 the enable of the 56 held
flip-flops of the generator settings is 7 cells deep and has 122 source
flip-flops, 56 of them in the host register file. That of the 95 held
flip-flops of the clk_corr settings is 6 cells deep with 200 sources, 95 of
them in the host register file.

## Fix

The TX engine takes a 20-bit selection (`tx_selection`, BASIS_SELECT at
[19:12] and the four shifts below it, as the generators hold them in
`sclk_tx`), latches it at the first sample of the window, and returns it
with its completion, which grows from 14 to 34 bits. Capture control keeps
it with the bank, so `ready_meta` grows from 48 to 68 bits, and the
correlator passes it on in `stream_done_meta[67:48]` and in register 0x101C
(MAP_SELECTION), the first free clk_corr address, so MAP_SATURATIONS keeps
0x1018.

`settings_sync` registers the live settings (`live`), then a second copy
(`candidate`) together with the compare of `live` with the held copy
(`differs`). The held copy takes `candidate` when `differs` is set and no
transfer is pending. Every path from the host register file now ends in
`live`, and the enable of the held copy no longer sees the settings word. A
write reaches the held copy two cycles later than before.

## Results

Out of context, `--85k --package CABGA756 --speed 8 --out-of-context`, goals
of 164, 164 and 120 MHz. Seed 1 is `synth.sh` (`--threads 2`), and seeds 2
and 3 were placed and routed from the same netlist with `--threads 1`.

| Netlist | LUT4 | CCU2C | FF | DP16KD | Seed | sclk_tx | sclk_rx | clk_corr |
|---|---|---|---|---|---|---|---|---|
| registered decisions (run 01) | 1,075 | 121 | 2,930 | 64 | 1 | 230.63 | 184.03 | 135.37 |
| | | | | | 2 | 252.91 | 185.74 | 157.38 |
| | | | | | 3 | 261.85 | 173.52 | 157.55 |
| selection in the completion | 1,084 | 121 | 3,070 | 64 | 1 | 267.17 | 193.35 | 148.26 |
| | | | | | 2 | 258.46 | 192.90 | 157.63 |
| | | | | | 3 | 267.45 | 206.40 | 140.57 |

The 140 new flip-flops are the selection at the window start, in the held
completion, in the handshake's held data and destination register, with the
armed bank, and in the two banks' meta data. The worst cross-domain paths of
seed 1 are 0.77 to 1.13 ns.

```
Info: Max frequency for clock  'sclk_tx': 267.17 MHz (PASS at 164.02 MHz)
Info: Max frequency for clock  'sclk_rx': 193.35 MHz (PASS at 164.02 MHz)
Info: Max frequency for clock 'clk_corr': 148.26 MHz (PASS at 120.00 MHz)
```

Full image, `make synth` (`synth_ecp5 -nowidelut`, `check_synth.py` 0
problems in both):

| Netlist | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| b199205 | 18,243 | 11,951 | 51,333 | 143 | 120 |
| this change | 18,338 | 11,947 | 51,845 | 143 | 120 |

The enable of the held copy, traced back to flip-flops through LUTs and
carry cells in each synthesized netlist by a short script in the build
folder, not kept in the repository:

| Instance | Netlist | Cells deep | Source flip-flops | In the host register file |
|---|---|---|---|---|
| `u_tx_settings` | b199205 | 7 | 122 | 56 |
| | this change | 3 | 11 | 0 |
| `u_corr_settings` | b199205 | 6 | 200 | 95 |
| | this change | 3 | 11 | 0 |

The wide compare now ends in the data input of `differs`, 5 cells deep from
the 120 flip-flops of `live` and `held` in `u_tx_settings`, and 6 cells deep
from 190 in `u_corr_settings`, with no clock enable. `flow/crossing_check.py`
passes on the new netlist. The TX completion shows as 34 inputs of
`capture_handshake` held data from `sclk_tx` to clk_corr.

A first version compared the input `src_settings` with the held copy into
`differs` and kept one copy. Its compare still started at the host register
file and crossed the die to the TX control box, where the floorplan places
`u_tx_settings`, so it was replaced by the two copies above. Its full
synthesis met an assertion of ABC in the `&mfs` step (`Abc_LitIsCompl:
Assertion 'Lit >= 0' failed`), after which Yosys read back the mapping that
ABC had written before that step. The synthesis of the final version and that
of b199205 did not meet it.

## Tests

| Check | Result |
|---|---|
| `LIB_SEEDS="1 2" bash tests/unit/lib/run.sh` | 610 passed, 0 failed, with the planted held copy caught by the new check |
| `bash tests/unit/capture/run.sh`, seeds 1 and 2 | 1,314 passed, 0 failed |
| `python3 tests/unit/capture/mutants.py`, seed 1 | 13 of 13 planted faults caught |
| `bash tests/unit/corr/run.sh` | 11 passed, 0 failed, besides the two listed misses |
| `bash tests/tb/run.sh --jobs 3` | 21 of 22 scenarios passed. `protocol` failed on its read of 0x101C, which it expected to be undefined |
| `bash tests/tb/run.sh --jobs 3 --scenario protocol`, with that read moved to 0x1020 | passed |
| `bash flow/lint.sh` | 0 errors, 4 and 5 warnings (full and short size), as at b199205 |

## Not checked

The full image was not placed and routed, so the clk_host margin of the new
paths is not measured, and the figure of release 1.0 stands until the next
full run. Hold is not reported out of context, and the unit's clocks are not
on global nets there. In the synthesized image the peak unit takes the
selection on a port that it does not use yet, and the generators take the
8-bit BASIS_SELECT without using it, so the figures leave out the logic that
will use them. The top-level testbench was not run in full again after the
read of `protocol` was moved.
