// Link clock monitor and gearing start-up

module link_monitor #(
  // 1 us windows of clk_host at 125 MHz
  parameter int WINDOW_CYCLES    = 125,
  // A clean window sees at least this many of the 122.88 expected toggles
  parameter int MIN_TOGGLES      = 100,
  // No toggle for this many cycles means the clock has stopped
  parameter int GAP_CYCLES       = 8,
  parameter int QUALIFY_WINDOWS  = 10,
  parameter int STEP_CYCLES      = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        sclk_toggle,
  input  logic        soft_reset,
  output logic        clock_present,
  output logic        eclk_stop,
  output logic        gear_reset,
  output logic        domain_reset,
  output logic [15:0] clock_losses
);

  localparam int WINDOW_W  = $clog2(WINDOW_CYCLES);
  localparam int TOGGLE_W  = $clog2(WINDOW_CYCLES + 1);
  localparam int GAP_W     = $clog2(GAP_CYCLES + 1);
  localparam int QUALIFY_W = $clog2(QUALIFY_WINDOWS + 1);
  localparam int STEP_W    = $clog2(STEP_CYCLES);

  typedef enum logic [2:0] {
    HOLD,
    STOPPING,
    RESETTING,
    RELEASING,
    STARTING,
    RUNNING
  } state_t;

  state_t state;

  // Synchronize the toggle; three stages because it changes almost every cycle
  logic toggle_seen;
  logic toggle_prev;
  logic toggled;

  sync_bits #(.STAGES(3)) u_toggle_sync (
    .clk (clk),
    .rst (rst),
    .in  (sclk_toggle),
    .out (toggle_seen)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) toggle_prev <= 1'b0;
    else     toggle_prev <= toggle_seen;
  end

  assign toggled = toggle_seen ^ toggle_prev;

  // Judge the clock over windows. The start-up stops sclk on purpose, so the
  // judgement pauses from its first step until the toggle has had STEP_CYCLES
  // to come back through the synchronizer, also when the start-up is abandoned.
  logic                 blind;
  logic [STEP_W-1:0]    blind_count;
  logic [WINDOW_W-1:0]  window_count;
  logic [TOGGLE_W-1:0]  toggle_count;
  logic [GAP_W-1:0]     gap_count;
  logic                 gap_in_window;
  logic                 stopped;
  logic                 window_end;
  logic                 window_clean;
  logic [QUALIFY_W-1:0] clean_windows;

  // Flag the count at and one below MIN_TOGGLES in registers, so the newest
  // toggle reaches the window verdict through one gate and not through the
  // count's adder and compare, which were the longest clk_host path
  logic                 toggles_enough, toggles_one_short;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                   blind_count <= '0;
    else if (state != HOLD && state != RUNNING) blind_count <= STEP_W'(STEP_CYCLES - 1);
    else if (blind_count != '0)                 blind_count <= blind_count - 1'b1;
  end

  assign blind        = blind_count != '0 || (state != HOLD && state != RUNNING);
  assign stopped      = gap_count == GAP_W'(GAP_CYCLES);
  assign window_end   = window_count == WINDOW_W'(WINDOW_CYCLES - 1);
  assign window_clean = !gap_in_window && !stopped &&
                        (toggles_enough || (toggles_one_short && toggled));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window_count      <= '0;
      toggle_count      <= '0;
      toggles_enough    <= 1'b0;
      toggles_one_short <= 1'b0;
      gap_count         <= '0;
      gap_in_window     <= 1'b0;
      clean_windows     <= '0;
      clock_present     <= 1'b0;
    end else if (blind) begin
      window_count      <= '0;
      toggle_count      <= '0;
      toggles_enough    <= 1'b0;
      toggles_one_short <= 1'b0;
      gap_count         <= '0;
      gap_in_window     <= 1'b0;
    end else begin
      // Measure the gap since the last toggle
      if (toggled)       gap_count <= '0;
      else if (!stopped) gap_count <= gap_count + 1'b1;

      // Close a window
      if (window_end) begin
        window_count      <= '0;
        toggle_count      <= '0;
        toggles_enough    <= 1'b0;
        toggles_one_short <= 1'b0;
        gap_in_window     <= 1'b0;
        if (!window_clean)                                  clean_windows <= '0;
        else if (clean_windows != QUALIFY_W'(QUALIFY_WINDOWS)) clean_windows <= clean_windows + 1'b1;
      end else begin
        window_count      <= window_count + 1'b1;
        toggle_count      <= toggle_count + TOGGLE_W'(toggled);
        toggles_enough    <= toggles_enough || (toggles_one_short && toggled);
        toggles_one_short <= toggled ? toggle_count == TOGGLE_W'(MIN_TOGGLES - 2) : toggles_one_short;
        gap_in_window     <= gap_in_window || stopped;
      end

      // Declare presence after clean windows, absence at once
      if (stopped || (window_end && !window_clean)) begin
        clean_windows <= '0;
        clock_present <= 1'b0;
      end else if (window_end && clean_windows == QUALIFY_W'(QUALIFY_WINDOWS - 1)) begin
        clock_present <= 1'b1;
      end
    end
  end

  // Count a loss a cycle after the verdict, so that the counter's adder
  // starts at one flip-flop. The verdict's logic and the counter, which takes
  // the register file's name, made the longest clk_host path of the image.
  logic loss_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) loss_seen <= 1'b0;
    else     loss_seen <= !blind && clock_present && (stopped || (window_end && !window_clean));
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)            clock_losses <= '0;
    else if (loss_seen) clock_losses <= clock_losses + 1'b1;
  end

  // Gearing start-up: stop, reset, release reset, release stop, release the domain
  logic [STEP_W-1:0] step_count;
  logic              step_done;

  assign step_done = step_count == STEP_W'(STEP_CYCLES - 1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= HOLD;
      step_count   <= '0;
      eclk_stop    <= 1'b0;
      gear_reset   <= 1'b0;
      domain_reset <= 1'b1;
    end else if (!clock_present || soft_reset) begin
      // Hold only the domain, so the divider keeps running for the monitor
      state        <= HOLD;
      step_count   <= '0;
      eclk_stop    <= 1'b0;
      gear_reset   <= 1'b0;
      domain_reset <= 1'b1;
    end else begin
      step_count <= step_done ? '0 : step_count + 1'b1;
      case (state)
        HOLD: begin
          state      <= STOPPING;
          step_count <= '0;
          eclk_stop  <= 1'b1;
        end
        STOPPING: if (step_done) begin
          state      <= RESETTING;
          gear_reset <= 1'b1;
        end
        RESETTING: if (step_done) begin
          state      <= RELEASING;
          gear_reset <= 1'b0;
        end
        RELEASING: if (step_done) begin
          state     <= STARTING;
          eclk_stop <= 1'b0;
        end
        STARTING: if (step_done) begin
          state        <= RUNNING;
          domain_reset <= 1'b0;
        end
        default: ;
      endcase
    end
  end

endmodule
