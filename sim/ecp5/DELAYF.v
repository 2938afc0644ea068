`timescale 1ps/1ps
// DELAYF input delay model

module DELAYF (A, LOADN, MOVE, DIRECTION, Z, CFLAG);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  input A;
  input LOADN;
  input MOVE;
  input DIRECTION;
  output Z;
  output CFLAG;

  // 128 taps of an assumed 25 ps each
  localparam integer TAP_PS = 25;
  localparam [6:0] MAX_TAP = 7'd127;
  localparam [6:0] LOAD_VALUE = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE[6:0] : 7'd0;

  reg [6:0] tap;
  reg delayed;

  initial begin
    tap = LOAD_VALUE;
    delayed = 1'b0;
    if (DEL_MODE != "USER_DEFINED")
      $display("%m: DEL_MODE %s is modelled with a zero start delay", DEL_MODE);
  end

  // load the start value while LOADN is low, step one tap on the falling edge of MOVE
  always @(negedge LOADN or negedge MOVE) begin
    if (LOADN !== 1'b1) begin
      tap = LOAD_VALUE;
    end else if (DIRECTION === 1'b0) begin
      if (tap != MAX_TAP) tap = tap + 7'd1;
    end else if (DIRECTION === 1'b1) begin
      if (tap != 7'd0) tap = tap - 7'd1;
    end
  end

  // Delay A by the tap setting in two halves of at most 1.6 ns. Verilator assigns the value that
  // the right-hand side has when an intra-assignment delay ends, which equals a transport delay
  // only while the input holds for longer than the delay. Every link bit lasts at least 2 ns.
  reg half;

  initial half = 1'b0;

  always @(A)    half <= #((tap * TAP_PS) / 2) A;
  always @(half) delayed <= #(tap * TAP_PS - (tap * TAP_PS) / 2) half;

  assign Z = delayed;
  assign CFLAG = (DIRECTION === 1'b0 && tap == MAX_TAP) || (DIRECTION === 1'b1 && tap == 7'd0);
endmodule
