// Readout chain unit testbench
`timescale 1ps/1ps

module tb_readout #(
  parameter bit PLANT_WORD_POINTER = 1'b0,
  parameter int QUEUE_SLOTS = 5785
);

  localparam longint HRAM_HALF_PS   = 5000;
  localparam longint HRAM_QUARTER_PS = 2500;
  localparam longint PHY_DELAY_PS   = 2000;
  localparam int     RX_QUARTER_PS  = 2000;
  localparam int     GAP_BYTES      = 12;
  localparam int     MARK           = 2048;
  localparam int     MAX_BINS       = 400_000;
  localparam int     SYNC_HOLD      = 6;
  localparam longint TRAIN_LIMIT_PS = 400_000_000;

  // Check names, every one must be evaluated in a run
  string check_names[] = '{
    "hram_protocol", "hram_model", "tx_preamble", "tx_gap", "tx_error_free", "core_idle_in_reset",
    "hram_idle_in_reset", "sys_idle_in_reset", "gray_count", "busy_high", "high_water",
    "drain_complete", "queue_trained", "reset_mid_transfer", "stimulus"
  };
  int passes[string];
  int failures[string];
  bit needed[string];
  string bad = "";

  function automatic bit is_bad(string name);
    string list;
    list = {",", bad, ","};
    for (int i = 0; i + name.len() + 2 <= list.len(); i++) begin
      if (list.substr(i, i + name.len() + 1) == {",", name, ","}) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check(string name, bit ok, string detail);
    if (ok) begin
      passes[name] = passes.exists(name) ? passes[name] + 1 : 1;
    end else begin
      failures[name] = failures.exists(name) ? failures[name] + 1 : 1;
      if (failures[name] <= 5) $display("[tb_readout] FAIL %s at %0t ps: %s", name, $time, detail);
    end
  endfunction

  // Clocks from the design's own clock unit
  // The master clock feeds PLL A and the oscillator, 50 ppm fast, feeds PLL B, so core, sys
  // and hram clocks drift against each other as on the board.
  localparam longint MCLK_HALF_PS = 4000;
  localparam longint OSC_HALF_PS  = 19_999;

  logic mclk = 1'b0;
  logic osc25 = 1'b0;
  logic core_clk;
  logic edge_clk;
  logic sys_clk;
  logic hram_clk;
  logic hram_clk90;
  logic hram_read_clk;
  logic phase_step;
  logic phase_load;
  logic pll_a_locked;
  logic pll_b_locked;
  logic core_clock_present;
  logic unit_core_rst;
  logic unit_sys_rst;
  logic unit_hram_rst;

  always #(MCLK_HALF_PS) mclk = ~mclk;
  always #(OSC_HALF_PS) osc25 = ~osc25;

  /* verilator lint_off PINCONNECTEMPTY */
  clock_reset u_clock_reset (
    .mclk                (mclk),
    .osc25               (osc25),
    .core_clk            (core_clk),
    .edge_clk            (edge_clk),
    .sys_clk             (sys_clk),
    .hram_clk            (hram_clk),
    .hram90_clk          (hram_clk90),
    .hram_read_clk       (hram_read_clk),
    .hram_phase_step     (phase_step),
    .hram_phase_load     (phase_load),
    .pll_a_locked        (pll_a_locked),
    .pll_b_locked        (pll_b_locked),
    .core_clock_present  (core_clock_present),
    .core_rst            (unit_core_rst),
    .core_rst_async      (),
    .sys_rst             (unit_sys_rst),
    .hram_rst            (unit_hram_rst),
    .handshake_core_rst  (),
    .handshake_core_held (),
    .handshake_sys_rst   (),
    .phy_rst_n           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Resets of one domain alone, asserted at once and released just after a clock edge
  logic core_force = 1'b0;
  logic hram_force = 1'b0;
  logic sys_force = 1'b0;
  logic core_rst;
  logic hram_rst;
  logic sys_rst;

  assign core_rst = unit_core_rst | core_force;
  assign hram_rst = unit_hram_rst | hram_force;
  assign sys_rst  = unit_sys_rst | sys_force;

  task automatic release_on(string domain);
    case (domain)
      "core": begin @(posedge core_clk); #1; core_force = 1'b0; end
      "hram": begin @(posedge hram_clk); #1; hram_force = 1'b0; end
      default: begin @(posedge sys_clk); #1; sys_force = 1'b0; end
    endcase
  endtask

  // Case files
  string case_dir = "";
  string out_dir = "";
  int    clocks = 0;
  int    accept_latency = 0;
  int    codes_lag = 0;
  int    hits_lag = 0;
  int    high_water_setting = 0;
  int    sector_setting = 0;
  int    data_bins = 0;
  bit    busy_holds_accepts = 1'b0;
  logic [47:0] mac_source = '0;
  logic [47:0] mac_dest = '0;
  bit    expect_high = 1'b0;

  logic [11:0]  data_mask [];
  logic [511:0] data_codes [];
  logic [191:0] data_hits [];
  bit           accept_at [];

  typedef struct {
    longint clock;
    string  action;
    string  argument;
  } action_t;
  action_t schedule [$];

  function automatic bit read_case();
    int    file;
    string line;
    string key;
    string text;
    int    value;
    file = $fopen({case_dir, "/settings.txt"}, "r");
    if (file == 0) return 1'b0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%s %s", key, text) != 2) continue;
      value = text.atoi();
      case (key)
        "clocks":         clocks = value;
        "accept_latency": accept_latency = value;
        "codes_lag":      codes_lag = value;
        "hits_lag":       hits_lag = value;
        "high_water":     high_water_setting = value;
        "queue_slots":    if (value != QUEUE_SLOTS) begin
                            $display("[tb_readout] the case needs %0d queue slots, the bench has %0d", value,
                                     QUEUE_SLOTS);
                            $fclose(file);
                            return 1'b0;
                          end
        "sector":         sector_setting = value;
        "data_bins":      data_bins = value;
        "busy_holds_accepts": busy_holds_accepts = value != 0;
        "mac_source":     void'($sscanf(text, "%h", mac_source));
        "mac_dest":       void'($sscanf(text, "%h", mac_dest));
        default: ;
      endcase
    end
    $fclose(file);
    if (data_bins == 0) data_bins = clocks;
    if (clocks <= 0 || data_bins <= 0 || data_bins > MAX_BINS || data_bins > clocks) return 1'b0;

    // Codes, hits and mask of every data bin, repeated every data_bins bins
    data_mask  = new[data_bins];
    data_codes = new[data_bins];
    data_hits  = new[data_bins];
    accept_at  = new[clocks];
    file = $fopen({case_dir, "/data.txt"}, "r");
    if (file == 0) return 1'b0;
    for (int b = 0; b < data_bins; b++) begin
      int           number;
      logic [11:0]  mask;
      logic [511:0] codes;
      logic [191:0] hits;
      do begin
        if (!$fgets(line, file)) begin
          $fclose(file);
          return 1'b0;
        end
      end while (line.len() == 0 || line[0] == "#");
      if ($sscanf(line, "%d %h %h %h", number, mask, codes, hits) != 4 || number != b) begin
        $fclose(file);
        return 1'b0;
      end
      data_mask[b]  = mask;
      data_codes[b] = codes;
      data_hits[b]  = hits;
    end
    $fclose(file);

    file = $fopen({case_dir, "/accepts.txt"}, "r");
    if (file == 0) return 1'b0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d", value) != 1 || value < 0 || value >= clocks) return 1'b0;
      accept_at[value] = 1'b1;
    end
    $fclose(file);

    file = $fopen({case_dir, "/schedule.txt"}, "r");
    if (file == 0) return 1'b0;
    while ($fgets(line, file)) begin
      action_t entry;
      int      fields;
      if (line.len() == 0 || line[0] == "#") continue;
      entry.argument = "";
      fields = $sscanf(line, "%d %s %s", entry.clock, entry.action, entry.argument);
      if (fields < 2) return 1'b0;
      schedule.push_back(entry);
      case (entry.action)
        "pause": begin
          expect_high = 1'b1;
          needed["busy_high"] = 1'b1;
        end
        "reset_core", "reset_core_publish": begin
          needed["core_idle_in_reset"] = 1'b1;
          needed["reset_mid_transfer"] = 1'b1;
        end
        "reset_hram": begin
          needed["hram_idle_in_reset"] = 1'b1;
          needed["reset_mid_transfer"] = 1'b1;
        end
        "reset_sys": begin
          needed["sys_idle_in_reset"] = 1'b1;
          needed["reset_mid_transfer"] = 1'b1;
        end
        default: ;
      endcase
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // Core side drive
  logic [127:0][3:0] codes = '0;
  logic [10:0]       codes_bin = '0;
  logic [11:0]       codes_mask = '0;
  logic [191:0]      hits = '0;
  logic [10:0]       hits_bin = '0;
  logic [10:0]       codes_bin_next = '0;
  logic [10:0]       hits_bin_next = '0;
  logic              core_bin_clear = 1'b1;
  logic [47:0]       timestamp = '0;
  logic              accept = 1'b0;
  logic [10:0]       accept_latency_input = '0;
  logic              restarted = 1'b0;
  logic              queue_high_core;

  // Readout chain
  localparam int FRAME_W = 288;
  localparam int FRAME_SLOT_WORDS = 40;
  localparam int FRAME_OFFSET_BITS = 6;
  localparam int TRANSMIT_SLOT_WORDS = 720;
  localparam int TRANSMIT_OFFSET_BITS = 10;

  logic                         frame_write;
  logic [FRAME_OFFSET_BITS-1:0] frame_write_offset;
  logic [FRAME_W-1:0]           frame_write_data;
  logic                         frame_publish;
  logic [5:0]                   frame_free;
  logic                         busy;
  logic [31:0]                  events;
  logic [31:0]                  dropped;
  logic [4:0]                   waiting;

  event_builder u_builder (
    .clk            (core_clk),
    .rst            (core_rst),
    .codes          (codes),
    .codes_bin      (codes_bin),
    .codes_mask     (codes_mask),
    .hits           (hits),
    .hits_bin       (hits_bin),
    .codes_bin_next (codes_bin_next),
    .hits_bin_next  (hits_bin_next),
    .core_bin_clear (core_bin_clear),
    .timestamp      (timestamp),
    .accept         (accept),
    .accept_latency (accept_latency_input),
    .restarted      (restarted),
    .queue_high     (queue_high_core),
    .frame_enable   (frame_write),
    .frame_offset   (frame_write_offset),
    .frame_data     (frame_write_data),
    .frame_publish  (frame_publish),
    .frame_free     (frame_free),
    .busy           (busy),
    .events         (events),
    .dropped        (dropped),
    .waiting        (waiting)
  );

  logic                         frame_ready;
  logic [FRAME_OFFSET_BITS-1:0] frame_read_offset;
  logic [FRAME_W-1:0]           frame_read_data;
  logic                         frame_release;
  logic [5:0]                   frame_count;

  frame_fifo #(.W(FRAME_W), .SLOT_WORDS(FRAME_SLOT_WORDS), .SLOTS(25),
               .PUBLISH_WORD_POINTER(PLANT_WORD_POINTER)) u_frame_fifo (
    .write_clk     (core_clk),
    .write_rst     (core_rst),
    .write_enable  (frame_write),
    .write_offset  (frame_write_offset),
    .write_data    (frame_write_data),
    .write_publish (frame_publish),
    .write_free    (frame_free),
    .read_clk      (hram_clk),
    .read_rst      (hram_rst),
    .read_ready    (frame_ready),
    .read_offset   (frame_read_offset),
    .read_data     (frame_read_data),
    .read_release  (frame_release),
    .read_count    (frame_count)
  );

  logic                            transmit_write;
  logic [TRANSMIT_OFFSET_BITS-1:0] transmit_write_offset;
  logic [15:0]                     transmit_write_data;
  logic                            transmit_publish;
  logic [5:0]                      transmit_free;
  logic [12:0]                     queue_level;
  logic                            queue_high;
  logic [31:0]                     queue_dropped;
  logic [15:0]                     queue_lost;
  logic [15:0]                     queue_status;
  wire                             hr_ck;
  wire                             hr_ck_n;
  wire                             hr_cs_n;
  wire                             hr_rst_n;
  wire                             hr_rwds;
  wire  [7:0]                      hr_dq;

  hyperram_queue #(.SLOTS(QUEUE_SLOTS)) u_queue (
    .clk              (hram_clk),
    .rst              (hram_rst),
    .clk90            (hram_clk90),
    .read_clk         (hram_read_clk),
    .phase_step       (phase_step),
    .phase_load       (phase_load),
    .frame_ready      (frame_ready),
    .frame_offset     (frame_read_offset),
    .frame_data       (frame_read_data),
    .frame_release    (frame_release),
    .frame_count      (frame_count),
    .transmit_enable  (transmit_write),
    .transmit_offset  (transmit_write_offset),
    .transmit_data    (transmit_write_data),
    .transmit_publish (transmit_publish),
    .transmit_free    (transmit_free),
    .high_water       (13'(high_water_setting)),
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

  tb_hyperram u_hyperram (
    .ck      (hr_ck),
    .ck_n    (hr_ck_n),
    .cs_n    (hr_cs_n),
    .reset_n (hr_rst_n),
    .rwds    (hr_rwds),
    .dq      (hr_dq)
  );

  logic                            transmit_ready;
  logic [TRANSMIT_OFFSET_BITS-1:0] transmit_read_offset;
  logic [15:0]                     transmit_read_data;
  logic                            transmit_release;
  logic [5:0]                      transmit_count;

  frame_fifo #(.W(16), .SLOT_WORDS(TRANSMIT_SLOT_WORDS), .SLOTS(4), .OUTPUT_STAGE(1'b1)) u_transmit_fifo (
    .write_clk     (hram_clk),
    .write_rst     (hram_rst),
    .write_enable  (transmit_write),
    .write_offset  (transmit_write_offset),
    .write_data    (transmit_write_data),
    .write_publish (transmit_publish),
    .write_free    (transmit_free),
    .read_clk      (sys_clk),
    .read_rst      (sys_rst),
    .read_ready    (transmit_ready),
    .read_offset   (transmit_read_offset),
    .read_data     (transmit_read_data),
    .read_release  (transmit_release),
    .read_count    (transmit_count)
  );

  logic        event_valid;
  logic        event_start;
  logic        event_next;
  logic        event_done;
  logic [7:0]  event_data;
  logic        event_last;
  logic [31:0] events_sent;

  event_source #(.READ_LATENCY(3)) u_event_source (
    .clk              (sys_clk),
    .rst              (sys_rst),
    .transmit_ready   (transmit_ready),
    .transmit_offset  (transmit_read_offset),
    .transmit_data    (transmit_read_data),
    .transmit_release (transmit_release),
    .destination_mac  (mac_dest),
    .board_mac        (mac_source),
    .sector_id        (8'(sector_setting)),
    .event_valid      (event_valid),
    .event_start      (event_start),
    .event_next       (event_next),
    .event_done       (event_done),
    .event_data       (event_data),
    .event_last       (event_last),
    .events_sent      (events_sent)
  );

  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        rx_clk;
  logic        rx_valid;
  logic        rx_error;
  logic [7:0]  rx_data;
  logic        tx_enable;
  logic [7:0]  tx_data;
  logic        rgmii_txc;
  logic        rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic [31:0] rx_frames;
  logic [31:0] rx_fcs_errors;
  logic [31:0] rx_dropped;
  logic        pause_active;

  rgmii_rx u_rgmii_rx (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rx_clk       (rx_clk),
    .rx_valid     (rx_valid),
    .rx_error     (rx_error),
    .rx_data      (rx_data)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  eth_mac u_mac (
    .sys_clk       (sys_clk),
    .sys_rst       (sys_rst),
    .rx_clk        (rx_clk),
    .rx_valid      (rx_valid),
    .rx_error      (rx_error),
    .rx_data       (rx_data),
    .tx_enable     (tx_enable),
    .tx_data       (tx_data),
    .host_req      (),
    .host_write    (),
    .host_address  (),
    .host_wdata    (),
    .host_ack      (1'b0),
    .host_error    (1'b0),
    .host_rdata    (32'd0),
    .event_valid   (event_valid),
    .event_start   (event_start),
    .event_next    (event_next),
    .event_done    (event_done),
    .event_data    (event_data),
    .event_last    (event_last),
    .board_mac     (mac_source),
    .rx_frames     (rx_frames),
    .rx_fcs_errors (rx_fcs_errors),
    .rx_dropped    (rx_dropped),
    .pause_active  (pause_active)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  rgmii_tx u_rgmii_tx (
    .clk          (sys_clk),
    .rst          (sys_rst),
    .tx_enable    (tx_enable),
    .tx_data      (tx_data),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // Queue high water into the core domain
  cdc_sync sync_queue_high (.clk(core_clk), .rst(core_rst), .d(queue_high), .q(queue_high_core));

  // Output files
  int accepted_file = 0;
  int released_file = 0;
  int resets_file = 0;
  int frames_file = 0;

  // Case clock
  // Clock 0 is the first core edge after the first reset release, and the count runs on
  // through later core resets. Inputs for clock c are driven at the edge of clock c - 1.
  longint clock = -1;
  bit     started = 1'b0;
  longint epoch = 0;
  longint core_release_clock = 0;
  logic [7:0] released_last = '0;
  int     accepts_delivered = 0;
  int     accepts_refused = 0;
  int     accepts_held = 0;

  function automatic longint wrap(longint value, longint modulus);
    longint r = value % modulus;
    return r < 0 ? r + modulus : r;
  endfunction

  always @(posedge core_clk) begin
    longint next;
    longint code_index;
    longint hit_index;
    if (started) begin
      clock = clock + 1;
      next = clock + 1;

      // Log the released count that the builder sees in this clock
      if (u_frame_fifo.released_seen != released_last) begin
        $fwrite(released_file, "%0d %0d\n", clock, u_frame_fifo.released_seen);
        released_last = u_frame_fifo.released_seen;
      end

      // Drive the inputs of the next clock
      code_index = next - codes_lag;
      hit_index  = next - hits_lag;
      codes_bin  <= 11'(wrap(code_index, MARK));
      hits_bin   <= 11'(wrap(hit_index, MARK));
      codes_bin_next <= 11'(wrap(code_index + 1, MARK));
      hits_bin_next  <= 11'(wrap(hit_index + 1, MARK));
      core_bin_clear <= wrap(next + 1, MARK) == 0;
      codes      <= (code_index >= 0 && code_index < clocks) ? data_codes[code_index % data_bins] : '0;
      codes_mask <= (code_index >= 0 && code_index < clocks) ? data_mask[code_index % data_bins] : '0;
      hits       <= (hit_index >= 0 && hit_index < clocks) ? data_hits[hit_index % data_bins] : '0;
      timestamp  <= 48'(next - epoch);
      while (schedule.size() > 0 && schedule[0].clock <= next && schedule[0].action == "latency") begin
        accept_latency_input <= 11'(schedule[0].argument.atoi());
        void'(schedule.pop_front());
      end

      // Deliver the accepts of the case outside core resets
      // A long case may hold an accept back while BUSY is high, as the master does.
      accept <= 1'b0;
      if (next < clocks && accept_at[next]) begin
        if (busy_holds_accepts && busy === 1'b1 && !core_rst) begin
          accepts_held++;
        end else if (!core_rst) begin
          accept <= 1'b1;
          accepts_delivered++;
          $fwrite(accepted_file, "%0d\n", next);
        end else begin
          accepts_refused++;
        end
      end
    end
  end

  // Core reset in the middle of a copy, or publish_offset clocks after the start of a copy
  // The reset is forced just after an edge, so the next edge is the first in reset. A copy
  // that starts at the next edge shows its start now.
  task automatic reset_core(int hold_clocks, int publish_offset = -1);
    longint asserted;
    longint asserted_ps;
    longint waited;
    longint copy_start;
    int     offset;
    waited = 0;
    if (publish_offset >= 0) begin
      @(posedge core_clk);
      #1;
      while (u_builder.start !== 1'b1 && waited < 200_000) begin
        @(posedge core_clk);
        #1;
        waited++;
      end
      copy_start = clock + 1;
      while (clock + 1 < copy_start + publish_offset) begin
        @(posedge core_clk);
        #1;
      end
      $fwrite(resets_file, "publish_reset %0d %0d\n", copy_start, clock + 1);
    end else begin
      while (!(frame_write && frame_write_offset > FRAME_OFFSET_BITS'(8) && frame_write_offset < FRAME_OFFSET_BITS'(30))
             && waited < 200_000) begin
        @(posedge core_clk);
        #1;
        waited++;
      end
    end
    check("reset_mid_transfer", waited < 200_000, "no copy in progress for the core reset");
    offset = frame_write_offset;
    core_force = 1'b1;
    asserted = clock + 1;
    asserted_ps = $time;
    repeat (hold_clocks) @(posedge core_clk);
    #1;
    core_force = 1'b0;
    core_release_clock = clock + 1;
    epoch = core_release_clock / MARK * MARK;
    restarted = 1'b1;

    // Accept in the first cycle after the reset, with the timestamp restarted
    timestamp = 48'(core_release_clock - epoch);
    accept = 1'b1;
    accepts_delivered++;
    $fwrite(accepted_file, "%0d\n", core_release_clock);
    $fwrite(resets_file, "core %0d %0d %0d %0d\n", asserted, core_release_clock, asserted_ps, $time);
    $fwrite(resets_file, "restarted %0d 1\n", core_release_clock);
    $display("[tb_readout] core reset from clock %0d to %0d, mid-copy at word %0d", asserted,
             core_release_clock, offset);
  endtask

  // HyperRAM queue reset in the middle of a write burst
  task automatic reset_hram(longint hold_ps);
    longint waited;
    longint asserted_ps;
    waited = 0;
    while (!(u_hyperram.active && !u_hyperram.is_read && u_hyperram.data_bytes > 200) && waited < 2_000_000) begin
      @(posedge hram_clk);
      #1;
      waited++;
    end
    check("reset_mid_transfer", waited < 2_000_000, "no HyperRAM write burst for the hram reset");
    asserted_ps = $time;
    hram_force = 1'b1;
    #(hold_ps);
    release_on("hram");
    $fwrite(resets_file, "hram %0d %0d %0d %0d\n", clock, clock, asserted_ps, $time);
    $display("[tb_readout] hram reset from %0d ns to %0d ns, in a write burst", asserted_ps / 1000, $time / 1000);
  endtask

  // Sys reset in the middle of a frame on the wire
  bit     in_packet = 1'b0;
  int     packet_bytes = 0;

  task automatic reset_sys(longint hold_ps);
    longint waited;
    longint asserted_ps;
    waited = 0;
    while (!(in_packet && packet_bytes > 600) && waited < 4_000_000) begin
      @(posedge sys_clk);
      #1;
      waited++;
    end
    check("reset_mid_transfer", waited < 4_000_000, "no frame on the wire for the sys reset");
    asserted_ps = $time;
    sys_force = 1'b1;
    #(hold_ps);
    release_on("sys");
    $fwrite(resets_file, "sys %0d %0d %0d %0d\n", clock, clock, asserted_ps, $time);
    $display("[tb_readout] sys reset from %0d ns to %0d ns, %0d bytes into a frame", asserted_ps / 1000,
             $time / 1000, packet_bytes);
  endtask

  // Nothing moves while a domain is in reset
  // A unit takes its reset on a clock edge, so its outputs are idle from the edge after the one
  // that first sees it. The FIFOs take no transfer on that first edge.
  logic core_rst_seen = 1'b1;
  logic hram_rst_seen = 1'b1;
  logic sys_rst_seen = 1'b1;

  always @(posedge core_clk) core_rst_seen <= core_rst;
  always @(posedge hram_clk) hram_rst_seen <= hram_rst;
  always @(posedge sys_clk) sys_rst_seen <= sys_rst;

  always @(posedge core_clk) begin
    if (core_rst && core_rst_seen && started)
      check("core_idle_in_reset", (frame_write !== 1'b1 && frame_publish !== 1'b1) != is_bad("core_idle_in_reset"),
            "the builder writes the frame FIFO in reset");
  end

  always @(posedge hram_clk) begin
    if (hram_rst && hram_rst_seen && started)
      check("hram_idle_in_reset", ((hr_cs_n !== 1'b0 || hr_rst_n === 1'b0) && transmit_publish !== 1'b1
                                   && frame_release !== 1'b1)
            != is_bad("hram_idle_in_reset"), "the queue moves in reset");
  end

  always @(posedge sys_clk) begin
    if (sys_rst && sys_rst_seen && started)
      check("sys_idle_in_reset", (rgmii_tx_ctl !== 1'b1 && transmit_release !== 1'b1) != is_bad("sys_idle_in_reset"),
            "the MAC or the event source moves in reset");
  end

  // BUSY follows the queue high water
  int high_run = 0;
  bit high_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst && started) begin
      high_run = queue_high_core ? high_run + 1 : 0;
      if (high_run == SYNC_HOLD)
        check("busy_high", (busy === 1'b1) != is_bad("busy_high"), "BUSY low with the queue above high water");
    end
    if (queue_high === 1'b1) high_seen = 1'b1;
  end

  // Gray counts across the two crossings
  // Each published or released count may change by one step per clock of its side, which is
  // what keeps every synchronized reading at an old or a new value.
  function automatic logic [7:0] gray_to_binary(logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  function automatic void gray_step(string where, logic [7:0] previous, logic [7:0] current);
    logic [7:0] difference;
    bit         ok;
    if (previous === current) return;
    difference = previous ^ current;
    ok = $countones(difference) == 1 && gray_to_binary(current) == gray_to_binary(previous) + 8'd1;
    check("gray_count", ok != is_bad("gray_count"),
          $sformatf("%s count went from Gray %h to %h", where, previous, current));
  endfunction

  logic [7:0] frame_published_last = '0;
  logic [7:0] frame_released_last = '0;
  logic [7:0] transmit_published_last = '0;
  logic [7:0] transmit_released_last = '0;

  always @(posedge core_clk) begin
    gray_step("frame FIFO published", frame_published_last, u_frame_fifo.published_gray);
    frame_published_last = u_frame_fifo.published_gray;
  end

  always @(posedge hram_clk) begin
    gray_step("frame FIFO released", frame_released_last, u_frame_fifo.released_gray);
    frame_released_last = u_frame_fifo.released_gray;
    gray_step("transmit FIFO published", transmit_published_last, u_transmit_fifo.published_gray);
    transmit_published_last = u_transmit_fifo.published_gray;
  end

  always @(posedge sys_clk) begin
    gray_step("transmit FIFO released", transmit_released_last, u_transmit_fifo.released_gray);
    transmit_released_last = u_transmit_fifo.released_gray;
  end

  // Capture the transmit pins as the PHY does, 2 ns after each clock edge
  logic [3:0] low_nibble;
  logic       control_rise;
  bit         seen_packet = 1'b0;
  int         idle_bytes = 0;
  logic [7:0] packet[$];
  longint     packet_start_ps;
  bit         packet_cut = 1'b0;
  bit         packet_error = 1'b0;
  int         packets = 0;

  always @(posedge rgmii_txc) begin
    #(PHY_DELAY_PS);
    low_nibble   = rgmii_txd;
    control_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    #(PHY_DELAY_PS);
    if (!sys_rst) tx_byte({rgmii_txd, low_nibble}, control_rise, rgmii_tx_ctl);
  end

  function automatic void tx_byte(logic [7:0] data, logic enable_rise, logic enable_fall);
    if ((enable_rise !== enable_fall) || (is_bad("tx_error_free") && enable_rise === 1'b1)) begin
      check("tx_error_free", 1'b0, "TX_EN differs between the edges of one byte");
      packet_error = 1'b1;
    end
    if (enable_rise === 1'b1) begin
      if (!in_packet) begin
        in_packet       = 1'b1;
        packet          = {};
        packet_bytes    = 0;
        packet_start_ps = $time;
        if (seen_packet)
          check("tx_gap", idle_bytes >= GAP_BYTES * (is_bad("tx_gap") ? 10_000 : 1),
                $sformatf("gap of %0d bytes", idle_bytes));
      end
      packet.push_back(data);
      packet_bytes++;
    end else begin
      if (in_packet) begin
        in_packet   = 1'b0;
        seen_packet = 1'b1;
        idle_bytes  = 0;
        finish_packet(1'b0);
      end
      idle_bytes++;
    end
  endfunction

  function automatic void finish_packet(bit cut);
    bit preamble_ok;
    preamble_ok = packet.size() >= 8;
    for (int i = 0; i < 8 && i < packet.size(); i++) begin
      logic [7:0] wanted;
      wanted = i == 7 ? 8'hD5 : (is_bad("tx_preamble") ? 8'h54 : 8'h55);
      if (packet[i] != wanted) preamble_ok = 1'b0;
    end
    if (!cut) check("tx_preamble", preamble_ok, "preamble or SFD wrong");
    if (!packet_error && !cut) check("tx_error_free", 1'b1, "");
    packet_error = 1'b0;
    $fwrite(frames_file, "%0d ", packet_start_ps);
    for (int i = 8; i < packet.size(); i++) $fwrite(frames_file, "%02x", packet[i]);
    if (cut) $fwrite(frames_file, " cut\n");
    else     $fwrite(frames_file, "\n");
    packets++;
    if (packets % 10 == 0 && !cut)
      $display("[tb_readout] %0d frames received at clock %0d, queue level %0d", packets, clock, queue_level);
  endfunction

  // A frame cut by the sys reset is written out as cut
  always @(posedge sys_rst) begin
    if (in_packet) finish_packet(1'b1);
    in_packet   = 1'b0;
    seen_packet = 1'b0;
    idle_bytes  = 0;
  end

  // Receive pins as the PHY drives them, idle unless a PAUSE frame waits
  logic [7:0] rx_queue[$];
  int         rx_frames_sent = 0;

  task automatic rx_byte(logic [7:0] data, logic valid);
    rgmii_rxd    = data[3:0];
    rgmii_rx_ctl = valid;
    #(RX_QUARTER_PS);
    rgmii_rxc = 1'b1;
    #(RX_QUARTER_PS);
    rgmii_rxd = data[7:4];
    #(RX_QUARTER_PS);
    rgmii_rxc = 1'b0;
    #(RX_QUARTER_PS);
  endtask

  // The receive clock runs only around a PAUSE frame, and the MAC holds rx in reset while it
  // is silent, so 200 idle bytes go first to bring rx out of reset.
  bit rx_pending = 1'b0;

  initial begin
    forever begin
      wait (rx_pending);
      repeat (200) rx_byte(8'h00, 1'b0);
      while (rx_queue.size() > 0) begin
        logic [7:0] frame_bytes[$];
        frame_bytes = rx_queue;
        rx_queue = {};
        for (int i = 0; i < 7; i++) rx_byte(8'h55, 1'b1);
        rx_byte(8'hD5, 1'b1);
        foreach (frame_bytes[i]) rx_byte(frame_bytes[i], 1'b1);
        rx_frames_sent++;
        repeat (GAP_BYTES) rx_byte(8'h00, 1'b0);
      end
      repeat (64) rx_byte(8'h00, 1'b0);
      rx_pending = 1'b0;
    end
  end

  // HyperRAM model check through its own host
  // A second model instance is driven straight from here, with the faults that +bad plants,
  // so the protocol checks of the model are seen to fire.
  logic       probe_ck = 1'b0;
  logic       probe_cs_n = 1'b1;
  logic       probe_rst_n = 1'b0;
  logic [7:0] probe_dq_out = '0;
  logic       probe_dq_enable = 1'b0;
  logic       probe_rwds_out = 1'b0;
  logic       probe_rwds_enable = 1'b0;
  wire  [7:0] probe_dq;
  wire        probe_rwds;
  logic [7:0] probe_bytes[$];
  bit         probe_capture = 1'b0;

  assign probe_dq   = probe_dq_enable ? probe_dq_out : 8'bz;
  assign probe_rwds = probe_rwds_enable ? probe_rwds_out : 1'bz;

  tb_hyperram #(.LOG(1'b0)) u_probe_ram (
    .ck      (probe_ck),
    .ck_n    (~probe_ck),
    .cs_n    (probe_cs_n),
    .reset_n (probe_rst_n),
    .rwds    (probe_rwds),
    .dq      (probe_dq)
  );

  always @(probe_rwds) begin
    if (probe_capture && (probe_rwds === 1'b0 || probe_rwds === 1'b1)) begin
      #1250;
      probe_bytes.push_back(probe_dq);
    end
  end

  // One transaction: command, latency clocks and data, with data launched a quarter
  // clock ahead of each CK edge
  task automatic probe_transaction(logic [47:0] command, int latency_clocks, logic [7:0] data[$],
                                   logic [1:0] masks[$], int read_bytes, longint extra_low_ps);
    probe_bytes = {};
    probe_cs_n = 1'b0;
    #(HRAM_QUARTER_PS);
    for (int i = 0; i < 6; i++) begin
      // A planted late change leaves 0.5 ns of setup before the fourth edge
      if (is_bad("hram_setup") && i == 3) #(HRAM_QUARTER_PS - 500);
      probe_dq_out    = command[47 - 8 * i -: 8];
      probe_dq_enable = 1'b1;
      if (is_bad("hram_setup") && i == 3) #500;
      else #(HRAM_QUARTER_PS);
      probe_ck = ~probe_ck;
      #(HRAM_QUARTER_PS);
    end
    probe_dq_enable = 1'b0;

    // Latency, counted from the third command clock
    repeat (latency_clocks > 0 ? 4 * latency_clocks - 2 : 0) begin
      #(HRAM_QUARTER_PS);
      probe_ck = ~probe_ck;
      #(HRAM_QUARTER_PS);
    end
    for (int i = 0; i < data.size(); i++) begin
      probe_dq_out      = data[i];
      probe_dq_enable   = 1'b1;
      probe_rwds_out    = masks[i / 2][1 - i % 2];
      probe_rwds_enable = latency_clocks > 0;
      #(HRAM_QUARTER_PS);
      probe_ck = ~probe_ck;
      #(HRAM_QUARTER_PS);
    end
    probe_capture = read_bytes > 0;
    repeat (read_bytes) begin
      #(HRAM_QUARTER_PS);
      probe_ck = ~probe_ck;
      #(HRAM_QUARTER_PS);
    end
    if (extra_low_ps > 0) begin
      repeat (int'(extra_low_ps / (2 * HRAM_HALF_PS))) begin
        #(HRAM_HALF_PS) probe_ck = 1'b1;
        #(HRAM_HALF_PS) probe_ck = 1'b0;
      end
    end
    #(HRAM_HALF_PS + 6000);
    probe_dq_enable   = 1'b0;
    probe_rwds_enable = 1'b0;
    probe_cs_n        = 1'b1;
    probe_capture     = 1'b0;
    #(50_000);
  endtask

  task automatic probe_model();
    logic [7:0]  data[$];
    logic [1:0]  masks[$];
    logic [7:0]  none[$];
    logic [1:0]  no_masks[$];
    logic [7:0]  wanted[$];
    bit          ok;
    int          latency;

    // Power up and reset
    #(u_probe_ram.power_up_ps - $time + 1000);
    probe_rst_n = 1'b0;
    #(300_000);
    probe_rst_n = 1'b1;
    #(300_000);

    // Set latency 4, fixed, and write eight words with bytes 3 and 10 masked
    probe_transaction(48'h6000_0100_0000, 0, '{8'h8F, 8'hFF}, '{2'b00}, 0, 0);
    latency = is_bad("hram_latency") ? 3 : 4;
    data = {};
    masks = {};
    for (int i = 0; i < 16; i++) data.push_back(8'(8'h30 + 7 * i));
    for (int i = 0; i < 8; i++) masks.push_back(i == 1 ? 2'b01 : i == 5 ? 2'b10 : 2'b00);
    probe_transaction({3'b001, 10'd0, 19'h0246, 13'd0, 3'd5}, latency, data, masks, 0, 0);

    // Read them back, the masked bytes must still be unwritten
    probe_transaction({3'b101, 10'd0, 19'h0246, 13'd0, 3'd5}, 4, none, no_masks, 16,
                      is_bad("hram_refresh") ? 4_100_000 : 0);
    wanted = data;
    wanted[3]  = u_probe_ram.memory[{19'h0246, 3'd5} + 1][7:0];
    wanted[10] = u_probe_ram.memory[{19'h0246, 3'd5} + 5][15:8];
    ok = probe_bytes.size() >= 16;
    for (int i = 0; i < 16 && ok; i++) if (probe_bytes[i] !== wanted[i]) ok = 1'b0;

    // Read configuration register 0
    probe_transaction(48'hE000_0100_0000, 4, none, no_masks, 2, 0);
    ok = ok && probe_bytes.size() >= 2 && probe_bytes[0] == 8'h8F && probe_bytes[1] == 8'hFF;
    check("hram_model", ok && u_probe_ram.errors == 0,
          $sformatf("probe read back %0d bytes, first %p, model errors %0d", probe_bytes.size(),
                    probe_bytes.size() > 3 ? probe_bytes[0:3] : probe_bytes, u_probe_ram.errors));
    u_probe_ram.report();
  endtask

  // Queue peak and BUSY time for the long runs
  int     level_peak = 0;
  int     backlog_peak = 0;
  longint busy_clocks = 0;
  longint high_first_clock = -1;
  longint pause_clocks = 0;
  longint pause_first_clock = -1;
  longint pause_last_clock = -1;

  always @(posedge core_clk) begin
    if (started) begin
      if (int'(queue_level) > level_peak) level_peak = int'(queue_level);
      if (accepts_delivered - packets > backlog_peak) backlog_peak = accepts_delivered - packets;
      if (busy === 1'b1) busy_clocks++;
      if (queue_high_core === 1'b1 && high_first_clock < 0) high_first_clock = clock;
      if (pause_active === 1'b1) begin
        pause_clocks++;
        if (pause_first_clock < 0) pause_first_clock = clock;
        pause_last_clock = clock;
      end
    end
  end

  // Schedule entries other than latency changes
  task automatic run_schedule();
    while (schedule.size() > 0) begin
      action_t entry;
      entry = schedule[0];
      if (entry.action == "latency") begin
        @(posedge core_clk);
        continue;
      end
      while (clock < entry.clock) @(posedge core_clk);
      void'(schedule.pop_front());
      case (entry.action)
        "pause": begin
          for (int i = 0; i + 1 < entry.argument.len(); i += 2)
            rx_queue.push_back(8'(entry.argument.substr(i, i + 1).atohex()));
          rx_pending = 1'b1;
          $display("[tb_readout] PAUSE frame of %0d quanta sent at clock %0d", entry.argument.substr(32, 35).atohex(),
                   clock);
        end
        "reset_core": reset_core(entry.argument.atoi());
        "reset_core_publish": reset_core(20, entry.argument.atoi());
        "reset_hram": reset_hram(longint'(entry.argument.atoi()) * 1000);
        "reset_sys": reset_sys(longint'(entry.argument.atoi()) * 1000);
        "clear_restarted": begin
          @(posedge core_clk);
          #1;
          restarted = 1'b0;
          $fwrite(resets_file, "restarted %0d 0\n", clock + 1);
        end
        default: check("stimulus", 1'b0, {"unknown action ", entry.action});
      endcase
    end
  endtask

  initial begin
    int     passed;
    int     failed;
    longint drain_start;
    longint drain_limit_ps;
    longint next_report_ps;
    void'($value$plusargs("bad=%s", bad));
    if (!$value$plusargs("case_dir=%s", case_dir) || !$value$plusargs("out_dir=%s", out_dir)) begin
      check("stimulus", 1'b0, "+case_dir and +out_dir are needed");
    end else if (!read_case()) begin
      check("stimulus", 1'b0, {"cannot read the case in ", case_dir});
    end else begin
      check("stimulus", 1'b1, "");
    end

    if (failures.exists("stimulus")) begin
      $display("[tb_readout] check stimulus 0 %0d", failures["stimulus"]);
      $display("0 passed, %0d failed", failures["stimulus"]);
      $fatal(1, "tb_readout: no case");
    end
    accepted_file = $fopen({out_dir, "/accepted.txt"}, "w");
    released_file = $fopen({out_dir, "/released.txt"}, "w");
    resets_file   = $fopen({out_dir, "/resets.txt"}, "w");
    frames_file   = $fopen({out_dir, "/frames.txt"}, "w");
    accept_latency_input = 11'(accept_latency);
    $display("[tb_readout] case %s: %0d clocks, accept latency %0d, high water %0d, %0d queue slots", case_dir,
             clocks, accept_latency, high_water_setting, QUEUE_SLOTS);

    // Start once the clock unit has released every domain after its power-on reset
    wait (u_clock_reset.power_on_reset === 1'b0);
    wait (pll_a_locked === 1'b1 && pll_b_locked === 1'b1);
    wait (core_rst === 1'b0 && sys_rst === 1'b0 && hram_rst === 1'b0);
    @(posedge core_clk);
    #1;
    started = 1'b1;
    core_bin_clear = 1'b0;
    codes_bin_next = 11'(wrap(1 - codes_lag, MARK));
    hits_bin_next = 11'(wrap(1 - hits_lag, MARK));
    $display("[tb_readout] every domain out of reset at %0d ns", $time / 1000);

    fork
      probe_model();
      run_schedule();
    join_none

    // The queue must be configured and trained before the case can mean anything
    while (queue_status[1:0] != 2'b11 && $time < TRAIN_LIMIT_PS) @(posedge core_clk);
    check("queue_trained", (queue_status[1:0] == 2'b11) != is_bad("queue_trained"),
          $sformatf("queue status %h at %0d us", queue_status, $time / 1_000_000));
    if (queue_status[1:0] == 2'b11)
      $display("[tb_readout] queue trained at %0d us, read phase %0d", $time / 1_000_000, queue_status[13:8]);

    // Run the case, then wait until the queue and the MAC are empty
    while (clock < clocks && queue_status[1:0] == 2'b11) begin
      @(posedge core_clk);
      if (clock % 20000 == 0)
        $display("[tb_readout] clock %0d: %0d events, %0d dropped, %0d frames received, queue level %0d",
                 clock, events, dropped, packets, queue_level);
      if (clock % 20000 == 0) $fflush;
    end
    drain_start = $time;
    drain_limit_ps = 64'd3_000_000_000;
    if ($value$plusargs("drain_limit_us=%d", drain_limit_ps)) drain_limit_ps *= 64'd1_000_000;
    next_report_ps = drain_start + 500_000_000;
    while ((waiting != 0 || frame_free != 6'd25 || queue_level != 0 || transmit_count != 0 || in_packet
            || frame_count != 0) && $time - drain_start < drain_limit_ps) begin
      @(posedge core_clk);
      if ($time >= next_report_ps) begin
        $display("[tb_readout] draining at %0d us: waiting %0d, free %0d, level %0d, transmit %0d, %0d frames received",
                 $time / 1_000_000, waiting, frame_free, queue_level, transmit_count, packets);
        $fflush;
        next_report_ps += 500_000_000;
      end
    end
    repeat (2000) @(posedge core_clk);
    check("drain_complete", ($time - drain_start < drain_limit_ps) != is_bad("drain_complete"),
          $sformatf("queue not empty %0d us after the case: waiting %0d, free %0d, level %0d, transmit %0d",
                    ($time - drain_start) / 1_000_000, waiting, frame_free, queue_level, transmit_count));
    if (expect_high)
      check("high_water", high_seen != is_bad("high_water"), "the queue never passed its high water");
    else
      check("high_water", 1'b1, "");

    // Counters for the model check
    begin
      int file;
      file = $fopen({out_dir, "/counters.txt"}, "w");
      $fwrite(file, "events %0d\ndropped %0d\nqueue_dropped %0d\nwaiting %0d\nlevel %0d\nevents_sent %0d\n",
              events, dropped, queue_dropped, waiting, queue_level, events_sent);
      $fwrite(file, "queue_lost %0d\n", queue_lost);
      $fwrite(file, "accepts_refused %0d\n", accepts_refused);
      $fwrite(file, "accepts_delivered %0d\naccepts_held %0d\nlevel_peak %0d\nbacklog_peak %0d\nbusy_clocks %0d\n",
              accepts_delivered, accepts_held, level_peak, backlog_peak, busy_clocks);
      $fwrite(file, "high_first_clock %0d\npause_clocks %0d\npause_first_clock %0d\npause_last_clock %0d\nend_clock %0d\n",
              high_first_clock, pause_clocks, pause_first_clock, pause_last_clock, clock);
      $fclose(file);
    end
    $fclose(accepted_file);
    $fclose(released_file);
    $fclose(resets_file);
    $fclose(frames_file);
    u_hyperram.report();
    check("hram_protocol", (u_hyperram.errors == 0) != is_bad("hram_protocol"),
          $sformatf("%0d HyperRAM protocol errors", u_hyperram.errors));
    $display("[tb_readout] %0d accepts held by BUSY, peak queue level %0d, BUSY for %0d clocks", accepts_held,
             level_peak, busy_clocks);
    $display("[tb_readout] %0d accepts delivered, %0d refused in a core reset, %0d events, %0d dropped, %0d queue dropped, %0d frames sent",
             accepts_delivered, accepts_refused, events, dropped, queue_dropped, events_sent);

    // Report every check, and fail one that never ran
    passed = 0;
    failed = 0;
    foreach (check_names[i]) begin
      string name;
      name = check_names[i];
      if (!passes.exists(name)) passes[name] = 0;
      if (!failures.exists(name)) failures[name] = 0;
      if (passes[name] + failures[name] == 0 && (needed.exists(name) || !(name inside {"reset_mid_transfer",
          "core_idle_in_reset", "hram_idle_in_reset", "sys_idle_in_reset", "busy_high"}))) begin
        $display("[tb_readout] FAIL %s never ran", name);
        failures[name] = 1;
      end
    end
    foreach (passes[name]) begin
      $display("[tb_readout] check %s %0d %0d", name, passes[name], failures[name]);
      passed += passes[name];
      failed += failures[name];
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_readout: %0d checks failed", failed);
    $finish;
  end

endmodule
