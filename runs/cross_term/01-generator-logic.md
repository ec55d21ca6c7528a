# Generator logic with the cross term

The cross term may add at most a tenth of the logic of the release 1.0
generators, in LUT4 and in flip-flops, with the input multiplexers of the
shared multipliers included. Both netlists were synthesized out of context
with the synthesis step of `flow/ooc/gen.sh`, so the figures are those of
the out-of-context runs in `runs/gen-ooc/`. LUT4 counts a CCU2C as two, as
`runs/gen-ooc/10-registered-products-and-pair-ends.md` does: the LUT4 row is
the `LUT4` count of the Yosys `stat` plus twice its `CCU2C` count (4,376 +
2 x 8,072 = 20,520 for release 1.0, the figure of run 10).

## Commands

The baseline is commit 106b5b4 (release 1.0), checked out in a detached
worktree and removed afterwards. The cross term is the working tree with
`basis_select[7:0]`. Both were run with the read and synthesis commands of
`flow/ooc/gen.sh`:

    git worktree add --detach build/base106 106b5b4
    cd build/base106 && yosys -q -l basis_generators.synth.log -p '
      read_slang /usr/local/share/yosys/ecp5/cells_bb.v rtl/pim_pkg.sv rtl/gen/pim_coeffs_pkg.sv
        rtl/gen/csd_pkg.sv rtl/gen/csd_sum.sv rtl/gen/dsp_multiply.sv rtl/gen/halfband_interpolator.sv
        rtl/gen/mixer.sv rtl/gen/im_products.sv rtl/gen/first_decimator.sv rtl/gen/second_decimator.sv
        rtl/gen/nco.sv rtl/gen/basis_generator.sv rtl/gen/basis_generators.sv
        --top basis_generators --empty-blackboxes
      hierarchy -check -top basis_generators
      synth_ecp5 -top basis_generators -nowidelut -json basis_generators.json
      tee -q -o basis_generators.stat stat'
    git worktree remove build/base106

The cross-term netlist is the one that `ROUTER=router2 OUT=build/ooc/cross-g
flow/ooc/gen.sh basis_generators SEED static` placed and routed (run 11 in
`runs/gen-ooc/`).

## Results

| Cell | Release 1.0 (106b5b4) | Cross term | Increase | Bar |
|---|---|---|---|---|
| LUT4 | 4,376 | 5,212 | | |
| CCU2C | 8,072 | 8,420 | | |
| LUT4, CCU2C counted as two | 20,520 | 22,052 | 1,532 (7.5 %) | 2,052 (10 %) |
| Flip-flops (TRELLIS_FF) | 28,561 | 31,297 | 2,736 (9.6 %) | 2,856 (10 %) |
| TRELLIS_DPR16X4 | 1,460 | 1,460 | 0 | |
| DP16KD | 1 | 1 | 0 | |
| MULT18X18D | 44 | 52 | 8 | 52 |

Both bars are met, the flip-flops with 120 to spare. The multipliers are 13 a generator, as planned, so the
image holds 52 + 72 (correlator) + 4 (peak unit) = 128 of 156. The 120 of
release 1.0 are those of the full-size synthesis in run 10 of
`runs/gen-ooc/`, and only the generators' share changes. The full image was
not synthesized for this record.

## Where the increase goes

Cells were assigned to a branch by their names in the netlist. A LUT takes
the name of one of its nets, so the split of LUT4 between the parts below is
approximate to a few cells.

| Part | LUT4 (CCU2C as two) | FF | TRELLIS_DPR16X4 | MULT18X18D |
|---|---|---|---|---|
| One generator, release 1.0 | 5,113 to 5,114 | 7,129 to 7,140 | 365 | 11 |
| One generator with the cross term | 5,495 to 5,499 | 7,685 to 7,696 | 365 | 13 |
| Neighbour stages of one branch (two paths of two stages, 32 bits) | 0 | 128 | 0 | 0 |
| NCO and shared control, both | 67 | 34 | 0 | 0 |

Per branch the cross term and its timing fixes add about 380 LUT4 and 684
flip-flops. The flip-flops are the neighbour stages (128), the second copy
of the mixer's two sums for its limit comparators (72), the partner, middle
and tail
registers of the partner's path (96), the square (difference, rounding, the
saturated `si` and the held `sr`, about 95), the operands of the shared
multipliers (36 for `mi mq`, and 19 more for `sr` and `si` than the former
`q18` took), the two new products registered in the fabric (68), the sums,
rounded and held results of the cross term (about 110), and copies of the
selection and of the `p18` corner flag. The LUT4 are the adders of the
square and of the two sums with their rounding (about 210 as CCU2C pairs),
the multiplexers of the multiplier operands, of the partner, of the middle
register and of the IM5 output (about 170), and the saturation of `si`.

## Netlists on the way

The RTL changed six times after the first netlist, for the reasons given
in run 11 of `runs/gen-ooc/`. The netlist of each version was counted the
same way.

| Netlist | Change | LUT4 (CCU2C as two) | FF |
|---|---|---|---|
| a | first version | 22,064 | 30,273 |
| b | neighbour stages written as packed registers, each path kept | 22,065 | 30,529 |
| c | head register of the products unit kept | 22,062 | 30,657 |
| d | `p18` saturation decided from the mixed sample, `q18` saturation removed | 22,045 | 30,661 |
| e | middle register ahead of the second delay buffer | 22,056 | 30,797 |
| f | tail register behind it | 22,045 | 30,921 |
| g | second copy of the mixer's sums (the figures above) | 22,052 | 31,297 |

In netlist a, synthesis had merged both neighbour paths of a branch and the
products unit's head register into one set of stages, although the stage
blocks carried keep. Netlists b and c restored the paths that the design
intends, at 384 flip-flops.

## What was not checked

These are synthesis counts. Packing and placement of netlist g are in run
11 of `runs/gen-ooc/`. The full image with the cross term was neither
synthesized nor placed, so its multiplier count of 128 is arithmetic on the
release 1.0 figure.
