// Event frame source

module event_source #(
  parameter int READ_LATENCY = 2
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        transmit_ready,
  output logic [9:0]  transmit_offset,
  input  logic [15:0] transmit_data,
  output logic        transmit_release,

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

  localparam logic [15:0] ETHERTYPE_EVENT = 16'h88B5;
  localparam int          HEADER_BYTES    = 14;
  localparam int          FRAME_BYTES     = 1446;
  localparam int          SENT_WORDS      = (FRAME_BYTES - HEADER_BYTES) / 2;
  localparam int          BUFFER_WORDS    = 4;

  // Frame state
  // The record stays in the transmit FIFO until the MAC has sent the FCS, so a sys reset in
  // the middle of a frame sends the whole record again.
  logic        sending;
  logic [1:0]  settle;
  logic [10:0] position;
  logic [10:0] position_next;
  logic        header_next;
  logic        sector_next;
  logic        last_next;
  logic [31:0] sent_count;

  assign position_next = position + 11'd1;
  assign events_sent   = sent_count;

  // Fetch record words ahead of the bytes
  // Reads run at up to one word per clock against one word per two bytes sent, so the buffer
  // is full long before the first record byte and never runs dry during the frame.
  logic [9:0]                    fetch_word;
  logic [READ_LATENCY:0]         in_flight;
  logic [2:0]                    reserved;
  logic                          issue;
  logic                          pop;
  logic [BUFFER_WORDS-1:0][15:0] buffer;
  logic [1:0]                    write_slot;
  logic [1:0]                    read_slot;
  logic [15:0]                   head;

  assign issue = sending && fetch_word != 10'(SENT_WORDS) && reserved != 3'(BUFFER_WORDS);
  assign head  = buffer[read_slot];
  assign pop   = sending && event_next && !header_next && !position[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_word      <= '0;
      transmit_offset <= '0;
      in_flight       <= '0;
      reserved        <= '0;
      write_slot      <= '0;
      read_slot       <= '0;
    end else begin
      in_flight <= {in_flight[READ_LATENCY-1:0], issue};

      if (event_start) begin
        fetch_word <= '0;
        reserved   <= '0;
        write_slot <= '0;
        read_slot  <= '0;
      end else begin
        if (issue) begin
          transmit_offset <= fetch_word;
          fetch_word      <= fetch_word + 10'd1;
        end
        reserved <= reserved + 3'(issue) - 3'(pop);
        if (in_flight[READ_LATENCY]) write_slot <= write_slot + 2'd1;
        if (pop)                     read_slot  <= read_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight[READ_LATENCY]) buffer[write_slot] <= transmit_data;
  end

  // Present the frame bytes
  // Record byte r is frame byte 14 + r, so a record byte sits in the high half of its word
  // when the frame byte is even. The addresses and the sector are taken at the start, so a
  // host write never splits them within one frame.
  logic [111:0] header;
  logic [7:0]   sector;

  always_ff @(posedge clk) begin
    if (rst) begin
      sending          <= 1'b0;
      settle           <= '0;
      position         <= '0;
      header           <= '0;
      sector           <= '0;
      header_next      <= 1'b1;
      sector_next      <= 1'b0;
      last_next        <= 1'b0;
      event_valid      <= 1'b0;
      event_data       <= '0;
      event_last       <= 1'b0;
      transmit_release <= 1'b0;
      sent_count       <= '0;
    end else begin
      transmit_release <= 1'b0;
      if (settle != '0) settle <= settle - 2'd1;

      event_valid <= !sending && !event_start && settle == '0 && transmit_ready;

      if (event_start) begin
        sending     <= 1'b1;
        position    <= '0;
        header_next <= 1'b1;
        sector_next <= 1'b0;
        last_next   <= 1'b0;
        header      <= {destination_mac, board_mac, ETHERTYPE_EVENT};
        sector      <= sector_id;
        event_data  <= destination_mac[47:40];
        event_last  <= 1'b0;
      end else if (sending && event_next) begin
        position    <= position_next;
        header      <= header << 8;
        event_last  <= last_next;

        // Decode the kind of the next byte a clock ahead
        // Each compare of position_next is made on position against one less, which keeps the
        // adder off these paths; position stays below FRAME_BYTES, so it never wraps.
        header_next <= position < 11'(HEADER_BYTES - 2);
        sector_next <= position == 11'(HEADER_BYTES - 1);
        last_next   <= position == 11'(FRAME_BYTES - 3);

        if (header_next)      event_data <= header[103:96];
        else if (sector_next) event_data <= sector;
        else if (position[0]) event_data <= head[15:8];
        else                  event_data <= head[7:0];
      end

      // Release the record once the FCS has gone out
      // The settle time lets the FIFO's ready flag fall before the next frame is offered.
      if (sending && event_done) begin
        sending          <= 1'b0;
        settle           <= 2'd3;
        event_last       <= 1'b0;
        transmit_release <= 1'b1;
        sent_count       <= sent_count + 32'd1;
      end
    end
  end

endmodule
