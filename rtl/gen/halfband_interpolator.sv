// Halfband interpolator by two

// The even output phase is the 14-tap filter, the odd phase the centre tap
// alone. I and Q share one adder tree: the delay line holds them interleaved
// and shifts twice per input sample, so in_valid must never be high on two
// consecutive cycles. Outputs leave as even then odd sample on consecutive
// cycles, and the odd one carries the pulse of the input six samples back.
module halfband_interpolator
  import pim_pkg::*;
#(
  parameter int LEAD = 4
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                in_valid,
  input  logic                in_pulse,
  input  iq16_t               in_sample,

  output logic                out_valid,
  output logic                out_odd,
  output logic                out_pulse,
  output logic signed [17:0]  out_i,
  output logic signed [17:0]  out_q,

  // Output controls LEAD cycles ahead of the data
  output logic                lead_valid,
  output logic                lead_odd,
  output logic                lead_pulse
);

  localparam int TAPS   = pim_coeffs_pkg::INTERP_TAPS;
  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int PAIRS  = (CENTRE + 1) / 2;
  localparam int SPAN   = TAPS / 2 + 1;
  localparam int RING   = 2 * SPAN - 1;

  function automatic int pair_coef(int pair);
    return pim_coeffs_pkg::INTERP[2 * pair];
  endfunction

  localparam int COEF [PAIRS] = '{pair_coef(0), pair_coef(1), pair_coef(2), pair_coef(3),
                                  pair_coef(4), pair_coef(5), pair_coef(6)};

  // Register the input. The controls carry keep because the four branches
  // see the same in_valid and in_pulse, and synthesis would otherwise merge
  // their whole control pipelines into one that spans the die.
  logic               valid_r, pulse_r;
  iq16_t              sample_r;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) valid_r <= 1'b0;
    else     valid_r <= in_valid;
  end

  // The pulse flags are reset, so that a reset leaves no pulse in the line
  // and the first samples after it carry none
  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst)           pulse_r <= 1'b0;
    else if (in_valid) pulse_r <= in_pulse;
  end

  always_ff @(posedge clk) begin
    if (in_valid) sample_r <= in_sample;
  end

  // Decode the shift enable a cycle early, one copy per part of the line.
  // The copies carry keep so that synthesis does not merge them again.
  localparam int COPIES = 2;
  logic [COPIES-1:0] shift;

  for (genvar c = 0; c < COPIES; c++) begin : shift_copy
    logic value;
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) value <= 1'b0;
      else     value <= in_valid || valid_r;
    end
    assign shift[c] = value;
  end

  // Interleave I and Q into the delay line
  logic               valid_d1;
  logic               valid_d2;
  logic signed [15:0] ring [RING];
  logic [CENTRE/2:0]  pulse_line;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
    end else begin
      valid_d1 <= valid_r;
      valid_d2 <= valid_d1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          pulse_line <= '0;
    else if (valid_r) pulse_line <= {pulse_line[CENTRE/2-1:0], pulse_r};
  end

  always_ff @(posedge clk) begin
    if (shift[0]) ring[0] <= valid_r ? sample_r.i : sample_r.q;
    for (int k = 1; k < RING; k++)
      if (shift[k * COPIES / RING]) ring[k] <= ring[k-1];
  end

  // Add the symmetric pairs
  logic signed [16:0] pair [PAIRS];
  logic signed [15:0] centre;
  logic               tap_valid, tap_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++)
      pair[p] <= 17'(ring[2 * p]) + 17'(ring[RING - 1 - 2 * p]);
    centre <= ring[CENTRE - 1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tap_valid <= 1'b0;
      tap_q     <= 1'b0;
    end else begin
      tap_valid <= valid_d1 || valid_d2;
      tap_q     <= valid_d2;
    end
  end

  // Sum the even phase
  localparam int SUM_WIDTH = 36;
  // Rounding reads only the bits from SHIFT - 1 up
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_WIDTH-1:0] even_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0]                 sum_tag;

  csd_sum #(
    .N(PAIRS), .IN_WIDTH(17), .OUT_WIDTH(SUM_WIDTH), .TAG_WIDTH(18), .COEF(COEF)
  ) u_sum (
    .clk, .in(pair), .in_tag({tap_valid, tap_q, centre}),
    .sum(even_sum), .out_tag(sum_tag)
  );

  // Round and saturate
  localparam int SHIFT = 13;
  logic signed [SUM_WIDTH-SHIFT-1:0] rounded;
  logic signed [17:0]                even_value;
  logic signed [17:0]                odd_value;
  logic [1:0]                        round_tag, sat_tag;
  logic signed [15:0]                round_centre;

  always_ff @(posedge clk) begin
    rounded      <= (SUM_WIDTH-SHIFT)'(($signed(even_sum[SUM_WIDTH-1:SHIFT-1]) + (SUM_WIDTH-SHIFT+1)'(1)) >>> 1);
    round_centre <= sum_tag[15:0];
    if (rounded > 131071)       even_value <= 18'sd131071;
    else if (rounded < -131072) even_value <= -18'sd131072;
    else                        even_value <= 18'(rounded);
    odd_value <= {round_centre, 2'b00};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      round_tag <= '0;
      sat_tag   <= '0;
    end else begin
      round_tag <= sum_tag[17:16];
      sat_tag   <= round_tag;
    end
  end

  // Pair I with Q, then send the even sample and the odd one
  logic signed [17:0] even_i, odd_i, odd_q;

  always_ff @(posedge clk) begin
    if (sat_tag[1] && !sat_tag[0]) begin
      even_i <= even_value;
      odd_i  <= odd_value;
    end
    if (sat_tag[1] && sat_tag[0]) begin
      out_i <= even_i;
      out_q <= even_value;
      odd_q <= odd_value;
    end else begin
      out_i <= odd_i;
      out_q <= odd_q;
    end
  end

  // Predict the output controls from the input side
  function automatic int term_total();
    int count;
    count = 0;
    for (int p = 0; p < PAIRS; p++) count += csd_pkg::digit_count(COEF[p]);
    return count;
  endfunction

  localparam int LATENCY = 6 + csd_pkg::tree_latency(term_total());

  logic [LATENCY:0] early_valid, early_odd, early_pulse;

  // Enter the even sample with the input and the odd one a cycle later
  assign early_valid[0] = valid_r || valid_d1;
  assign early_odd[0]   = valid_d1;
  assign early_pulse[0] = valid_d1 && pulse_line[CENTRE/2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      early_valid[LATENCY:1] <= '0;
      early_odd[LATENCY:1]   <= '0;
      early_pulse[LATENCY:1] <= '0;
    end else begin
      early_valid[LATENCY:1] <= early_valid[LATENCY-1:0];
      early_odd[LATENCY:1]   <= early_odd[LATENCY-1:0];
      early_pulse[LATENCY:1] <= early_pulse[LATENCY-1:0];
    end
  end

  assign out_valid  = early_valid[LATENCY];
  assign out_odd    = early_odd[LATENCY];
  assign out_pulse  = early_pulse[LATENCY];
  assign lead_valid = early_valid[LATENCY-LEAD];
  assign lead_odd   = early_odd[LATENCY-LEAD];
  assign lead_pulse = early_pulse[LATENCY-LEAD];

endmodule
