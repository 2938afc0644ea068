// Channel delay and clip

module channel_delay_clip #(
  parameter int CHANNELS = 12
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,
  input  logic [CHANNELS-1:0][3:0] raw_codes,
  input  logic [CHANNELS-1:0][3:0] delay,
  input  logic [CHANNELS-1:0][3:0] clip,
  input  logic [CHANNELS-1:0]      mask,
  output logic [CHANNELS-1:0][3:0] codes
);
  logic [3:0] write_address;
  logic       flushing;

  // step the write slot
  always_ff @(posedge clk) begin
    if (rst) write_address <= '0;
    else     write_address <= write_address + 4'd1;
  end

  // keep one flush register per link, not one for all
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) flushing <= 1'b1;
    else     flushing <= flush;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [3:0] store [16];
    logic [3:0] delay_local;
    logic [3:0] clip_local;
    logic [3:0] read_address;
    logic [3:0] delayed;
    logic [3:0] level;

    // Mask before the delay, like a link mask, so that a mask reaches a delayed channel
    // delay bins later.
    always_ff @(posedge clk) store[write_address] <= mask[c] ? 4'd0 : raw_codes[c];

    // The read trails the write by one slot plus the delay. A delay of 0 then reads the word
    // written in the previous cycle, and a delay of 15 reads a slot in the cycle that rewrites
    // it, which still returns the old word.
    always_ff @(posedge clk) begin
      delay_local  <= delay[c];
      read_address <= write_address - delay_local;
      delayed      <= store[read_address];
    end

    // Pass the clip level through two registers so that a new level first meets the bin read
    // in the cycle it was written, and never an older one.
    always_ff @(posedge clk) begin
      clip_local <= clip[c];
      level      <= flushing ? 4'd0 : clip_local;
    end

    // Test the zero level first so that an unwritten slot cannot leak X in simulation.
    always_ff @(posedge clk) begin
      codes[c] <= (level == 4'd0 || delayed > level) ? level : delayed;
    end
  end

endmodule
