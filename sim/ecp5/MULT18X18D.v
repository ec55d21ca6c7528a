// MULT18X18D simulation model

// P is the 36-bit product of A and B, each taken as signed while its SIGNED
// pin is high. The A and B input registers and the output register are either
// left out ("NONE") or clocked by CLK0 with CE0 as their enable. The pipeline
// register, the C input register, the shift cascade, the bypass and the high
// speed clock are not modelled. Any setting that needs them, a high SOURCEA
// or SOURCEB and a high RST0 stop the simulation.
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
              P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
              P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

  localparam REGISTER_A      = REG_INPUTA_CLK == "CLK0";
  localparam REGISTER_B      = REG_INPUTB_CLK == "CLK0";
  localparam REGISTER_OUTPUT = REG_OUTPUT_CLK == "CLK0";

  // Refuse the settings that are not modelled
  initial begin
    if ((REG_INPUTA_CLK != "NONE" && !REGISTER_A) || (REG_INPUTB_CLK != "NONE" && !REGISTER_B)
        || (REG_OUTPUT_CLK != "NONE" && !REGISTER_OUTPUT))
      $fatal(1, "MULT18X18D %m: registers on a clock other than CLK0 are not modelled");
    if (REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0" || REG_OUTPUT_CE != "CE0"
        || REG_INPUTA_RST != "RST0" || REG_INPUTB_RST != "RST0" || REG_OUTPUT_RST != "RST0")
      $fatal(1, "MULT18X18D %m: only CE0 and RST0 are modelled");
    if (REG_PIPELINE_CLK != "NONE" || REG_INPUTC_CLK != "NONE")
      $fatal(1, "MULT18X18D %m: the pipeline and C registers are not modelled");
    if (MULT_BYPASS != "DISABLED" || CAS_MATCH_REG != "FALSE" || HIGHSPEED_CLK != "NONE"
        || SOURCEB_MODE != "B_SHIFT" || RESETMODE != "SYNC")
      $fatal(1, "MULT18X18D %m: bypass, cascade, high-speed clock and asynchronous reset are not modelled");
    if (CLK0_DIV != "ENABLED" || CLK1_DIV != "ENABLED" || CLK2_DIV != "ENABLED" || CLK3_DIV != "ENABLED")
      $fatal(1, "MULT18X18D %m: clock divider settings are not modelled");
  end

  always @(posedge SOURCEA or posedge SOURCEB)
    $fatal(1, "MULT18X18D %m: the shift cascade inputs are not modelled");

  // Operands with their sign bit
  wire [18:0] operand_a = {SIGNEDA & A17, A17, A16, A15, A14, A13, A12, A11, A10, A9,
                           A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [18:0] operand_b = {SIGNEDB & B17, B17, B16, B15, B14, B13, B12, B11, B10, B9,
                           B8, B7, B6, B5, B4, B3, B2, B1, B0};

  // Input and output registers
  reg  [18:0] register_a = 19'd0;
  reg  [18:0] register_b = 19'd0;
  reg  [35:0] register_p = 36'd0;
  wire [18:0] used_a = REGISTER_A ? register_a : operand_a;
  wire [18:0] used_b = REGISTER_B ? register_b : operand_b;
  wire [37:0] product = $signed(used_a) * $signed(used_b);

  always @(posedge CLK0) begin
    if (RST0 && (REGISTER_A || REGISTER_B || REGISTER_OUTPUT))
      $fatal(1, "MULT18X18D %m: RST0 asserted, reset is not modelled");
    if (CE0) begin
      register_a <= operand_a;
      register_b <= operand_b;
      register_p <= product[35:0];
    end
  end

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
          P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
          P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = REGISTER_OUTPUT ? register_p : product[35:0];

endmodule
