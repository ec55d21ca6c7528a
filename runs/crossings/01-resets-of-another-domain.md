# Resets of another domain on the full-size netlist

`flow/reset_crossing_check.py` was run on three full-size netlists from
`make synth`. It finds every flip-flop that a `reset_sync` of another
domain's reset clears and fails on each register of the same clock that
such a reset leaves alone but that takes its enable, clear or data from one
of those flip-flops.

| Netlist | Resets of another domain | Hits | Result |
|---|---|---|---|
| 47c95c9 | `u_capture.u_abort_tx`, `u_capture.u_abort_rx`, `u_peak.u_rd_reset`, `u_peak.u_wr_reset` | 65 unlisted, 2 listed safe | FAIL |
| 47c95c9 with the engines' abort on clock edges (7c73f5e) | `u_peak.u_rd_reset`, `u_peak.u_wr_reset` | 6 unlisted, 2 listed safe | FAIL |
| e729dc4 and later, with the detection FIFO held on clock edges | none | 0 | pass |

On 47c95c9 the hits included the settings crossing's held copy, its
acknowledge and its update flag:

    FAIL: enable of u_tx_settings.dst_settings (28 cells) from u_capture.u_arm.dst_valid, cleared by u_rst_corr (clk_corr) through u_capture.u_abort_tx (sclk_tx)
    path: u_capture.u_arm.dst_valid -> u_tx_settings.dst_take -> u_tx_settings.dst_settings enable

The others were the held data and request levels of the token and
completion handshakes, the pulse-offset and excursion crossings, the
snapshot buffer write stages, the report sender and the peak unit's push
register. With the engines fixed, the six that remained were the report
sender's held word, take, header fields and `det_ready` behind the FIFO's
read side, and the peak unit's `push_valid` behind its write side:

    FAIL: enable of register at rtl/peak/peak_unit.sv:336.3 (1 cells) ... cleared by u_peak.u_rd_reset (clk_host) through u_peak.u_wr_reset (clk_corr)

The two listed-safe hits were the FIFO's storage writes. Once each side of
the FIFO took only its own domain's reset, with the other side held by a
two-stage copy on clock edges, the netlist had no reset of another domain
and the list was emptied:

    Resets of another domain: 0
    reset_crossing_check: 0 unlisted, 0 listed safe, 0 listed not found
    reset_crossing_check: pass

The check's own tests (`tests/flow/test_reset_crossing_check.py`, 8 passed)
show it failing on a small bad netlist, on a missing netlist and on one that
cannot be read. A domain's own reset is not judged.
