// Ethernet frame receiver

module eth_rx
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        rx_valid,
  input  logic        rx_error,
  input  logic [7:0]  rx_data,

  input  logic [47:0] station,
  input  logic        station_valid,

  input  logic        slot_free,
  output logic        fifo_write,
  output logic [7:0]  fifo_word,
  output logic [31:0] fifo_data,
  output logic        request_commit,

  output logic        pause_load,
  output logic [15:0] pause_quanta,

  output logic        frame_good,
  output logic        frame_bad,
  output logic        request_dropped
);

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_PREAMBLE,
    RX_FRAME,
    RX_DISCARD
  } rx_state_t;

  rx_state_t   state;
  logic [1:0]  ready_count;
  logic        ready;
  logic        start;
  logic [10:0] byte_count;
  logic [1:0]  lane;
  logic [7:0]  word_index;
  logic [9:0]  last_needed;
  logic        count_ok;
  logic        length_ok;
  logic        long_enough;
  logic [31:0] crc;
  logic        error_seen;
  logic        slot_reserved;
  logic        match_station;
  logic        match_broadcast;
  logic        match_pause;
  logic [15:0] ethertype;
  logic [15:0] field_a;
  logic [15:0] field_b;
  logic [23:0] word;
  logic [7:0]  station_byte;
  logic [7:0]  pause_byte;

  // Register the receive byte next to the frame logic
  // The byte register of the receive cells sits at the pins, far from this logic, so the byte
  // passes one more register here, together with the rise of RX_DV and the byte's verdicts,
  // which the frame logic would otherwise decode in front of its wide enables. Like the byte
  // register these have no reset, so they follow RX_DV through a reset.
  logic       byte_valid;
  logic       byte_rise;
  logic       byte_error;
  logic [7:0] byte_data;
  logic       byte_preamble;
  logic       byte_sfd;
  logic       byte_bad;

  always_ff @(posedge clk) begin
    byte_valid    <= rx_valid;
    byte_rise     <= rx_valid && !byte_valid;
    byte_error    <= rx_error;
    byte_data     <= rx_data;
    byte_preamble <= rx_data == 8'h55 && !rx_error;
    byte_sfd      <= rx_data == 8'hD5 && !rx_error;
    byte_bad      <= rx_error || (rx_data != 8'h55 && rx_data != 8'hD5);
  end

  // Hold off frames that began in reset
  // The capture cells and the two byte registers are not reset, so a frame start seen in the
  // first four clocks after the reset ends left the pins while the reset was still asserted.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_count <= '0;
      ready       <= 1'b0;
    end else begin
      if (ready_count != 2'd3) ready_count <= ready_count + 2'd1;
      ready <= ready_count == 2'd3;
    end
  end

  assign start = byte_rise && ready;

  // Select the address bytes, first byte on the wire in bits 47:40
  always_comb begin
    case (byte_count[2:0])
      3'd0:    begin station_byte = station[47:40]; pause_byte = PAUSE_ADDRESS[47:40]; end
      3'd1:    begin station_byte = station[39:32]; pause_byte = PAUSE_ADDRESS[39:32]; end
      3'd2:    begin station_byte = station[31:24]; pause_byte = PAUSE_ADDRESS[31:24]; end
      3'd3:    begin station_byte = station[23:16]; pause_byte = PAUSE_ADDRESS[23:16]; end
      3'd4:    begin station_byte = station[15:8];  pause_byte = PAUSE_ADDRESS[15:8];  end
      default: begin station_byte = station[7:0];   pause_byte = PAUSE_ADDRESS[7:0];   end
    endcase
  end

  // Judge the frame when RX_DV drops
  logic good;
  logic addressed;
  logic is_request;
  logic is_pause;

  assign good       = crc == CRC_RESIDUE && !error_seen && long_enough;
  assign addressed  = match_broadcast || (match_station && station_valid);
  assign is_request = good && addressed && ethertype == ETHERTYPE_REGISTER && count_ok && length_ok;
  assign is_pause   = good && ethertype == ETHERTYPE_MAC_CONTROL && field_a == PAUSE_OPCODE
                      && (match_pause || (match_station && station_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= RX_IDLE;
      byte_count      <= '0;
      lane            <= '0;
      word_index      <= '0;
      last_needed     <= '0;
      count_ok        <= 1'b0;
      length_ok       <= 1'b0;
      long_enough     <= 1'b0;
      crc             <= '1;
      error_seen      <= 1'b0;
      slot_reserved   <= 1'b0;
      match_station   <= 1'b0;
      match_broadcast <= 1'b0;
      match_pause     <= 1'b0;
      ethertype       <= '0;
      field_a         <= '0;
      field_b         <= '0;
      word            <= '0;
      fifo_write      <= 1'b0;
      fifo_word       <= '0;
      fifo_data       <= '0;
      request_commit  <= 1'b0;
      request_dropped <= 1'b0;
      pause_load      <= 1'b0;
      pause_quanta    <= '0;
      frame_good      <= 1'b0;
      frame_bad       <= 1'b0;
    end else begin
      fifo_write      <= 1'b0;
      request_commit  <= 1'b0;
      request_dropped <= 1'b0;
      pause_load      <= 1'b0;
      frame_good      <= 1'b0;
      frame_bad       <= 1'b0;

      case (state)
        RX_IDLE: begin
          if (start) begin
            if (byte_bad)           state <= RX_DISCARD;
            else if (byte_preamble) state <= RX_PREAMBLE;
            else                    state <= RX_FRAME;
          end
        end

        RX_PREAMBLE: begin
          if (!byte_valid)    state <= RX_IDLE;
          else if (byte_bad)  state <= RX_DISCARD;
          else if (byte_sfd)  state <= RX_FRAME;
        end

        RX_FRAME: begin
          if (byte_valid) begin
            if (byte_count != '1) byte_count <= byte_count + 11'd1;
            crc        <= crc_step(crc, byte_data);
            error_seen <= error_seen || byte_error;

            // Match the destination
            if (byte_count < 11'd6) begin
              match_station   <= match_station && byte_data == station_byte;
              match_broadcast <= match_broadcast && byte_data == 8'hFF;
              match_pause     <= match_pause && byte_data == pause_byte;
            end

            // Keep the type and the two fields after it
            case (byte_count)
              11'd12:  ethertype[15:8] <= byte_data;
              11'd13:  ethertype[7:0]  <= byte_data;
              11'd14:  field_a[15:8]   <= byte_data;
              11'd15:  field_a[7:0]    <= byte_data;
              11'd16:  field_b[15:8]   <= byte_data;
              11'd17:  field_b[7:0]    <= byte_data;
              default: ;
            endcase

            // Check the length against the count as the bytes arrive
            // The count is complete after byte 17, and the first byte it can require is 21.
            if (byte_count == 11'd18) begin
              count_ok    <= field_b <= 16'(MAX_OPERATIONS);
              last_needed <= 10'd21 + {field_b[6:0], 3'b000};
            end
            if (byte_count > 11'd18 && byte_count[9:0] == last_needed) length_ok <= 1'b1;
            if (byte_count == 11'(MIN_FRAME_BYTES - 1)) long_enough <= 1'b1;

            // Pack bytes into words, operations word-aligned
            word <= {word[15:0], byte_data};
            lane <= lane + 2'd1;
            if (lane == 2'd3) begin
              if (word_index != '1) word_index <= word_index + 8'd1;
              if (slot_reserved && word_index < 8'(REQUEST_WORDS)) begin
                fifo_write <= 1'b1;
                fifo_word  <= word_index;
                fifo_data  <= {word, byte_data};
              end
            end
          end else begin
            state           <= RX_IDLE;
            frame_good      <= good;
            frame_bad       <= !good;
            request_commit  <= is_request && slot_reserved;
            request_dropped <= is_request && !slot_reserved;
            if (is_pause) begin
              pause_load   <= 1'b1;
              pause_quanta <= field_b;
            end
          end
        end

        default: begin
          if (!byte_valid) state <= RX_IDLE;
        end
      endcase

      // Start a frame at the SFD, taking a request slot if one is free
      if ((state == RX_IDLE && start && byte_sfd)
          || (state == RX_PREAMBLE && byte_valid && byte_sfd)) begin
        byte_count      <= '0;
        lane            <= 2'd2;
        word_index      <= '0;
        count_ok        <= 1'b0;
        length_ok       <= 1'b0;
        long_enough     <= 1'b0;
        crc             <= '1;
        error_seen      <= 1'b0;
        slot_reserved   <= slot_free;
        match_station   <= 1'b1;
        match_broadcast <= 1'b1;
        match_pause     <= 1'b1;
        ethertype       <= '0;
        field_a         <= '0;
        field_b         <= '0;
        word            <= '0;
      end
    end
  end

endmodule
