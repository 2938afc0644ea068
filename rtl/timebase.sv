// Accept decoding and timebase

module timebase (
  input  logic        clk,
  input  logic        rst,
  input  logic        macc,
  input  logic        trigger_enable,
  input  logic        d_written,
  input  logic        clear_timestamp,
  input  logic        clear_errors,
  output logic [10:0] core_bin,
  output logic        core_bin_clear,
  output logic [47:0] timestamp,
  output logic        accept,
  output logic [1:0]  acc_bits,
  output logic        sync_seen,
  output logic        armed,
  output logic [15:0] sync_errors
);

  // Capture the accept pair, accept in the first half of the bin
  // The master changes the pair on its clock edges, which the core clock reproduces, so a
  // fixed delay of 80 taps (2 ns, half a bit) moves the sampling point to the middle of the
  // bit. The pair has too few transitions to train on.
  logic macc_delayed;
  logic rise_bit;
  logic fall_bit;
  logic accept_early;
  logic accept_capture;
  logic sync_capture;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(80)) macc_delay (
    .A         (macc),
    .LOADN     (1'b1),
    .MOVE      (1'b0),
    .DIRECTION (1'b0),
    .Z         (macc_delayed),
    .CFLAG     ()
  );

  IDDRX1F macc_ddr (
    .D    (macc_delayed),
    .SCLK (clk),
    .RST  (rst),
    .Q0   (rise_bit),
    .Q1   (fall_bit)
  );

  // Pair the bits of one bin
  // With the delay, the falling edge samples the middle of a bin's accept bit and the next
  // rising edge the middle of its sync bit, so the accept waits one cycle for its sync bit.
  always_ff @(posedge clk) begin
    if (rst) accept_early <= 1'b0;
    else     accept_early <= fall_bit;
  end

  assign accept_capture = accept_early;
  assign sync_capture   = rise_bit;

  // Decode the pair and run the bin counter
  // The counter is loaded with zero on the edge that presents the sync mark, so the mark
  // and bin 0 appear in the same cycle.
  logic        sync_mark;
  logic [36:0] marks;
  logic        expected_mark;
  logic        sync_error;

  assign sync_error    = sync_seen && (expected_mark != sync_capture);

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_mark <= 1'b0;
      core_bin  <= '0;
      expected_mark <= 1'b0;
      marks     <= '0;
      sync_seen <= 1'b0;
    end else begin
      sync_mark <= sync_capture;
      core_bin  <= sync_capture ? 11'd0 : core_bin + 11'd1;
      // core_bin == 2047 from the next edge on, kept in a register of its own
      expected_mark <= !sync_capture && core_bin == 11'd2046;
      if (clear_timestamp)                    marks <= '0;
      else if (sync_capture || expected_mark) marks <= marks + 37'd1;
      if (sync_capture) sync_seen <= 1'b1;
    end
  end

  assign timestamp = {marks, core_bin};

  // Register the accept twice, once by the accept lines and once for the event builder
  // The builder sits across the die, and its decode of the accept did not fit the cycle after
  // that route. Keep stops synthesis from merging the two registers.
  logic accept_near;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      accept_near <= 1'b0;
      accept      <= 1'b0;
    end else begin
      accept_near <= accept_capture;
      accept      <= accept_capture;
    end
  end

  // Flag a bin counter that starts from zero at the next edge, for the copies that step with it
  assign core_bin_clear = rst || sync_capture;

  // Count sync errors
  always_ff @(posedge clk) begin
    if (rst)                                  sync_errors <= '0;
    else if (clear_errors)                    sync_errors <= '0;
    else if (sync_error && sync_errors != '1) sync_errors <= sync_errors + 16'd1;
  end

  // Repeat both bits to the accept lines and arm the trigger
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_bits <= '0;
      armed    <= 1'b0;
    end else begin
      acc_bits <= {sync_mark, accept_near};
      armed    <= trigger_enable && d_written && sync_seen;
    end
  end

endmodule
