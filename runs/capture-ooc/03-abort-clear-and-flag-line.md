# Capture unit with the synchronous abort and the TX flag delay lines

The capture unit of commit 13f2917 was synthesized and placed out of
context with `tests/unit/capture/synth.sh` (seed 1, `--threads 2`), and
seeds 2 and 3 were placed and routed from the same netlist with
`--threads 1`, beside the release run of the full image. Goals are 164, 164
and 120 MHz.

Against the previous figures, the unit now takes the clk_corr abort as a
synchronous clear of both engines (every engine flip-flop lost its
asynchronous reset), the TX engine delays its link events by 57 cycles in
two one-bit lines, and the TX engine's clean count runs to 41. The script
did not elaborate before this run, because it did not read
`capture_marker.sv`; that was fixed first.

| Netlist | LUT4 | CCU2C | FF | DP16KD | Seed | sclk_tx | sclk_rx | clk_corr |
|---|---|---|---|---|---|---|---|---|
| 13f2917 | 1,242 | 276 | 3,525 | 64 | 1 | 210.22 | 159.44 (miss) | 141.20 |
| | | | | | 2 | 219.39 | 154.68 (miss) | 152.35 |
| | | | | | 3 | 176.99 | 155.06 (miss) | 154.75 |

On every seed the worst `sclk_rx` path is the guard's mark of a pulse token
in the RX engine, from `token_tolerance` through the carry chain of the
tolerance compare (`rtl/capture/capture_rx.sv`, the `token_mark` step) into
`token_mark`, 6.27 to 6.47 ns with 3.0 ns of logic:

    Source u_rx.token_tolerance_TRELLIS_FF_Q_2.Q
    ...
    Sink u_rx.token_mark_TRELLIS_FF_Q.M
    3.03 ns logic, 3.43 ns routing

The path ends in a PFUMX on the flip-flop's data input. Placed alone on
seed 1, the unit with the abort change only reached 166.1 MHz on `sclk_rx`
and that of 47c95c9 167.8 MHz (runs made while the change was written, their
logs not kept), so seed 1 lost about 7 MHz on this path since, and the cause
was not isolated. The unit therefore misses its out-of-context goal on
`sclk_rx` by 3 to 6% on all three seeds. It still has 26 to 30% over the
122.88 MHz clock, and the full image's figure is in the release record.
Not tried: leaving `token_mark` out of the clear, or registering the
compare's result a cycle earlier. `sclk_tx` and clk_corr met their goals on
every seed.
