# Pulse-offset guard and discard causes: unit runs and full-size synthesis

The RX capture engine now times its token decision and every slot marker,
capture control names one cause for each discarded bank, and the correlator
shows the offset, the mark and the cause counters. This record gives the
unit runs that decided the RTL, one defect they found, and the full-size
synthesis against release 1.1 (452a013).

## Defect found: the token's mark used late guard settings

The first RTL formed the token's mark continuously from the token's offset
and the live guard settings, and the RX completion took it at the last
write of the window. A bench that moves PULSE_REFERENCE and the enable
between slots (the full-size pulse-offset measurement bench written from the
Card Specification, run here on this RTL without committing it) reported 17
snapshots whose mark disagreed with the settings of their slot marker, for
example

```
check case 2 (RX well ahead, -120.00 us, phase 0.50 sample): snapshot 6 with offset -14744 carries mark 1, reference -14743, tolerance 2, enable 1: FAIL
check case 7 (near zero, 0.00 us, phase 0.00 sample): snapshot 21 with offset 0 carries mark 1, reference -14740, tolerance 2, enable 0: FAIL
137 passed, 17 failed
```

Card Interfaces defines the mark by the settings at the token decision. The
engine now takes the difference, the enable and the tolerance on the cycle
after it takes the offset, forms the mark one cycle later and holds it. The
marker path takes all three settings on one cycle as well. The same bench
then gave `137 passed, 0 failed`, with `delta - d` from 0 to 0.48 cycles over
its 34 cases.

## Unit runs

| Run | Command | Result |
|---|---|---|
| Capture unit at 556d9bf, seeds 1 and 2, the pulse offset bench at 7 points and once spoiled | `bash tests/unit/capture/run.sh` | 1,833 passed, 0 failed, the spoiled point failing as it must |
| Correlator unit at 071a1e1, the new discard cause test among them | `bash tests/unit/corr/run.sh` | 14 passed, 0 failed |
| Correlator unit on a copy whose cause counters compare only 2 bits of `discard_cause` | the same script in a copy of the tree | 13 passed, 1 failed: `discard_causes`, `register 00001058 reads 00000000a, expected 000000007` |
| Crossing library (at 058aea7, no library change since) | `bash tests/unit/lib/run.sh` | 610 passed, 0 failed |
| Top-level testbench, reduced size, at 556d9bf | `bash tests/tb/run.sh --scenario basic,pulse_offset_lead,pulse_offset_late,offset_limit --jobs 1` | basic, pulse_offset_lead and pulse_offset_late pass. offset_limit fails with 3 errors, because the register file now refuses sums above 5,618 while the scenario still expects 5,621, for example `LAG_OFFSET 2621, sum exactly 5621: status 4 ... expected status 0` |
| Lint, full and reduced | `bash flow/lint.sh` | fails on one warning of a failing class, `UNDRIVEN` of `settings[32:0]` in `rtl/host/host_regs.sv`, the guard settings that the register file does not drive yet. No warning of a failing class comes from the files changed here |

A first version of the pulse offset bench checked only the Card
Specification's bound, and an expected offset spoiled by 2 cycles still
passed (error -1.25 cycles). The bench now checks the zero-delay bound
`[0, 1)` as well, and a spoil of one cycle fails.

Every point of `tests/unit/capture/tb_pulse_offset.sv` read the applied
offset plus `1 - phase`, for example 1 cycle for 0.25 applied and 801 for
800.1, so the measured offset lies in `[0, 1)` cycles above the true one, as
the derivation of `TOKEN_DELAY` in the capture README expects for zero route
delay.

## Full-size synthesis

`make synth` (`flow/synth.ys`) at 071a1e1, and the same script on an export
of 452a013 in the build folder. As committed, the register file reads none
of the new status fields and drives none of the guard settings, so Yosys
removes the guard settings crossing, the marker path, PULSE_OFFSET and the
excursion counter. A third run therefore used a scratch copy of 071a1e1 whose
top level takes the guard settings from a new 33-bit input port and drives
one output port with the XOR of the new status fields. That port adds about
17 LUTs of its own.

| Resource | 452a013 | 071a1e1 | 071a1e1 with the guard kept | Change, guard kept |
|---|---|---|---|---|
| LUT4 | 19,373 | 19,770 | 20,108 | +735 |
| CCU2C | 12,296 | 12,445 | 12,554 | +258 |
| TRELLIS_FF | 54,786 | 55,257 | 55,807 | +1,021 |
| DP16KD | 143 | 143 | 143 | 0 |
| MULT18X18D | 128 | 128 | 128 | 0 |

The flip-flops go mainly to structures that Card Interfaces fixes: the seven
discard counters and WRONG_TAG (256), the 32-bit excursion counter and its
crossing (about 160), the guard settings crossing (about 140), the 17 bits
of offset and mark in every copy of the meta data from capture control to
the peak unit (about 150), the wider RX completion (54), PULSE_OFFSET's
crossing and clk_host copy (about 50), and the offset counters and guard
comparisons of the RX engine (about 200). The change is above the few
hundred flip-flops that the plan allowed.

`python3 flow/crossing_check.py` passes on both netlists of 071a1e1. On the
one with the guard kept it lists the new crossings:

```
  clk_host       sclk_rx            34  settings_sync held data
  sclk_rx        clk_host           16  capture_handshake held data
  sclk_rx        clk_host           64  gray_count_sync synchronizer
  sclk_rx        clk_host            4  sync_bits
  sclk_tx        sclk_rx             1  sync_bits
crossing_check: pass
```

## Not run

No place and route of the full image with the marker, so the 2.0 ns bound
of the marker's route is not measured, and `flow/sdf_timing.py` would check
it only against the clock period. No netlist smoke, four-state run or
planted-fault run on this RTL beyond the two above and the capture unit's
fault on the kept selection (`python3 tests/unit/capture/mutants.py 11`,
caught). The top-level testbench ran only the four scenarios above.
