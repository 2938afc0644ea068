// Trigger path

module trigger_path
  import trigger_path_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [127:0][3:0]  raw_codes,
  input  logic [10:0]        raw_bin,
  input  logic [127:0][3:0]  channel_delay,
  input  logic [127:0][3:0]  channel_clip,
  input  logic [127:0]       channel_mask,
  input  logic [191:0][12:0] threshold,
  input  logic [191:0]       patch_enable,
  input  logic               armed,
  output logic [127:0][3:0]  codes,
  output logic [10:0]        codes_bin,
  output logic [10:0]        codes_bin_next,
  output logic [95:0][6:0]   sum7,
  output logic [95:0][8:0]   sum19,
  output logic [191:0]       hits,
  output logic [10:0]        hits_bin,
  output logic [10:0]        hits_bin_next,
  output logic [1:0]         trigger_bits,
  output logic [10:0]        trigger_bin
);

  // data bin of every stage
  logic [10:0] bin_stage [1:TRIGGER_PATH_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= TRIGGER_PATH_DEPTH; s++) bin_stage[s] <= '0;
    end else begin
      bin_stage[1] <= raw_bin;
      for (int s = 2; s <= TRIGGER_PATH_DEPTH; s++) bin_stage[s] <= bin_stage[s-1];
    end
  end

  assign codes_bin   = bin_stage[CODES_DEPTH];
  assign hits_bin    = bin_stage[HITS_DEPTH];
  assign trigger_bin = bin_stage[TRIGGER_PATH_DEPTH];

  // Export the stage before each, which holds its value of the next cycle
  assign codes_bin_next = bin_stage[CODES_DEPTH - 1];
  assign hits_bin_next  = bin_stage[HITS_DEPTH - 1];

  // Force codes to zero and hold hits off after a reset until every delay slot and every
  // pipeline stage holds data written after the reset.
  logic [6:0] warm_count;
  logic       flush;
  logic       settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      warm_count <= '0;
      flush      <= 1'b1;
      settled    <= 1'b0;
    end else begin
      if (warm_count < 7'(SETTLE_CYCLES)) warm_count <= warm_count + 7'd1;
      flush   <= warm_count < 7'(FLUSH_CYCLES);
      settled <= warm_count == 7'(SETTLE_CYCLES);
    end
  end

  // channel delay and clip per link
  for (genvar link = 0; link < 12; link++) begin : g_link
    localparam int FIRST = link < 8 ? 12 * link : 96 + 8 * (link - 8);
    localparam int COUNT = link < 8 ? 12 : 8;

    channel_delay_clip #(.CHANNELS(COUNT)) u_delay_clip (
      .clk       (clk),
      .rst       (rst),
      .flush     (flush),
      .raw_codes (raw_codes[FIRST +: COUNT]),
      .delay     (channel_delay[FIRST +: COUNT]),
      .clip      (channel_clip[FIRST +: COUNT]),
      .mask      (channel_mask[FIRST +: COUNT]),
      .codes     (codes[FIRST +: COUNT])
    );
  end

  // patch slices, one per backplane board
  logic [7:0] any7;
  logic [7:0] any19;

  for (genvar k = 0; k < 8; k++) begin : g_slice
    patch_slice #(.SLICE(k)) u_slice (
      .clk         (clk),
      .rst         (rst),
      .codes       (codes),
      .codes_phase (codes_bin[3:0]),
      .hit_enable  (settled),
      .threshold7  (threshold[12 * k +: 12]),
      .threshold19 (threshold[96 + 12 * k +: 12]),
      .enable7     (patch_enable[12 * k +: 12]),
      .enable19    (patch_enable[96 + 12 * k +: 12]),
      .sum7        (sum7[12 * k +: 12]),
      .sum19       (sum19[12 * k +: 12]),
      .hits7       (hits[12 * k +: 12]),
      .hits19      (hits[96 + 12 * k +: 12]),
      .any7        (any7[k]),
      .any19       (any19[k])
    );
  end

  // trigger bits, cleared at once by the reset
  always_ff @(posedge clk) begin
    if (rst) trigger_bits <= '0;
    else     trigger_bits <= armed ? {|any19, |any7} : 2'b00;
  end

endmodule
