# Unknowns that stayed in the host transmit path

Record 02 found that an unknown reaching the host port's transmit path left
that frame and every later frame unknown, preamble included, and did not
trace why. The register that never reloaded is in the ODDRX1F simulation
model of `sim/ecp5`, not in the RTL. The model is fixed, and a new planted
run shows an unknown caught in its own frame and gone from the frames after
it. The record is of the working tree of commit b199205 with the changes of
this run applied (not yet committed).

## Cause

The model formed Q as the exclusive OR of a rising-edge register and a
falling-edge register, and loaded each of them from its data bit exclusive
ORed with the other register:

    rise_part <= D0 ^ fall_part;        // rising edge
    fall_part <= low_bit ^ rise_part;   // falling edge
    assign Q = rise_part ^ fall_part;

With known bits Q carries D0 in the high phase and D1 in the low phase. One
unknown bit on D0 or D1 makes one register unknown, the next edge loads the
other register from it, and the pair is never known again. Only RST would
clear it, and `eth_tx` ties the RST of its RGMII transmit cells low. One
unknown byte at the framer's output therefore left `rgmii_txd` unknown for
the rest of the run. A planted unknown on D0 for a single cycle, in Icarus
with the old model alone, gave Q = x on every later edge.

The framer itself keeps no unknown past its frame. Every stage of its byte
pipeline (`stage_byte`, `late_byte`, `pick_byte`, `out_byte`) loads on every
cycle, the header bytes are picked each cycle from fields that load in IDLE,
and the CRC register loads all ones at the first preamble byte of every
frame. The counters whose next value depends on their own
(`ip_identification`, `report_identification`) take only the frame kind and
the fragment flag, never a data byte. The run below confirms this: with the
model fixed, the 43 frames after the planted one carry no unknown bit.

The device cannot reach this state. Its ODDRX1F loads the pin from D0 and D1
in every SCLK cycle and has no path from Q back to its input, so a wrong bit
lasts its own half period. The device also has no unknown values: every
flip-flop, the output registers among them, starts from its configuration
value, and the EBRs are cleared by configuration. In simulation an unknown
reaches the transmit path only from a memory word that was never written
(for example a map store word read before the first map set) or from a
planted one.

## Fix

The model now keeps Q in one register. The rising edge loads it from D0 and
holds D1, and the falling edge loads it from the held D1. Q still changes
only at SCLK edges, so it never glitches, and an unknown input bit stays on
Q for its own half period only. No RTL changed.

This does not hide unknowns. The planted ones still reach the pins in the
frame that carries them, the pin check and the PHY model's check on every
TXC edge fire on that frame, and its answer arrives with unknown data.

## Test

`probe_transmit` is a new run of `tests/four_state/run.sh`. After the first
register round it sends an ID read and forces `reply_rdata` of the host port
(the reply memory data into `eth_tx`) to unknown from the framer's first
payload read of that reply to the framer's `done`. It then reads all 43
registers again. It passes only when the planted frame is caught (unknown
pin changes seen and the answer lost or unknown) and the round after it has
at least one frame, no error and no unknown pin change.

| Figure | Old model | New model |
|---|---|---|
| Planted frame | caught: 44 unknown pin changes, answer `xxxxxxxx` | caught: 19 unknown pin changes, answer `xxxxxxxx` |
| Next frame | `frame 46 has a bad preamble byte 0 (xx)`, read not answered | whole, read answered with known data |
| Round after the planted frame | not finished, limit of 200 us reached | 43 frames, 0 errors, 0 unknown pin changes |
| Pin changes checked | 50,608, of which 25,651 unknown, to 200.0 us | 44,140, of which 19 unknown, to 160.6 us |
| Result | fail, no clean round | pass, both checks |

The old-model run was built from the same elaborated netlist and testbench
with the model of commit b199205 in place of the new one and a limit of
200 us:

    vvp -n build/four_state/before.vvp +case=build/four_state/cases/short_basic_threshold16 +limit_us=200 +power_on_edge +probe_transmit

    [  96908.0 ns] NOTE forcing the reply read data unknown for one frame
    [  97412.0 ns]           ERROR unknown output: txc 0 tx_ctl 1 txd xxxx mdc 0 mdio 1 phy_reset_n 1
    [  97580.0 ns] planted frame caught: 44 unknown pin changes, answer xxxxxxxx
    [  99006.0 ns]           ERROR host: frame 46 has a bad preamble byte 0 (xx)
    [ 200001.0 ns]           ERROR run passed its limit of 200 us

