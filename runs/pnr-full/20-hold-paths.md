# Worst hold paths of seed 1

The routed result of release 1.1 is not stored on this machine, so seed 1 was
placed and routed again on the same netlist and floorplan, and
`flow/sdf_timing.py` (commit 3bd4960) listed the ten worst hold paths of
every clock on its SDF with the routed design for net names and sites.

The netlist was synthesized from bd1eae1, whose RTL and flow files are those
of release 1.1 (452a013), with `flow/synth.ys` (19,373 LUT4, 12,296 CCU2C,
54,786 flip-flops, 128 MULT18X18D, as at the release). `flow/pnr.sh 1` ran
with `PLACE_ARGS="--threads 2"`. Placement took 954 s and routing 605 s.

    python3 flow/sdf_timing.py pim_top.sdf --log route.log --skew 300 --paths 20 \
      --hold-paths 10 --netlist pim_top_routed.json

## Timing of this run

| Clock | Target MHz | This run | Same placement, routed again | Release 1.1, seed 1 |
|---|---|---|---|---|
| sclk_tx | 122.88 | 187.16 | 192.83 | 196.93 |
| sclk_rx | 122.88 | 155.81 | 156.10 | 154.99 |
| clk_host | 125 | 124.66, missed | 126.07 | 125.80 |
| clk_corr | 90 | 98.78 | 100.57 | 100.02 |
| rgmii_rxc | 125 | 186.92 | 183.96 | 184.81 |
| clk25 | 25 | 451.06 | 451.06 | 451.06 |
| Worst hold after 300 ps | | 17 ps | 17 ps | 17 ps |
| Routing | | 605 s | 1,927 s | 843 s |

A second placement with the same command put all 114,769 cells on the same
sites as the first, so the placer is repeatable at a fixed thread count. The
release run left the thread count at nextpnr's default, which is 8 for the
static placer in nextpnr's source, where this run used 2. Its placed design
is not stored, so whether its placement differs from this one is not known.

The routing is not repeatable, which alone can explain the difference from
the release figures. The second run routed the identical placed
design (`placed.json` and the carried clock targets equal byte for byte)
with the same router and seed, yet router1's arc counts differ from its first
thousand iterations on, and the results differ by 1.1% on clk_host and 3.0%
on sclk_tx. The first routing misses clk_host by 0.27%, so `flow/pnr.sh`
ended with status 1 after writing the SDF, and the seed table gives it as not
met. The second meets every clock. Every crossing path was below its bound
in both, and the hold figures differ only in the counts below 300 ps (the
worst paths are the same on every clock but rgmii_rxc).

## Hold

    Hold, with 300 ps of clock skew allowed
      clock         checks     <0   <100   <200   <300  worst ps
      clk25             17      0      0      1      3       169
      clk_corr       29627      0    244    465    973        59
      clk_host       12822      0    164    447    854        59
      rgmii_rxc        253      0      2     11     34        61
      sclk_rx         2673      0    135    232    388        59
      sclk_tx        66476      0   1649   3084   6015        17

The worst path of the image is the NCO phase register into the address of
the NCO table EBR:

    17  u_generators.u_nco.phase_TRELLIS_FF_Q (TRELLIS_FF) -> u_generators.u_nco.u_table/ADB4 (DP16KD),
        net u_generators.u_nco.cosine_address[0], into an EBR input

Its route is 74 ps, the EBR's address hold is 86 ps, and the same register
reaches ADA4 with 98 ps of slack. Every other path of every clock below 100
ps is a flop driving another flop's M input in the same tile, or a write
address or data flop into a distributed RAM write port:

| Clock | Below 100 ps | Flop to flop, one slice | Flop to flop, one tile | RAM write port | EBR input |
|---|---|---|---|---|---|
| sclk_tx | 1,649 | 394 | 1,193 | 60 | 2 |
| clk_corr | 244 | 32 | 212 | 0 | 0 |
| clk_host | 164 | 16 | 144 | 4 | 0 |
| sclk_rx | 135 | 23 | 112 | 0 | 0 |
| rgmii_rxc | 2 | 0 | 2 | 0 | 0 |

A direct flop to flop path in one tile has 59 to 63 ps of slack, the 329 ps
clock to output of the fastest corner and the shortest local route (261 to
265 ps) less the 231 ps hold time and the 300 ps allowance, so that is the
floor of every clock but sclk_tx. The sclk_tx flop pairs are mostly the
generators' pipeline and delay-line registers, 1,448 of the 1,649, and the
RAM write ports are the delay lines of the second decimator and of the first
halfband's odd half and the products stage's first queue (78 to 98 ps). In
clk_host the paths at 59 ps end in the held and candidate copies of the TX
and correlator settings crossings, the Ethernet receive and transmit paths
and the register file, and the host receive descriptors' RAM has 91 ps. clk25 has only the power-on
counter, whose carry cells give 169 ps and more.

## Not checked

The release 1.1 SDF itself was not read, so the paths above are of a new
run on the same netlist. A run with 8 placer threads was not made, and the
cause of the routing difference was not found. Seeds 2 to 4 were not run. The 300 ps
allowance for the primary clock skew is assumed, as before, and the figures
use nextpnr's zero delay on every global net. The SDF, the routed design
and the full list are under the build folder and are not committed.
