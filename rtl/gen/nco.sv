// Numerically controlled oscillator

// The sine table fills one EBR with two read ports, the cosine being the sine
// a quarter turn on. One EBR replaces about 800 LUTs of ROM for both ports.
module nco (
  input  logic               clk,
  input  logic               rst,
  input  logic               valid,
  input  logic               pulse,
  input  logic [31:0]        increment,
  output logic signed [17:0] cosine,
  output logic signed [17:0] sine
);

  localparam int ENTRIES = 1024;

  typedef logic signed [17:0] table_t [ENTRIES];

  // Build round(131071 sin(2 pi a / 1024)) at elaboration
  function automatic table_t build_table();
    table_t result;
    real    angle;
    for (int index = 0; index < ENTRIES; index++) begin
      angle = 2.0 * 3.141592653589793 * index / ENTRIES;
      result[index] = 18'($rtoi($floor(131071.0 * $sin(angle) + 0.5)));
    end
    return result;
  endfunction

  localparam table_t TABLE = build_table();

  // Advance the phase, restart it on the pulse sample
  logic [31:0] phase;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)        phase <= '0;
    else if (valid) phase <= pulse ? 32'd0 : phase + increment;
  end

  // Read both ports, two cycles from address to output
  logic [9:0] sine_address, cosine_address;

  assign sine_address   = phase[31:22];
  assign cosine_address = phase[31:22] + 10'd256;

`ifdef SYNTHESIS
  // Instantiate the EBR with its output register, because Yosys maps a
  // registered read to the memory's address register only and leaves a
  // 4.3 ns clock-to-output time in front of the fabric. One word of 18 bits
  // takes 20 bits of an INITVAL row.
  function automatic logic [319:0] initval(int row);
    logic [319:0] result;
    result = '0;
    for (int word = 0; word < 16; word++)
      result[word * 20 +: 18] = TABLE[row * 16 + word];
    return result;
  endfunction

  logic [17:0] sine_word, cosine_word;

  DP16KD #(
    .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED"),
    .INITVAL_00(initval(0)),
    .INITVAL_01(initval(1)),
    .INITVAL_02(initval(2)),
    .INITVAL_03(initval(3)),
    .INITVAL_04(initval(4)),
    .INITVAL_05(initval(5)),
    .INITVAL_06(initval(6)),
    .INITVAL_07(initval(7)),
    .INITVAL_08(initval(8)),
    .INITVAL_09(initval(9)),
    .INITVAL_0A(initval(10)),
    .INITVAL_0B(initval(11)),
    .INITVAL_0C(initval(12)),
    .INITVAL_0D(initval(13)),
    .INITVAL_0E(initval(14)),
    .INITVAL_0F(initval(15)),
    .INITVAL_10(initval(16)),
    .INITVAL_11(initval(17)),
    .INITVAL_12(initval(18)),
    .INITVAL_13(initval(19)),
    .INITVAL_14(initval(20)),
    .INITVAL_15(initval(21)),
    .INITVAL_16(initval(22)),
    .INITVAL_17(initval(23)),
    .INITVAL_18(initval(24)),
    .INITVAL_19(initval(25)),
    .INITVAL_1A(initval(26)),
    .INITVAL_1B(initval(27)),
    .INITVAL_1C(initval(28)),
    .INITVAL_1D(initval(29)),
    .INITVAL_1E(initval(30)),
    .INITVAL_1F(initval(31)),
    .INITVAL_20(initval(32)),
    .INITVAL_21(initval(33)),
    .INITVAL_22(initval(34)),
    .INITVAL_23(initval(35)),
    .INITVAL_24(initval(36)),
    .INITVAL_25(initval(37)),
    .INITVAL_26(initval(38)),
    .INITVAL_27(initval(39)),
    .INITVAL_28(initval(40)),
    .INITVAL_29(initval(41)),
    .INITVAL_2A(initval(42)),
    .INITVAL_2B(initval(43)),
    .INITVAL_2C(initval(44)),
    .INITVAL_2D(initval(45)),
    .INITVAL_2E(initval(46)),
    .INITVAL_2F(initval(47)),
    .INITVAL_30(initval(48)),
    .INITVAL_31(initval(49)),
    .INITVAL_32(initval(50)),
    .INITVAL_33(initval(51)),
    .INITVAL_34(initval(52)),
    .INITVAL_35(initval(53)),
    .INITVAL_36(initval(54)),
    .INITVAL_37(initval(55)),
    .INITVAL_38(initval(56)),
    .INITVAL_39(initval(57)),
    .INITVAL_3A(initval(58)),
    .INITVAL_3B(initval(59)),
    .INITVAL_3C(initval(60)),
    .INITVAL_3D(initval(61)),
    .INITVAL_3E(initval(62)),
    .INITVAL_3F(initval(63)),
    .INIT_DATA("STATIC")
  ) u_table (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b0), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(sine_address[9]), .ADA12(sine_address[8]), .ADA11(sine_address[7]),
    .ADA10(sine_address[6]), .ADA9(sine_address[5]),
    .ADA8(sine_address[4]), .ADA7(sine_address[3]), .ADA6(sine_address[2]),
    .ADA5(sine_address[1]), .ADA4(sine_address[0]),
    .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
    .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0),
    .DIA5(1'b0), .DIA4(1'b0), .DIA3(1'b0), .DIA2(1'b0), .DIA1(1'b0), .DIA0(1'b0),
    .DOA17(sine_word[17]), .DOA16(sine_word[16]), .DOA15(sine_word[15]), .DOA14(sine_word[14]),
    .DOA13(sine_word[13]),
    .DOA12(sine_word[12]), .DOA11(sine_word[11]), .DOA10(sine_word[10]), .DOA9(sine_word[9]),
    .DOA8(sine_word[8]),
    .DOA7(sine_word[7]), .DOA6(sine_word[6]), .DOA5(sine_word[5]), .DOA4(sine_word[4]),
    .DOA3(sine_word[3]),
    .DOA2(sine_word[2]), .DOA1(sine_word[1]), .DOA0(sine_word[0]),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(cosine_address[9]), .ADB12(cosine_address[8]), .ADB11(cosine_address[7]),
    .ADB10(cosine_address[6]), .ADB9(cosine_address[5]),
    .ADB8(cosine_address[4]), .ADB7(cosine_address[3]), .ADB6(cosine_address[2]),
    .ADB5(cosine_address[1]), .ADB4(cosine_address[0]),
    .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .DOB17(cosine_word[17]), .DOB16(cosine_word[16]), .DOB15(cosine_word[15]),
    .DOB14(cosine_word[14]), .DOB13(cosine_word[13]),
    .DOB12(cosine_word[12]), .DOB11(cosine_word[11]), .DOB10(cosine_word[10]),
    .DOB9(cosine_word[9]), .DOB8(cosine_word[8]),
    .DOB7(cosine_word[7]), .DOB6(cosine_word[6]), .DOB5(cosine_word[5]), .DOB4(cosine_word[4]),
    .DOB3(cosine_word[3]),
    .DOB2(cosine_word[2]), .DOB1(cosine_word[1]), .DOB0(cosine_word[0])
  );

  assign sine   = sine_word;
  assign cosine = cosine_word;
`else
  logic signed [17:0] sine_raw, cosine_raw;

  always_ff @(posedge clk) begin
    sine_raw   <= TABLE[sine_address];
    cosine_raw <= TABLE[cosine_address];
    sine       <= sine_raw;
    cosine     <= cosine_raw;
  end
