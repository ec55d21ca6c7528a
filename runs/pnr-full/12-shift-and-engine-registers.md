# Shift per generator and TX engine input registers, four seeds

The RTL of commit 5dee47c adds a normalization shift register in every
generator branch and an input register stage in the TX capture engine (run
11). `make synth` gave 17,003 LUT4, 12,323 CCU2C, 1,592 TRELLIS_DPR16X4,
48,264 FF, 143 DP16KD and 120 MULT18X18D in 393 s. Seeds 1 to 4 were placed
and routed side by side by `flow/pnr.sh` with the floorplan of commit
ac2eedc, and the routed SDF of each was checked by `flow/sdf_timing.py`.

| Seed | Placement | Routing | sclk_tx | sclk_rx | clk_host | clk_corr | rgmii_rxc | Hold (300 ps skew) | Crossings |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 1,806 s | 926 s | 108.06 (missed) | 131.67 | 142.69 | 110.38 | 170.77 | met, worst 59 ps | 0 over |
| 2 | 1,843 s | 777 s | 88.57 (missed) | 96.38 (missed) | 138.48 | 99.55 | 166.72 | met, worst 17 ps | 0 over |
| 3 | 1,653 s | 1,963 s | 114.03 (missed) | 84.96 (missed) | 144.07 | 108.21 | 160.85 | met, worst 17 ps | 0 over |
| 4 | 1,904 s | stopped after about 50 minutes of routing, unfinished | | | | | | | |

MHz against 122.88, 122.88, 125, 90 and 125 MHz. clk25 passed on every
seed. The setup figures of the SDF graph equal the log's on every seed.

## Causes

The sclk_tx paths of seeds 1 to 3 all end at one flip-flop:

    9254 ps  u_generators.branch[0].u_generator.u_second.out_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
             -> u_generators.branch[0].u_generator.u_second.out_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q/DI

Its source attribute points into the Yosys cell library, and its data input
is the TX capture engine's decision logic. It is a register of the capture
engine that synthesis named after the generator's valid net, so the
floorplan, which assigns cells by name, held it in generator 0's quarter at
(33,40), 25 tiles from the engine's logic at (59,51). The path runs there
and back through 2.14 and 1.79 ns routes. The shift and valid registers
added in this run worked as meant: the settings crossing no longer appears
among the 20 longest sclk_tx paths.

On seeds 2 and 3 the RX capture engine missed sclk_rx. Its second input
register (`link_pulse`) sat at (82,20) and (92,15), and its decision logic
at (83,90) and (85,89), so one net took 3.64 and 3.89 ns inside a path of
seven logic levels and a carry chain:

    Info:    routing  3.89  4.29 Net u_capture.u_rx.link_pulse (92,15) -> (85,89)

The right half holds the RX engine with the correlator and the peak unit,
and nothing kept the engine together.

## Fixes that followed

- The floorplan moves a cell that shares its region with fewer than a third
  of its held neighbours (on nets of up to 32 cells) to the region that
  most of them have. On the next netlist it moved 27 cells, the TX engine's
  valid and pulse input registers and their logic among them.
- The RX capture engine gets a box of its own, columns 98 to 121 and rows
  42 to 65, beside the RX link.
- Separately, a settings update now also makes the next slot pulse a bad
  event for the TX capture engine (run 11's guard findings), commit
  4c83843.

## Not done

Seed 4 was still routing, with about 87,000 overused wires, when it was
stopped to make room for the runs of the changed RTL, so it has no result. The placement figures of this run were lower than those
of run 10 on every seed (sclk_tx 69 to 87 MHz placed against 96 to 108
before), which the misplaced register accounts for only in part.
