// Host register file

module register_file #(
  parameter logic [31:0] VERSION         = 32'h0001_0000,
  parameter int          TIMEOUT_CYCLES  = 125,
  parameter int          REQUEST_GAP     = 12
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        handshake_rst,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [15:0] host_address,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic        host_error,
  output logic [31:0] host_rdata,

  input  logic        pll_a_locked,
  input  logic        pll_b_locked,
  input  logic        core_clock_present,

  output logic [47:0] board_mac,
  output logic [47:0] destination_mac,
  output logic [7:0]  sector_id,
  input  logic [31:0] eth_rx_frames,
  input  logic [31:0] eth_rx_errors,
  input  logic [31:0] eth_rx_dropped,
  input  logic        eth_pause_active,
  input  logic [31:0] eth_tx_events,

  input  logic        hram_clk,
  input  logic        hram_rst,
  input  logic [12:0] queue_level,
  input  logic [31:0] queue_dropped,
  input  logic [15:0] queue_lost,
  input  logic [15:0] queue_status,
  output logic [12:0] queue_high_water,

  input  logic        core_up,
  output logic        core_req,
  output logic [1:0]  core_req_tag,
  output logic        core_req_write,
  output logic [15:0] core_req_address,
  output logic [27:0] core_req_wdata,
  input  logic        core_ack,
  input  logic [1:0]  core_ack_tag,
  input  logic        core_ack_error,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] ID = 32'h5354_5247;

  // Synchronize the core side
  // The core-up and acknowledge synchronizers belong to the handshake, so they read low
  // while either end is in reset.
  logic core_up_sync;
  logic ack_sync;
  logic pll_a_sync;
  logic pll_b_sync;
  logic present_sync;

  cdc_sync sync_core_up (.clk(clk), .rst(handshake_rst), .d(core_up), .q(core_up_sync));
  cdc_sync sync_ack     (.clk(clk), .rst(handshake_rst), .d(core_ack), .q(ack_sync));

  cdc_sync #(.WIDTH(3)) sync_status (
    .clk (clk),
    .rst (rst),
    .d   ({core_clock_present, pll_b_locked, pll_a_locked}),
    .q   ({present_sync, pll_b_sync, pll_a_sync})
  );

  // Handshake, sys end
  // A request is raised only after the previous acknowledge reads low. After a request
  // that ended without its acknowledge, the request line also stays low for REQUEST_GAP
  // cycles, longer than the core end's decode latency plus its synchronizer, so the core
  // sees the line low even if it was still decoding the abandoned request.
  typedef enum logic [1:0] {
    HS_IDLE,
    HS_WAIT,
    HS_REQUEST
  } handshake_state_t;

  handshake_state_t handshake_state;
  logic             core_busy;
  logic             core_start;
  logic             core_done;
  logic             core_timeout;
  logic [6:0]       timer;
  logic [3:0]       gap_count;

  // Decode the host address
  logic host_take;
  logic core_range;
  logic sys_mapped;

  // Register the host request one cycle before it is decoded
  // The bridge's address and data nets reach far, so the decode starts from local copies.
  logic        request_pending;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        request_core;
  logic        request_mapped;

  always_ff @(posedge clk) begin
    if (rst) request_pending <= 1'b0;
    else     request_pending <= host_req && !host_ack && !request_pending && !core_busy;
  end

  always_ff @(posedge clk) begin
    request_write   <= host_write;
    request_address <= host_address;
    request_wdata   <= host_wdata;
    request_core    <= host_address[15:12] == 4'h1 || host_address[15:12] == 4'h2;
    request_mapped  <= host_address[1:0] == 2'b00 && host_address[15:7] == '0
                       && (host_address[6] ? host_address[5:2] <= 4'd5
                                           : host_address[5:2] <= 4'd5 || host_address[5:2] >= 4'd8);
  end

  // Decode the sys register writes with the request
  // The enables of SCRATCH and the sys settings come from the bridge's fields in the cycle that
  // registers the request, so only the take gates them afterwards.
  logic sys_write;
  logic write_scratch;
  logic write_sector;
  logic write_source_high;
  logic write_source_low;
  logic write_destination_high;
  logic write_destination_low;
  logic write_high_water;

  assign sys_write = host_write && host_address[15:6] == '0 && host_address[1:0] == 2'b00;

  always_ff @(posedge clk) begin
    write_scratch          <= sys_write && host_address[5:2] == 4'd3;
    write_sector           <= sys_write && host_address[5:2] == 4'd5;
    write_source_high      <= sys_write && host_address[5:2] == 4'd8;
    write_source_low       <= sys_write && host_address[5:2] == 4'd9;
    write_destination_high <= sys_write && host_address[5:2] == 4'd14;
    write_destination_low  <= sys_write && host_address[5:2] == 4'd15;
    write_high_water       <= host_write && host_address == 16'h004C;
  end

  assign host_take  = request_pending;
  assign core_range = request_core;
  assign sys_mapped = request_mapped;

  assign core_busy    = handshake_state != HS_IDLE;
  assign core_start   = host_take && core_range && core_up_sync;
  assign core_done    = handshake_state == HS_REQUEST && ack_sync && core_ack_tag == core_req_tag;
  assign core_timeout = core_busy && !core_done && timer == 7'(TIMEOUT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      handshake_state <= HS_IDLE;
      core_req        <= 1'b0;
      core_req_tag    <= '0;
      timer           <= '0;
      gap_count       <= '0;
    end else begin
      if (!core_req && gap_count != '0) gap_count <= gap_count - 4'd1;
      if (core_busy) timer <= timer + 7'd1;

      if (core_busy && (!core_up_sync || core_done || core_timeout)) begin
        handshake_state <= HS_IDLE;
        core_req        <= 1'b0;
        if (!core_done) gap_count <= 4'(REQUEST_GAP);
      end else begin
        case (handshake_state)
          HS_IDLE: begin
            if (core_start) begin
              handshake_state <= HS_WAIT;
              timer           <= '0;
            end
          end
          HS_WAIT: begin
            if (!ack_sync && gap_count == '0) begin
              handshake_state <= HS_REQUEST;
              core_req        <= 1'b1;
              core_req_tag    <= core_req_tag + 2'd1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // Hold the request fields while the request line is high
  // No core setting is wider than 28 bits.
  always_ff @(posedge clk) begin
    if (core_start) begin
      core_req_write   <= request_write;
      core_req_address <= request_address;
      core_req_wdata   <= request_wdata[27:0];
    end
  end

  // Host settings of the sys domain
  // Like the core settings they have no reset, so only a power-on clears them. The
  // power-on MAC addresses are locally administered. Their enables leave out sys_rst, which
  // would reach them from across the die, because the reset already holds host_take low.
  /* verilator lint_off PROCASSINIT */
  logic [47:0] mac_source      = 48'h02_53_54_52_47_00;
  logic [47:0] mac_destination = 48'h02_53_54_52_47_FF;
  logic [7:0]  sector_value    = 8'd0;
  logic [12:0] high_water      = 13'd5721;
  /* verilator lint_on PROCASSINIT */

  assign board_mac       = mac_source;
  assign destination_mac = mac_destination;
  assign sector_id       = sector_value;

  always_ff @(posedge clk) begin
    if (host_take) begin
      if (write_sector)           sector_value           <= request_wdata[7:0];
      if (write_source_high)      mac_source[47:32]      <= request_wdata[15:0];
      if (write_source_low)       mac_source[31:0]       <= request_wdata;
      if (write_destination_high) mac_destination[47:32] <= request_wdata[15:0];
      if (write_destination_low)  mac_destination[31:0]  <= request_wdata;
      if (write_high_water)       high_water             <= request_wdata[12:0];
    end
  end

  // Reset both ends of the queue crossing together
  // A reset of either domain restarts the toggles at both ends from zero, so no end acts on a
  // toggle or an acknowledge that the other end left behind before its reset.
  logic crossing_sys_rst;
  logic crossing_hram_rst;

  cdc_reset_sync sync_crossing_sys  (.clk(clk),      .rst_in(rst || hram_rst), .rst_out(crossing_sys_rst), .rst_async());
  cdc_reset_sync sync_crossing_hram (.clk(hram_clk), .rst_in(rst || hram_rst), .rst_out(crossing_hram_rst), .rst_async());

  // Send the queue state to sys
  // The hram end loads the hold register and flips its toggle each time the sys end has
  // returned the last toggle, so the copy is refreshed without end. The hold register only
  // changes after sys has captured it.
  logic        queue_toggle;
  logic        queue_return;
  logic        queue_load;
  logic [76:0] queue_hold;

  assign queue_load = !crossing_hram_rst && queue_return == queue_toggle;

  always_ff @(posedge hram_clk) begin
    if (crossing_hram_rst) queue_toggle <= 1'b0;
    else if (queue_load)   queue_toggle <= ~queue_toggle;
  end

  always_ff @(posedge hram_clk) begin
    if (queue_load) queue_hold <= {queue_level, queue_dropped, queue_lost, queue_status};
  end

  // Capture the queue state in sys
  // The copies have no reset, so a read keeps the last value that crossed while either end
  // is in reset.
  logic        queue_seen;
  logic        queue_ack;
  logic        queue_capture;

  /* verilator lint_off PROCASSINIT */
  logic [12:0] level_copy   = '0;
  logic [31:0] dropped_copy = '0;
  logic [15:0] lost_copy    = '0;
  logic [15:0] status_copy  = '0;
  /* verilator lint_on PROCASSINIT */

  cdc_sync sync_queue_toggle (.clk(clk), .rst(crossing_sys_rst), .d(queue_toggle), .q(queue_seen));

  assign queue_capture = !crossing_sys_rst && queue_seen != queue_ack;

  always_ff @(posedge clk) begin
    if (crossing_sys_rst) queue_ack <= 1'b0;
    else                  queue_ack <= queue_seen;
  end

  always_ff @(posedge clk) begin
    if (queue_capture) {level_copy, dropped_copy, lost_copy, status_copy} <= queue_hold;
  end

  cdc_sync sync_queue_ack (.clk(hram_clk), .rst(crossing_hram_rst), .d(queue_ack), .q(queue_return));

  // Send the high-water level to hram
  // The same loop runs the other way. The hram copy has no reset and starts from the
  // power-on value, so the queue compares with a valid level before the first transfer.
  logic        limit_toggle;
  logic        limit_return;
  logic        limit_load;
  logic [12:0] limit_hold;
  logic        limit_seen;
  logic        limit_ack;
  logic        limit_capture;

  assign limit_load = !crossing_sys_rst && limit_return == limit_toggle;

  always_ff @(posedge clk) begin
    if (crossing_sys_rst) limit_toggle <= 1'b0;
    else if (limit_load)  limit_toggle <= ~limit_toggle;
  end

  always_ff @(posedge clk) begin
    if (limit_load) limit_hold <= high_water;
  end

  cdc_sync sync_limit_toggle (.clk(hram_clk), .rst(crossing_hram_rst), .d(limit_toggle), .q(limit_seen));

  assign limit_capture = !crossing_hram_rst && limit_seen != limit_ack;

  always_ff @(posedge hram_clk) begin
    if (crossing_hram_rst) limit_ack <= 1'b0;
    else                   limit_ack <= limit_seen;
  end

  /* verilator lint_off PROCASSINIT */
  logic [12:0] high_water_copy = 13'd5721;
  /* verilator lint_on PROCASSINIT */

  assign queue_high_water = high_water_copy;

  always_ff @(posedge hram_clk) begin
    if (limit_capture) high_water_copy <= limit_hold;
  end

  cdc_sync sync_limit_ack (.clk(clk), .rst(crossing_sys_rst), .d(limit_ack), .q(limit_return));

  // Sys registers and host answers
  logic [31:0] scratch;
  logic [15:0] timeout_count;
  logic [15:0] refused_count;
  logic        refuse;
  logic        abort;

  assign refuse = host_take && core_range && !core_up_sync;
  assign abort  = core_busy && !core_up_sync;

  // Select the sys register in the cycle that registers the request
  // The multiplexer takes the bridge's address directly and has a register of its own, so the
  // answer leaves on the same edge as before and only a two-way choice remains behind the take.
  // The bridge holds the address while the request is high, so the word matches the request.
  logic [31:0] sys_read;

  always_ff @(posedge clk) begin
    case (host_address[6:2])
      5'd0:    sys_read <= ID;
      5'd1:    sys_read <= VERSION;
      5'd2:    sys_read <= {28'd0, present_sync, pll_b_sync, pll_a_sync, core_up_sync};
      5'd3:    sys_read <= scratch;
      5'd4:    sys_read <= {refused_count, timeout_count};
      5'd5:    sys_read <= {24'd0, sector_value};
      5'd8:    sys_read <= {16'd0, mac_source[47:32]};
      5'd9:    sys_read <= mac_source[31:0];
      5'd10:   sys_read <= eth_rx_frames;
      5'd11:   sys_read <= eth_rx_errors;
      5'd12:   sys_read <= eth_rx_dropped;
      5'd13:   sys_read <= {31'd0, eth_pause_active};
      5'd14:   sys_read <= {16'd0, mac_destination[47:32]};
      5'd15:   sys_read <= mac_destination[31:0];
      5'd16:   sys_read <= {19'd0, level_copy};
      5'd17:   sys_read <= dropped_copy;
      5'd18:   sys_read <= {16'd0, status_copy};
      5'd19:   sys_read <= {19'd0, high_water};
      5'd20:   sys_read <= eth_tx_events;
      5'd21:   sys_read <= {16'd0, lost_copy};
      default: sys_read <= '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_ack      <= 1'b0;
      host_error    <= 1'b0;
      host_rdata    <= '0;
      scratch       <= '0;
      timeout_count <= '0;
      refused_count <= '0;
    end else begin
      host_ack   <= 1'b0;
      host_error <= 1'b0;
      host_rdata <= '0;

      if (core_done) begin
        host_ack   <= 1'b1;
        host_error <= core_ack_error;
        host_rdata <= core_rdata;
      end else if (refuse || abort) begin
        host_ack   <= 1'b1;
        host_error <= 1'b1;
        if (refused_count != '1) refused_count <= refused_count + 16'd1;
      end else if (core_timeout) begin
        host_ack   <= 1'b1;
        host_error <= 1'b1;
        if (timeout_count != '1) timeout_count <= timeout_count + 16'd1;
      end else if (host_take && !core_range) begin
        host_ack   <= 1'b1;
        host_error <= !sys_mapped;
        if (sys_mapped) begin
          host_rdata <= sys_read;
          if (write_scratch) scratch <= request_wdata;
        end
      end
    end
  end

endmodule
