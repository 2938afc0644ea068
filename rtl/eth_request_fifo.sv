// Register request FIFO, rx to sys

module eth_request_fifo #(
  parameter int SLOTS      = 3,
  parameter int SLOT_WORDS = eth_pkg::REQUEST_WORDS,
  parameter int COUNT_BITS = 3
) (
  input  logic        write_clk,
  input  logic        keep_rst,
  input  logic        write_enable,
  input  logic [7:0]  write_word,
  input  logic [31:0] write_data,
  input  logic        write_commit,
  output logic        write_slot_free,

  input  logic        read_clk,
  input  logic        read_rst,
  output logic        read_available,
  input  logic [7:0]  read_word,
  output logic [31:0] read_data,
  input  logic        read_release
);

  localparam int DEPTH = SLOTS * SLOT_WORDS;
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [31:0] memory [DEPTH];

  // Write side
  // The published count and the slot base live through a reset of the rx domain and are
  // cleared only with sys, so a frame cut by an rx reset is never seen and the next one
  // restarts in the same slot.
  logic [COUNT_BITS-1:0]   write_count;
  logic [COUNT_BITS-1:0]   read_count_seen;
  logic [ADDRESS_BITS-1:0] write_base;

  always_ff @(posedge write_clk or posedge keep_rst) begin
    if (keep_rst) begin
      write_count <= '0;
      write_base  <= '0;
    end else if (write_commit) begin
      write_count <= write_count + 1'b1;
      write_base  <= write_base == ADDRESS_BITS'((SLOTS - 1) * SLOT_WORDS)
                     ? '0 : write_base + ADDRESS_BITS'(SLOT_WORDS);
    end
  end

  assign write_slot_free = COUNT_BITS'(write_count - read_count_seen) < COUNT_BITS'(SLOTS);

  always_ff @(posedge write_clk) begin
    if (write_enable) memory[write_base + ADDRESS_BITS'(write_word)] <= write_data;
  end

  // Cross the frame counts
  // Each count steps by one per frame, so its Gray code changes one bit at a time. The
  // synchronizer into rx is kept through the rx reset, because a stale read count only
  // makes the FIFO look fuller, while a cleared one would free slots still unread.
  logic [COUNT_BITS-1:0] write_count_seen;
  logic [COUNT_BITS-1:0] read_count;

  cdc_gray_count #(.WIDTH(COUNT_BITS), .SOURCE_ASYNC_RESET(1'b1)) write_crossing (
    .source_clk (write_clk),
    .source_rst (keep_rst),
    .count_in   (write_count),
    .target_clk (read_clk),
    .target_rst (read_rst),
    .count_out  (write_count_seen)
  );

  cdc_gray_count #(.WIDTH(COUNT_BITS), .TARGET_ASYNC_RESET(1'b1)) read_crossing (
    .source_clk (read_clk),
    .source_rst (read_rst),
    .count_in   (read_count),
    .target_clk (write_clk),
    .target_rst (keep_rst),
    .count_out  (read_count_seen)
  );

  // Read side
  logic [ADDRESS_BITS-1:0] read_base;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_count <= '0;
      read_base  <= '0;
    end else if (read_release) begin
      read_count <= read_count + 1'b1;
      read_base  <= read_base == ADDRESS_BITS'((SLOTS - 1) * SLOT_WORDS)
                    ? '0 : read_base + ADDRESS_BITS'(SLOT_WORDS);
    end
  end

  assign read_available = write_count_seen != read_count;

  // Read in two clocks
  // The second register keeps the slow EBR output off the bridge's logic.
  logic [31:0] read_array;

  always_ff @(posedge read_clk) begin
    read_array <= memory[read_base + ADDRESS_BITS'(read_word)];
    read_data  <= read_array;
  end

endmodule
