// Sector trigger top level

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
  output logic [3:0]   led
`ifdef SECTOR_SIM_HOST
  ,
  input  logic         host_req,
  input  logic         host_write,
  input  logic [15:0]  host_address,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic         host_error,
  output logic [31:0]  host_rdata
`endif
);

  // Clocks and resets
  logic core_clk;
  logic edge_clk;
  logic sys_clk;
  logic hram_clk;
  logic hram90_clk;
  logic hram_read_clk;
  logic hram_phase_step;
  logic hram_phase_load;
  logic pll_a_locked;
  logic pll_b_locked;
  logic core_clock_present;
  logic sys_rst;
  logic hram_rst;
  logic handshake_core_rst;
  logic handshake_core_held;
  logic handshake_sys_rst;

  // Core reset copies, one per unit group and one per link
  // Each group gets its own last synchronizer stage on local routing, so the core reset needs
  // no global network. The twelve links sit along three edges of the die, so each has a copy
  // of its own, and the receivers' shared logic takes a thirteenth. The netlist testbench reads
  // copy 0 as the core reset. The trigger and BUSY pins take the held request instead, which
  // acts with the core clock stopped.
  localparam int CORE_RESET_LINKS     = 0;
  localparam int CORE_RESET_TRIGGER   = 13;
  localparam int CORE_RESET_READOUT   = 14;
  localparam int CORE_RESET_REGISTERS = 15;
  localparam int CORE_RESET_ACCEPT    = 16;
  localparam int CORE_RESET_COPIES    = 17;

  logic [CORE_RESET_COPIES-1:0] core_rst;
  logic                         core_rst_async;

  clock_reset #(.CORE_RESET_COPIES(CORE_RESET_COPIES)) u_clock_reset (
    .mclk                (mclk),
    .osc25               (osc25),
    .core_clk            (core_clk),
    .edge_clk            (edge_clk),
    .sys_clk             (sys_clk),
    .hram_clk            (hram_clk),
    .hram90_clk          (hram90_clk),
    .hram_read_clk       (hram_read_clk),
    .hram_phase_step     (hram_phase_step),
    .hram_phase_load     (hram_phase_load),
    .pll_a_locked        (pll_a_locked),
    .pll_b_locked        (pll_b_locked),
    .core_clock_present  (core_clock_present),
    .core_rst            (core_rst),
    .core_rst_async      (core_rst_async),
    .sys_rst             (sys_rst),
    .hram_rst            (hram_rst),
    .handshake_core_rst  (handshake_core_rst),
    .handshake_core_held (handshake_core_held),
    .handshake_sys_rst   (handshake_sys_rst),
    .phy_rst_n           (phy_rst_n)
  );

  // Ethernet register bridge
  logic [47:0] board_mac;
  logic [47:0] destination_mac;
  logic [7:0]  sector_id;
  logic        event_valid;
  logic        event_start;
  logic        event_next;
  logic        event_done;
  logic [7:0]  event_data;
  logic        event_last;
  logic [31:0] eth_rx_frames;
  logic [31:0] eth_rx_errors;
  logic [31:0] eth_rx_dropped;
  logic        eth_pause_active;
  logic        bridge_req;
  logic        bridge_write;
  logic [15:0] bridge_address;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_error;
  logic [31:0] bridge_rdata;

  eth_register_bridge u_eth_register_bridge (
    .sys_clk       (sys_clk),
    .sys_rst       (sys_rst),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .host_req      (bridge_req),
    .host_write    (bridge_write),
    .host_address  (bridge_address),
    .host_wdata    (bridge_wdata),
    .host_ack      (bridge_ack),
    .host_error    (bridge_error),
    .host_rdata    (bridge_rdata),
    .event_valid   (event_valid),
    .event_start   (event_start),
    .event_next    (event_next),
    .event_done    (event_done),
    .event_data    (event_data),
    .event_last    (event_last),
    .board_mac     (board_mac),
    .rx_frames     (eth_rx_frames),
    .rx_fcs_errors (eth_rx_errors),
    .rx_dropped    (eth_rx_dropped),
    .pause_active  (eth_pause_active)
  );

  // Host bus
  // The simulation build takes the host bus from the testbench, and the bridge then gets
  // no acknowledge.
