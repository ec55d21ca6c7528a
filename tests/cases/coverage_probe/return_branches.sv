// Line points in function branches

module return_branches;

  // Saturate to 5 bits, each branch ending in a return
  function automatic logic [4:0] saturate_return(input logic signed [6:0] value);
    logic fits;
    fits = value[6:3] == '0 || value[6:3] == '1;
    if (fits)           return {1'b0, value[3:0]};
    else if (value[6])  return {1'b1, 4'b1000};
    else                return {1'b1, 4'b0111};
  endfunction

  // Same, each branch assigning the result
  function automatic logic [4:0] saturate_assign(input logic signed [6:0] value);
    logic fits;
    fits = value[6:3] == '0 || value[6:3] == '1;
    if (fits)           saturate_assign = {1'b0, value[3:0]};
    else if (value[6])  saturate_assign = {1'b1, 4'b1000};
    else                saturate_assign = {1'b1, 4'b0111};
  endfunction

  logic              clk = 0;
  logic signed [6:0] value = 0;
  logic [4:0]        by_return, by_assign;
  int                saturated = 0;

  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    value     <= value + 7'sd3;
    by_return <= saturate_return(value);
    by_assign <= saturate_assign(value);
    if (saturate_assign(value) !== saturate_return(value)) $error("functions differ at %0d", value);
    if (saturate_assign(value)[4]) saturated <= saturated + 1;
  end

  initial begin
    #400;
    $display("probe: %0d of 40 calls saturated", saturated);
    $finish;
  end

endmodule
