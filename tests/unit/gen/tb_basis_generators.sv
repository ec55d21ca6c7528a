// Four generators against the model's vectors

module tb_basis_generators;
  import pim_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_pulse = 1'b0;
  iq16_t       in_sample [TX_BRANCHES];
  logic [31:0] nco_increment;
  logic [2:0]  norm_shift [TX_BRANCHES];
  logic [7:0]  basis_select;
  logic        out_valid, out_pulse;
  iq16_t       out_sample [STREAMS];

  basis_generators dut (.*);

  always #4 clk = !clk;

  string  case_dir;
  int     gaps = 0;
  int     corrupt = -1;
  logic [31:0] expect_word [$][STREAMS];
  bit     expect_pulse [$];

  // Read a hex field of a line
  function automatic logic [31:0] field(string line, int first, int digits);
    return 32'(line.substr(first, first + digits - 1).atohex());
  endfunction

  int passed = 0;
  int failed = 0;
  int seen = 0;
  bit started = 1'b0;
  int stream_misses [STREAMS];
  int first_miss [STREAMS];
  logic [31:0] first_got [STREAMS];
  logic [31:0] first_expected [STREAMS];

  always @(posedge clk) begin
    if (out_valid && (started || out_pulse)) begin
      started = 1'b1;
      if (seen < expect_pulse.size()) begin
        bit bad;
        bad = out_pulse !== expect_pulse[seen];
        for (int s = 0; s < STREAMS; s++)
          if (out_sample[s] !== expect_word[seen][s]) begin
            if (stream_misses[s] == 0) begin
              first_miss[s] = seen;
              first_got[s] = out_sample[s];
              first_expected[s] = expect_word[seen][s];
            end
            stream_misses[s]++;
            bad = 1'b1;
          end
        if (bad) begin
          if (failed < 8) begin
            $write("FAIL line %0d: got %0b", seen + 1, out_pulse);
            for (int s = 0; s < STREAMS; s++) $write(" %08x", out_sample[s]);
            $write("\n     expected    %0b", expect_pulse[seen]);
            for (int s = 0; s < STREAMS; s++) $write(" %08x", expect_word[seen][s]);
            $write("\n");
          end
          failed++;
        end else passed++;
      end
      seen++;
    end
  end

  initial begin
    int          file;
    string       line;
    logic [31:0] words [STREAMS];
    int          lines_in = 0;
    int          select;

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case given");
    if (!$value$plusargs("increment=%d", nco_increment)) $fatal(1, "no +increment given");
    for (int t = 0; t < TX_BRANCHES; t++) begin
      string name;
      int    shift;
      name = $sformatf("shift%0d=%%d", t);
      if (!$value$plusargs(name, shift)) $fatal(1, "no +shift%0d given", t);
      norm_shift[t] = 3'(shift);
    end
    if (!$value$plusargs("select=%d", select)) $fatal(1, "no +select given");
    basis_select = 8'(select);
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("corrupt=%d", corrupt));

    // Load the expected outputs
    file = $fopen({case_dir, "/gen_out.hex"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/gen_out.hex", case_dir);
    while ($fgets(line, file) > 0) begin
      if (line.len() < 65) continue;
      for (int s = 0; s < STREAMS; s++) words[s] = field(line, 1 + 8 * s, 8);
      expect_word.push_back(words);
      expect_pulse.push_back(field(line, 0, 1) != 0);
    end
    $fclose(file);
    if (corrupt >= 0 && corrupt < expect_pulse.size()) expect_word[corrupt][corrupt % STREAMS] ^= 32'h1;

    for (int t = 0; t < TX_BRANCHES; t++) in_sample[t] = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // Drive the inputs, one sample every second cycle or slower
    file = $fopen({case_dir, "/gen_in.hex"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/gen_in.hex", case_dir);
    while ($fgets(line, file) > 0) begin
      if (line.len() < 33) continue;
      in_valid <= 1'b1;
      in_pulse <= field(line, 0, 1) != 0;
      for (int t = 0; t < TX_BRANCHES; t++) in_sample[t] <= field(line, 1 + 8 * t, 8);
      @(posedge clk);
      in_valid <= 1'b0;
      in_pulse <= 1'b0;
      @(posedge clk);
      if (gaps != 0 && $urandom % 4 == 0) repeat (1 + $urandom % 3) @(posedge clk);
      lines_in++;
    end
    $fclose(file);

    // Flush with quiet samples
    for (int n = 0; n < 200; n++) begin
      in_valid <= 1'b1;
      for (int t = 0; t < TX_BRANCHES; t++) in_sample[t] <= '0;
      @(posedge clk);
      in_valid <= 1'b0;
      @(posedge clk);
    end
    repeat (100) @(posedge clk);

    if (seen < expect_pulse.size()) begin
      $display("FAIL %0d outputs compared, %0d expected", seen, expect_pulse.size());
      failed++;
    end
    $display("%s: BASIS_SELECT 0x%02x, %0d input lines, %0d output lines compared, misses per stream %p",
             case_dir, basis_select, lines_in, expect_pulse.size(), stream_misses);

    // Name the first miss of every stream, output lines counted from 1
    for (int s = 0; s < STREAMS; s++)
      if (stream_misses[s] != 0)
        $display("stream %0d: first miss on output line %0d, got %08x, expected %08x", s, first_miss[s] + 1,
                 first_got[s], first_expected[s]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "generator vectors failed");
    $finish;
  end

endmodule
