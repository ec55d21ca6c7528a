#!/usr/bin/env python3
"""Peak unit constants from the bit-exact model

Writes rtl/peak/peak_coeffs_pkg.sv, or the file named by --out.
"""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from pim import peak, peak_coefficients  # noqa: E402


def package_text():
    phases = peak_coefficients.PHASES
    taps = len(phases[0])
    rows = []
    for row in phases:
        rows.append("    '{" + ", ".join(f"{c}" for c in row) + "}")
    mask = [peak.MASK.get(d, peak.MASK[2]) for d in range(peak.GUARD + 1)]
    largest_sum = max(sum(abs(c) for c in row) for row in phases)
    correction = peak_coefficients.CORRECTION
    correction_w = max(abs(c) for c in correction).bit_length() + 1
    lines = [
        "// Peak unit constants, written by rtl/peak/write_peak_coeffs.py from the model",
        "",
        "package peak_coeffs_pkg;",
        "",
        "  // Search",
        f"  localparam int CANDIDATES = {peak.CANDIDATES};",
        f"  localparam int DETECTIONS = {peak.DETECTIONS};",
        f"  localparam int GUARD = {peak.GUARD};",
        f"  localparam int FULL_NOISE_REGIONS = {peak.FULL_NOISE.regions};",
        f"  localparam int FULL_NOISE_GUARD = {peak.FULL_NOISE.guard};",
        f"  localparam int SHORT_NOISE_REGIONS = {peak.SHORT_NOISE.regions};",
        f"  localparam int SHORT_NOISE_GUARD = {peak.SHORT_NOISE.guard};",
        f"  localparam int NOISE_SUM_W = {peak.NOISE_SUM_W};",
        "",
        "  // Sidelobe mask by lag distance, in 1/256 of the stronger power",
        "  localparam int MASK [GUARD+1] = '{" + ", ".join(str(m) for m in mask) + "};",
        "",
        "  // Interpolator",
        f"  localparam int PHASES = {len(phases) - 1};",
        f"  localparam int TAPS = {taps};",
        f"  localparam int FIRST_TAP = {peak_coefficients.FIRST_TAP};",
        f"  localparam int SUM_EXPONENT = {peak_coefficients.SUM_EXPONENT};",
        f"  localparam int INTERP_W = {peak.INTERP_W};",
        f"  localparam int FRACTION_BITS = {peak.FRACTION_BITS};",
        f"  // Largest row sum of tap magnitudes is {largest_sum}",
        f"  localparam int TAP_SUM_MAX = {largest_sum};",
        "  localparam logic signed [15:0] TAP [PHASES+1][TAPS] = '{",
        ",\n".join(rows),
        "  };",
        "",
        "  // Fraction correction in 1/256 sample, by the low eight bits of the vertex offset shifted right",
        f"  localparam int CORRECTION_SHIFT = {peak_coefficients.CORRECTION_SHIFT};",
        f"  localparam int CORRECTION_W = {correction_w};",
        "  localparam logic signed [CORRECTION_W-1:0] CORRECTION [256 >> CORRECTION_SHIFT] = '{",
        "    " + ", ".join(str(c) for c in correction),
        "  };",
        "",
        "  // Distance per 1/256 sample in mm, scaled by 2^DISTANCE_SHIFT",
        f"  localparam int DISTANCE_SHIFT = {peak.DISTANCE_SHIFT};",
        f"  localparam logic [31:0] DISTANCE_SCALE = 32'd{peak.DISTANCE_SCALE};",
        "",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "rtl/peak/peak_coeffs_pkg.sv")
    args = parser.parse_args()
    if any(not -(1 << 15) <= c < 1 << 15 for row in peak_coefficients.PHASES for c in row):
        raise SystemExit("interpolator tap outside 16 bits")
    args.out.write_text(package_text())
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
