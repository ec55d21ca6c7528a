// Peak search of one correlation map

module peak_map
  import pim_pkg::*;
  import peak_coeffs_pkg::*;
  import peak_pkg::*;
#(
  parameter int READ_LATENCY = 5
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        abort,
  input  logic [4:0]  map_index,
  input  logic        bank,
  input  logic [11:0] lag_offset,
  input  logic [31:0] threshold,
  input  logic [23:0] internal_delay,
  input  logic [19:0] selection,
  output logic        done,

  output logic        rd_en,
  output logic        rd_bank,
  output logic [13:0] rd_addr,
  input  logic [35:0] rd_data,

  output logic        record_valid,
  output detection_t  record,
  input  logic        record_ready
);

  localparam int N = N_LAG;
  localparam int REGIONS     = N >= 512 ? FULL_NOISE_REGIONS : SHORT_NOISE_REGIONS;
  localparam int NOISE_GUARD = N >= 512 ? FULL_NOISE_GUARD : SHORT_NOISE_GUARD;

  // The union of the noise regions never covers the map at either size, so
  // the noise divisor is never zero.
  if (REGIONS * (2 * NOISE_GUARD + 1) >= N) begin : g_regions_cover_map
    $error("peak_map: noise regions can cover the whole map");
  end

  localparam int HALF   = (-FIRST_TAP > FIRST_TAP + TAPS - 1) ? -FIRST_TAP : FIRST_TAP + TAPS - 1;
  localparam int WINDOW = 2 * HALF + 1;
  localparam int WINDOW_W = $clog2(WINDOW);
  localparam int POINTS = 2 * PHASES + 1;
  localparam int STEP   = 256 / PHASES;

  localparam int SUM_W  = $clog2(TAP_SUM_MAX) + MAP_W + 1;
  localparam int POWER_W = 2 * MAP_W;
  localparam int NOISE_W = 2 * MAP_W;

  // Map store word, then the read return including both port registers
  localparam int RETURN_DELAY = READ_LATENCY + 2;

  typedef enum logic [4:0] {
    S_IDLE,
    S_SCAN,
    S_NOISE,
    S_DIVIDE,
    S_THRESHOLD,
    S_THRESHOLD_WAIT,
    S_NEXT,
    S_FETCH,
    S_INTERPOLATE,
    S_TEST,
    S_MASK,
    S_MASK_WAIT,
    S_MASK_CHECK,
    S_VERTEX,
    S_MAGNITUDE,
    S_FRACTION,
    S_FRACTION_DIVIDE,
    S_OFFSET,
    S_CORRECT,
    S_ADJUST,
    S_DELAY,
    S_DISTANCE,
    S_DISTANCE_WAIT,
    S_EMIT
  } state_t;

  typedef enum logic [1:0] {
    KIND_SCAN,
    KIND_NOISE,
    KIND_FETCH,
    KIND_POINT
  } kind_t;

  typedef struct packed {
    logic       valid;
    kind_t      kind;
    logic [9:0] index;
    logic       zero;
    logic       excluded;
  } read_tag_t;

  typedef struct packed {
    kind_t      kind;
    logic [9:0] index;
    logic       excluded;
  } power_tag_t;

  state_t      state;
  logic [4:0]  work_map;
  logic        work_bank;
  logic [11:0] work_lag_offset;
  logic [31:0] work_threshold;
  logic [23:0] work_internal_delay;
  logic [1:0]  work_basis;
  logic [1:0]  work_partner;
  logic [2:0]  work_shift;
  logic [2:0]  work_partner_shift;

  // Candidate list, largest power first
  logic [9:0]         candidate_lag   [CANDIDATES];
  logic [POWER_W-1:0] candidate_power [CANDIDATES];
  logic [3:0]         candidate_count;
  logic [3:0]         candidate_position;
  logic [9:0]         current_lag;

  // Accepted detections of this map
  logic [9:0]  accepted_lag [DETECTIONS];
  logic [39:0] accepted_top [DETECTIONS];
  logic [2:0]  accepted_count;

  // ---------------------------------------------------------------------
  // Read issue

  logic [3:0]  slot;
  logic [9:0]  issue_index;
  logic        issue_done;
  logic        issue_now;
  logic        reading;
  kind_t       issue_kind;
  logic signed [10:0] issue_lag;
  logic        issue_zero;
  logic        issue_excluded;
  logic [10:0] outstanding;
  logic        consumed;

  // Keep one read cycle in every 16 free for host map reads
  always_ff @(posedge clk or posedge rst) begin
    if (rst) slot <= '0;
    else     slot <= slot + 4'd1;
  end

  assign reading    = state == S_SCAN || state == S_NOISE || state == S_FETCH;
  assign issue_now  = reading && !issue_done && slot != 4'd15;
  assign issue_kind = state == S_SCAN ? KIND_SCAN : state == S_NOISE ? KIND_NOISE : KIND_FETCH;
  assign issue_lag  = state == S_FETCH ? $signed({1'b0, current_lag}) + $signed({1'b0, issue_index}) - 11'(HALF)
                                       : $signed({1'b0, issue_index});
  assign issue_zero = issue_lag < 0 || issue_lag >= 11'(N);

  // Leave the bins around the largest candidates out of the noise floor
  always_comb begin
    issue_excluded = 1'b0;
    for (int c = 0; c < REGIONS; c++) begin
      if (4'(c) < candidate_count &&
          {1'b0, issue_index} + 11'(NOISE_GUARD) >= {1'b0, candidate_lag[c]} &&
          {1'b0, issue_index} <= {1'b0, candidate_lag[c]} + 11'(NOISE_GUARD)) begin
        issue_excluded = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rd_en   <= 1'b0;
      rd_bank <= 1'b0;
      rd_addr <= '0;
    end else begin
      rd_en   <= issue_now && !issue_zero;
      rd_bank <= work_bank;
      rd_addr <= {work_map, issue_lag[8:0]};
    end
  end

  // Carry a tag beside every read
  read_tag_t  read_tag [RETURN_DELAY];
  read_tag_t  returned;
  logic [35:0] returned_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int d = 0; d < RETURN_DELAY; d++) read_tag[d] <= '0;
    end else if (abort) begin
      for (int d = 0; d < RETURN_DELAY; d++) read_tag[d] <= '0;
    end else begin
      read_tag[0] <= '{valid: issue_now, kind: issue_kind, index: issue_index,
                       zero: issue_zero, excluded: issue_excluded};
      for (int d = 1; d < RETURN_DELAY; d++) read_tag[d] <= read_tag[d-1];
    end
  end

  always_ff @(posedge clk) returned_data <= rd_data;

  assign returned = read_tag[RETURN_DELAY-1];

  // Window of the complex map around the current candidate
  logic [35:0] window [WINDOW];

  always_ff @(posedge clk) begin
    if (returned.valid && returned.kind == KIND_FETCH) begin
      window[returned.index[WINDOW_W-1:0]] <= returned.zero ? 36'd0 : returned_data;
    end
  end

  // ---------------------------------------------------------------------
  // Power of map words and interpolated points

  logic               point_valid;
  logic signed [19:0] point_i, point_q;
  logic [4:0]         point_index;

  logic               square_valid;
  logic signed [19:0] square_i, square_q;
  power_tag_t         square_tag;
  logic               power_valid;
  logic [39:0]        power;
  power_tag_t         power_tag;

  always_comb begin
    square_valid = point_valid ||
                   (returned.valid && (returned.kind == KIND_SCAN || returned.kind == KIND_NOISE));
    if (point_valid) begin
      square_i   = point_i;
      square_q   = point_q;
      square_tag = '{kind: KIND_POINT, index: 10'(point_index), excluded: 1'b0};
    end else begin
      square_i   = 20'($signed(returned_data[35:18]));
      square_q   = 20'($signed(returned_data[17:0]));
      square_tag = '{kind: returned.kind, index: returned.index, excluded: returned.excluded};
    end
  end

  peak_square #(.TAG_W($bits(power_tag_t))) u_square (
    .clk(clk),
    .rst(rst),
    .clear(abort),
    .in_valid(square_valid),
    .in_i(square_i),
    .in_q(square_q),
    .in_tag(square_tag),
    .out_valid(power_valid),
    .out_power(power),
    .out_tag(power_tag)
  );

  assign consumed = (power_valid && (power_tag.kind == KIND_SCAN || power_tag.kind == KIND_NOISE)) ||
                    (returned.valid && returned.kind == KIND_FETCH);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)        outstanding <= '0;
    else if (abort) outstanding <= '0;
    else            outstanding <= outstanding + 11'(issue_now) - 11'(consumed);
  end

  // ---------------------------------------------------------------------
  // Local maxima and the candidate list

  logic [POWER_W-1:0] previous1, previous2;
  logic               found_valid;
  logic [9:0]         found_lag;
  logic [POWER_W-1:0] found_power;
  logic               scan_power;

  assign scan_power = power_valid && power_tag.kind == KIND_SCAN;

  // Take lags above the left neighbour and not below the right one
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= !abort && scan_power && power_tag.index >= 10'd2 &&
                     previous1 > previous2 && previous1 >= power[POWER_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (scan_power) begin
      previous2   <= previous1;
      previous1   <= power[POWER_W-1:0];
      found_lag   <= power_tag.index - 10'd1;
      found_power <= previous1;
    end
  end

  // Insert behind every entry of equal or larger power, so the lower lag stays first
  logic [CANDIDATES-1:0] stays;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      stays[c] = 4'(c) < candidate_count && candidate_power[c] >= found_power;
    end
  end

  always_ff @(posedge clk) begin
    if (found_valid) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        if (!stays[c]) begin
          if (c == 0 || stays[c == 0 ? 0 : c-1]) begin
            candidate_lag[c]   <= found_lag;
            candidate_power[c] <= found_power;
          end else begin
            candidate_lag[c]   <= candidate_lag[c == 0 ? 0 : c-1];
            candidate_power[c] <= candidate_power[c == 0 ? 0 : c-1];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Noise floor

  logic [NOISE_SUM_W-1:0] noise_sum;
  logic [9:0]             noise_bins;
  logic [NOISE_SUM_W-1:0] divide_value;
  logic [9:0]             divide_remainder;
  logic [5:0]             divide_count;
  logic [NOISE_W-1:0]     noise;
  logic [10:0]            divide_trial;

  assign divide_trial = {divide_remainder, divide_value[NOISE_SUM_W-1]};

  // ---------------------------------------------------------------------
  // Interpolation by eight around the candidate

  logic [4:0] mac_point;
  logic [3:0] mac_tap;
  logic       mac_issue_done;

  // Decode the filter row and the window word
  localparam int ROW_W = $clog2(PHASES + 1);

  logic                address_valid;
  logic                address_first, address_last;
  logic [4:0]          address_point;
  logic [ROW_W-1:0]    address_row;
  logic [3:0]          address_tap;
  logic [WINDOW_W-1:0] address_word;

  always_ff @(posedge clk) begin
    int phase;
    phase = int'(mac_point) - PHASES;
    address_row   <= ROW_W'(phase >= 0 ? phase : -phase);
    address_tap   <= mac_tap;
    address_word  <= WINDOW_W'(phase >= 0 ? HALF + FIRST_TAP + int'(mac_tap) : HALF - FIRST_TAP - int'(mac_tap));
    address_first <= mac_tap == 4'd0;
    address_last  <= mac_tap == 4'(TAPS - 1);
    address_point <= mac_point;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)        address_valid <= 1'b0;
    else if (abort) address_valid <= 1'b0;
    else            address_valid <= state == S_INTERPOLATE && !mac_issue_done;
  end

  // Select tap and window word
  logic               select_valid;
  logic               select_first, select_last;
  logic [4:0]         select_point;
  logic signed [15:0] select_tap;
  logic signed [17:0] select_i, select_q;

  always_ff @(posedge clk) begin
    select_tap   <= TAP[address_row][address_tap];
    select_i     <= $signed(window[address_word][35:18]);
    select_q     <= $signed(window[address_word][17:0]);
    select_first <= address_first;
    select_last  <= address_last;
    select_point <= address_point;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)        select_valid <= 1'b0;
    else if (abort) select_valid <= 1'b0;
    else            select_valid <= address_valid;
  end

  // Multiply, two cycles in the DSP
  logic signed [33:0] product_i, product_q;

  dsp_multiply #(.A_WIDTH(18), .B_WIDTH(16)) u_tap_i (
    .clk(clk), .a(select_i), .b(select_tap), .p(product_i));

  dsp_multiply #(.A_WIDTH(18), .B_WIDTH(16)) u_tap_q (
    .clk(clk), .a(select_q), .b(select_tap), .p(product_q));

  logic [1:0] product_valid;
  logic       product_first [2];
  logic       product_last  [2];
  logic [4:0] product_point [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)        product_valid <= '0;
    else if (abort) product_valid <= '0;
    else            product_valid <= {product_valid[0], select_valid};
  end

  always_ff @(posedge clk) begin
    product_first[0] <= select_first;
    product_last[0]  <= select_last;
    product_point[0] <= select_point;
    product_first[1] <= product_first[0];
    product_last[1]  <= product_last[0];
    product_point[1] <= product_point[0];
  end

  // Accumulate the taps of one point
  logic signed [SUM_W-1:0] acc_i, acc_q;
  logic                    acc_ready;
  logic [4:0]              acc_point;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)        acc_ready <= 1'b0;
    else if (abort) acc_ready <= 1'b0;
    else            acc_ready <= product_valid[1] && product_last[1];
  end

  always_ff @(posedge clk) begin
    if (product_valid[1]) begin
      acc_i     <= product_first[1] ? SUM_W'(product_i) : acc_i + SUM_W'(product_i);
      acc_q     <= product_first[1] ? SUM_W'(product_q) : acc_q + SUM_W'(product_q);
      acc_point <= product_point[1];
    end
  end

  // Round and saturate to the interpolator width
  localparam int ROUNDED_W = SUM_W + 1 - SUM_EXPONENT;

  function automatic logic signed [INTERP_W-1:0] round_point(input logic signed [SUM_W-1:0] value);
    logic signed [ROUNDED_W-1:0] rounded;
    rounded = ROUNDED_W'(((SUM_W+1)'(value) + (SUM_W+1)'(1 << (SUM_EXPONENT - 1))) >>> SUM_EXPONENT);
    if (rounded > ROUNDED_W'(2**(INTERP_W-1) - 1))   return {1'b0, {(INTERP_W-1){1'b1}}};
    else if (rounded < -ROUNDED_W'(2**(INTERP_W-1))) return {1'b1, {(INTERP_W-1){1'b0}}};
    else                                             return rounded[INTERP_W-1:0];
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst)        point_valid <= 1'b0;
    else if (abort) point_valid <= 1'b0;
    else            point_valid <= acc_ready;
  end

  always_ff @(posedge clk) begin
    point_i     <= round_point(acc_i);
    point_q     <= round_point(acc_q);
    point_index <= acc_point;
  end

  // Track the largest point from -7/8 to 7/8 and its two neighbours
  logic [39:0] left, centre, right, previous_point;
  logic [4:0]  best;
  logic        best_set, right_pending, points_done;
  logic        point_power;

  assign point_power = power_valid && power_tag.kind == KIND_POINT;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      best_set      <= 1'b0;
      right_pending <= 1'b0;
      points_done   <= 1'b0;
      best          <= '0;
      left          <= '0;
      centre        <= '0;
      right         <= '0;
      previous_point <= '0;
    end else if (state == S_FETCH) begin
      best_set      <= 1'b0;
      right_pending <= 1'b0;
      points_done   <= 1'b0;
    end else if (point_power) begin
      previous_point <= power;
      if (right_pending) right <= power;
      right_pending <= 1'b0;
      if (power_tag.index >= 10'd1 && power_tag.index <= 10'(POINTS - 2) && (!best_set || power > centre)) begin
        best          <= power_tag.index[4:0];
        centre        <= power;
        left          <= previous_point;
        best_set      <= 1'b1;
        right_pending <= 1'b1;
      end
      if (power_tag.index == 10'(POINTS - 1)) points_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // Serial multiplier for the threshold, the sidelobe mask and the distance

  logic                multiply_start;
  logic signed [40:0]  multiply_a;
  logic [31:0]         multiply_b;
  logic                multiply_busy;
  logic signed [72:0]  multiply_product;

  peak_serial_multiply #(.A_W(41), .B_W(32)) u_multiply (
    .clk(clk),
    .rst(rst),
    .start(multiply_start),
    .a(multiply_a),
    .b(multiply_b),
    .busy(multiply_busy),
    .product(multiply_product)
  );

  // ---------------------------------------------------------------------
  // Vertex, delay and distance

  logic [67:0]        threshold_power;
  logic [1:0]         mask_index;
  logic               mask_near;
  logic signed [41:0] numerator;
  logic signed [43:0] denominator;
  logic [42:0]        fraction_remainder;
  logic [43:0]        fraction_shifted;
  logic [FRACTION_BITS-1:0] fraction_quotient;
  logic [2:0]         fraction_count;
  logic [23:0]        delay;
  logic [15:0]        delay_base;
  logic signed [9:0]  offset;
  logic signed [CORRECTION_W-1:0] correction;
  logic [31:0]        distance;
  logic [41:0]        numerator_magnitude;
  logic                numerator_negative;

  assign fraction_shifted = {fraction_remainder, 1'b0};

  // Register the wide comparisons a cycle ahead of the states that use them
  logic below_threshold, below_mask;

  always_ff @(posedge clk) begin
    below_threshold <= 68'({centre, 4'd0}) <= threshold_power;
    below_mask      <= {centre, 8'd0} <= 48'(multiply_product);
  end

  // Look up the mask of every accepted detection in two register stages, the
  // distance and then the mask. This is a multicycle path: the candidate lag
  // changes only in S_NEXT and the accepted lags only in S_EMIT, and the
  // fetch of the candidate's window, many cycles long, lies between either
  // and S_MASK. The unit testbench checks the lookup in every S_MASK cycle.
  function automatic int mask_width();
    int largest = 1;
    for (int d = 0; d <= GUARD; d++) if (MASK[d] > largest) largest = MASK[d];
    return $clog2(largest + 1);
  endfunction

  localparam int MASK_W = mask_width();

  logic [9:0]        mask_distance [DETECTIONS];
  logic              mask_near_of  [DETECTIONS];
  logic [MASK_W-1:0] mask_scale_of [DETECTIONS];

  always_ff @(posedge clk) begin
    for (int d = 0; d < DETECTIONS; d++) begin
      mask_distance[d] <= current_lag >= accepted_lag[d] ? current_lag - accepted_lag[d]
                                                         : accepted_lag[d] - current_lag;
      mask_near_of[d]  <= mask_distance[d] <= 10'(GUARD);
      mask_scale_of[d] <= MASK_W'(MASK[mask_distance[d] <= 10'(GUARD) ? mask_distance[d][3:0] : 4'd0]);
    end
  end

  // ---------------------------------------------------------------------
  // Basis, partner and shifts of the map from the snapshot's selection

  localparam logic [1:0] BASIS_IM3   = 2'd0;
  localparam logic [1:0] BASIS_IM5   = 2'd1;
  localparam logic [1:0] BASIS_CROSS = 2'd2;

  logic [7:0] basis_select;
  logic [2:0] shift_of [4];
  logic [1:0] start_branch;
  logic [1:0] start_partner;
  logic       start_cross;

  assign basis_select  = selection[19:12];
  assign shift_of      = '{selection[2:0], selection[5:3], selection[8:6], selection[11:9]};
  assign start_branch  = map_index[4:3];
  assign start_cross   = map_index[2] && basis_select[{1'b0, start_branch}];
  assign start_partner = basis_select[{1'b1, start_branch}] ? start_branch + 2'd3 : start_branch + 2'd1;

  // ---------------------------------------------------------------------
  // Sequence

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state               <= S_IDLE;
      done                <= 1'b0;
      work_map            <= '0;
      work_bank           <= 1'b0;
      work_lag_offset     <= '0;
      work_threshold      <= '0;
      work_internal_delay <= '0;
      work_basis          <= '0;
      work_partner        <= '0;
      work_shift          <= '0;
      work_partner_shift  <= '0;
      candidate_count     <= '0;
      candidate_position  <= '0;
      current_lag         <= '0;
      accepted_count      <= '0;
      for (int d = 0; d < DETECTIONS; d++) begin
        accepted_lag[d] <= '0;
        accepted_top[d] <= '0;
      end
      issue_index         <= '0;
      issue_done          <= 1'b0;
      noise_sum           <= '0;
      noise_bins          <= '0;
      divide_value        <= '0;
      divide_remainder    <= '0;
      divide_count        <= '0;
      noise               <= '0;
      mac_point           <= '0;
      mac_tap             <= '0;
      mac_issue_done      <= 1'b0;
      multiply_start      <= 1'b0;
      multiply_a          <= '0;
      multiply_b          <= '0;
      threshold_power     <= '0;
      mask_index          <= '0;
      mask_near           <= 1'b0;
      numerator           <= '0;
      numerator_magnitude <= '0;
      numerator_negative  <= 1'b0;
      denominator         <= '0;
      fraction_remainder  <= '0;
      fraction_quotient   <= '0;
      fraction_count      <= '0;
      delay               <= '0;
      delay_base          <= '0;
      offset              <= '0;
      correction          <= '0;
      distance            <= '0;
      record_valid        <= 1'b0;
    end else begin
      done           <= 1'b0;
      multiply_start <= 1'b0;

      // Step the read issue
      if (issue_now) begin
        issue_index <= issue_index + 10'd1;
        if (issue_index == (state == S_FETCH ? 10'(WINDOW - 1) : 10'(N - 1))) issue_done <= 1'b1;
      end

      // Count candidates as they are inserted
      if (found_valid && candidate_count != 4'(CANDIDATES)) candidate_count <= candidate_count + 4'd1;

      // Sum the noise bins
      if (power_valid && power_tag.kind == KIND_NOISE && !power_tag.excluded) begin
        noise_sum  <= noise_sum + NOISE_SUM_W'(power);
        noise_bins <= noise_bins + 10'd1;
      end

      if (abort) begin
        state        <= S_IDLE;
        record_valid <= 1'b0;
      end else begin
        case (state)
          S_IDLE: begin
            if (start) begin
              state               <= S_SCAN;
              work_map            <= map_index;
              work_bank           <= bank;
              work_lag_offset     <= lag_offset;
              work_threshold      <= threshold;
              work_internal_delay <= internal_delay;
              work_basis          <= !map_index[2] ? BASIS_IM3 : start_cross ? BASIS_CROSS : BASIS_IM5;
              work_partner        <= start_cross ? start_partner : 2'd0;
              work_shift          <= shift_of[start_branch];
              work_partner_shift  <= start_cross ? shift_of[start_partner] : 3'd0;
              candidate_count     <= '0;
              candidate_position  <= '0;
              accepted_count      <= '0;
              issue_index         <= '0;
              issue_done          <= 1'b0;
              noise_sum           <= '0;
              noise_bins          <= '0;
            end
          end

          // Find the candidates, then sum the bins outside their regions
          S_SCAN: begin
            if (issue_done && outstanding == '0 && !found_valid) begin
              state       <= S_NOISE;
              issue_index <= '0;
              issue_done  <= 1'b0;
            end
          end

          S_NOISE: begin
            if (issue_done && outstanding == '0) begin
              state            <= S_DIVIDE;
              divide_value     <= noise_sum;
              divide_remainder <= '0;
              divide_count     <= 6'(NOISE_SUM_W);
            end
          end

          // Divide the noise sum by the bin count, one quotient bit a cycle
          S_DIVIDE: begin
            if (divide_count == '0) begin
              state          <= S_THRESHOLD;
              noise          <= divide_value[NOISE_W-1:0];
            end else begin
              divide_count <= divide_count - 6'd1;
              if (divide_trial >= {1'b0, noise_bins}) begin
                divide_remainder <= 10'(divide_trial - {1'b0, noise_bins});
                divide_value     <= {divide_value[NOISE_SUM_W-2:0], 1'b1};
              end else begin
                divide_remainder <= divide_trial[9:0];
                divide_value     <= {divide_value[NOISE_SUM_W-2:0], 1'b0};
              end
            end
          end

          S_THRESHOLD: begin
            state          <= S_THRESHOLD_WAIT;
            multiply_start <= 1'b1;
            multiply_a     <= 41'(noise);
            multiply_b     <= work_threshold;
          end

          S_THRESHOLD_WAIT: begin
            if (!multiply_busy && !multiply_start) begin
              state           <= S_NEXT;
              threshold_power <= multiply_product[67:0];
            end
          end

          // Take the candidates in order until four are accepted
          S_NEXT: begin
            if (candidate_position == candidate_count || accepted_count == 3'(DETECTIONS)) begin
              state <= S_IDLE;
              done  <= 1'b1;
            end else begin
              state       <= S_FETCH;
              current_lag <= candidate_lag[candidate_position[2:0]];
              delay_base  <= 16'(work_lag_offset) + 16'(candidate_lag[candidate_position[2:0]]);
              issue_index <= '0;
              issue_done  <= 1'b0;
            end
          end

          S_FETCH: begin
            if (issue_done && outstanding == '0) begin
              state          <= S_INTERPOLATE;
              mac_point      <= '0;
              mac_tap        <= '0;
              mac_issue_done <= 1'b0;
            end
          end

          S_INTERPOLATE: begin
            if (!mac_issue_done) begin
              mac_tap <= mac_tap + 4'd1;
              if (mac_tap == 4'(TAPS - 1)) begin
                mac_point <= mac_point + 5'd1;
                if (mac_point == 5'(POINTS - 1)) mac_issue_done <= 1'b1;
              end
            end
            if (points_done) state <= S_TEST;
          end

          // Compare the interpolated peak with the threshold
          S_TEST: begin
            if (below_threshold) begin
              state              <= S_NEXT;
              candidate_position <= candidate_position + 4'd1;
            end else begin
              state      <= S_MASK;
              mask_index <= '0;
            end
          end

          // Compare with the sidelobe mask of every accepted peak nearby
          S_MASK: begin
            if (3'(mask_index) == accepted_count) begin
              state <= S_VERTEX;
            end else begin
              state          <= S_MASK_WAIT;
              mask_near      <= mask_near_of[mask_index];
              multiply_start <= 1'b1;
              multiply_a     <= 41'(accepted_top[mask_index]);
              multiply_b     <= 32'(mask_scale_of[mask_index]);
            end
          end

          S_MASK_WAIT: begin
            if (!multiply_busy && !multiply_start) state <= S_MASK_CHECK;
          end

          S_MASK_CHECK: begin
            if (mask_near && below_mask) begin
              state              <= S_NEXT;
              candidate_position <= candidate_position + 4'd1;
            end else begin
              state      <= S_MASK;
              mask_index <= mask_index + 2'd1;
            end
          end

          // Fit a parabola through the largest point and its neighbours
          S_VERTEX: begin
            state       <= S_MAGNITUDE;
            numerator   <= 42'(right) - 42'(left);
            denominator <= (44'(centre) <<< 2) - (44'(left) <<< 1) - (44'(right) <<< 1);
          end

          S_MAGNITUDE: begin
            state               <= S_FRACTION;
            numerator_negative  <= numerator < 0;
            numerator_magnitude <= numerator < 0 ? 42'(-numerator) : 42'(numerator);
          end

          S_FRACTION: begin
            if (denominator <= 0) begin
              state             <= S_OFFSET;
              fraction_quotient <= '0;
            end else if ({1'b0, numerator_magnitude, 1'b0} >= denominator) begin
              state             <= S_OFFSET;
              fraction_quotient <= FRACTION_BITS'(1 << (FRACTION_BITS - 1));
            end else begin
              state              <= S_FRACTION_DIVIDE;
              fraction_remainder <= 43'(numerator_magnitude);
              fraction_quotient  <= '0;
              fraction_count     <= 3'(FRACTION_BITS);
            end
          end

          S_FRACTION_DIVIDE: begin
            if (fraction_count == '0) begin
              state <= S_OFFSET;
            end else begin
              fraction_count <= fraction_count - 3'd1;
              if (fraction_shifted >= denominator) begin
                fraction_remainder <= 43'(fraction_shifted - denominator);
                fraction_quotient  <= {fraction_quotient[FRACTION_BITS-2:0], 1'b1};
              end else begin
                fraction_remainder <= fraction_shifted[42:0];
                fraction_quotient  <= {fraction_quotient[FRACTION_BITS-2:0], 1'b0};
              end
            end
          end

          // Round the quotient to 1/256 sample and place it at the best point
          S_OFFSET: begin
            logic signed [9:0] step;
            logic signed [9:0] point_offset;
            step = 10'((10'(fraction_quotient) + 10'd1) >> 1);
            if (denominator > 0 && numerator_negative) step = -step;
            point_offset = 10'(STEP) * (10'(best) - 10'(PHASES));
            offset <= point_offset + step;
            state  <= S_CORRECT;
          end

          // Remove the interpolator's bias at this fraction
          S_CORRECT: begin
            correction <= CORRECTION[offset[7:CORRECTION_SHIFT]];
            state      <= S_ADJUST;
          end

          S_ADJUST: begin
            offset <= offset + 10'(correction);
            state  <= S_DELAY;
          end

          S_DELAY: begin
            delay <= {delay_base, 8'd0} + 24'(offset);
            state <= S_DISTANCE;
          end

          S_DISTANCE: begin
            state          <= S_DISTANCE_WAIT;
            multiply_start <= 1'b1;
            multiply_a     <= 41'($signed({1'b0, delay}) - $signed({1'b0, work_internal_delay}));
            multiply_b     <= DISTANCE_SCALE;
          end

          S_DISTANCE_WAIT: begin
            if (!multiply_busy && !multiply_start) begin
              state        <= S_EMIT;
              distance     <= 32'((multiply_product + (73'sd1 <<< (DISTANCE_SHIFT - 1))) >>> DISTANCE_SHIFT);
              record_valid <= 1'b1;
            end
          end

          S_EMIT: begin
            if (record_ready) begin
              record_valid                  <= 1'b0;
              accepted_lag[accepted_count[1:0]] <= current_lag;
              accepted_top[accepted_count[1:0]] <= centre;
              accepted_count                <= accepted_count + 3'd1;
              candidate_position            <= candidate_position + 4'd1;
              state                         <= S_NEXT;
            end
          end

          default: state <= S_IDLE;
        endcase
      end
    end
  end

  // Assemble the record
  always_comb begin
    record = '{
      basis:         work_basis,
      partner:       work_partner,
      shift:         work_shift,
      partner_shift: work_partner_shift,
      map:           8'(work_map),
      rank:          4'(accepted_count),
      delay:         delay,
      distance:      distance,
      peak_power:    centre,
      noise_power:   noise,
      peak_i:        window[HALF][35:18],
      peak_q:        window[HALF][17:0]
    };
  end

endmodule
