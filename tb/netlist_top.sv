// Netlist with an Ethernet host
`timescale 1ps/1ps

module sector_trigger_top (
  input  logic [191:0] bp_data,
  input  logic [7:0]   bp_clk,
  input  logic [7:0]   bp_frame,
  input  logic [31:0]  cbl_data,
  input  logic [3:0]   cbl_clk,
  input  logic         mclk,
  input  logic         macc,
  output logic         trig_out,
  output logic         busy_out,
  output logic [7:0]   acc_line,
  input  logic         osc25,
  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,
  input  logic         rgmii_rxc,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,
  output logic         phy_rst_n,
  output logic         phy_mdc,
  inout  wire          phy_mdio,
  output logic         hr_ck,
  output logic         hr_ck_n,
  output logic         hr_cs_n,
  output logic         hr_rst_n,
  inout  wire          hr_rwds,
  inout  wire  [7:0]   hr_dq,
  output logic [3:0]   led,
  input  logic         host_req,
  input  logic         host_write,
  input  logic [15:0]  host_address,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic         host_error,
  output logic [31:0]  host_rdata
);

  localparam int     BATCH = 16;
  localparam int     OUTSTANDING = 2;
  localparam int     IDLE_FLUSH_CYCLES = 16;
  localparam int     REPLY_LIMIT_CYCLES = 1500;
  localparam longint QUARTER_PS = 2000;
  localparam logic [47:0] HOST_MAC = 48'h02_00_5E_00_00_01;

  // Receive pins driven by the host
  logic       rx_ctl = 1'b0;
  logic [3:0] rxd = 4'h0;

  sector_trigger_netlist u_netlist (
    .bp_data      (bp_data),
    .bp_clk       (bp_clk),
    .bp_frame     (bp_frame),
    .cbl_data     (cbl_data),
    .cbl_clk      (cbl_clk),
    .mclk         (mclk),
    .macc         (macc),
    .trig_out     (trig_out),
    .busy_out     (busy_out),
    .acc_line     (acc_line),
    .osc25        (osc25),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rx_ctl),
    .rgmii_rxd    (rxd),
    .phy_rst_n    (phy_rst_n),
    .phy_mdc      (phy_mdc),
    .phy_mdio     (phy_mdio),
    .hr_ck        (hr_ck),
    .hr_ck_n      (hr_ck_n),
    .hr_cs_n      (hr_cs_n),
    .hr_rst_n     (hr_rst_n),
    .hr_rwds      (hr_rwds),
    .hr_dq        (hr_dq),
    .led          (led)
  );

  wire sys_clk = u_netlist.sys_clk;

  // Readout probes under their RTL names
  // The flattened netlist names the nets inside the frame FIFOs with their instance prefix,
  // so the testbench reaches them through these scopes.
  wire        accept          = u_netlist.accept;
  wire [10:0] accept_latency  = u_netlist.accept_latency;
  wire        clear_timestamp = u_netlist.clear_timestamp;
  wire        hram_rst        = u_netlist.hram_rst;
  wire [4:0]  events_waiting  = u_netlist.events_waiting;
  wire [12:0] queue_level     = u_netlist.queue_level;

  if (1) begin : u_frame_fifo
    wire [7:0] released_seen = u_netlist.\u_frame_fifo.released_seen ;
    wire [7:0] write_used    = u_netlist.\u_frame_fifo.write_used ;
    wire       write_enable  = u_netlist.\u_frame_fifo.write_enable ;

    // The publish net is merged into publish_now, which differs from it only in reset, when
    // the bench clears its word count anyway.
    wire       write_publish = u_netlist.\u_frame_fifo.publish_now ;
  end

  if (1) begin : u_transmit_fifo
    wire [7:0] write_used = u_netlist.\u_transmit_fifo.write_used ;
  end

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    bit          posted;
  } operation_t;

  typedef struct {
    int          number;
    operation_t  operations[$];
    int          sent_cycle;
  } request_t;

  operation_t  pending[$];
  request_t    in_flight[$];
  int          cycle = 0;
  int          last_post_cycle = 0;
  int          next_number = 1;
  int          posted_writes = 0;
  int          posted_failures = 0;
  int          lost_requests = 0;
  bit          read_waiting = 0;
  bit          read_done = 0;
  operation_t  read_operation;
  bit          read_error;
  logic [31:0] read_data;
  logic [7:0]  frames_to_send[$][$];

  always @(posedge sys_clk) cycle++;

  // CRC-32 of Ethernet
  function automatic logic [31:0] crc32(logic [7:0] bytes[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc ^= 32'(bytes[i]);
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Build one request frame, preamble and FCS included
  function automatic void queue_frame(request_t request);
    logic [7:0] frame[$];
    logic [31:0] fcs;
    for (int i = 0; i < 6; i++) frame.push_back(8'hFF);
    for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8 * i +: 8]);
    frame.push_back(8'h88);
    frame.push_back(8'hB6);
    frame.push_back(8'(request.number >> 8));
    frame.push_back(8'(request.number));
    frame.push_back(8'(request.operations.size() >> 8));
    frame.push_back(8'(request.operations.size()));
    foreach (request.operations[i]) begin
      frame.push_back({7'b0, request.operations[i].write});
      frame.push_back(8'h00);
      frame.push_back(request.operations[i].address[15:8]);
      frame.push_back(request.operations[i].address[7:0]);
      for (int b = 3; b >= 0; b--) frame.push_back(request.operations[i].data[8 * b +: 8]);
    end
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    for (int b = 0; b < 4; b++) frame.push_back(fcs[8 * b +: 8]);
    frame.push_front(8'hD5);
    repeat (7) frame.push_front(8'h55);
    frames_to_send.push_back(frame);
  endfunction

  // Send frames on the receive pins, data centred between the clock edges
  initial begin
    forever begin
      logic [7:0] frame[$];
      wait (frames_to_send.size() != 0);
      frame = frames_to_send.pop_front();
      foreach (frame[i]) begin
        @(negedge rgmii_rxc);
        #(QUARTER_PS);
        rxd = frame[i][3:0];
        rx_ctl = 1'b1;
        @(posedge rgmii_rxc);
        #(QUARTER_PS);
        rxd = frame[i][7:4];
      end
      @(negedge rgmii_rxc);
      #(QUARTER_PS);
      rx_ctl = 1'b0;
      rxd = 4'h0;
      repeat (12) @(negedge rgmii_rxc);
    end
  end

  // Group the queued operations into requests
  always @(posedge sys_clk) begin
    if (in_flight.size() < OUTSTANDING && (pending.size() >= BATCH || read_waiting
                 || (pending.size() != 0 && cycle - last_post_cycle >= IDLE_FLUSH_CYCLES))) begin
      request_t request;
      request.number = next_number;
      request.sent_cycle = cycle;
      request.operations = {};
      next_number = next_number % 65535 + 1;
      while (pending.size() != 0 && request.operations.size() < BATCH) request.operations.push_back(pending.pop_front());
      if (read_waiting && request.operations.size() < BATCH && pending.size() == 0) begin
        request.operations.push_back(read_operation);
        read_waiting = 0;
      end
      queue_frame(request);
      in_flight.push_back(request);
    end
  end

  // Give up on a request whose reply never came
  // A request sent while the receive side is in reset is lost. An access then ends in an
  // error, which the testbench retries, but a lost posted write fails the run.
  always @(posedge sys_clk) begin
    if (in_flight.size() != 0 && cycle - in_flight[0].sent_cycle > REPLY_LIMIT_CYCLES) begin
      request_t request;
      request = in_flight.pop_front();
      lost_requests++;
      foreach (request.operations[i]) begin
        if (request.operations[i].posted) begin
          posted_failures++;
          $display("[host] FAIL: no reply to the posted write %h %h", request.operations[i].address,
                   request.operations[i].data);
        end else begin
          read_error = 1'b1;
          read_data = '0;
          read_done = 1;
        end
      end
    end
  end

  // Collect transmitted bytes
  logic [3:0] low_nibble;
  logic       enable_rise;
  logic [7:0] packet[$];
  bit         in_packet = 0;

  always @(posedge rgmii_txc) begin
    #(QUARTER_PS);
    low_nibble = rgmii_txd;
    enable_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    #(QUARTER_PS);
    if (enable_rise === 1'b1) begin
      packet.push_back({rgmii_txd, low_nibble});
      in_packet = 1;
    end else if (in_packet) begin
      in_packet = 0;
      take_reply(packet);
      packet = {};
    end
  end

  // Match a reply to its request
  function automatic void take_reply(logic [7:0] bytes[$]);
    logic [7:0] frame[$];
    logic [31:0] fcs;
    int number;
    int count;
    int index;
    if (bytes.size() < 72 || bytes[7] != 8'hD5) return;
    for (int i = 8; i < bytes.size() - 4; i++) frame.push_back(bytes[i]);
    fcs = {bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3], bytes[bytes.size() - 4]};
    if (fcs != crc32(frame)) begin
      $display("[host] FAIL: reply with a bad FCS");
      posted_failures++;
      return;
    end
    if ({frame[12], frame[13]} != 16'h88B6 || {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != HOST_MAC)
      return;
    number = {frame[14], frame[15]};
    count = {frame[16], frame[17]};
    index = -1;
    foreach (in_flight[i]) if (in_flight[i].number == number) index = i;
    if (index < 0) return;
    if (count != in_flight[index].operations.size() || frame.size() < 18 + 8 * count) begin
      $display("[host] FAIL: reply %0d carries %0d operations, %0d sent", number, count,
               in_flight[index].operations.size());
      posted_failures++;
    end else begin
      foreach (in_flight[index].operations[i]) begin
        operation_t operation = in_flight[index].operations[i];
        bit error = frame[18 + 8 * i + 1] != 8'h00;
        logic [31:0] data = {frame[18 + 8 * i + 4], frame[18 + 8 * i + 5], frame[18 + 8 * i + 6], frame[18 + 8 * i + 7]};
        if (operation.posted) begin
          if (error) begin
            posted_failures++;
            $display("[host] FAIL: posted write %h %h ended in an error", operation.address, operation.data);
          end
        end else begin
          read_error = error;
          read_data = data;
          read_done = 1;
        end
      end
    end
    in_flight.delete(index);
  endfunction

  // Serve the testbench host bus
  // Writes to core registers are acknowledged at once and sent in batches, because one
  // request frame per access would make the setup of a case take longer than the case. Every
  // other access waits for its reply and carries its status and data back.
  initial begin
    host_ack = 1'b0;
    host_error = 1'b0;
    host_rdata = '0;
    forever begin
      wait (host_req === 1'b1);
      if (host_write && host_address >= 16'h1000) begin
        while (pending.size() >= BATCH) @(posedge sys_clk);
        pending.push_back('{write: 1'b1, address: host_address, data: host_wdata, posted: 1'b1});
        posted_writes++;
        last_post_cycle = cycle;
        host_error = 1'b0;
        host_rdata = '0;
      end else begin
        read_operation = '{write: host_write, address: host_address, data: host_wdata, posted: 1'b0};
        read_done = 0;
        read_waiting = 1;
        wait (read_done);
        host_error = read_error;
        host_rdata = read_data;
      end
      @(posedge sys_clk);
      host_ack = 1'b1;
      wait (host_req === 1'b0);
      host_ack = 1'b0;
    end
  end

  final begin
    $display("[host] %0d posted writes, %0d failures, %0d requests without reply", posted_writes,
             posted_failures, lost_requests);
  end

endmodule