`ifdef SECTOR_SIM_HOST
  /* verilator lint_off UNUSEDSIGNAL */
  logic bridge_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign bridge_unused = bridge_req ^ bridge_write ^ ^bridge_address ^ ^bridge_wdata;
  assign bridge_ack    = 1'b0;
  assign bridge_error  = 1'b0;
  assign bridge_rdata  = '0;
`else
  logic        host_req;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic        host_error;
  logic [31:0] host_rdata;

  assign host_req     = bridge_req;
  assign host_write   = bridge_write;
  assign host_address = bridge_address;
  assign host_wdata   = bridge_wdata;
  assign bridge_ack   = host_ack;
  assign bridge_error = host_error;
  assign bridge_rdata = host_rdata;
`endif

  // Register handshake
  logic [31:0] eth_tx_events;
  logic [12:0] queue_level;
  logic [31:0] queue_dropped;
  logic [15:0] queue_lost;
  logic [15:0] queue_status;
  logic [12:0] queue_high_water;
  logic        core_up;
  logic        core_req;
  logic [1:0]  core_req_tag;
  logic        core_req_write;
  logic [15:0] core_req_address;
  logic [27:0] core_req_wdata;
  logic        core_ack;
  logic [1:0]  core_ack_tag;
  logic        core_ack_error;
  logic [31:0] core_rdata;

  register_file u_register_file (
    .clk                (sys_clk),
    .rst                (sys_rst),
    .handshake_rst      (handshake_sys_rst),
    .host_req           (host_req),
    .host_write         (host_write),
    .host_address       (host_address),
    .host_wdata         (host_wdata),
    .host_ack           (host_ack),
    .host_error         (host_error),
    .host_rdata         (host_rdata),
    .pll_a_locked       (pll_a_locked),
    .pll_b_locked       (pll_b_locked),
    .core_clock_present (core_clock_present),
    .board_mac          (board_mac),
    .destination_mac    (destination_mac),
    .sector_id          (sector_id),
    .eth_rx_frames      (eth_rx_frames),
    .eth_rx_errors      (eth_rx_errors),
    .eth_rx_dropped     (eth_rx_dropped),
    .eth_pause_active   (eth_pause_active),
    .eth_tx_events      (eth_tx_events),
    .hram_clk           (hram_clk),
    .hram_rst           (hram_rst),
    .queue_level        (queue_level),
    .queue_dropped      (queue_dropped),
    .queue_lost         (queue_lost),
    .queue_status       (queue_status),
    .queue_high_water   (queue_high_water),
    .core_up            (core_up),
    .core_req           (core_req),
    .core_req_tag       (core_req_tag),
    .core_req_write     (core_req_write),
    .core_req_address   (core_req_address),
    .core_req_wdata     (core_req_wdata),
    .core_ack           (core_ack),
    .core_ack_tag       (core_ack_tag),
    .core_ack_error     (core_ack_error),
    .core_rdata         (core_rdata)
  );

  // Core settings and status
  logic                   trigger_enable;
  logic                   link_test;
  logic                   clear_timestamp;
  logic                   clear_errors;
  logic                   busy_force;
  logic [8:0]             playout_delay;
  logic                   d_written;
  logic [11:0]            host_link_mask;
  logic [127:0][3:0]      channel_delay;
  logic [127:0][3:0]      channel_clip;
  logic [127:0]           channel_mask;
  logic [7:0][25:0][6:0]  bp_offset;
  logic [3:0][8:0][6:0]   cable_offset;
  logic [191:0][12:0]     threshold;
  logic [191:0]           patch_enable;
  logic                   loop_enable;
  logic [4:0]             loop_gate;
  logic [3:0]             loop_gain;
  logic [27:0]            setpoint_7;
  logic [27:0]            setpoint_19;
  logic [1:0][8:0]        limit_low;
  logic [1:0][8:0]        limit_high;
  logic                   threshold_write;
  logic [7:0]             threshold_patch;
  logic [12:0]            threshold_data;
  logic                   loop_read_strobe;
  logic [7:0]             loop_read_patch;
  logic [12:0]            loop_threshold;
  logic [27:0]            loop_count;
  logic [11:0]            link_up;
  logic                   cable_clocks_ok;
  logic [11:0]            link_late;
  logic [11:0][10:0]      arrival;
  logic [11:0]            arrival_valid;
  logic [11:0][15:0]      link_downs;
  logic [8:0]             count_index;
  logic [15:0]            count_data;
  logic                   armed;
  logic                   sync_seen;
  logic [15:0]            sync_errors;
  logic [47:0]            timestamp;
  logic [10:0]            core_bin;
  logic                   core_bin_clear;
  logic [1:0]             acc_bits;
  logic                   accept;
  logic [10:0]            accept_latency;
  logic [31:0]            events;
  logic [31:0]            events_dropped;
  logic [31:0]            readout_status;

  core_registers u_core_registers (
    .clk             (core_clk),
    .rst             (core_rst[CORE_RESET_REGISTERS]),
    .handshake_rst   (handshake_core_rst),
    .handshake_held  (handshake_core_held),
    .req             (core_req),
    .req_tag         (core_req_tag),
    .req_write       (core_req_write),
    .req_address     (core_req_address),
    .req_wdata       (core_req_wdata),
    .ack             (core_ack),
    .ack_tag         (core_ack_tag),
    .ack_error       (core_ack_error),
    .rdata           (core_rdata),
    .core_up         (core_up),
    .trigger_enable  (trigger_enable),
    .link_test       (link_test),
    .clear_timestamp (clear_timestamp),
    .clear_errors    (clear_errors),
    .busy_force      (busy_force),
    .playout_delay   (playout_delay),
    .accept_latency  (accept_latency),
    .d_written       (d_written),
    .host_link_mask  (host_link_mask),
    .channel_delay   (channel_delay),
    .channel_clip    (channel_clip),
    .channel_mask    (channel_mask),
    .bp_offset       (bp_offset),
    .cable_offset    (cable_offset),
    .patch_enable    (patch_enable),
    .loop_enable     (loop_enable),
    .loop_gate       (loop_gate),
    .loop_gain       (loop_gain),
    .setpoint_7      (setpoint_7),
    .setpoint_19     (setpoint_19),
    .limit_low       (limit_low),
    .limit_high      (limit_high),
    .threshold_write (threshold_write),
    .threshold_patch (threshold_patch),
    .threshold_data  (threshold_data),
    .loop_read_strobe (loop_read_strobe),
    .loop_read_patch (loop_read_patch),
    .loop_threshold  (loop_threshold),
    .loop_count      (loop_count),
    .link_up         (link_up),
    .cable_clocks_ok (cable_clocks_ok),
    .link_late       (link_late),
    .arrival         (arrival),
    .arrival_valid   (arrival_valid),
    .link_downs      (link_downs),
    .count_index     (count_index),
    .count_data      (count_data),
    .armed           (armed),
    .sync_seen       (sync_seen),
    .sync_errors     (sync_errors),
    .timestamp       (timestamp),
    .events          (events),
    .events_dropped  (events_dropped),
    .readout_status  (readout_status)
  );

  // Accept decoding and timebase
  timebase u_timebase (
    .clk             (core_clk),
    .rst             (core_rst[CORE_RESET_REGISTERS]),
    .macc            (macc),
    .trigger_enable  (trigger_enable),
    .d_written       (d_written),
    .clear_timestamp (clear_timestamp),
    .clear_errors    (clear_errors),
    .core_bin        (core_bin),
    .core_bin_clear  (core_bin_clear),
    .timestamp       (timestamp),
    .accept          (accept),
    .acc_bits        (acc_bits),
    .sync_seen       (sync_seen),
    .armed           (armed),
    .sync_errors     (sync_errors)
  );

  // Link receivers
  logic [127:0][3:0] raw_codes;
  logic [10:0]       read_bin;
  logic [11:0]       read_mask;

  link_receivers u_link_receivers (
    .core_clk        (core_clk),
    .core_rst        (core_rst[CORE_RESET_LINKS +: 13]),
    .edge_clk        (edge_clk),
    .pll_a_locked    (pll_a_locked),
    .bp_data         (bp_data),
    .bp_clk          (bp_clk),
    .bp_frame        (bp_frame),
    .cbl_data        (cbl_data),
    .cbl_clk         (cbl_clk),
    .core_bin        (core_bin),
    .core_synced     (sync_seen),
    .playout_delay   (playout_delay),
    .link_test       (link_test),
    .host_link_mask  (host_link_mask),
    .bp_offset       (bp_offset),
    .cable_offset    (cable_offset),
    .clear_errors    (clear_errors),
    .raw_codes       (raw_codes),
    .read_bin        (read_bin),
    .read_mask       (read_mask),
    .link_up         (link_up),
    .link_late       (link_late),
    .arrival         (arrival),
    .arrival_valid   (arrival_valid),
    .link_downs      (link_downs),
    .count_index     (count_index),
    .count_data      (count_data),
    .cable_clocks_ok (cable_clocks_ok)
  );

  // Trigger path
  // Codes, sums, hits and their bins form the debug tap, which only the testbench reads.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0][3:0] codes;
  logic [10:0]       codes_bin;
  logic [10:0]       codes_bin_next;
  logic [95:0][6:0]  sum7;
  logic [95:0][8:0]  sum19;
  logic [191:0]      hits;
  logic [10:0]       hits_bin;
  logic [10:0]       hits_bin_next;
  logic [10:0]       trigger_bin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]        trigger_bits;

  trigger_path u_trigger_path (
    .clk           (core_clk),
    .rst           (core_rst[CORE_RESET_TRIGGER]),
    .raw_codes     (raw_codes),
    .raw_bin       (read_bin),
    .channel_delay (channel_delay),
    .channel_clip  (channel_clip),
    .channel_mask  (channel_mask),
    .threshold     (threshold),
    .patch_enable  (patch_enable),
    .armed         (armed),
    .codes         (codes),
    .codes_bin     (codes_bin),
    .codes_bin_next(codes_bin_next),
    .sum7          (sum7),
    .sum19         (sum19),
    .hits          (hits),
    .hits_bin      (hits_bin),
    .hits_bin_next (hits_bin_next),
    .trigger_bits  (trigger_bits),
    .trigger_bin   (trigger_bin)
  );

  // Timestamp and mask of the data bins at the loop
  // The timestamp of a data bin is taken at the playout read, one frame back where the core
  // bin has wrapped since, and follows the bin through as many stages as the hits reach the
  // loop. The mask is taken six stages earlier, so that it leads the hits by six bins.
  localparam int MASK_LEAD = 6;
  localparam int LOOP_DEPTH = trigger_path_pkg::HITS_DEPTH + trigger_path_pkg::LOOP_INPUT_DELAY;

  // The timestamp comes from the timebase by the accept pins, across the die, so it and the
  // read bin are registered first and the timestamp of the bin is formed in the second stage.
  logic [27:0] read_timestamp;
  logic [10:0] read_bin_late;
  logic [27:0] read_time;
  logic [27:0] time_stage [2:LOOP_DEPTH];
  logic [11:0] mask_stage [1:LOOP_DEPTH - MASK_LEAD];

  assign read_time = {17'(read_timestamp[27:11] - 17'(read_timestamp[10:0] < read_bin_late)),
                      read_bin_late};

  always_ff @(posedge core_clk) begin
    read_timestamp <= timestamp[27:0];
    read_bin_late  <= read_bin;
    time_stage[2]  <= read_time;
    for (int s = 3; s <= LOOP_DEPTH; s++) time_stage[s] <= time_stage[s-1];
    mask_stage[1] <= read_mask;
    for (int s = 2; s <= LOOP_DEPTH - MASK_LEAD; s++) mask_stage[s] <= mask_stage[s-1];
  end

  // Delay every loop input by LOOP_INPUT_DELAY
  // The loop's threshold registers take the place of the slices' threshold copies, so the
  // loop runs that much later and its thresholds still meet the sums of the right bin. The
  // reset is delayed with the rest, so it meets the same bins as before.
  logic [191:0] loop_hits;
  logic         loop_enable_late;
  logic         threshold_write_late;
  logic [7:0]   threshold_patch_late;
  logic [12:0]  threshold_data_late;
  logic         loop_rst;

  localparam int LOOP_INPUT_WIDTH = 192 + 1 + 1 + 8 + 13;

  logic [LOOP_INPUT_WIDTH-1:0] loop_input [1:trigger_path_pkg::LOOP_INPUT_DELAY];
  /* verilator lint_off PROCASSINIT */
  logic [trigger_path_pkg::LOOP_INPUT_DELAY:1] loop_rst_stage = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk) begin
    loop_input[1]     <= {hits, loop_enable, threshold_write, threshold_patch, threshold_data};
    loop_rst_stage[1] <= core_rst[CORE_RESET_TRIGGER];
    for (int s = 2; s <= trigger_path_pkg::LOOP_INPUT_DELAY; s++) begin
      loop_input[s]     <= loop_input[s-1];
      loop_rst_stage[s] <= loop_rst_stage[s-1];
    end
  end

  assign {loop_hits, loop_enable_late, threshold_write_late, threshold_patch_late,
          threshold_data_late} = loop_input[trigger_path_pkg::LOOP_INPUT_DELAY];
  assign loop_rst = loop_rst_stage[trigger_path_pkg::LOOP_INPUT_DELAY];

  // The last stage of the loop reset again, once per loop group, each kept on its own cell
  logic [7:0] loop_group_rst;

  for (genvar g = 0; g < 8; g++) begin : g_loop_rst
    /* verilator lint_off PROCASSINIT */
    logic copy = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge core_clk) copy <= loop_rst_stage[trigger_path_pkg::LOOP_INPUT_DELAY - 1];

    assign loop_group_rst[g] = copy;
  end

  // Scalers and threshold loop
  threshold_loop u_threshold_loop (
    .clk            (core_clk),
    .rst            (loop_rst),
    .group_rst      (loop_group_rst),
    .loop_enable    (loop_enable_late),
    .loop_gate      (loop_gate),
    .loop_gain      (loop_gain),
    .setpoint_7     (setpoint_7),
    .setpoint_19    (setpoint_19),
    .limit_low      (limit_low),
    .limit_high     (limit_high),
    .host_write     (threshold_write_late),
    .host_patch     (threshold_patch_late),
    .host_threshold (threshold_data_late),
    .hits           (loop_hits),
    .hits_time      (time_stage[LOOP_DEPTH]),
    .mask_ahead     (mask_stage[LOOP_DEPTH - MASK_LEAD]),
    .threshold      (threshold),
    .read_strobe    (loop_read_strobe),
    .read_patch     (loop_read_patch),
    .read_threshold (loop_threshold),
    .read_count     (loop_count)
  );

  // Trigger output
  // The ODDRX1F reset is asynchronous, so a core reset clears the pin with the clock stopped.
  ODDRX1F trig_ddr (
    .SCLK (core_clk),
    .RST  (core_rst_async),
    .D0   (trigger_bits[0]),
    .D1   (trigger_bits[1]),
    .Q    (trig_out)
  );

  // Readout, core side
  // The mask of a data bin follows it to the codes, CODES_DEPTH stages after the playout read.
  logic         frame_enable;
  logic [5:0]   frame_offset;
  logic [287:0] frame_data;
  logic         frame_publish;
  logic [5:0]   frame_free;
  logic         readout_busy;
  logic [4:0]   events_waiting;
  logic         queue_high;
  logic         queue_high_core;
  logic         restarted;

  // Flag a timestamp that restarted after a core reset until the host clears it
  always_ff @(posedge core_clk) begin
    if (core_rst[CORE_RESET_READOUT]) restarted <= 1'b1;
    else if (clear_timestamp)         restarted <= 1'b0;
  end

  cdc_sync sync_queue_high (
    .clk  (core_clk),
    .rst  (core_rst[CORE_RESET_READOUT]),
    .d    (queue_high),
    .q    (queue_high_core)
  );

  event_builder u_event_builder (
    .clk            (core_clk),
    .rst            (core_rst[CORE_RESET_READOUT]),
    .codes          (codes),
    .codes_bin      (codes_bin),
    .codes_mask     (mask_stage[trigger_path_pkg::CODES_DEPTH]),
    .hits           (hits),
    .hits_bin       (hits_bin),
    .codes_bin_next (codes_bin_next),
    .hits_bin_next  (hits_bin_next),
    .core_bin_clear (core_bin_clear),
    .timestamp      (timestamp),
    .accept         (accept),
    .accept_latency (accept_latency),
    .restarted      (restarted),
    .queue_high     (queue_high_core),
    .frame_enable   (frame_enable),
    .frame_offset   (frame_offset),
    .frame_data     (frame_data),
    .frame_publish  (frame_publish),
    .frame_free     (frame_free),
    .busy           (readout_busy),
    .events         (events),
    .dropped        (events_dropped),
    .waiting        (events_waiting)
  );

  assign readout_status = {14'd0, queue_high_core, restarted, 2'd0, frame_free, 3'd0,
                           events_waiting};

  // Frame FIFO, core to hram
  logic         queue_frame_ready;
  logic [5:0]   queue_frame_offset;
  logic [287:0] queue_frame_data;
  logic         queue_frame_release;
  logic [5:0]   queue_frame_count;

  frame_fifo #(.W(288), .SLOT_WORDS(40), .SLOTS(25)) u_frame_fifo (
    .write_clk     (core_clk),
    .write_rst     (core_rst[CORE_RESET_READOUT]),
    .write_enable  (frame_enable),
    .write_offset  (frame_offset),
    .write_data    (frame_data),
    .write_publish (frame_publish),
    .write_free    (frame_free),
    .read_clk      (hram_clk),
    .read_rst      (hram_rst),
    .read_ready    (queue_frame_ready),
    .read_offset   (queue_frame_offset),
    .read_data     (queue_frame_data),
    .read_release  (queue_frame_release),
    .read_count    (queue_frame_count)
  );

  // HyperRAM queue
  logic        transmit_enable;
  logic [9:0]  transmit_offset;
  logic [15:0] transmit_data;
  logic        transmit_publish;
  logic [5:0]  transmit_free;

  // Simulation builds wait a tenth of the device's 150 us power-up, which saves about
  // 17,000 bins of every testbench case.
`ifdef SECTOR_SIM_SHORT
  localparam int HRAM_STARTUP_CLOCKS = 1_500;
