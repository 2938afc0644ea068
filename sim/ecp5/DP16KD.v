`timescale 1ps/1ps
// DP16KD block RAM model

module DP16KD (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter WID = 0;
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  // The model covers the modes that Yosys maps to: 18 bits on both ports with two byte
  // enables on ADx1..0, 9 bits on both ports addressed by ADx13..3, and 36 bits written on
  // port A and read on port B with four byte enables on ADA3..0. Each INITVAL row holds 16
  // words of 18 bits in 20-bit fields. A 9-bit word w is the low (w even) or high half of
  // 18-bit word w / 2, and a 36-bit word w is held as 18-bit words 2w (DIA, DOA) and 2w + 1
  // (DIB, DOB).
  reg [17:0] memory [0:1023];
  reg [17:0] out_a = 18'h0;
  reg [17:0] out_b = 18'h0;
  reg [17:0] wide_low = 18'h0;

  wire [17:0] in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;
  wire        wide = DATA_WIDTH_A == 36;
  wire        narrow = DATA_WIDTH_A == 9;
  wire [9:0]  row_a = address_a[13:4];
  wire [9:0]  row_b = address_b[13:4];
  wire [4:0]  half_a = address_a[3] ? 5'd9 : 5'd0;
  wire [4:0]  half_b = address_b[3] ? 5'd9 : 5'd0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = wide ? wide_low : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  task load_row(input integer row, input [319:0] value);
    integer i;
    for (i = 0; i < 16; i = i + 1) memory[16 * row + i] = value[20 * i +: 18];
  endtask

  // Refuse modes outside the model and load the initial contents
  initial begin
    if (!((DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) || (DATA_WIDTH_A == 9 && DATA_WIDTH_B == 9)
          || (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
        || REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
        || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD %m: mode outside the model (widths %0d/%0d)", DATA_WIDTH_A, DATA_WIDTH_B);
      load_row(0, INITVAL_00);
      load_row(1, INITVAL_01);
      load_row(2, INITVAL_02);
      load_row(3, INITVAL_03);
      load_row(4, INITVAL_04);
      load_row(5, INITVAL_05);
      load_row(6, INITVAL_06);
      load_row(7, INITVAL_07);
      load_row(8, INITVAL_08);
      load_row(9, INITVAL_09);
      load_row(10, INITVAL_0A);
      load_row(11, INITVAL_0B);
      load_row(12, INITVAL_0C);
      load_row(13, INITVAL_0D);
      load_row(14, INITVAL_0E);
      load_row(15, INITVAL_0F);
      load_row(16, INITVAL_10);
      load_row(17, INITVAL_11);
      load_row(18, INITVAL_12);
      load_row(19, INITVAL_13);
      load_row(20, INITVAL_14);
      load_row(21, INITVAL_15);
      load_row(22, INITVAL_16);
      load_row(23, INITVAL_17);
      load_row(24, INITVAL_18);
      load_row(25, INITVAL_19);
      load_row(26, INITVAL_1A);
      load_row(27, INITVAL_1B);
      load_row(28, INITVAL_1C);
      load_row(29, INITVAL_1D);
      load_row(30, INITVAL_1E);
      load_row(31, INITVAL_1F);
      load_row(32, INITVAL_20);
      load_row(33, INITVAL_21);
      load_row(34, INITVAL_22);
      load_row(35, INITVAL_23);
      load_row(36, INITVAL_24);
      load_row(37, INITVAL_25);
      load_row(38, INITVAL_26);
      load_row(39, INITVAL_27);
      load_row(40, INITVAL_28);
      load_row(41, INITVAL_29);
      load_row(42, INITVAL_2A);
      load_row(43, INITVAL_2B);
      load_row(44, INITVAL_2C);
      load_row(45, INITVAL_2D);
      load_row(46, INITVAL_2E);
      load_row(47, INITVAL_2F);
      load_row(48, INITVAL_30);
      load_row(49, INITVAL_31);
      load_row(50, INITVAL_32);
      load_row(51, INITVAL_33);
      load_row(52, INITVAL_34);
      load_row(53, INITVAL_35);
      load_row(54, INITVAL_36);
      load_row(55, INITVAL_37);
      load_row(56, INITVAL_38);
      load_row(57, INITVAL_39);
      load_row(58, INITVAL_3A);
      load_row(59, INITVAL_3B);
      load_row(60, INITVAL_3C);
      load_row(61, INITVAL_3D);
      load_row(62, INITVAL_3E);
      load_row(63, INITVAL_3F);
  end

  // Port A, or the write side of the 36-bit mode
  always @(posedge CLKA or posedge RSTA) begin
    if (RSTA) begin
      out_a <= 18'h0;
    end else if (CEA && select_a) begin
      if (wide) begin
        if (WEA) begin
          if (ADA0) memory[{address_a[13:5], 1'b0}][8:0]  <= in_a[8:0];
          if (ADA1) memory[{address_a[13:5], 1'b0}][17:9] <= in_a[17:9];
          if (ADA2) memory[{address_a[13:5], 1'b1}][8:0]  <= in_b[8:0];
          if (ADA3) memory[{address_a[13:5], 1'b1}][17:9] <= in_b[17:9];
        end
      end else if (narrow) begin
        if (WEA) memory[row_a][half_a +: 9] <= in_a[8:0];
        if (!WEA || WRITEMODE_A == "READBEFOREWRITE") out_a <= {9'h0, memory[row_a][half_a +: 9]};
        else if (WRITEMODE_A == "WRITETHROUGH") out_a <= {9'h0, in_a[8:0]};
      end else if (WEA) begin
        if (ADA0) memory[address_a[13:4]][8:0]  <= in_a[8:0];
        if (ADA1) memory[address_a[13:4]][17:9] <= in_a[17:9];
        if (WRITEMODE_A == "READBEFOREWRITE") out_a <= memory[address_a[13:4]];
        else if (WRITEMODE_A == "WRITETHROUGH")
          out_a <= {ADA1 ? in_a[17:9] : memory[address_a[13:4]][17:9], ADA0 ? in_a[8:0] : memory[address_a[13:4]][8:0]};
      end else begin
        out_a <= memory[address_a[13:4]];
      end
    end
  end

  // Port B, or the read side of the 36-bit mode
  always @(posedge CLKB or posedge RSTB) begin
    if (RSTB) begin
      out_b <= 18'h0;
      wide_low <= 18'h0;
    end else if (CEB && select_b) begin
      if (wide) begin
        wide_low <= memory[{address_b[13:5], 1'b0}];
        out_b <= memory[{address_b[13:5], 1'b1}];
      end else if (narrow) begin
        if (WEB) memory[row_b][half_b +: 9] <= in_b[8:0];
        if (!WEB || WRITEMODE_B == "READBEFOREWRITE") out_b <= {9'h0, memory[row_b][half_b +: 9]};
        else if (WRITEMODE_B == "WRITETHROUGH") out_b <= {9'h0, in_b[8:0]};
      end else if (WEB) begin
        if (ADB0) memory[address_b[13:4]][8:0]  <= in_b[8:0];
        if (ADB1) memory[address_b[13:4]][17:9] <= in_b[17:9];
        if (WRITEMODE_B == "READBEFOREWRITE") out_b <= memory[address_b[13:4]];
        else if (WRITEMODE_B == "WRITETHROUGH")
          out_b <= {ADB1 ? in_b[17:9] : memory[address_b[13:4]][17:9], ADB0 ? in_b[8:0] : memory[address_b[13:4]][8:0]};
      end else begin
        out_b <= memory[address_b[13:4]];
      end
    end
  end

endmodule
