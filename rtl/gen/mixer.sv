// Complex mixer with normalization

// The normalization shift is folded into the rounding: the product sum is
// shifted right by 18 - shift, then incremented and halved, which rounds at
// bit 18 - shift as an addition of 2^(18 - shift) would. The result
// saturates where the shifted sum reaches 65,535 or falls to -65,538.
module mixer (
  input  logic               clk,
  input  logic               rst,
  input  logic [2:0]         shift,

  input  logic               in_valid,
  input  logic               in_odd,
  input  logic               in_pulse,
  input  logic signed [17:0] y_i,
  input  logic signed [17:0] y_q,
  input  logic signed [17:0] cosine,
  input  logic signed [17:0] sine,

  output logic               out_valid,
  output logic               out_odd,
  output logic               out_pulse,
  output logic signed [15:0] m_i,
  output logic signed [15:0] m_q
);

  localparam int LATENCY = 6;

  // Form the four products
  logic signed [35:0] ic, qs, is, qc;

  dsp_multiply u_ic (.clk, .a(y_i), .b(cosine), .p(ic));
  dsp_multiply u_qs (.clk, .a(y_q), .b(sine),   .p(qs));
  dsp_multiply u_is (.clk, .a(y_i), .b(sine),   .p(is));
  dsp_multiply u_qc (.clk, .a(y_q), .b(cosine), .p(qc));

  // Register the products in the fabric, so that the route out of the DSP
  // block has a cycle of its own
  logic signed [35:0] ic_r, qs_r, is_r, qc_r;

  always_ff @(posedge clk) begin
    ic_r <= ic;
    qs_r <= qs;
    is_r <= is;
    qc_r <= qc;
  end

  // Combine, shift to the normalized position, round and saturate. The
  // saturation is decided on the sum against a limit per shift, beside the
  // shift itself, so that the last stage holds only the rounding adder.
  typedef logic signed [36:0] limits_t [8];

  function automatic limits_t limits(longint value);
    limits_t result;
    for (int s = 0; s < 8; s++) result[s] = 37'(value * (longint'(1) << (18 - s)));
    return result;
  endfunction

  localparam limits_t HIGH = limits(65535);
  localparam limits_t LOW  = limits(-65537);

  // Register the shift once for each half and decode the limits from the
  // unregistered shift, so that the route from the settings crossing ends at
  // flip-flops beside the logic that uses them. The shift acts one clock
  // after the update, within the capture engine's guard.
  logic [2:0]         shift_i, shift_q;
  logic signed [36:0] high_limit, low_limit;

  (* keep *) always_ff @(posedge clk) shift_i <= shift;
  (* keep *) always_ff @(posedge clk) shift_q <= shift;

  always_ff @(posedge clk) begin
    high_limit <= HIGH[shift];
    low_limit  <= LOW[shift];
  end

  logic signed [35:0] sum_i, sum_q;
  logic signed [24:0] shifted_i, shifted_q;
  logic               high_i, high_q, low_i, low_q;

  // Keep a second copy of each sum for the limit comparators, so that
  // placement can put one beside the shifter and one beside the
  // comparators. Both copies carry keep, because synthesis merges a copy
  // without it into the other.
  logic signed [35:0] limit_sum_i, limit_sum_q;

  (* keep *) always_ff @(posedge clk) begin
    sum_i <= ic_r - qs_r;
    sum_q <= is_r + qc_r;
  end

  (* keep *) always_ff @(posedge clk) begin
    limit_sum_i <= ic_r - qs_r;
    limit_sum_q <= is_r + qc_r;
  end

  always_ff @(posedge clk) begin
    shifted_i <= 25'(sum_i >>> (5'd18 - 5'(shift_i)));
    shifted_q <= 25'(sum_q >>> (5'd18 - 5'(shift_q)));
    high_i    <= 37'(limit_sum_i) >= high_limit;
    high_q    <= 37'(limit_sum_q) >= high_limit;
    low_i     <= 37'(limit_sum_i) < low_limit;
    low_q     <= 37'(limit_sum_q) < low_limit;
    m_i       <= high_i ? 16'sh7fff : low_i ? -16'sh8000 : 16'((26'(shifted_i) + 26'sd1) >>> 1);
    m_q       <= high_q ? 16'sh7fff : low_q ? -16'sh8000 : 16'((26'(shifted_q) + 26'sd1) >>> 1);
  end

  // Delay the controls
  logic [LATENCY-1:0] valid_line, odd_line, pulse_line;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_line <= '0;
      odd_line   <= '0;
      pulse_line <= '0;
    end else begin
      valid_line <= {valid_line[LATENCY-2:0], in_valid};
      odd_line   <= {odd_line[LATENCY-2:0], in_odd};
      pulse_line <= {pulse_line[LATENCY-2:0], in_pulse};
    end
  end

  assign out_valid = valid_line[LATENCY-1];
  assign out_odd   = odd_line[LATENCY-1];
  assign out_pulse = pulse_line[LATENCY-1];

endmodule
