# The two release seeds that missed: clk_host on seed 3, hold on seed 4

The second release 1.2 run (`runs/release/03-release-1.2.md`, commit
f19b93a) routed all four seeds. Seeds 1 and 2 meet the 5% bar, seed 3
misses clk_host and seed 4 misses hold. This record reads their reports
and those of seed 1 for the thin margins of the committed seed. No fix was
made in this release; the changes below are proposed and were not built.

## Seed 3: clk_host 121.40 MHz

The worst path is the clk_corr settings crossing's source side, three LUT
levels and 7.30 ns of routing, back and forth between two places 26
columns apart:

    Info:   clk-to-q  0.40  0.40 Source u_corr_settings.differs_TRELLIS_FF_Q.Q
    Info:    routing  2.24  2.64 Net u_corr_settings.differs (100,72) -> (122,55)
    Info:    routing  2.23  5.68 Net u_corr_settings.differs_LUT4_D_Z_LUT4_D_Z[3] (122,55) -> (96,72)
    Info:    routing  2.38  8.24 Net u_corr_settings.req_level_LUT4_B_Z (96,72) -> (121,52)
    Info:      setup  0.00  8.24 Source u_corr_settings.req_level_TRELLIS_FF_Q.CE

It is the load decision of `settings_sync` (`src_free && (differs ||
held_number != number_seen)`), which enables `req_level` and the held word.
The held word's flip-flops sit near the correlator, where the destination
reads them, and the compare near the register file, so the decision crosses
between them. The path did not appear among the worst of the other seeds.
A fix would register the load decision, so that the enable of the held word
and of `req_level` comes from one flip-flop, at the cost of one clk_host
cycle per reload. Design Review row D21 made the same kind of change to
the compare itself.

## Seed 4: hold -42 ps

Four clk_host paths end at the write address of one distributed RAM of
the host receive descriptors, from the address register in the RAM's own
slice:

    -42  u_host.u_eth_rx.descriptor_quarter[2].slot_TRELLIS_FF_Q_1 (TRELLIS_FF) -> u_host.u_eth_rx.descriptor_quarter[2].entries.0.3$DPRAM_COMB3/WAD0 (TRELLIS_COMB), net u_host.u_eth_rx.descriptor_quarter[2].slot[0], into a distributed RAM write port

The slack is 258 ps before the 300 ps skew allowance. The same structure
gave -42 ps on seed 2 of `runs/pnr-full/24-reset-pulse-image.md` and 91 ps
on the image of `runs/pnr-full/20-hold-paths.md`, so it depends on whether
the placer puts the register in the RAM's slice. Because the register and
the RAM share a slice and a clock branch, their real skew is likely far
below 300 ps, but the project has no skew figure to show it (README, known
issue 4). A fix in the RTL would take the write address from a register
that also drives other loads, or write the descriptors a cycle after the
address is registered, neither of which stops the placer from packing them
together; a floorplan rule that keeps the address registers out of the
RAM's slice is the other way.

## The committed seed's margins

Seed 1 clears the bar by 5.6% on clk_host and 5.7% on clk_corr. Its worst
clk_corr path, and the worst clk_corr path of every seed (9.33 to 10.52
ns), is capture control's completion decision into the clock enables of
the bank metadata (`meta`, 85 bits a bank, named after the correlator's
`ready_meta` by synthesis and placed beside the correlator):

    Info:   clk-to-q  0.40  0.40 Source u_capture.u_control.armed_TRELLIS_FF_Q.Q
    Info:    routing  1.99  5.36 Net u_capture.u_control.discard_now_..._A[2] (124,84) -> (104,68)
    Info:    routing  1.17  8.64 Net u_capture.u_control.arm_bank_..._Z[3] (108,68) -> (91,67)
    Info:    routing  1.70 10.52 Net u_capture.u_control.arm_bank_TRELLIS_FF_DI_Q_LUT4_C_1_Z (91,67) -> (114,71)
    Info:      setup  0.00 10.52 Source u_correlator.ready_meta_LUT4_Z_83_C_TRELLIS_FF_Q.CE

`discard_now` and `full_now` take the completions of both capture engines
in the same cycle, and the write of `meta[armed_bank]` waits on both. A fix
would register the completions' fields and write the metadata a cycle after
the bank is judged full. Seed 1's worst clk_host path (7.58 ns) is the PHY
receive FIFO's read pointer, which had not been among the worst before.

## Not checked

The proposed changes were not made or placed. The seed 3 route was not
repeated, so whether its path comes back on another route of the same
placement is not known.

## Seed 3 routed again

The placed design of seed 3 was routed once more after the release, alone
on the machine, with router1's debug lines cut down by `grep` to the arc
and visited-node lines. It finished in 1,440 s, against 4,124 s in the
release run beside the simulations, with clk_corr 106.66, sclk_rx 168.49,
sclk_tx 174.73 and rgmii_rxc 154.25 MHz. The clk_host line of the report was
lost from the cut log, so that clock is not known for this route. Of the
nodes visited by the last 2,771 arcs, 73% were on `$PACKER_VCC_NET` and
13% on `$PACKER_GND_NET`:

| Arcs | Nodes visited | Constant-zero arcs | Their share |
|---|---|---|---|
| 1 to 300,000 | 312,867,915 | 0 | 0% |
| 300,001 to 360,000 | 68,595,160 | 17,256 | 11.2% |
| 360,001 to 362,771 | 7,294,595 | 1,051 | 13.3% |

With the constant-zero driver held at the centre, what is left of the tail
on this route is the constant-one net, whose driver is left free in the
slice of a host-port register. The same placement took 2.9 times as long
in the release run, so routing time is not repeatable from one run to the
next and the release figure of seed 3 says little about the tail itself.
