// IM basis generator of one TX branch

module basis_generator
  import pim_pkg::*;
#(
  parameter int NCO_LEAD = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [2:0]         norm_shift,
  input  logic               cross_term,
  input  logic               partner_previous,

  input  logic               in_valid,
  input  logic               in_pulse,
  input  iq16_t              in_sample,

  // Timing for the shared NCO, and its output NCO_LEAD cycles later
  output logic               nco_valid,
  output logic               nco_pulse,
  input  logic signed [17:0] cosine,
  input  logic signed [17:0] sine,

  // Own mixed sample for the neighbours, and theirs two cycles later
  output iq16_t              mixed,
  input  iq16_t              next_mixed,
  input  iq16_t              previous_mixed,

  output logic               out_valid,
  output logic               out_pulse,
  output iq16_t              out_b3,
  output iq16_t              out_b5
);

  // Interpolate
  logic               y_valid, y_odd, y_pulse;
  logic signed [17:0] y_i, y_q;

  /* verilator lint_off PINCONNECTEMPTY */
  halfband_interpolator #(.LEAD(NCO_LEAD)) u_interpolator (
    .clk, .rst, .in_valid, .in_pulse, .in_sample,
    .out_valid(y_valid), .out_odd(y_odd), .out_pulse(y_pulse), .out_i(y_i), .out_q(y_q),
    .lead_valid(nco_valid), .lead_odd(), .lead_pulse(nco_pulse)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Mix
  logic               m_valid, m_odd, m_pulse;
  logic signed [15:0] m_i, m_q;

  mixer u_mixer (
    .clk, .rst, .shift(norm_shift),
    .in_valid(y_valid), .in_odd(y_odd), .in_pulse(y_pulse), .y_i, .y_q, .cosine, .sine,
    .out_valid(m_valid), .out_odd(m_odd), .out_pulse(m_pulse), .m_i, .m_q
  );

  assign mixed = '{i: m_i, q: m_q};

  // Form the bases, IM5 or the cross term on the second
  logic               b_valid, b_odd, b_pulse;
  logic signed [17:0] b3_i, b3_q, b5_i, b5_q;

  im_products u_products (
    .clk, .rst, .cross_term, .partner_previous,
    .in_valid(m_valid), .in_odd(m_odd), .in_pulse(m_pulse), .m_i, .m_q,
    .next_i(next_mixed.i), .next_q(next_mixed.q),
    .previous_i(previous_mixed.i), .previous_q(previous_mixed.q),
    .out_valid(b_valid), .out_odd(b_odd), .out_pulse(b_pulse), .b3_i, .b3_q, .b5_i, .b5_q
  );

  // Decimate twice
  logic               w_valid, w_q, w_pulse;
  logic signed [17:0] w_b3, w_b5;

  first_decimator u_first (
    .clk, .rst,
    .in_valid(b_valid), .in_odd(b_odd), .in_pulse(b_pulse),
    .in_b3_i(b3_i), .in_b3_q(b3_q), .in_b5_i(b5_i), .in_b5_q(b5_q),
    .out_valid(w_valid), .out_q(w_q), .out_pulse(w_pulse), .out_b3(w_b3), .out_b5(w_b5)
  );

  second_decimator u_second (
    .clk, .rst,
    .in_valid(w_valid), .in_q(w_q), .in_pulse(w_pulse), .in_b3(w_b3), .in_b5(w_b5),
    .out_valid, .out_pulse,
    .out_b3_i(out_b3.i), .out_b3_q(out_b3.q), .out_b5_i(out_b5.i), .out_b5_q(out_b5.q)
  );

endmodule
