// Peak unit constants, written by rtl/peak/write_peak_coeffs.py from the model

package peak_coeffs_pkg;

  // Search
  localparam int CANDIDATES = 8;
  localparam int DETECTIONS = 4;
  localparam int GUARD = 8;
  localparam int FULL_NOISE_REGIONS = 4;
  localparam int FULL_NOISE_GUARD = 8;
  localparam int SHORT_NOISE_REGIONS = 1;
  localparam int SHORT_NOISE_GUARD = 4;
  localparam int NOISE_SUM_W = 45;

  // Sidelobe mask by lag distance, in 1/256 of the stronger power
  localparam int MASK [GUARD+1] = '{26, 26, 26, 26, 13, 13, 13, 13, 13};

  // Interpolator
  localparam int PHASES = 8;
  localparam int TAPS = 16;
  localparam int FIRST_TAP = -7;
  localparam int SUM_EXPONENT = 14;
  localparam int INTERP_W = 20;
  localparam int FRACTION_BITS = 6;
  // Largest row sum of tap magnitudes is 38900
  localparam int TAP_SUM_MAX = 38900;
  localparam logic signed [15:0] TAP [PHASES+1][TAPS] = '{
    '{0, 0, 0, 0, 0, 0, 0, 16384, 0, 0, 0, 0, 0, 0, 0, 0},
    '{-116, 174, -254, 367, -543, 868, -1732, 16027, 2293, -1044, 647, -443, 315, -226, 159, -108},
    '{-212, 318, -460, 662, -970, 1522, -2892, 14857, 4958, -2072, 1252, -847, 598, -426, 299, -203},
    '{-275, 410, -591, 844, -1226, 1891, -3446, 12975, 7789, -2920, 1716, -1146, 802, -568, 397, -268},
    '{-294, 437, -628, 891, -1283, 1949, -3424, 10544, 10544, -3424, 1949, -1283, 891, -628, 437, -294},
    '{-268, 397, -568, 802, -1146, 1716, -2920, 7789, 12975, -3446, 1891, -1226, 844, -591, 410, -275},
    '{-203, 299, -426, 598, -847, 1252, -2072, 4958, 14857, -2892, 1522, -970, 662, -460, 318, -212},
    '{-108, 159, -226, 315, -443, 647, -1044, 2293, 16027, -1732, 868, -543, 367, -254, 174, -116},
    '{0, 0, 0, 0, 0, 0, 0, 0, 16384, 0, 0, 0, 0, 0, 0, 0}
  };

  // Fraction correction in 1/256 sample, by the low eight bits of the vertex offset shifted right
  localparam int CORRECTION_SHIFT = 2;
  localparam int CORRECTION_W = 3;
  localparam logic signed [CORRECTION_W-1:0] CORRECTION [256 >> CORRECTION_SHIFT] = '{
    0, -1, -1, -2, -2, -2, -2, -1, -1, -1, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 0, 0, 0, 0, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, -1, -1, -1, -1, 0, 0, 0, -1, -1, -1, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 1, 1, 0
  };

  // Distance per 1/256 sample in mm, scaled by 2^DISTANCE_SHIFT
  localparam int DISTANCE_SHIFT = 24;
  localparam logic [31:0] DISTANCE_SCALE = 32'd319778622;

endpackage
