// ODDRX1F simulation model

// D0 and D1 are sampled on a rising edge of SCLK. Q carries D0 for the high
// phase that follows that edge and D1 for the low phase after it. RST holds Q
// low. Q is one register that each edge loads from the data alone, so Q never
// glitches and an unknown input bit leaves Q after its own half period.
// verilator lint_off UNUSEDPARAM
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  reg out_bit;
  reg low_bit;

  initial begin
    out_bit = 1'b0;
    low_bit = 1'b0;
  end

  // Take D0 out at once and hold D1 for the falling edge
  always @(posedge SCLK or negedge SCLK or posedge RST) begin
    if (RST) begin
      out_bit <= 1'b0;
      low_bit <= 1'b0;
    end else if (SCLK) begin
      out_bit <= D0;
      low_bit <= D1;
    end else begin
      out_bit <= low_bit;
    end
  end

  assign Q = out_bit;

endmodule
