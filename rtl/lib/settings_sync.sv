// Held settings with synchronized update and reload after reset

// The source copies its live settings into a held register only while no
// update is pending, so the held bus is stable whenever the destination
// samples it. Once loaded, the destination takes an update only while
// dst_idle is high.
//
// The live settings are registered twice, and the first copy is compared
// with the held copy into a register, so every path from the live settings
// ends in a flip-flop and no wide compare drives the enable of the held copy.
// The decision to copy is registered too, and the held copy is made a cycle
// after it from a third copy, which is then the value that the compare
// described. After a copy the acknowledge needs at least two more cycles through
// its synchronizer, so the compare has seen the new held copy before the
// next copy can be made.
//
// Every release of the destination reset counts a reload number, gray coded,
// which the source sees through a synchronizer. Each copy that the source
// sends carries the number that it saw, and the destination keeps only a
// copy whose number equals its own. The count and the drop of every pending
// copy happen on the same edge, so a copy made for an earlier release can
// never be taken, however many resets came before the answer. A stale copy
// would need eight releases while it is in flight.
//
// The levels, the number and the held copy keep their values through the
// resets and start from their configuration values, so a reset on one side
// alone never toggles a level that the other side watches.
module settings_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_settings,

  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic             dst_idle,
  output logic [WIDTH-1:0] dst_settings,
  output logic             dst_loaded,
  output logic             dst_updated
);

  localparam int NUMBER_W = 3;

  /* verilator lint_off PROCASSINIT */
  logic                req_level     = 1'b0;
  logic                ack_level     = 1'b0;
  logic [NUMBER_W-1:0] reload_number = '0;
  logic [NUMBER_W-1:0] held_number   = '0;
  logic [WIDTH-1:0]    held          = '0;
  logic [WIDTH-1:0]    live          = '0;
  logic [WIDTH-1:0]    candidate     = '0;
  logic [WIDTH-1:0]    decided       = '0;
  logic                differs       = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic                ack_seen;
  logic                req_seen;
  logic [NUMBER_W-1:0] number_seen;
  logic [1:0]          src_settle;
  logic                src_free;
  logic [1:0]          dst_settle;

  function automatic logic [NUMBER_W-1:0] gray_next(input logic [NUMBER_W-1:0] gray);
    logic [NUMBER_W-1:0] count;
    for (int b = 0; b < NUMBER_W; b++) count[b] = ^(gray >> b);
    count = count + 1'b1;
    return count ^ (count >> 1);
  endfunction

  // Source side
  sync_bits #(.WIDTH(NUMBER_W + 1)) u_to_source (
    .clk(src_clk), .rst(src_rst), .in({ack_level, reload_number}), .out({ack_seen, number_seen}));

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) src_settle <= '0;
    else if (src_settle != 2'd3) src_settle <= src_settle + 2'd1;
  end

  // Register the live settings and their change
  always_ff @(posedge src_clk) begin
    live      <= src_settings;
    candidate <= live;
    decided   <= candidate;
    differs   <= live != held;
  end

  // Send a copy when the settings change or a new reload number arrives.
  // The decision is registered, so that one flip-flop enables the held copy
  // and the request level. The copy is made a cycle after the decision, from
  // the candidate that was decided on, delayed a cycle, and with the reload
  // number of that cycle, which is the one decided on or a newer one that the
  // destination is waiting for. Nothing else toggles req_level, and ack_seen
  // follows it only after a toggle, so the source is still free when the copy
  // is made; load is cleared in that cycle, and the toggle keeps the source
  // busy until the acknowledge returns.
  logic load;

  assign src_free = src_settle == 2'd3 && req_level == ack_seen;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) load <= 1'b0;
    else         load <= src_free && !load && (differs || held_number != number_seen);
  end

  always_ff @(posedge src_clk) begin
    if (load) begin
      held        <= decided;
      held_number <= number_seen;
      req_level   <= ~req_level;
    end
  end

  // Destination side
  sync_bits u_to_destination (.clk(dst_clk), .rst(dst_rst), .in(req_level), .out(req_seen));

  logic dst_pending;
  logic dst_compared;
  logic number_match;
  logic dst_take;
  logic dst_drop;

  // Compare the copy's number a cycle after the request is seen, so that
  // nothing but the synchronized request enables a register of this domain
  assign dst_pending = dst_settle == 2'd3 && req_seen != ack_level;
  assign dst_take    = dst_pending && dst_compared && number_match && (dst_idle || !dst_loaded);
  assign dst_drop    = dst_pending && dst_compared && !number_match;

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      dst_settle   <= '0;
      dst_compared <= 1'b0;
      number_match <= 1'b0;
      dst_settings <= '0;
      dst_loaded   <= 1'b0;
      dst_updated  <= 1'b0;
    end else begin
      dst_updated  <= dst_take;
      dst_compared <= dst_pending && !dst_take && !dst_drop;
      if (dst_settle != 2'd3) dst_settle <= dst_settle + 2'd1;
      if (dst_pending && !dst_compared) number_match <= held_number == reload_number;
      if (dst_take) begin
        dst_settings <= held;
        dst_loaded   <= 1'b1;
      end
    end
  end

  // Count a reload and drop every pending copy once after each release, when
  // req_seen has settled
  always_ff @(posedge dst_clk) begin
    if (dst_settle == 2'd2) begin
      reload_number <= gray_next(reload_number);
      ack_level     <= req_seen;
    end else if (dst_take || dst_drop) begin
      ack_level <= req_seen;
    end
  end

endmodule
