// Snapshot bank control

module capture_control
  import pim_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 67500
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               run,
  input  logic [11:0]        start_offset,
  input  logic [11:0]        lag_offset,
  input  logic [GEN_W-1:0]   generation,
  input  logic               tx_link_ok,
  input  logic               rx_link_ok,

  output logic               arm_send,
  output logic [28:0]        arm_data,
  input  logic               arm_ready,

  input  logic               tx_complete_valid,
  input  logic [33:0]        tx_complete_data,
  input  logic               rx_complete_valid,
  input  logic [5:0]         rx_complete_data,

  output logic               ready_valid,
  output logic               ready_bank,
  output logic [67:0]        ready_meta,
  input  logic               take,
  input  logic               release_en,
  input  logic               release_bank,

  output logic               captured,
  output logic               discarded
);

  localparam int TIMER_W   = $clog2(TIMEOUT_CYCLES + 1);
  localparam int HOLDOFF   = 16;

  typedef enum logic [1:0] {FREE, ARMED, FULL, BUSY} bank_state_t;

  bank_state_t        bank_state [2];
  logic [67:0]        meta [2];
  logic               older;
  logic [15:0]        seq;
  logic [4:0]         holdoff;

  // Current arm
  logic               armed;
  logic               armed_bank;
  logic [TAG_W-1:0]   armed_tag;
  logic [11:0]        armed_start;
  logic [11:0]        armed_lag;
  logic [GEN_W-1:0]   armed_gen;
  logic [19:0]        armed_selection;
  logic               tx_good_seen;
  logic               rx_good_seen;
  logic [TIMER_W-1:0] timer;

  // The tag counter has no reset and starts from its power-on value. A
  // clk_corr reset must not rewind it, because a completion sent before the
  // reset can still arrive afterwards and would match the next arm's tag.
  /* verilator lint_off PROCASSINIT */
  logic [TAG_W-1:0]   tag = '0;
  /* verilator lint_on PROCASSINIT */

  // Completion matching
  logic             tx_bank, rx_bank, tx_error, rx_error;
  logic [TAG_W-1:0] tx_tag, rx_tag;
  logic [GEN_W-1:0] tx_gen;
  logic [19:0]      tx_selection;
  logic             tx_match, rx_match, tx_good, rx_good, bad, timed_out, link_lost;
  logic             discard_now, full_now, arm_now, arm_bank;

  always_comb begin
    {tx_selection, tx_bank, tx_tag, tx_gen, tx_error} = tx_complete_data;
    {rx_bank, rx_tag, rx_error}         = rx_complete_data;

    tx_match = tx_complete_valid && armed && tx_bank == armed_bank && tx_tag == armed_tag;
    rx_match = rx_complete_valid && armed && rx_bank == armed_bank && rx_tag == armed_tag;
    tx_good  = tx_match && !tx_error && tx_gen == armed_gen;
    rx_good  = rx_match && !rx_error;

    bad       = (tx_match && !tx_good) || (rx_match && !rx_good);
    timed_out = armed && timer == TIMER_W'(TIMEOUT_CYCLES - 1);
    link_lost = armed && !(tx_link_ok && rx_link_ok);

    discard_now = bad || timed_out || link_lost;
    full_now    = armed && !discard_now && (tx_good_seen || tx_good) && (rx_good_seen || rx_good);

    arm_bank = bank_state[0] != FREE;
    arm_now  = run && tx_link_ok && rx_link_ok && !armed && holdoff == '0 && arm_ready &&
               (bank_state[0] == FREE || bank_state[1] == FREE);
  end

  assign arm_send = arm_now;
  assign arm_data = {arm_bank, tag, start_offset, lag_offset};

  // Hand-over to the correlator, oldest full bank first
  always_comb begin
    ready_valid = bank_state[0] == FULL || bank_state[1] == FULL;
    if (bank_state[0] == FULL && bank_state[1] == FULL) ready_bank = older;
    else                                                ready_bank = bank_state[1] == FULL;
    ready_meta = meta[ready_bank];
  end

  always_ff @(posedge clk) begin
    if (arm_now) tag <= tag + 1'b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bank_state      <= '{FREE, FREE};
      meta            <= '{68'd0, 68'd0};
      older           <= 1'b0;
      seq             <= '0;
      holdoff         <= 5'(HOLDOFF);
      armed           <= 1'b0;
      armed_bank      <= 1'b0;
      armed_tag       <= '0;
      armed_start     <= '0;
      armed_lag       <= '0;
      armed_gen       <= '0;
      armed_selection <= '0;
      tx_good_seen    <= 1'b0;
      rx_good_seen    <= 1'b0;
      timer           <= '0;
      captured        <= 1'b0;
      discarded       <= 1'b0;
    end else begin
      captured  <= 1'b0;
      discarded <= 1'b0;

      // Hold off the first arm until both link engines are out of their resets
      if (holdoff != '0) holdoff <= holdoff - 1'b1;

      // Correlator hand-over
      if (take && ready_valid) bank_state[ready_bank] <= BUSY;
      if (release_en && bank_state[release_bank] == BUSY) bank_state[release_bank] <= FREE;

      // Collect completions of the armed bank
      if (armed) begin
        timer <= timer + 1'b1;
        if (tx_good) begin
          tx_good_seen    <= 1'b1;
          armed_selection <= tx_selection;
        end
        if (rx_good) rx_good_seen <= 1'b1;
      end

      if (discard_now) begin
        armed                  <= 1'b0;
        bank_state[armed_bank] <= FREE;
        discarded              <= 1'b1;
      end else if (full_now) begin
        armed                  <= 1'b0;
        bank_state[armed_bank] <= FULL;
        // Take the selection straight from a TX completion that comes last
        meta[armed_bank]       <= {tx_good ? tx_selection : armed_selection,
                                   seq, armed_start, armed_lag, armed_gen};
        older                  <= bank_state[!armed_bank] == FULL ? !armed_bank : armed_bank;
        seq                    <= seq + 1'b1;
        captured               <= 1'b1;
      end

      if (arm_now) begin
        armed                <= 1'b1;
        armed_bank           <= arm_bank;
        armed_tag            <= tag;
        armed_start          <= start_offset;
        armed_lag            <= lag_offset;
        armed_gen            <= generation;
        tx_good_seen         <= 1'b0;
        rx_good_seen         <= 1'b0;
        timer                <= '0;
        bank_state[arm_bank] <= ARMED;
      end
    end
  end

endmodule