`endif

endmodule

`ifdef SYNTHESIS
// Ports of the ECP5 EBR that the NCO uses. The device cell library declares
// this primitive only in its simulation file, which the flow does not read
// before elaboration, and synthesis replaces this declaration with its own.
(* blackbox *)
module DP16KD #(
  parameter int            DATA_WIDTH_A = 18,
  parameter int            DATA_WIDTH_B = 18,
  parameter string         REGMODE_A = "NOREG",
  parameter string         REGMODE_B = "NOREG",
  parameter string         RESETMODE = "SYNC",
  parameter string         ASYNC_RESET_RELEASE = "SYNC",
  parameter string         CSDECODE_A = "0b000",
  parameter string         CSDECODE_B = "0b000",
  parameter string         WRITEMODE_A = "NORMAL",
  parameter string         WRITEMODE_B = "NORMAL",
  parameter string         GSR = "ENABLED",
  parameter string         INIT_DATA = "STATIC",
  parameter logic [319:0] INITVAL_00 = '0,
  parameter logic [319:0] INITVAL_01 = '0,
  parameter logic [319:0] INITVAL_02 = '0,
  parameter logic [319:0] INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0,
  parameter logic [319:0] INITVAL_05 = '0,
  parameter logic [319:0] INITVAL_06 = '0,
  parameter logic [319:0] INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0,
  parameter logic [319:0] INITVAL_09 = '0,
  parameter logic [319:0] INITVAL_0A = '0,
  parameter logic [319:0] INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0,
  parameter logic [319:0] INITVAL_0D = '0,
  parameter logic [319:0] INITVAL_0E = '0,
  parameter logic [319:0] INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0,
  parameter logic [319:0] INITVAL_11 = '0,
  parameter logic [319:0] INITVAL_12 = '0,
  parameter logic [319:0] INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0,
  parameter logic [319:0] INITVAL_15 = '0,
  parameter logic [319:0] INITVAL_16 = '0,
  parameter logic [319:0] INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0,
  parameter logic [319:0] INITVAL_19 = '0,
  parameter logic [319:0] INITVAL_1A = '0,
  parameter logic [319:0] INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0,
  parameter logic [319:0] INITVAL_1D = '0,
  parameter logic [319:0] INITVAL_1E = '0,
  parameter logic [319:0] INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0,
  parameter logic [319:0] INITVAL_21 = '0,
  parameter logic [319:0] INITVAL_22 = '0,
  parameter logic [319:0] INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0,
  parameter logic [319:0] INITVAL_25 = '0,
  parameter logic [319:0] INITVAL_26 = '0,
  parameter logic [319:0] INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0,
  parameter logic [319:0] INITVAL_29 = '0,
  parameter logic [319:0] INITVAL_2A = '0,
  parameter logic [319:0] INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0,
  parameter logic [319:0] INITVAL_2D = '0,
  parameter logic [319:0] INITVAL_2E = '0,
  parameter logic [319:0] INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0,
  parameter logic [319:0] INITVAL_31 = '0,
  parameter logic [319:0] INITVAL_32 = '0,
  parameter logic [319:0] INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0,
  parameter logic [319:0] INITVAL_35 = '0,
  parameter logic [319:0] INITVAL_36 = '0,
  parameter logic [319:0] INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0,
  parameter logic [319:0] INITVAL_39 = '0,
  parameter logic [319:0] INITVAL_3A = '0,
  parameter logic [319:0] INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0,
  parameter logic [319:0] INITVAL_3D = '0,
  parameter logic [319:0] INITVAL_3E = '0,
  parameter logic [319:0] INITVAL_3F = '0
) (
  input  logic CLKA, CEA, OCEA, WEA, RSTA, CSA2, CSA1, CSA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
               ADA1, ADA0,
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
               DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
               DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic CLKB, CEB, OCEB, WEB, RSTB, CSB2, CSB1, CSB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
               ADB1, ADB0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
               DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
               DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
