// Ethernet frame transmitter

module eth_tx
  import eth_pkg::*;
#(
  parameter int SOURCES = 2
) (
  input  logic                    clk,
  input  logic                    rst,

  // A source raises source_valid with a whole frame ready and keeps it until source_start.
  // Its first byte must be on source_data from the seventh clock after source_start, and each
  // source_next moves it to the next byte in the following clock, with no gaps. The FCS and
  // the padding are added here.
  input  logic [SOURCES-1:0]      source_valid,
  output logic [SOURCES-1:0]      source_start,
  output logic [SOURCES-1:0]      source_next,
  output logic [SOURCES-1:0]      source_done,
  input  logic [SOURCES-1:0][7:0] source_data,
  input  logic [SOURCES-1:0]      source_last,

  input  logic                    pause_load,
  input  logic [15:0]             pause_quanta,
  output logic                    pause_active,

  output logic                    tx_enable,
  output logic [7:0]              tx_data
);

  localparam int SELECT_BITS = SOURCES > 1 ? $clog2(SOURCES) : 1;

  typedef enum logic [2:0] {
    T_IDLE,
    T_PREAMBLE,
    T_DATA,
    T_PAD,
    T_FCS,
    T_GAP
  } tx_state_t;

  // Pause timer
  // A quantum is 512 bit times, 64 clocks at 1 Gb/s. A new PAUSE replaces the time left.
  logic [21:0] pause_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      pause_count  <= '0;
      pause_active <= 1'b0;
    end else if (pause_load) begin
      pause_count  <= {pause_quanta, 6'd0};
      pause_active <= pause_quanta != '0;
    end else if (pause_active) begin
      pause_count  <= pause_count - 22'd1;
      pause_active <= pause_count != 22'd1;
    end
  end

  // Pick the next source round-robin, starting after the last one served
  logic [SELECT_BITS-1:0] select;
  logic [SELECT_BITS-1:0] last_served;
  logic [SELECT_BITS-1:0] candidate;
  logic                   found;

  always_comb begin
    candidate = last_served;
    found     = 1'b0;
    for (int i = 1; i <= SOURCES; i++) begin
      logic [SELECT_BITS-1:0] index;
      index = SELECT_BITS'((int'(last_served) + i) % SOURCES);
      if (!found && source_valid[index]) begin
        candidate = index;
        found     = 1'b1;
      end
    end
  end

  // Frame sequencer
  // The sequencer picks each byte and a second stage sends it and updates the CRC, so the
  // source multiplexer and the CRC are never in one clock.
  typedef enum logic [1:0] {
    KIND_IDLE,
    KIND_PREAMBLE,
    KIND_DATA,
    KIND_FCS
  } kind_t;

  tx_state_t   state;
  logic [3:0]  count;
  logic [10:0] byte_count;
  logic        grant;
  kind_t       stage_kind;
  logic [7:0]  stage_byte;
  logic [1:0]  stage_index;
  logic [31:0] crc;

  // A PAUSE that lands in the clock of a grant still holds that frame back
  assign grant = state == T_IDLE && found && !pause_active && !pause_load;

  always_comb begin
    source_next = '0;
    if (state == T_DATA) source_next[select] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= T_IDLE;
      count        <= '0;
      byte_count   <= '0;
      select       <= '0;
      last_served  <= SELECT_BITS'(SOURCES - 1);
      source_done  <= '0;
      source_start <= '0;
      stage_kind   <= KIND_IDLE;
      stage_byte   <= '0;
      stage_index  <= '0;
    end else begin
      source_done  <= '0;
      source_start <= '0;
      stage_kind   <= KIND_IDLE;
      stage_byte   <= '0;
      stage_index  <= count[1:0];

      case (state)
        T_IDLE: begin
          count <= '0;
          if (grant) begin
            source_start[candidate] <= 1'b1;
            select                  <= candidate;
            last_served             <= candidate;
            state                   <= T_PREAMBLE;
          end
        end

        // Seven preamble bytes and the SFD
        T_PREAMBLE: begin
          stage_kind <= KIND_PREAMBLE;
          stage_byte <= count == 4'd7 ? 8'hD5 : 8'h55;
          count      <= count + 4'd1;
          byte_count <= '0;
          if (count == 4'd7) state <= T_DATA;
        end

        // Frame bytes, then zeros up to 60 bytes
        T_DATA, T_PAD: begin
          stage_kind <= KIND_DATA;
          stage_byte <= state == T_DATA ? source_data[select] : 8'd0;
          byte_count <= byte_count + 11'd1;
          count      <= '0;
          if (state == T_DATA && !source_last[select]) state <= T_DATA;
          else if (byte_count + 11'd1 < 11'(MIN_FRAME_BYTES - 4)) state <= T_PAD;
          else state <= T_FCS;
        end

        // FCS, least significant byte first
        T_FCS: begin
          stage_kind <= KIND_FCS;
          count      <= count + 4'd1;
          if (count == 4'd3) begin
            state               <= T_GAP;
            count               <= '0;
            source_done[select] <= 1'b1;
          end
        end

        // The gap ends in T_IDLE, so a waiting frame follows after exactly 12 idle bytes
        default: begin
          count <= count + 4'd1;
          if (count == 4'(GAP_BYTES - 2)) state <= T_IDLE;
        end
      endcase
    end
  end

  // Send the byte and keep the CRC
  always_ff @(posedge clk) begin
    if (rst) begin
      crc       <= '1;
      tx_enable <= 1'b0;
      tx_data   <= '0;
    end else begin
      tx_enable <= stage_kind != KIND_IDLE;
      case (stage_kind)
        KIND_PREAMBLE: begin
          tx_data <= stage_byte;
          crc     <= '1;
        end
        KIND_DATA: begin
          tx_data <= stage_byte;
          crc     <= crc_step(crc, stage_byte);
        end
        KIND_FCS: tx_data <= ~crc[8 * stage_index +: 8];
        default:  tx_data <= '0;
      endcase
    end
  end

endmodule
