// Power, IM3, IM5 and cross-term bases

module im_products (
  input  logic               clk,
  input  logic               rst,

  // Stream selection, 1 for the cross term and 1 for the previous branch as
  // the partner
  input  logic               cross_term,
  input  logic               partner_previous,

  input  logic               in_valid,
  input  logic               in_odd,
  input  logic               in_pulse,
  input  logic signed [15:0] m_i,
  input  logic signed [15:0] m_q,

  // Mixed samples of both neighbours, two cycles behind m_i and m_q
  input  logic signed [15:0] next_i,
  input  logic signed [15:0] next_q,
  input  logic signed [15:0] previous_i,
  input  logic signed [15:0] previous_q,

  output logic               out_valid,
  output logic               out_odd,
  output logic               out_pulse,
  output logic signed [17:0] b3_i,
  output logic signed [17:0] b3_q,
  output logic signed [17:0] b5_i,
  output logic signed [17:0] b5_q
);

  localparam int LATENCY = 13;

  function automatic logic signed [17:0] saturate_s18(logic signed [18:0] value);
    if (value > 19'sd131071)       return 18'sh1ffff;
    else if (value < -19'sd131072) return -18'sh20000;
    else                           return 18'(value);
  endfunction

  // Register the selection once per group of its loads, so that the long
  // route from the settings crossing ends at flip-flops beside them. The
  // selection acts one clock after the update, within the capture engine's
  // guard.
  logic cross_square, cross_operand, cross_line, cross_output, previous_copy;

  (* keep *) always_ff @(posedge clk) cross_square  <= cross_term;
  (* keep *) always_ff @(posedge clk) cross_operand <= cross_term;
  (* keep *) always_ff @(posedge clk) cross_line    <= cross_term;
  (* keep *) always_ff @(posedge clk) cross_output  <= cross_term;
  (* keep *) always_ff @(posedge clk) previous_copy <= partner_previous;

  // Take the partner's sample, three stages behind its mixer, the third
  // here
  logic signed [15:0] partner_i, partner_q;

  always_ff @(posedge clk) begin
    partner_i <= previous_copy ? previous_i : next_i;
    partner_q <= previous_copy ? previous_q : next_q;
  end

  // Delay the mixed sample to each multiplier that uses it, by 5 and 9
  // cycles: a head register, a circular buffer of four, a middle register,
  // a circular buffer of two and a tail register. The buffers are in
  // distributed RAM and read at the element that is about to be
  // overwritten. The pointers carry keep so that synthesis does not merge
  // them with the pointer of the IM3 delay, and the head register so that
  // it is not merged with a neighbour stage outside the generator. In cross
  // mode the middle register takes the partner's sample instead, which then
  // leaves the tail at cycle 7, beside s. The middle register keeps the
  // multiplexer out of the path from one buffer's read to the other's
  // write, and the tail register the second buffer's read out of the routes
  // to its two multipliers, which placement can put far apart.
  logic [1:0]         mixed_pointer;
  logic               middle_pointer;
  logic signed [15:0] i_head, q_head, i_middle, q_middle, i_tail, q_tail;
  logic signed [15:0] i_line [2];
  logic signed [15:0] q_line [2];

  (* ram_style = "distributed" *) logic signed [15:0] first_i [4];
  (* ram_style = "distributed" *) logic signed [15:0] first_q [4];
  (* ram_style = "distributed" *) logic signed [15:0] second_i [2];
  (* ram_style = "distributed" *) logic signed [15:0] second_q [2];

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) mixed_pointer <= '0;
    else     mixed_pointer <= mixed_pointer + 2'd1;
  end

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) middle_pointer <= 1'b0;
    else     middle_pointer <= !middle_pointer;
  end

  (* keep *) always_ff @(posedge clk) begin
    i_head <= m_i;
    q_head <= m_q;
  end

  always_ff @(posedge clk) begin
    first_i[mixed_pointer]   <= i_head;
    first_q[mixed_pointer]   <= q_head;
    i_middle                 <= cross_line ? partner_i : i_line[0];
    q_middle                 <= cross_line ? partner_q : q_line[0];
    second_i[middle_pointer] <= i_middle;
    second_q[middle_pointer] <= q_middle;
    i_tail                   <= second_i[middle_pointer];
    q_tail                   <= second_q[middle_pointer];
  end

  assign i_line[0] = first_i[mixed_pointer];
  assign q_line[0] = first_q[mixed_pointer];
  assign i_line[1] = i_tail;
  assign q_line[1] = q_tail;

  // Form the power. Every product is registered in the fabric before its
  // first adder, so that the route out of the DSP block has a cycle of its
  // own, and the rounding and saturation share one stage to keep the latency.
  // p18 saturates only at mi = mq = -32,768, so that case is decided from
  // the mixed sample and carried beside the squares, one copy for p18 and
  // one for the operands of the third multiplier. The rounding adder then
  // drives its loads through one LUT.
  logic signed [31:0] square_i, square_q;
  logic [31:0]        square_i_r, square_q_r;
  logic [16:0]        p18, p18_rounded;
  logic               corner;
  logic [1:0]         corner_line;
  logic               corner_power, corner_square;

  // Rounding reads only the bits from 13 up, and the corner case is the one
  // sum that rounds beyond 17 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]        power_sum;
  logic [18:0]        power_rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(16)) u_square_i (.clk, .a(m_i), .b(m_i), .p(square_i));
  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(16)) u_square_q (.clk, .a(m_q), .b(m_q), .p(square_q));

  always_ff @(posedge clk) begin
    corner      <= m_i == -16'sd32768 && m_q == -16'sd32768;
    corner_line <= {corner_line[0], corner};
  end

  (* keep *) always_ff @(posedge clk) corner_power  <= corner_line[1];
  (* keep *) always_ff @(posedge clk) corner_square <= corner_line[1];

  assign power_rounded = (19'(power_sum[32:13]) + 19'd1) >> 1;
  assign p18_rounded   = power_rounded[16:0];

  always_ff @(posedge clk) begin
    square_i_r <= unsigned'(square_i);
    square_q_r <= unsigned'(square_q);
    power_sum  <= 33'(square_i_r) + 33'(square_q_r);
    p18        <= corner_power ? 17'h1ffff : p18_rounded;
  end

  // Feed the third multiplier p18 for the squared power, or in cross mode
  // the mixed sample for mi mq
  logic signed [17:0] square_a, square_b;

  always_ff @(posedge clk) begin
    square_a <= cross_square ? 18'(m_i) : {1'b0, corner_square ? 17'h1ffff : p18_rounded};
    square_b <= cross_square ? 18'(m_q) : {1'b0, corner_square ? 17'h1ffff : p18_rounded};
  end

  // Form the IM3 basis and the squared power, or mi mq
  logic signed [33:0] im3_i, im3_q, im3_i_r, im3_q_r;
  logic signed [35:0] power_squared;
  // Rounding of q18 and si reads only bits 12 to 33
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] power_squared_r;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] b3_i_early, b3_q_early;
  logic [16:0]        q18;

  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) u_im3_i (.clk, .a(i_line[0]), .b({1'b0, p18}), .p(im3_i));
  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) u_im3_q (.clk, .a(q_line[0]), .b({1'b0, p18}), .p(im3_q));
  dsp_multiply u_power_squared (.clk, .a(square_a), .b(square_b), .p(power_squared));

  // p18 is at most 131,071, so q18 is at most 131,070 and needs no
  // saturation
  assign q18 = 17'((18'(power_squared_r[33:16]) + 18'd1) >> 1);

  always_ff @(posedge clk) begin
    im3_i_r         <= im3_i;
    im3_q_r         <= im3_q;
    power_squared_r <= power_squared;
    b3_i_early      <= saturate_s18(19'((im3_i_r + 34'sd32768) >>> 16));
    b3_q_early      <= saturate_s18(19'((im3_q_r + 34'sd32768) >>> 16));
  end

  // Form the square s of the own sample at cycle 6. mi^2 - mq^2 lies within
  // +-2^30, so sr needs no saturation, and si saturates only at
  // mi = mq = -32,768.
  // Rounding reads only the bits from 13 up
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] square_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] sr_round, sr;
  logic signed [18:0] si_round;
  logic signed [17:0] si;

  always_ff @(posedge clk) begin
    square_difference <= signed'(square_i_r) - signed'(square_q_r);
    sr_round          <= 18'((20'($signed(square_difference[31:13])) + 20'sd1) >>> 1);
    sr                <= sr_round;
    si_round          <= 19'((21'($signed(power_squared_r[31:12])) + 21'sd1) >>> 1);
    si                <= saturate_s18(si_round);
  end

  // Feed the last four multipliers q18, or in cross mode sr and si at cycle 7
  logic signed [17:0] operand_i, operand_q;

  always_ff @(posedge clk) begin
    operand_i <= cross_operand ? sr : {1'b0, q18};
    operand_q <= cross_operand ? si : {1'b0, q18};
  end

  // Form the IM5 basis, or sr ni and si nq of the cross term
  logic signed [33:0] im5_i, im5_q, im5_i_r, im5_q_r;
  logic signed [17:0] im5_out_i, im5_out_q;

  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) u_im5_i (.clk, .a(i_line[1]), .b(operand_i), .p(im5_i));
  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) u_im5_q (.clk, .a(q_line[1]), .b(operand_q), .p(im5_q));

  always_ff @(posedge clk) begin
    im5_i_r   <= im5_i;
    im5_q_r   <= im5_q;
    im5_out_i <= saturate_s18(19'((im5_i_r + 34'sd32768) >>> 16));
    im5_out_q <= saturate_s18(19'((im5_q_r + 34'sd32768) >>> 16));
  end

  // Form the cross term from si ni and sr nq beside them. Its parts stay
  // below 98,304 in magnitude, (2^16 + 2^17) 2^15 / 2^16, so they need no
  // saturation. The result waits a cycle to meet IM5.
  logic signed [33:0] si_ni, sr_nq, si_ni_r, sr_nq_r;
  // Rounding reads only the bits from 15 up
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] cross_sum_i, cross_sum_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] cross_round_i, cross_round_q, cross_i, cross_q;

  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) u_cross_i (.clk, .a(i_line[1]), .b(operand_q), .p(si_ni));
  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) u_cross_q (.clk, .a(q_line[1]), .b(operand_i), .p(sr_nq));

  always_ff @(posedge clk) begin
    si_ni_r       <= si_ni;
    sr_nq_r       <= sr_nq;
    cross_sum_i   <= im5_i_r + im5_q_r;
    cross_sum_q   <= si_ni_r - sr_nq_r;
    cross_round_i <= 18'((20'($signed(cross_sum_i[33:15])) + 20'sd1) >>> 1);
    cross_round_q <= 18'((20'($signed(cross_sum_q[33:15])) + 20'sd1) >>> 1);
    cross_i       <= cross_round_i;
    cross_q       <= cross_round_q;
  end

  assign b5_i = cross_output ? cross_i : im5_out_i;
  assign b5_q = cross_output ? cross_q : im5_out_q;

  // Align IM3 with IM5 through a circular buffer of four
  logic [1:0] aligned_pointer;
  (* ram_style = "distributed" *) logic signed [17:0] b3_i_memory [4];
  (* ram_style = "distributed" *) logic signed [17:0] b3_q_memory [4];

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) aligned_pointer <= '0;
    else     aligned_pointer <= aligned_pointer + 2'd1;
  end

  always_ff @(posedge clk) begin
    b3_i_memory[aligned_pointer] <= b3_i_early;
    b3_q_memory[aligned_pointer] <= b3_q_early;
  end

  assign b3_i = b3_i_memory[aligned_pointer];
  assign b3_q = b3_q_memory[aligned_pointer];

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
