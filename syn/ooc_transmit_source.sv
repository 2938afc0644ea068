// Transmit FIFO and event source, out of context

module ooc_transmit_source (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_enable,
  input  logic [9:0]  write_offset,
  input  logic [15:0] write_data,
  input  logic        write_publish,
  output logic [5:0]  write_free,

  input  logic        read_clk,
  input  logic        read_rst,
  output logic [5:0]  read_count,

  input  logic [47:0] destination_mac,
  input  logic [47:0] board_mac,
  input  logic [7:0]  sector_id,
  output logic        event_valid,
  input  logic        event_start,
  input  logic        event_next,
  input  logic        event_done,
  output logic [7:0]  event_data,
  output logic        event_last,
  output logic [31:0] events_sent
);

  logic        transmit_ready;
  logic [9:0]  transmit_offset;
  logic [15:0] transmit_data;
  logic        transmit_release;

  // Transmit FIFO as in the top level, hram to sys
  frame_fifo #(.W(16), .SLOT_WORDS(720), .SLOTS(4), .OUTPUT_STAGE(1'b1)) u_transmit_fifo (
    .*,
    .read_ready   (transmit_ready),
    .read_offset  (transmit_offset),
    .read_data    (transmit_data),
    .read_release (transmit_release)
  );

  // Frame bytes to the MAC's event port
  event_source #(.READ_LATENCY(3)) u_event_source (.*, .clk(read_clk), .rst(read_rst));

endmodule
