// Ethernet MAC and register bridge

module eth_mac (
  input  logic        sys_clk,
  input  logic        sys_rst,

  input  logic        rx_clk,
  input  logic        rx_valid,
  input  logic        rx_error,
  input  logic [7:0]  rx_data,
  output logic        tx_enable,
  output logic [7:0]  tx_data,

  output logic        host_req,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic        host_error,
  input  logic [31:0] host_rdata,

  input  logic        event_valid,
  output logic        event_start,
  output logic        event_next,
  output logic        event_done,
  input  logic [7:0]  event_data,
  input  logic        event_last,

  input  logic [47:0] board_mac,
  output logic [31:0] rx_frames,
  output logic [31:0] rx_fcs_errors,
  output logic [31:0] rx_dropped,
  output logic        pause_active
);

  // Watch the receive clock from sys
  // The rx toggle is cleared only by sys, because holding it in the rx reset would stop the
  // very edges that end that reset.
  logic       rx_clock_toggle;
  logic       rx_toggle_seen;
  logic       rx_toggle_last;
  logic [4:0] rx_silent;
  logic       rx_clock_lost;

  always_ff @(posedge rx_clk or posedge sys_rst) begin
    if (sys_rst) rx_clock_toggle <= 1'b0;
    else         rx_clock_toggle <= ~rx_clock_toggle;
  end

  cdc_sync sync_rx_clock (.clk(sys_clk), .rst(sys_rst), .d(rx_clock_toggle), .q(rx_toggle_seen));

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      rx_toggle_last <= 1'b0;
      rx_silent      <= '0;
      rx_clock_lost  <= 1'b0;
    end else begin
      rx_toggle_last <= rx_toggle_seen;
      if (rx_toggle_seen != rx_toggle_last) rx_silent <= '0;
      else if (rx_silent != '1)             rx_silent <= rx_silent + 5'd1;
      rx_clock_lost <= rx_silent == '1;
    end
  end

  // Reset rx with sys or on a lost clock
  logic rx_reset_in;
  logic rx_rst;

  assign rx_reset_in = sys_rst || rx_clock_lost;

  cdc_reset_sync rx_reset_sync (.clk(rx_clk), .rst_in(rx_reset_in), .rst_out(rx_rst), .rst_async());

  // Pass the board address to rx
  // A four-phase handshake reloads the rx copy without end, so it is refreshed after every
  // rx reset and follows host writes within a few clocks.
  logic        station_request;
  logic [47:0] station_hold;
  logic        station_ack;
  logic        station_ack_seen;
  logic        station_request_seen;
  logic [47:0] station;
  logic        station_valid;

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      station_request <= 1'b0;
      station_hold    <= '0;
    end else if (!station_request && !station_ack_seen) begin
      station_request <= 1'b1;
      station_hold    <= board_mac;
    end else if (station_request && station_ack_seen) begin
      station_request <= 1'b0;
    end
  end

  cdc_sync sync_station_request (
    .clk(rx_clk), .rst(rx_rst), .d(station_request), .q(station_request_seen)
  );

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      station_ack   <= 1'b0;
      station       <= '0;
      station_valid <= 1'b0;
    end else begin
      station_ack <= station_request_seen;
      if (station_request_seen && !station_ack) begin
        station       <= station_hold;
        station_valid <= 1'b1;
      end
    end
  end

  cdc_sync sync_station_ack (.clk(sys_clk), .rst(sys_rst), .d(station_ack), .q(station_ack_seen));

  // Receive frames
  logic        slot_free;
  logic        fifo_write;
  logic [7:0]  fifo_word;
  logic [31:0] fifo_data;
  logic        request_commit;
  logic        rx_pause_load;
  logic [15:0] rx_pause_quanta;
  logic        frame_good;
  logic        frame_bad;
  logic        request_dropped;

  eth_rx u_eth_rx (
    .clk             (rx_clk),
    .rst             (rx_rst),
    .rx_valid        (rx_valid),
    .rx_error        (rx_error),
    .rx_data         (rx_data),
    .station         (station),
    .station_valid   (station_valid),
    .slot_free       (slot_free),
    .fifo_write      (fifo_write),
    .fifo_word       (fifo_word),
    .fifo_data       (fifo_data),
    .request_commit  (request_commit),
    .pause_load      (rx_pause_load),
    .pause_quanta    (rx_pause_quanta),
    .frame_good      (frame_good),
    .frame_bad       (frame_bad),
    .request_dropped (request_dropped)
  );

  // Queue whole requests
  logic        request_available;
  logic [7:0]  request_word;
  logic [31:0] request_data;
  logic        request_release;

  eth_request_fifo u_request_fifo (
    .write_clk       (rx_clk),
    .keep_rst        (sys_rst),
    .write_enable    (fifo_write),
    .write_word      (fifo_word),
    .write_data      (fifo_data),
    .write_commit    (request_commit),
    .write_slot_free (slot_free),
    .read_clk        (sys_clk),
    .read_rst        (sys_rst),
    .read_available  (request_available),
    .read_word       (request_word),
    .read_data       (request_data),
    .read_release    (request_release)
  );

  // Pass the pause time to sys
  // The quanta change with the toggle and are read in sys only after the toggle has passed
  // two flip-flops there. Both are kept through an rx reset, so a lost receive clock neither
  // ends nor restarts a pause.
  logic        pause_toggle;
  logic [15:0] pause_hold;
  logic        pause_toggle_seen;
  logic        pause_toggle_last;
  logic        pause_load;

  always_ff @(posedge rx_clk or posedge sys_rst) begin
    if (sys_rst) begin
      pause_toggle <= 1'b0;
      pause_hold   <= '0;
    end else if (rx_pause_load) begin
      pause_toggle <= ~pause_toggle;
      pause_hold   <= rx_pause_quanta;
    end
  end

  cdc_sync sync_pause (.clk(sys_clk), .rst(sys_rst), .d(pause_toggle), .q(pause_toggle_seen));

  always_ff @(posedge sys_clk) begin
    if (sys_rst) pause_toggle_last <= 1'b0;
    else         pause_toggle_last <= pause_toggle_seen;
  end

  assign pause_load = pause_toggle_seen != pause_toggle_last;

  // Count frames in sys
  logic frame_good_sys;
  logic frame_bad_sys;
  logic dropped_sys;

  cdc_pulse #(.SOURCE_ASYNC_RESET(1'b1)) cross_good (
    .source_clk(rx_clk), .source_rst(sys_rst), .pulse_in(frame_good),
    .target_clk(sys_clk), .target_rst(sys_rst), .pulse_out(frame_good_sys)
  );
  cdc_pulse #(.SOURCE_ASYNC_RESET(1'b1)) cross_bad (
    .source_clk(rx_clk), .source_rst(sys_rst), .pulse_in(frame_bad),
    .target_clk(sys_clk), .target_rst(sys_rst), .pulse_out(frame_bad_sys)
  );
  cdc_pulse #(.SOURCE_ASYNC_RESET(1'b1)) cross_dropped (
    .source_clk(rx_clk), .source_rst(sys_rst), .pulse_in(request_dropped),
    .target_clk(sys_clk), .target_rst(sys_rst), .pulse_out(dropped_sys)
  );

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      rx_frames     <= '0;
      rx_fcs_errors <= '0;
      rx_dropped    <= '0;
    end else begin
      if (frame_good_sys) rx_frames     <= rx_frames + 32'd1;
      if (frame_bad_sys)  rx_fcs_errors <= rx_fcs_errors + 32'd1;
      if (dropped_sys)    rx_dropped    <= rx_dropped + 32'd1;
    end
  end

  // Execute requests
  logic       reply_valid;
  logic       reply_start;
  logic       reply_next;
  logic [7:0] reply_data;
  logic       reply_last;
  logic       reply_done;

  eth_bridge u_bridge (
    .clk               (sys_clk),
    .rst               (sys_rst),
    .request_available (request_available),
    .request_word      (request_word),
    .request_data      (request_data),
    .request_release   (request_release),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_address      (host_address),
    .host_wdata        (host_wdata),
    .host_ack          (host_ack),
    .host_error        (host_error),
    .host_rdata        (host_rdata),
    .station           (board_mac),
    .reply_valid       (reply_valid),
    .reply_start       (reply_start),
    .reply_next        (reply_next),
    .reply_data        (reply_data),
    .reply_last        (reply_last),
    .reply_done        (reply_done)
  );

  // Send replies and event frames
  eth_tx #(.SOURCES(2)) u_eth_tx (
    .clk          (sys_clk),
    .rst          (sys_rst),
    .source_valid ({event_valid, reply_valid}),
    .source_start ({event_start, reply_start}),
    .source_next  ({event_next, reply_next}),
    .source_done  ({event_done, reply_done}),
    .source_data  ({event_data, reply_data}),
    .source_last  ({event_last, reply_last}),
    .pause_load   (pause_load),
    .pause_quanta (pause_hold),
    .pause_active (pause_active),
    .tx_enable    (tx_enable),
    .tx_data      (tx_data)
  );

endmodule
