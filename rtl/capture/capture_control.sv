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
  input  logic [23:0]        rx_complete_data,

  output logic               ready_valid,
  output logic               ready_bank,
  output logic [META_W-1:0]  ready_meta,
  input  logic               take,
  input  logic               release_en,
  input  logic               release_bank,

  output logic               captured,
  output logic               discarded,
  output logic [2:0]         discard_cause,
  output logic               wrong_tag,
  output logic               resume_refused
);

  localparam int TIMER_W   = $clog2(TIMEOUT_CYCLES + 1);
  localparam int HOLDOFF   = 16;

  // RX completion causes, as capture_rx encodes them
  localparam logic [1:0] RX_NONE    = 2'd0;
  localparam logic [1:0] RX_WINDOW  = 2'd1;
  localparam logic [1:0] RX_LATE    = 2'd2;
  localparam logic [1:0] RX_REFUSED = 2'd3;

  // Discard causes in priority order, as the DISCARD_* registers count them
  localparam logic [2:0] DISCARD_LINK       = 3'd0;
  localparam logic [2:0] DISCARD_TIMEOUT    = 3'd1;
  localparam logic [2:0] DISCARD_TX_WINDOW  = 3'd2;
  localparam logic [2:0] DISCARD_RX_WINDOW  = 3'd3;
  localparam logic [2:0] DISCARD_LATE       = 3'd4;
  localparam logic [2:0] DISCARD_REFUSED    = 3'd5;
  localparam logic [2:0] DISCARD_GENERATION = 3'd6;

  typedef enum logic [1:0] {FREE, ARMED, FULL, BUSY} bank_state_t;

  bank_state_t        bank_state [2];
  logic [META_W-1:0]  meta [2];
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
  logic [16:0]        armed_pulse;
  logic               tx_good_seen;
  logic               rx_good_seen;
  logic [TIMER_W-1:0] timer;
  // The armed bank was judged full in the cycle before, and its metadata is
  // written in this one
  logic               full_seen;

  // The tag counter has no reset and starts from its power-on value. A
  // clk_corr reset must not rewind it, because a completion sent before the
  // reset can still arrive afterwards and would match the next arm's tag.
  /* verilator lint_off PROCASSINIT */
  logic [TAG_W-1:0]   tag = '0;
  /* verilator lint_on PROCASSINIT */

  // Completion matching
  logic             tx_bank, rx_bank, tx_error;
  logic [TAG_W-1:0] tx_tag, rx_tag;
  logic [GEN_W-1:0] tx_gen;
  logic [19:0]      tx_selection;
  logic [1:0]       rx_cause;
  logic [16:0]      rx_pulse;
  logic             tx_match, rx_match, tx_good, rx_good, bad, timed_out, link_lost;
  logic             discard_now, full_now, arm_now, arm_bank;
  logic [2:0]       cause_now;

  always_comb begin
    {tx_selection, tx_bank, tx_tag, tx_gen, tx_error} = tx_complete_data;
    {rx_bank, rx_tag, rx_cause, rx_pulse}             = rx_complete_data;

    // A completion matches only the armed bank with its own tag. A cleared
    // completion (bank 0, tag 0) is therefore taken for bank 0 when bank 0
    // is armed with tag 0, and is a wrong tag otherwise.
    tx_match = tx_complete_valid && armed && tx_bank == armed_bank && tx_tag == armed_tag;
    rx_match = rx_complete_valid && armed && rx_bank == armed_bank && rx_tag == armed_tag;
    tx_good  = tx_match && !tx_error && tx_gen == armed_gen;
    rx_good  = rx_match && rx_cause == RX_NONE;

    bad       = (tx_match && !tx_good) || (rx_match && !rx_good);
    timed_out = armed && timer == TIMER_W'(TIMEOUT_CYCLES - 1);
    link_lost = armed && !(tx_link_ok && rx_link_ok);

    discard_now = bad || timed_out || link_lost;

    // Name one cause per discard, the first in priority order
    if (link_lost)                           cause_now = DISCARD_LINK;
    else if (timed_out)                      cause_now = DISCARD_TIMEOUT;
    else if (tx_match && tx_error)           cause_now = DISCARD_TX_WINDOW;
    else if (rx_match && rx_cause == RX_WINDOW) cause_now = DISCARD_RX_WINDOW;
    else if (rx_match && rx_cause == RX_LATE)   cause_now = DISCARD_LATE;
    else if (rx_match && rx_cause == RX_REFUSED) cause_now = DISCARD_REFUSED;
    else                                     cause_now = DISCARD_GENERATION;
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

  // Count each completion that matches no armed bank. A TX and an RX
  // completion can both miss in one cycle, so the second is kept for the
  // next. Each handshake delivers at most one completion in four cycles.
  logic       tx_wrong, rx_wrong;
  logic [1:0] wrong_waiting;
  logic [2:0] wrong_total;

  assign tx_wrong    = tx_complete_valid && !tx_match;
  assign rx_wrong    = rx_complete_valid && !rx_match;
  assign wrong_total = 3'(wrong_waiting) + 3'(tx_wrong) + 3'(rx_wrong);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wrong_waiting <= '0;
      wrong_tag     <= 1'b0;
    end else begin
      wrong_tag     <= wrong_total != '0;
      wrong_waiting <= wrong_total == '0 ? 2'd0 : 2'(wrong_total - 3'd1);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bank_state      <= '{FREE, FREE};
      meta            <= '{'0, '0};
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
      armed_pulse     <= '0;
      tx_good_seen    <= 1'b0;
      rx_good_seen    <= 1'b0;
      timer           <= '0;
      full_seen       <= 1'b0;
      captured        <= 1'b0;
      discarded       <= 1'b0;
      discard_cause   <= '0;
      resume_refused  <= 1'b0;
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
        if (rx_good) begin
          rx_good_seen <= 1'b1;
          armed_pulse  <= rx_pulse;
        end
      end

      if (rx_match && rx_cause == RX_REFUSED) resume_refused <= 1'b1;
      else if (full_now)                      resume_refused <= 1'b0;

      if (discard_now) begin
        armed                  <= 1'b0;
        bank_state[armed_bank] <= FREE;
        discarded              <= 1'b1;
        discard_cause          <= cause_now;
      end else if (full_now) begin
        armed                  <= 1'b0;
      end

      // Write the metadata and hand the bank over a cycle after it is judged
      // full, from registers alone: the selection and the pulse offset of the
      // last completion are in armed_selection and armed_pulse by then, and
      // an arm in this cycle changes the armed fields only at its end. The
      // bank stays ARMED meanwhile, so neither an arm nor the correlator
      // takes it.
      full_seen <= full_now;
      if (full_seen) begin
        bank_state[armed_bank] <= FULL;
        meta[armed_bank]       <= {armed_pulse, armed_selection, seq, armed_start, armed_lag, armed_gen};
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