Lines from `probe_transmit` with the new model:

    [  96908.0 ns] NOTE forcing the reply read data unknown for one frame
    [  97412.0 ns]           ERROR unknown output: txc 0 tx_ctl 1 txd xxxx mdc 0 mdio 1 phy_reset_n 1
    [  97580.0 ns] planted frame caught: 19 unknown pin changes, answer xxxxxxxx
    [ 160630.0 ns] after the planted frame: 43 frames, 0 errors, 0 unknown pin changes

## Whole run

The whole script ran once with the new model, two runs at a time:

    JOBS=2 bash tests/four_state/run.sh

It elaborated, built and ran all six runs in 96 minutes and closed with
`6 passed, 0 failed`. The traffic run gives the same counts as in record 02,
so the new model changed nothing that the checks see on known data.

| Run | Result | Simulated | Wall time |
|---|---|---|---|
| `traffic` | pass: 0 unknown in 238,692 pin changes, 121 register answers, 768 map words and 2,992 report bytes, maps and 124 records equal to the model | 872.4 us | 3,895 s |
| `probe_registers` | caught: 1,917 unknown pin changes from 20.0 us, `read of 00000048 answered unknown bits 0000xxxx` at 59.1 us | 59.1 us | 162 s |
| `probe_transmit` | caught in its frame (19 unknown pin changes, answer unknown), then 43 frames with no unknown | 160.6 us | 584 s |
| `probe_map` | caught: all 24 words of map 31 unknown (394 unknown pin changes) | 424.9 us | 1,821 s |
| `probe_report` | caught: 13 unknown pin changes, `report byte 10 is unknown (xx)` | 816.4 us | 1,997 s |
| `probe_datagram` | caught: 1 unknown byte of 2,992, the only error | 872.4 us | 2,011 s |

The traffic run took 3,895 s against 3,320 s in record 02, on a machine
shared with other work, so the wall times do not compare the two models.

## Changes to the script

`run.sh` now starts its runs longest first and at most `JOBS` at a time
(default 3, as before), and `RUNS` picks some of them by name. A run left out
by `RUNS` is named as not run and counted in the closing line, never as
passed.

`probe_report` now expects the report byte check to fire. With the old model
every frame after the unknown generation byte left the card unknown from its
preamble, so no report arrived and record 02 could show the report byte
check failing only on a byte set unknown in the testbench. Now the unknown
stays in the first fragment (the generation byte and that fragment's FCS, 13
unknown pin changes), all three fragments arrive, and the report byte check
finds the byte:

    [ 760524.0 ns]           ERROR unknown output: txc 0 tx_ctl 1 txd xxxx mdc 0 mdio 1 phy_reset_n 1
    [ 816446.0 ns]           ERROR report byte 10 is unknown (xx)
    [ 816446.0 ns] report of snapshot 0: 2992 bytes in 3 fragment(s), 124 records, flags 00

## What was not checked

- The PHY model of the top-level testbench (`tests/tb/rgmii_port.sv`)
  accepted the planted frame and the first report fragment of
  `probe_report`, although both carried an unknown FCS. Its FCS comparison
  uses a case inequality, so an unknown FCS bit that matches the unknown
  bit it computes counts as equal. The pin check and the register or report
  byte check caught both, but that model does not refuse a frame with
  unknown bytes.
- On the transmit path, unknowns were planted on the reply data
  (`probe_transmit`, `probe_map`) and on one report header field
  (`probe_report`) only. The ICMP payload from the frame slots and the
  control inputs of the framer were not planted. An unknown on a control
  input (`start`, `kind`) is not covered by the argument above, since it
  would reach the framer's state register.
- With the new model, the model testbench (`tests/unit/link/tb_ecp5_models.sv`)
  passed 16 of 16 checks in Verilator and in Icarus, `tests/unit/host/run.sh`
  passed 170 of 170, `flow/lint.sh` found no warning of a failing class, and
  the top-level testbench passed `basic` and `report`
  (`tests/tb/run.sh --scenario basic,report --jobs 1`). The other 20
  scenarios of the CI set, the netlist smoke tests and the full-size runs
  were not run with it.
- The old-model run of `probe_transmit` was made by hand, not through
  `run.sh`. Its log has no `after the planted frame` line, which the script
  requires.
