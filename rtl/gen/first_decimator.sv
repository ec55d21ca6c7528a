// First halfband decimator, 122.88 to 61.44 Msps

// The interpolator's even samples feed the filter taps and its odd samples
// the centre tap, so the decimation grid is fixed by the interpolator and a
// pulse never moves it. One adder tree per basis takes I and Q on alternate
// cycles from an interleaved delay line of the even samples.
module first_decimator (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic               in_odd,
  input  logic               in_pulse,
  input  logic signed [17:0] in_b3_i,
  input  logic signed [17:0] in_b3_q,
  input  logic signed [17:0] in_b5_i,
  input  logic signed [17:0] in_b5_q,

  output logic               out_valid,
  output logic               out_q,
  output logic               out_pulse,
  output logic signed [17:0] out_b3,
  output logic signed [17:0] out_b5
);

  localparam int TAPS   = pim_coeffs_pkg::DECIM1_TAPS;
  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int PAIRS  = (CENTRE + 1) / 2;
  localparam int RING   = TAPS;
  localparam int DEPTH  = (CENTRE + 1) / 2;

  function automatic int coef(int index);
    return index < PAIRS ? pim_coeffs_pkg::DECIM1[2 * index] : pim_coeffs_pkg::DECIM1[CENTRE];
  endfunction

  localparam int COEF [PAIRS+1] = '{coef(0), coef(1), coef(2), coef(3), coef(4)};

  // Register the input
  logic               valid_r, odd_r, pulse_r;
  logic signed [17:0] b3_i_r, b3_q_r, b5_i_r, b5_q_r;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_r <= 1'b0;
      odd_r   <= 1'b0;
    end else begin
      valid_r <= in_valid;
      odd_r   <= in_odd;
    end
  end

  always_ff @(posedge clk) begin
    pulse_r <= in_pulse;
    b3_i_r  <= in_b3_i;
    b3_q_r  <= in_b3_q;
    b5_i_r  <= in_b5_i;
    b5_q_r  <= in_b5_q;
  end

  // Decode the shift enables a cycle early, one copy per part of a line.
  // The copies carry keep so that synthesis does not merge them again.
  localparam int EVEN_COPIES = 4;
  localparam int ODD_COPIES  = 2;
  logic [EVEN_COPIES-1:0] even_shift;
  logic [ODD_COPIES-1:0]  odd_shift;

  for (genvar c = 0; c < EVEN_COPIES; c++) begin : even_copy
    logic value;
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) value <= 1'b0;
      else     value <= (in_valid && !in_odd) || (valid_r && !odd_r);
    end
    assign even_shift[c] = value;
  end

  for (genvar c = 0; c < ODD_COPIES; c++) begin : odd_copy
    logic value;
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) value <= 1'b0;
      else     value <= in_valid && in_odd;
    end
    assign odd_shift[c] = value;
  end

  // Shift the even samples in, I then Q
  logic               even_d1, even_d2;
  logic signed [17:0] hold3, hold5;
  logic signed [17:0] ring3 [RING];
  logic signed [17:0] ring5 [RING];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      even_d1 <= 1'b0;
      even_d2 <= 1'b0;
    end else begin
      even_d1 <= valid_r && !odd_r;
      even_d2 <= even_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_r && !odd_r) begin
      hold3 <= b3_q_r;
      hold5 <= b5_q_r;
    end
    if (even_shift[0]) begin
      ring3[0] <= even_d1 ? hold3 : b3_i_r;
      ring5[0] <= even_d1 ? hold5 : b5_i_r;
    end
    for (int k = 1; k < RING; k++) begin
      if (even_shift[(2 * k) * EVEN_COPIES / (2 * RING)]) ring3[k] <= ring3[k-1];
      if (even_shift[(2 * k + 1) * EVEN_COPIES / (2 * RING)]) ring5[k] <= ring5[k-1];
    end
  end

  // Keep the odd samples for the centre tap in a circular buffer of DEPTH
  // in distributed RAM, read at the sample that is about to be overwritten.
  // Each half of the buffer has its own copy of the pointer.
  logic [72:0]              odd_incoming, odd_oldest;
  logic                     odd_pulse;
  logic signed [17:0]       odd3_i, odd3_q, odd5_i, odd5_q;

  for (genvar c = 0; c < ODD_COPIES; c++) begin : odd_half
    localparam int LOW  = c * 73 / ODD_COPIES;
    localparam int HIGH = (c + 1) * 73 / ODD_COPIES - 1;

    logic [$clog2(DEPTH)-1:0] pointer;
    (* ram_style = "distributed" *) logic [HIGH:LOW] memory [DEPTH];

    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst)               pointer <= '0;
      else if (odd_shift[c]) pointer <= pointer + 1'b1;
    end

    always_ff @(posedge clk)
      if (odd_shift[c]) memory[pointer] <= odd_incoming[HIGH:LOW];

    assign odd_oldest[HIGH:LOW] = memory[pointer];
  end

  assign odd_incoming = {pulse_r, b3_i_r, b3_q_r, b5_i_r, b5_q_r};
  assign {odd_pulse, odd3_i, odd3_q, odd5_i, odd5_q} = odd_oldest;

  // The buffer has no reset, so a pulse read from it counts only once the
  // half that holds the pulse flag has been written through after a reset.
  // Until then an entry holds the power-on value or a pulse from before the
  // reset.
  logic odd_full;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) odd_full <= 1'b0;
    else if (odd_shift[ODD_COPIES-1] && odd_half[ODD_COPIES-1].pointer == $clog2(DEPTH)'(DEPTH - 1)) odd_full <= 1'b1;
  end

  // Add the symmetric pairs; the odd line shifts after the I cycle, so hold Q
  logic signed [18:0] taps3 [PAIRS+1];
  logic signed [18:0] taps5 [PAIRS+1];
  logic signed [17:0] centre3_q, centre5_q;
  logic               tap_valid, tap_q, tap_pulse;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      taps3[p] <= 19'(ring3[2 * p]) + 19'(ring3[RING - 1 - 2 * p]);
      taps5[p] <= 19'(ring5[2 * p]) + 19'(ring5[RING - 1 - 2 * p]);
    end
    taps3[PAIRS] <= 19'(even_d2 ? centre3_q : odd3_i);
    taps5[PAIRS] <= 19'(even_d2 ? centre5_q : odd5_i);
    if (even_d1) begin
      centre3_q <= odd3_q;
      centre5_q <= odd5_q;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tap_valid <= 1'b0;
      tap_q     <= 1'b0;
      tap_pulse <= 1'b0;
    end else begin
      tap_valid <= even_d1 || even_d2;
      tap_q     <= even_d2;
      tap_pulse <= even_d1 && odd_full && odd_pulse;
    end
  end

  // Sum both bases
  localparam int SUM_WIDTH = 38;
  // Rounding reads only the bits from SHIFT - 1 up
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_WIDTH-1:0] sum3, sum5;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]                  sum_tag;

  csd_sum #(
    .N(PAIRS + 1), .IN_WIDTH(19), .OUT_WIDTH(SUM_WIDTH), .TAG_WIDTH(3), .COEF(COEF)
  ) u_sum3 (
    .clk, .in(taps3), .in_tag({tap_valid, tap_q, tap_pulse}), .sum(sum3), .out_tag(sum_tag)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  csd_sum #(
    .N(PAIRS + 1), .IN_WIDTH(19), .OUT_WIDTH(SUM_WIDTH), .TAG_WIDTH(1), .COEF(COEF)
  ) u_sum5 (
    .clk, .in(taps5), .in_tag(1'b0), .sum(sum5), .out_tag()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Round and saturate
  localparam int SHIFT = 16;
  logic signed [SUM_WIDTH-SHIFT-1:0] round3, round5;
  logic [2:0]                        round_tag;

  function automatic logic signed [17:0] saturate(logic signed [SUM_WIDTH-SHIFT-1:0] value);
    if (value > 131071)       return 18'sh1ffff;
    else if (value < -131072) return -18'sh20000;
    else                      return 18'(value);
  endfunction

  always_ff @(posedge clk) begin
    round3 <= (SUM_WIDTH-SHIFT)'(($signed(sum3[SUM_WIDTH-1:SHIFT-1]) + (SUM_WIDTH-SHIFT+1)'(1)) >>> 1);
    round5 <= (SUM_WIDTH-SHIFT)'(($signed(sum5[SUM_WIDTH-1:SHIFT-1]) + (SUM_WIDTH-SHIFT+1)'(1)) >>> 1);
    out_b3 <= saturate(round3);
    out_b5 <= saturate(round5);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      round_tag <= '0;
      out_valid <= 1'b0;
      out_q     <= 1'b0;
      out_pulse <= 1'b0;
    end else begin
      round_tag <= sum_tag;
      out_valid <= round_tag[2];
      out_q     <= round_tag[1];
      out_pulse <= round_tag[0];
    end
  end

endmodule
