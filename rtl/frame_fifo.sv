// Whole-record FIFO

module frame_fifo #(
  parameter int W = 288,
  parameter int SLOT_WORDS = 40,
  parameter int SLOTS = 25,
  parameter bit PUBLISH_WORD_POINTER = 1'b0,
  // one register per block RAM before the select, for a FIFO whose RAMs lie far apart
  parameter bit OUTPUT_STAGE = 1'b0,
  localparam int O = $clog2(SLOT_WORDS),
  localparam int A = $clog2(SLOTS * SLOT_WORDS)
) (
  input  logic         write_clk,
  input  logic         write_rst,
  input  logic         write_enable,
  input  logic [O-1:0] write_offset,
  input  logic [W-1:0] write_data,
  input  logic         write_publish,
  output logic [5:0]   write_free,

  input  logic         read_clk,
  input  logic         read_rst,
  output logic         read_ready,
  input  logic [O-1:0] read_offset,
  output logic [W-1:0] read_data,
  input  logic         read_release,
  output logic [5:0]   read_count
);

  // Counts, Gray codes and slot bases have no reset, so their power-on values are given at the
  // declarations. A reset of either side keeps them, and a record cut by a write reset is
  // written again from word 0 of the same slot.
  /* verilator lint_off PROCASSINIT */

  localparam int WORDS = SLOTS * SLOT_WORDS;
  localparam logic [A-1:0] LAST_BASE = A'((SLOTS - 1) * SLOT_WORDS);

  // Split the words into banks of one block RAM depth
  // With OUTPUT_STAGE each bank is one EBR deep at a width of up to 18 bits, so that its read
  // data can be registered before the select. Otherwise all words stay in one bank.
  localparam int RAM_DEPTH  = W > 9 ? 1024 : W > 4 ? 2048 : W > 2 ? 4096 : W > 1 ? 8192 : 16384;
  localparam int BANK_WORDS = OUTPUT_STAGE && WORDS > RAM_DEPTH ? RAM_DEPTH : WORDS;
  localparam int BANKS      = (WORDS + BANK_WORDS - 1) / BANK_WORDS;
  localparam int L          = $clog2(BANK_WORDS);
  localparam int B          = BANKS > 1 ? $clog2(BANKS) : 1;

  function automatic logic [B-1:0] bank_of(input logic [A-1:0] address);
    return BANKS > 1 ? B'(address >> L) : '0;
  endfunction

  function automatic logic [7:0] gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] binary(input logic [7:0] code);
    logic [7:0] value;
    value[7] = code[7];
    for (int i = 6; i >= 0; i--) value[i] = value[i+1] ^ code[i];
    return value;
  endfunction

  logic [7:0]   published      = '0;
  logic [7:0]   published_gray = '0;
  logic [A-1:0] write_base     = '0;
  logic [7:0]   released       = '0;
  logic [7:0]   released_gray  = '0;
  logic [A-1:0] read_base      = '0;

  // Write side
  logic [7:0]   released_seen_gray;
  logic [7:0]   released_seen = '0;
  logic [7:0]   write_used;
  logic         publish_now;

  logic [A-1:0] write_address;

  assign publish_now   = write_publish && !write_rst;
  assign write_address = write_base + A'(write_offset);

  // Step the count and the slot base together
  // A planted variant publishes a word pointer instead, which moves several Gray bits at once.
  logic [7:0] published_next;
  logic [7:0] published_code;

  assign published_next = published + 8'd1;

  if (PUBLISH_WORD_POINTER) begin : g_word_pointer
    logic [7:0] word_pointer;
    assign word_pointer   = published_next * 8'(SLOT_WORDS % 256);
    assign published_code = gray(word_pointer);
  end else begin : g_frame_count
    assign published_code = gray(published_next);
  end

  always_ff @(posedge write_clk) begin
    if (publish_now) begin
      published      <= published_next;
      published_gray <= published_code;
      write_base     <= write_base == LAST_BASE ? '0 : write_base + A'(SLOT_WORDS);
    end
  end

  cdc_sync #(.WIDTH(8)) sync_released (
    .clk(write_clk), .rst(1'b0), .d(released_gray), .q(released_seen_gray)
  );

  // Decode the Gray count in a register of its own, which keeps it off the free-slot path
  always_ff @(posedge write_clk) released_seen <= binary(released_seen_gray);
  assign write_used    = published - released_seen;
  assign write_free    = 6'(8'(SLOTS) - write_used);

  // Read side
  logic [A-1:0] read_address = '0;
  logic [7:0]   published_seen_gray;
  logic [7:0]   published_seen = '0;
  logic [7:0]   read_used;
  logic         release_now;

  cdc_sync #(.WIDTH(8)) sync_published (
    .clk(read_clk), .rst(1'b0), .d(published_gray), .q(published_seen_gray)
  );

  always_ff @(posedge read_clk) published_seen <= binary(published_seen_gray);
  assign read_used      = published_seen - released;
  assign read_count     = read_used[5:0];
  assign read_ready     = read_used != '0 && !read_rst;
  assign release_now    = read_release && read_ready;

  always_ff @(posedge read_clk) begin
    if (release_now) begin
      released      <= released + 8'd1;
      released_gray <= gray(released + 8'd1);
      read_base     <= read_base == LAST_BASE ? '0 : read_base + A'(SLOT_WORDS);
    end
  end

  // Register the address, then read the block RAMs
  always_ff @(posedge read_clk) read_address <= read_base + A'(read_offset);

  // Store and read each bank
  // Read data leaves a block RAM about 4.3 ns after the clock, and a bank may be placed across
  // the die from the others. With OUTPUT_STAGE each bank's data is registered before the
  // select, so no RAM output passes logic on its way to a register.
  logic [BANKS-1:0][W-1:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    (* ram_style = "block", no_rw_check *) logic [W-1:0] memory [BANK_WORDS];
    logic [W-1:0] memory_data;

    always_ff @(posedge write_clk) begin
      if (write_enable && !write_rst && bank_of(write_address) == B'(bank))
        memory[L'(write_address)] <= write_data;
    end

    always_ff @(posedge read_clk) memory_data <= memory[L'(read_address)];

    if (OUTPUT_STAGE) begin : g_output_stage
      always_ff @(posedge read_clk) bank_data[bank] <= memory_data;
    end else begin : g_direct
      assign bank_data[bank] = memory_data;
    end
  end

  // Select the bank of the word
  // The bank number follows the data through the RAM and the output stage.
  localparam int STAGES = OUTPUT_STAGE ? 2 : 1;

  logic [STAGES-1:0][B-1:0] read_bank;

  always_ff @(posedge read_clk) begin
    read_bank[0] <= bank_of(read_address);
    for (int stage = 1; stage < STAGES; stage++) read_bank[stage] <= read_bank[stage-1];
  end

  assign read_data = bank_data[read_bank[STAGES-1]];

`ifndef SYNTHESIS
  // Check that every published count moves one Gray bit
  logic [7:0] published_gray_last = '0;
  logic [7:0] published_change;

  assign published_change = published_gray ^ published_gray_last;

  always @(posedge write_clk) begin
    published_gray_last <= published_gray;
    if ((published_change & (published_change - 8'd1)) != '0)
      $error("frame_fifo: published count moved from %02h to %02h, more than one Gray bit",
             published_gray_last, published_gray);
  end
`endif

  /* verilator lint_on PROCASSINIT */

endmodule