`else
  localparam int HRAM_STARTUP_CLOCKS = 15_000;
`endif

  hyperram_queue #(.STARTUP_CLOCKS(HRAM_STARTUP_CLOCKS)) u_hyperram_queue (
    .clk              (hram_clk),
    .rst              (hram_rst),
    .clk90            (hram90_clk),
    .read_clk         (hram_read_clk),
    .phase_step       (hram_phase_step),
    .phase_load       (hram_phase_load),
    .frame_ready      (queue_frame_ready),
    .frame_offset     (queue_frame_offset),
    .frame_data       (queue_frame_data),
    .frame_release    (queue_frame_release),
    .frame_count      (queue_frame_count),
    .transmit_enable  (transmit_enable),
    .transmit_offset  (transmit_offset),
    .transmit_data    (transmit_data),
    .transmit_publish (transmit_publish),
    .transmit_free    (transmit_free),
    .high_water       (queue_high_water),
    .level            (queue_level),
    .high             (queue_high),
    .dropped          (queue_dropped),
    .lost             (queue_lost),
    .status           (queue_status),
    .hr_ck            (hr_ck),
    .hr_ck_n          (hr_ck_n),
    .hr_cs_n          (hr_cs_n),
    .hr_rst_n         (hr_rst_n),
    .hr_rwds          (hr_rwds),
    .hr_dq            (hr_dq)
  );

  // Transmit FIFO, hram to sys
  logic        source_ready;
  logic [9:0]  source_offset;
  logic [15:0] source_data;
  logic        source_release;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  source_count;
  /* verilator lint_on UNUSEDSIGNAL */

  frame_fifo #(.W(16), .SLOT_WORDS(720), .SLOTS(4), .OUTPUT_STAGE(1'b1)) u_transmit_fifo (
    .write_clk     (hram_clk),
    .write_rst     (hram_rst),
    .write_enable  (transmit_enable),
    .write_offset  (transmit_offset),
    .write_data    (transmit_data),
    .write_publish (transmit_publish),
    .write_free    (transmit_free),
    .read_clk      (sys_clk),
    .read_rst      (sys_rst),
    .read_ready    (source_ready),
    .read_offset   (source_offset),
    .read_data     (source_data),
    .read_release  (source_release),
    .read_count    (source_count)
  );

  // Event frames to the MAC
  event_source #(.READ_LATENCY(3)) u_event_source (
    .clk              (sys_clk),
    .rst              (sys_rst),
    .transmit_ready   (source_ready),
    .transmit_offset  (source_offset),
    .transmit_data    (source_data),
    .transmit_release (source_release),
    .destination_mac  (destination_mac),
    .board_mac        (board_mac),
    .sector_id        (sector_id),
    .event_valid      (event_valid),
    .event_start      (event_start),
    .event_next       (event_next),
    .event_done       (event_done),
    .event_data       (event_data),
    .event_last       (event_last),
    .events_sent      (eth_tx_events)
  );

  // BUSY output
  // An output cell resets to zero only, so BUSY comes from a fabric flip-flop with an
  // asynchronous preset, which sets the pin with the clock stopped.
  always_ff @(posedge core_clk or posedge core_rst_async) begin
    if (core_rst_async) busy_out <= 1'b1;
    else          busy_out <= busy_force || !sync_seen || readout_busy;
  end

  // Accept fan-out
  // The accept pair enters on the left side and the fan-out leaves on the right, so two
  // register stages carry the bits across the die. The fixed latency absorbs them.
  logic [1:0] acc_bits_middle;
  logic [1:0] acc_bits_far;

  always_ff @(posedge core_clk) begin
    if (core_rst[CORE_RESET_ACCEPT]) begin
      acc_bits_middle <= '0;
      acc_bits_far    <= '0;
    end else begin
      acc_bits_middle <= acc_bits;
      acc_bits_far    <= acc_bits_middle;
    end
  end

  // The ODDRX1F reset is asynchronous, and the held request clears the lines with the clock
  // stopped, as for the trigger output.
  for (genvar i = 0; i < 8; i++) begin : g_acc_line
    ODDRX1F acc_ddr (
      .SCLK (core_clk),
      .RST  (core_rst_async),
      .D0   (acc_bits_far[0]),
      .D1   (acc_bits_far[1]),
      .Q    (acc_line[i])
    );
  end

  // PHY management idle
  // An explicit enable keeps the pad bidirectional in synthesis, which reads a pad that is
  // only ever assigned 'z as an output.
  logic mdio_drive;

  assign phy_mdc    = 1'b0;
  assign mdio_drive = 1'b0;
  assign phy_mdio   = mdio_drive ? 1'b0 : 1'bz;

  // Status LEDs
  // The trigger LED is stretched to 2^23 bins (67 ms) so that single bins are visible. The LED
  // flip-flops take the held request as an asynchronous reset, so they show the reset with the
  // clock stopped. The core-up LED follows the accept group's reset copy, which is released three
  // edges after the held request. Nothing in the design reads the LEDs.
  logic [22:0] trigger_stretch;

  always_ff @(posedge core_clk) begin
    if (core_rst[CORE_RESET_ACCEPT])  trigger_stretch <= '0;
    else if (|trigger_bits)           trigger_stretch <= '1;
    else if (trigger_stretch != '0)   trigger_stretch <= trigger_stretch - 23'd1;
  end

  always_ff @(posedge core_clk or posedge core_rst_async) begin
    if (core_rst_async) begin
      led <= 4'b0100;
    end else begin
      led[0] <= !core_rst[CORE_RESET_ACCEPT];
      led[1] <= armed;
      led[2] <= |(~link_up & ~host_link_mask);
      led[3] <= trigger_stretch != '0;
    end
  end

endmodule
