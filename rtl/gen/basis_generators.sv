// Four IM basis generators with their shared NCO

module basis_generators
  import pim_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_pulse,
  input  iq16_t       in_sample [TX_BRANCHES],

  input  logic [31:0] nco_increment,
  input  logic [2:0]  norm_shift [TX_BRANCHES],
  input  logic [7:0]  basis_select,

  output logic        out_valid,
  output logic        out_pulse,
  output iq16_t       out_sample [STREAMS]
);

  // The NCO output is registered once more per branch, so it leads by four
  localparam int NCO_LEAD = 4;

  logic               nco_valid [TX_BRANCHES];
  logic               nco_pulse [TX_BRANCHES];
  logic signed [17:0] cosine, sine;
  logic signed [17:0] branch_cosine [TX_BRANCHES];
  logic signed [17:0] branch_sine [TX_BRANCHES];
  logic               branch_valid [TX_BRANCHES];
  logic               branch_pulse [TX_BRANCHES];
  iq16_t              mixed [TX_BRANCHES];
  iq16_t              to_next [TX_BRANCHES];
  iq16_t              to_previous [TX_BRANCHES];

  nco u_nco (
    .clk, .rst, .valid(nco_valid[0]), .pulse(nco_pulse[0]), .increment(nco_increment),
    .cosine, .sine
  );

  for (genvar t = 0; t < TX_BRANCHES; t++) begin : branch
    // Keep one copy of the NCO output per branch, so that each sits beside
    // its own mixer. Synthesis merges identical flip-flops otherwise.
    logic signed [17:0] cosine_copy, sine_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      cosine_copy <= cosine;
      sine_copy   <= sine;
    end

    assign branch_cosine[t] = cosine_copy;
    assign branch_sine[t]   = sine_copy;

    // The mixer registers the shift and the products unit the selection, so
    // that the long route from the settings crossing ends at flip-flops
    // beside their use
    basis_generator #(.NCO_LEAD(NCO_LEAD)) u_generator (
      .clk, .rst, .norm_shift(norm_shift[t]),
      .cross_term(basis_select[t]), .partner_previous(basis_select[4 + t]),
      .in_valid, .in_pulse, .in_sample(in_sample[t]),
      .nco_valid(nco_valid[t]), .nco_pulse(nco_pulse[t]),
      .cosine(branch_cosine[t]), .sine(branch_sine[t]),
      .mixed(mixed[t]),
      .next_mixed(to_previous[(t + 1) % TX_BRANCHES]),
      .previous_mixed(to_next[(t + TX_BRANCHES - 1) % TX_BRANCHES]),
      .out_valid(branch_valid[t]), .out_pulse(branch_pulse[t]),
      .out_b3(out_sample[2 * t]), .out_b5(out_sample[2 * t + 1])
    );
  end

  // Send every mixed sample to both neighbours through two stages. Every
  // path has the same count, so one local delay serves both partners. With
  // the partner register at the receiving end, the longest route, across
  // the diagonal between generator quarters (branches 1 and 2, 3 and 0),
  // is cut into three hops. The stages sit outside the branches, so that
  // placement can spread them along the route. They carry keep because
  // synthesis would otherwise merge both paths of a branch into one,
  // together with the branch's own first products register.
  localparam int NEIGHBOUR_STAGES = 2;

  for (genvar t = 0; t < TX_BRANCHES; t++) begin : neighbour
    iq16_t [NEIGHBOUR_STAGES-1:0] next_stage, previous_stage;

    (* keep *) always_ff @(posedge clk) next_stage     <= {next_stage[NEIGHBOUR_STAGES-2:0], mixed[t]};
    (* keep *) always_ff @(posedge clk) previous_stage <= {previous_stage[NEIGHBOUR_STAGES-2:0], mixed[t]};

    assign to_next[t]     = next_stage[NEIGHBOUR_STAGES-1];
    assign to_previous[t] = previous_stage[NEIGHBOUR_STAGES-1];
  end

  // Every branch runs on the same timing, so branch 0 speaks for all
  assign out_valid = branch_valid[0];
  assign out_pulse = branch_pulse[0];

endmodule
