# Release run of commit 29c6d4c: two steps failed

`make release` ran once on a clean clone of 29c6d4c with an empty build
folder, starting at 15:06 UTC on 2026-12-23, with the flow's limits
(placement 4,500 s, routing 6,300 s). 29c6d4c is release 1.2 (f19b93a) with
the fixes of Design Review D24 to D27: capture control's metadata written
a cycle after the full decision, the settings crossing's registered copy
decision, the host receive descriptors in flip-flops and the MDIO pin
registers. This record was written while the planted-fault run, the
full-size netlist smoke test and the bitstream step were still running;
their results are not in it.

Two steps failed, so this run is not a release by the project's rule, and
release 1.2 stays commit f19b93a (`runs/release/03-release-1.2.md`):

- **ci**: 9 of 10 stages passed. The model and checker tests failed one
  test, `tests/flow/test_doc_paths.py`, because the Card Specification and
  the host port README of 29c6d4c named
  `runs/pnr-full/26-registered-decisions.md`, which was committed after
  29c6d4c. The record's commit fixed it (the test passes from 2fdf755 on);
  no design or flow file changed after 29c6d4c.
- **pnr-seeds**: the committed seed 1 met every clock but cleared clk_host
  by 3.44%, below the 5% bar. Seeds 2, 3 and 4 met the bar.

| Step | Result | Wall time |
|---|---|---|
| Full-size synthesis | 20,656 LUT4, 12,555 CCU2C, 57,343 flip-flops, 1,552 TRELLIS_DPR16X4, 143 DP16KD, 128 MULT18X18D; `check_synth` 0 problems | 453 s |
| Crossing structure, EBR and multiplier modes | pass, pass | 22 s |
| CI set (`flow/run_tests.sh`) | FAIL, 9 of 10: the doc path test above; unit benches, top-level testbench, planted faults, synthesis and packing, lint and pins passed | 2,308 s |
| Accuracy run | pass, 7 of 7 | 314 s |
| Full-size snapshots (`make fullsim`) | pass, 2 of 2 | 2,324 s |
| Resume, full size (`make resume`) | pass, 12 of 12 | 1,922 s |
| Cross term at full size (`make cross-full`) | pass, 3 of 3 | 1,840 s |
| Line coverage (`make coverage`) | 3,417 of 3,621 lines (94.3%), target 90% | 4,045 s |
| Four-state run | 6 of 6 | 5,272 s |
| Netlist smoke test, reduced size | 2 of 2 | 2,194 s |
| Place and route, seeds 1 to 4 | every seed routed and met every clock; margin bar FAIL (committed seed clk_host +3.44%) | 7,731 s |

## Place and route

MHz from nextpnr's routed reports; hold is the worst slack after the 300 ps
skew allowance. Every crossing path was below its bound on every seed.

| Clock | Target | 1.2 seed 1 | 1.2 seeds 2 to 4 | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| sclk_tx | 122.88 | 189.93 | 172.03 to 186.15 | 171.50 (+39.6%) | 173.01 (+40.8%) | 187.55 (+52.6%) | 168.72 (+37.3%) |
| sclk_rx | 122.88 | 163.05 | 157.21 to 171.32 | 162.36 (+32.1%) | 162.97 (+32.6%) | 158.55 (+29.0%) | 173.55 (+41.2%) |
| clk_host | 125 | 132.00 | 121.40 to 145.05 | **129.30 (+3.4%)** | 133.80 (+7.0%) | 136.13 (+8.9%) | 137.46 (+10.0%) |
| clk_corr | 90 | 95.10 | 101.93 to 107.18 | 116.20 (+29.1%) | 102.68 (+14.1%) | 98.67 (+9.6%) | 112.22 (+24.7%) |
| rgmii_rxc | 125 | 162.26 | 155.67 to 165.29 | 167.56 (+34.0%) | 174.79 (+39.8%) | 190.08 (+52.1%) | 178.22 (+42.6%) |
| Worst hold | | 17 ps | -42 to 59 ps | 59 ps | 59 ps | 59 ps | 59 ps |
| Place, route s | | 1,137, 2,146 | | 1,384, 6,130 | 1,678, 5,089 | 1,503, 4,999 | 1,744, 5,955 |

Against release 1.2 every seed now meets every clock and hold (release 1.2
had seed 3 below clk_host and seed 4 below hold), clk_corr of the committed
seed rose from 95.10 to 116.20 MHz, and the committed seed's clk_host fell
from 132.00 to 129.30 MHz.

## Worst paths of the committed seed

    clk_host  7.73 ns, 6.98 of routing: u_host.u_mdio.enable_level -> LUTs -> u_host.u_regs group pick
    clk_corr  8.60 ns: u_peak.u_map.below_threshold compare

The MDIO master is still on the worst clk_host path of the committed seed:
the pin registers of D27 took the pads out of it, but its internal enable
state still reaches the register file's read pick, which suggests the MDIO
master as a whole sits away from the register file. No fix was made; one
that registers MDIO_COMMAND's busy and MDIO_DATA where the register file
reads them would take the MDIO state off the pick.

## Routing time

Routing took 4,999 to 6,130 s, beside the simulations, against 2,451 to
4,204 s (one seed stopped at 5,400 s) in `runs/pnr-full/26-registered-decisions.md`
and 1,473 to 4,124 s in the release 1.2 run. The committed seed finished
170 s inside the 6,300 s limit.
