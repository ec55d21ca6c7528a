// Constant-coefficient sum in canonical signed digits

// Every coefficient is split into its signed power-of-two digits at
// elaboration and the digit terms are summed in a balanced tree, so no
// multiplier is inferred. A node keeps the sign and the weight of its lightest
// term, so its low bits pass through without an adder. The last level feeds
// the output register directly, so the root is not stored twice. A negative
// root would put a second adder on that path, which the order of the terms
// avoids for every coefficient set so far.
//
// The terms are sorted by weight, which keeps the nodes narrow but spreads
// the digits of one input over the whole tree. With PAIR_DIGITS, neighbouring
// digits of one input share a leaf adder and these pairs are sorted instead.
// An input then drives half as many leaf adders, each reading that input
// alone, so the placer can keep them beside its register.
module csd_sum #(
  parameter int N           = 2,
  parameter int IN_WIDTH    = 18,
  parameter int OUT_WIDTH   = 40,
  parameter int TAG_WIDTH   = 1,
  parameter int COEF [N]    = '{1, 1},
  parameter bit PAIR_DIGITS = 1'b0
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  in [N],
  input  logic [TAG_WIDTH-1:0]        in_tag,
  output logic signed [OUT_WIDTH-1:0] sum,
  output logic [TAG_WIDTH-1:0]        out_tag
);

  localparam int MAX_TERMS = 256;
  typedef int term_table_t [MAX_TERMS];

  function automatic int term_count();
    int count;
    count = 0;
    for (int k = 0; k < N; k++) count += csd_pkg::digit_count(COEF[k]);
    return count;
  endfunction

  // A term is coded as (input * 64 + shift) * 2 + negative
  function automatic int code_input(int code);
    return code / 128;
  endfunction

  function automatic int code_shift(int code);
    return code / 2 % 64;
  endfunction

  // Order blocks by their lightest term, positive before negative so that the
  // root needs no negation, then by their heaviest term
  function automatic int sort_key(int first, int last);
    int base, other;
    base  = code_shift(last) < code_shift(first) ? last : first;
    other = base == first ? last : first;
    return ((code_shift(base) * 2 + base % 2) * 64 + code_shift(other)) * 256 + code_input(first);
  endfunction

  function automatic term_table_t list_terms();
    term_table_t digits, result, block_first, block_last, single;
    int          block_pair [MAX_TERMS];
    int          count, blocks, singles, value, position, swap;

    // Collect the digits of each input, lightest first
    blocks  = 0;
    singles = 0;
    for (int k = 0; k < N; k++) begin
      count = 0;
      for (int shift = 0; shift <= csd_pkg::MAX_SHIFT; shift++) begin
        value = csd_pkg::digit(COEF[k], shift);
        if (value != 0) begin
          digits[count] = (k * 64 + shift) * 2 + (value < 0 ? 1 : 0);
          count++;
        end
      end

      // Pair neighbouring digits, leaving the heaviest alone when odd
      for (int d = 0; d < count; d++)
        if (PAIR_DIGITS && d % 2 == 1) begin
          block_last[blocks-1] = digits[d];
          block_pair[blocks-1] = 1;
        end else if (PAIR_DIGITS && d == count - 1) begin
          single[singles] = digits[d];
          singles++;
        end else begin
          block_first[blocks] = digits[d];
          block_last[blocks]  = digits[d];
          block_pair[blocks]  = 0;
          blocks++;
        end
    end

    // Pair the lone digits by weight, the heaviest staying alone when odd
    for (int i = 0; i < singles; i++)
      for (int j = i + 1; j < singles; j++)
        if (sort_key(single[j], single[j]) < sort_key(single[i], single[i])) begin
          swap      = single[i];
          single[i] = single[j];
          single[j] = swap;
        end
    for (int i = 0; i + 1 < singles; i += 2) begin
      block_first[blocks] = single[i];
      block_last[blocks]  = single[i + 1];
      block_pair[blocks]  = 1;
      blocks++;
    end

    // Sort the blocks
    for (int i = 0; i < blocks; i++)
      for (int j = i + 1; j < blocks; j++)
        if (sort_key(block_first[j], block_last[j]) < sort_key(block_first[i], block_last[i])) begin
          swap           = block_first[i];
          block_first[i] = block_first[j];
          block_first[j] = swap;
          swap           = block_last[i];
          block_last[i]  = block_last[j];
          block_last[j]  = swap;
          swap           = block_pair[i];
          block_pair[i]  = block_pair[j];
          block_pair[j]  = swap;
        end

    result   = '{default: 0};
    position = 0;
    for (int b = 0; b < blocks; b++) begin
      result[position] = block_first[b];
      position++;
      if (block_pair[b] != 0) begin
        result[position] = block_last[b];
        position++;
      end
    end
    if (singles % 2 == 1) result[position] = single[singles-1];
    return result;
  endfunction

  function automatic term_table_t term_field(int what);
    term_table_t terms, result;
    int          count;
    terms  = list_terms();
    count  = term_count();
    result = '{default: 0};
    for (int t = 0; t < count; t++)
      result[t] = what == 0 ? code_input(terms[t]) : what == 1 ? code_shift(terms[t]) : terms[t] % 2;
    return result;
  endfunction

  localparam int          TERMS      = term_count();
  localparam int          LEVELS     = $clog2(TERMS);
  localparam term_table_t TERM_INPUT = term_field(0);
  localparam term_table_t TERM_SHIFT = term_field(1);
  localparam term_table_t TERM_NEG   = term_field(2);

  function automatic int nodes(int level);
    return (TERMS + (1 << level) - 1) >> level;
  endfunction

  function automatic int first_term(int level, int index);
    return index << level;
  endfunction

  function automatic int last_term(int level, int index);
    int last;
    last = ((index + 1) << level) - 1;
    return last > TERMS - 1 ? TERMS - 1 : last;
  endfunction

  // Pick the term that gives a node its weight and sign: the lightest, and
  // the left-most of equal weight
  function automatic int reference(int level, int index);
    int result;
    result = first_term(level, index);
    for (int t = first_term(level, index); t <= last_term(level, index); t++)
      if (TERM_SHIFT[t] < TERM_SHIFT[result]) result = t;
    return result;
  endfunction

  // Size a node from the largest magnitude its terms can reach
  function automatic int node_width(int level, int index);
    longint bound;
    int     weight;
    weight = TERM_SHIFT[reference(level, index)];
    bound  = 0;
    for (int t = first_term(level, index); t <= last_term(level, index); t++)
      bound += longint'(1) << (IN_WIDTH - 1 + TERM_SHIFT[t] - weight);
    return $clog2(bound) + 1;
  endfunction

  localparam int ROOT_TERM     = reference(LEVELS, 0);
  localparam bit ROOT_NEGATIVE = TERM_NEG[ROOT_TERM] != 0;
  localparam int ROOT_SHIFT    = TERM_SHIFT[ROOT_TERM];
  localparam int LATENCY       = csd_pkg::tree_latency(TERMS);

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    for (genvar index = 0; index < nodes(level); index++) begin : node
      localparam int WIDTH = node_width(level, index);
      logic signed [WIDTH-1:0] value;
      logic signed [WIDTH-1:0] next;

      if (level == 0) begin : leaf
        assign next = WIDTH'(in[TERM_INPUT[index]]);
      end else if (2 * index + 1 >= nodes(level - 1)) begin : pass
        assign next = WIDTH'(tree[level-1].node[2*index].value);
      end else begin : add
        localparam int LEFT_TERM  = reference(level - 1, 2 * index);
        localparam int RIGHT_TERM = reference(level - 1, 2 * index + 1);
        localparam bit SWAP       = TERM_SHIFT[RIGHT_TERM] < TERM_SHIFT[LEFT_TERM];
        localparam int STEP       = SWAP ? TERM_SHIFT[LEFT_TERM] - TERM_SHIFT[RIGHT_TERM]
                                         : TERM_SHIFT[RIGHT_TERM] - TERM_SHIFT[LEFT_TERM];
        localparam bit SUBTRACT   = TERM_NEG[RIGHT_TERM] != TERM_NEG[LEFT_TERM];

        // The lighter child keeps its low bits and its sign
        logic signed [WIDTH-1:0]      base;
        logic signed [WIDTH-STEP-1:0] other;
        if (SWAP) begin : right_base
          assign base  = WIDTH'(tree[level-1].node[2*index+1].value);
          assign other = (WIDTH-STEP)'(tree[level-1].node[2*index].value);
        end else begin : left_base
          assign base  = WIDTH'(tree[level-1].node[2*index].value);
          assign other = (WIDTH-STEP)'(tree[level-1].node[2*index+1].value);
        end

        if (STEP == 0) begin : aligned
          assign next = SUBTRACT ? base - other : base + other;
        end else begin : offset
          logic signed [WIDTH-STEP-1:0] high;
          assign high = base[WIDTH-1:STEP];
          assign next = {SUBTRACT ? high - other : high + other, base[STEP-1:0]};
        end
      end

      if (csd_pkg::level_registered(level, LEVELS)) begin : register
        always_ff @(posedge clk) value <= next;
      end else begin : wire_through
        assign value = next;
      end
    end
  end

  // Restore weight and sign of the root
  logic signed [OUT_WIDTH-1:0] root;
  assign root = OUT_WIDTH'(tree[LEVELS].node[0].value) <<< ROOT_SHIFT;

  if (ROOT_NEGATIVE) begin : negate
    always_ff @(posedge clk) sum <= -root;
  end else begin : copy
    always_ff @(posedge clk) sum <= root;
  end

  // Delay the tag alongside
  logic [TAG_WIDTH-1:0] tag_delay [LATENCY+1];
  assign tag_delay[0] = in_tag;
  for (genvar stage = 1; stage <= LATENCY; stage++) begin : tag_stage
    always_ff @(posedge clk) tag_delay[stage] <= tag_delay[stage-1];
  end
  assign out_tag = tag_delay[LATENCY];

endmodule
