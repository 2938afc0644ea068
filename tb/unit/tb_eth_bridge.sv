// Ethernet register bridge unit testbench
`timescale 1ps/1ps

module tb_eth_bridge;

  localparam longint SYS_HALF_PS      = 4000;
  localparam longint SYS_PERIOD_PS    = 2 * SYS_HALF_PS;
  localparam int     RX_QUARTER_PS    = 2000;
  localparam int     RX_LAST_QUARTER  = 1999;
  localparam longint PHY_DELAY_PS     = 2000;
  localparam longint QUANTUM_PS       = 512_000;
  localparam longint DECODE_LIMIT_PS  = 24 * SYS_PERIOD_PS;
  localparam longint RESUME_LIMIT_PS  = 40 * SYS_PERIOD_PS;
  localparam longint SETTLE_PS        = 2_000_000;
  localparam longint WAIT_LIMIT_PS    = 2_000_000_000;
  localparam int     RESET_WAIT_BYTES = 20_000;
  localparam int     GAP_BYTES        = 12;
  localparam int     TIMEOUT_CYCLES   = 125;

  // Register model values, shared with tests/cases/eth/gen_eth_cases.py
  localparam logic [31:0] ID_VALUE      = 32'h5354_5247;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [31:0] CORE_SEED     = 32'h9E37_79B1;

  // Check names, every one must be evaluated in a run
  string check_names[] = '{
    "reply_bytes", "reply_count", "tx_preamble", "tx_gap", "tx_error_free", "wait_replies",
    "counters", "pause_decode", "pause_hold", "pause_resume", "pause_end", "host_stable",
    "host_idle_in_reset", "reset_tx_idle", "reset_no_resume", "reset_timing", "stimulus",
    "queue_power_on", "queue_map", "queue_state", "queue_high_water", "queue_resets"
  };
  int passes[string];
  int failures[string];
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
      if (failures[name] <= 5) $display("[tb_eth_bridge] FAIL %s at %0t ps: %s", name, $time, detail);
    end
  endfunction

  // Clocks and reset
  logic sys_clk = 1'b0;
  logic sys_rst = 1'b1;
  logic sys_release = 1'b0;

  always #(SYS_HALF_PS) sys_clk = ~sys_clk;

  // Release sys on a clock edge, as the clock and reset unit does
  always @(posedge sys_clk) begin
    if (sys_release) begin
      #1;
      sys_rst     = 1'b0;
      sys_release = 1'b0;
    end
  end

  // Unit under test
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_txc;
  logic        rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        host_req;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_wdata;
  logic        host_ack = 1'b0;
  logic        host_error = 1'b0;
  logic [31:0] host_rdata = '0;
  logic [47:0] board_mac = '0;
  logic [31:0] rx_frames;
  logic [31:0] rx_fcs_errors;
  logic [31:0] rx_dropped;
  logic        pause_active;

  eth_register_bridge dut (
    .sys_clk       (sys_clk),
    .sys_rst       (sys_rst),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_address  (host_address),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack),
    .host_error    (host_error),
    .host_rdata    (host_rdata),
    .board_mac     (board_mac),
    .rx_frames     (rx_frames),
    .rx_fcs_errors (rx_fcs_errors),
    .rx_dropped    (rx_dropped),
    .pause_active  (pause_active)
  );

  // Register model on the host bus
  // Sys addresses answer in one clock like the register file, the core range after 3 to 30
  // clocks, and 0x3000..0x30FF fails after the register file's 125-clock timeout.
  logic [31:0] sys_words [64];
  logic [31:0] core_words [2048];
  logic [15:0] lfsr = 16'hACE1;
  bit          host_busy = 1'b0;
  int          host_left = 0;
  bit          take_write;
  logic [15:0] take_address;
  logic [31:0] take_wdata;
  bit          host_fault = 1'b0;
  int          host_accesses = 0;

  initial begin
    foreach (sys_words[i]) sys_words[i] = '0;
    sys_words[0] = ID_VALUE;
    sys_words[1] = VERSION_VALUE;
    foreach (core_words[i]) core_words[i] = 32'(i) * CORE_SEED;
  end

  function automatic int access_latency(logic [15:0] address);
    if (address[1:0] != 2'b00) return 1;
    if (address < 16'h0100) return 1;
    if (address >= 16'h1000 && address < 16'h3000) return 3 + int'(lfsr % 16'd28);
    if (address >= 16'h3000 && address < 16'h3100) return TIMEOUT_CYCLES;
    return 1;
  endfunction

  function automatic void access(bit write, logic [15:0] address, logic [31:0] data,
                                 output bit error, output logic [31:0] value);
    error = 1'b0;
    value = '0;
    if (address[1:0] != 2'b00) begin
      error = 1'b1;
    end else if (address < 16'h0100) begin
      if (!write)                 value = sys_words[address[7:2]];
      else if (address >= 16'h8) sys_words[address[7:2]] = data;
    end else if (address >= 16'h1000 && address < 16'h3000) begin
      if (write) core_words[11'((address - 16'h1000) >> 2)] = data;
      else       value = core_words[11'((address - 16'h1000) >> 2)];
    end else begin
      error = 1'b1;
    end
  endfunction

  always @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      host_ack   <= 1'b0;
      host_error <= 1'b0;
      host_rdata <= '0;
      host_busy = 1'b0;
    end else begin
      bit          error;
      logic [31:0] value;
      lfsr       <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      host_ack   <= 1'b0;
      host_error <= 1'b0;
      host_rdata <= 32'hBAD0_BAD0;

      // Hold every field until the acknowledge
      if (host_busy) begin
        if (!host_req || host_write != take_write || host_address != take_address
            || (take_write && host_wdata != take_wdata) || is_bad("host_stable")) begin
          host_fault = 1'b1;
          check("host_stable", 1'b0, $sformatf("request changed before its acknowledge (req %0b address %h)",
                host_req, host_address));
        end
      end else if (host_req && !host_ack) begin
        host_busy    = 1'b1;
        host_left    = access_latency(host_address);
        take_write   = host_write;
        take_address = host_address;
        take_wdata   = host_wdata;
        host_fault   = 1'b0;
      end

      if (host_busy) begin
        host_left--;
        if (host_left == 0) begin
          access(take_write, take_address, take_wdata, error, value);
          host_ack   <= 1'b1;
          host_error <= error;
          host_rdata <= error ? 32'hBAD0_BAD0 : value;
          host_busy = 1'b0;
          host_accesses++;
          if (!host_fault) check("host_stable", 1'b1, "");
        end
      end
    end
  end

  // Nothing moves on the host bus or the transmit pins in reset
  // The bridge takes the reset on a clock edge, so its outputs are idle from the edge after
  // the one that first sees it.
  logic sys_rst_seen = 1'b1;

  always @(posedge sys_clk) begin
    sys_rst_seen <= sys_rst;
    if (sys_rst && sys_rst_seen) begin
      check("host_idle_in_reset", (host_req === 1'b0) != is_bad("host_idle_in_reset"),
            $sformatf("host_req %b during sys reset", host_req));
      check("reset_tx_idle", (rgmii_tx_ctl === 1'b0) != is_bad("reset_tx_idle"),
            $sformatf("rgmii_tx_ctl %b during sys reset", rgmii_tx_ctl));
    end
  end

  // Queue registers of the register file
  // A register file of its own sits on a second host bus, with its hram side driven here.
  // The queue model presents new values in every hram cycle, so a torn or stale capture
  // reads as a value that the window below does not hold.
  localparam longint HRAM_HALF_PS      = 5000;
  localparam longint QUEUE_AGE_PS      = 120_000;
  localparam longint HIGH_WATER_PS     = 120_000;
  localparam int     HIGH_WATER_POWER  = 5721;

  logic        hram_clk = 1'b0;
  logic        hram_rst = 1'b1;
  logic        file_req = 1'b0;
  logic        file_write = 1'b0;
  logic [15:0] file_address = '0;
  logic [31:0] file_wdata = '0;
  logic        file_ack;
  logic        file_error;
  logic [31:0] file_rdata;
  logic [47:0] file_board_mac;
  logic [47:0] file_destination_mac;
  logic [7:0]  file_sector_id;
  logic        file_core_req;
  logic [1:0]  file_core_req_tag;
  logic        file_core_req_write;
  logic [15:0] file_core_req_address;
  logic [27:0] file_core_req_wdata;
  logic [31:0] tx_events = 32'h5EED_0001;
  logic [12:0] queue_level;
  logic [31:0] queue_dropped;
  logic [15:0] queue_lost;
  logic [15:0] queue_status;
  logic [12:0] queue_high_water;

  always #(HRAM_HALF_PS) hram_clk = ~hram_clk;

  register_file registers (
    .clk                (sys_clk),
    .rst                (sys_rst),
    .handshake_rst      (sys_rst),
    .host_req           (file_req),
    .host_write         (file_write),
    .host_address       (file_address),
    .host_wdata         (file_wdata),
    .host_ack           (file_ack),
    .host_error         (file_error),
    .host_rdata         (file_rdata),
    .pll_a_locked       (1'b1),
    .pll_b_locked       (1'b1),
    .core_clock_present (1'b1),
    .board_mac          (file_board_mac),
    .destination_mac    (file_destination_mac),
    .sector_id          (file_sector_id),
    .eth_rx_frames      (32'd0),
    .eth_rx_errors      (32'd0),
    .eth_rx_dropped     (32'd0),
    .eth_pause_active   (1'b0),
    .eth_tx_events      (tx_events),
    .hram_clk           (hram_clk),
    .hram_rst           (hram_rst),
    .queue_level        (queue_level),
    .queue_dropped      (queue_dropped),
    .queue_lost         (queue_lost),
    .queue_status       (queue_status),
    .queue_high_water   (queue_high_water),
    .core_up            (1'b0),
    .core_req           (file_core_req),
    .core_req_tag       (file_core_req_tag),
    .core_req_write     (file_core_req_write),
    .core_req_address   (file_core_req_address),
    .core_req_wdata     (file_core_req_wdata),
    .core_ack           (1'b0),
    .core_ack_tag       (2'd0),
    .core_ack_error     (1'b0),
    .core_rdata         (32'd0)
  );

  logic [31:0] tx_events_values[] = '{32'h5EED_0001, 32'hFFFF_FFFF, 32'h0000_0000, 32'h8000_0001};
  logic [12:0] high_water_values[] = '{13'd100, 13'd8191, 13'd0, 13'd5720, 13'd1234};

  // Step the queue model in every hram cycle, in reset too
  int unsigned queue_step = 0;
  longint      step_start_ps[int unsigned];
  longint      queue_age_max_ps = 0;
  longint      high_water_max_ps = 0;

  function automatic logic [12:0] level_of(int unsigned step);
    return 13'(step * 37 + 11);
  endfunction

  function automatic logic [31:0] dropped_of(int unsigned step);
    return 32'(step) * 32'h9E37_79B1;
  endfunction

  function automatic logic [15:0] lost_of(int unsigned step);
    return 16'(step * 16'h3B2D) ^ 16'h5A0F;
  endfunction

  function automatic logic [15:0] status_of(int unsigned step);
    return 16'(step * 16'h6F35) ^ 16'hA5C3;
  endfunction

  initial step_start_ps[0] = 0;

  always @(posedge hram_clk) begin
    queue_step <= queue_step + 1;
    step_start_ps[queue_step + 1] = $time;
  end

  assign queue_level   = level_of(queue_step);
  assign queue_dropped = dropped_of(queue_step);
  assign queue_lost    = lost_of(queue_step);
  assign queue_status  = status_of(queue_step);

  // Release hram on its clock edge
  task automatic hram_release();
    @(posedge hram_clk);
    #1;
    hram_rst = 1'b0;
  endtask

  initial begin
    repeat (20) @(posedge hram_clk);
    #1;
    hram_rst = 1'b0;
  end

  // One transfer on the second host bus
  // With now set the request rises at once, otherwise at the next falling sys edge.
  task automatic file_access(bit write, logic [15:0] address, logic [31:0] data, bit now,
                             output bit error, output logic [31:0] value, output longint ack_ps);
    int waited;
    if (!now) @(negedge sys_clk);
    file_req     = 1'b1;
    file_write   = write;
    file_address = address;
    file_wdata   = data;
    waited       = 0;
    do begin
      @(negedge sys_clk);
      waited++;
    end while (!file_ack && waited < 200);
    error    = file_error;
    value    = file_rdata;
    ack_ps   = $time - SYS_HALF_PS;
    file_req = 1'b0;
    if (waited >= 200) begin
      error = 1'b1;
      check("queue_map", 1'b0, $sformatf("no acknowledge for address %h", address));
    end
  endtask

  // A value is good when the model presented it within the age bound before end_ps
  function automatic bit state_held(logic [15:0] address, logic [31:0] value, longint end_ps,
                                    output longint age_ps);
    age_ps = -1;
    for (int unsigned step = queue_step; step_start_ps.exists(step); step--) begin
      longint held_until;
      logic [31:0] wanted;
      held_until = step == queue_step ? $time : step_start_ps[step + 1];
      if (step_start_ps[step] > end_ps) continue;
      if (held_until < end_ps - QUEUE_AGE_PS) return 1'b0;
      case (address)
        16'h0040: wanted = {19'd0, level_of(step)};
        16'h0044: wanted = dropped_of(step);
        16'h0054: wanted = {16'd0, lost_of(step)};
        default:  wanted = {16'd0, status_of(step)};
      endcase
      if (is_bad("queue_state")) wanted ^= 32'd1;
      if (wanted == value) begin
        age_ps = held_until >= end_ps ? 0 : end_ps - held_until;
        return 1'b1;
      end
      if (step == 0) break;
    end
    return 1'b0;
  endfunction

  // Read one queue register
  // With reset_ps set the value must come from before that reset, and with either set as well
  // a value from before the acknowledge is also good.
  task automatic read_state(logic [15:0] address, bit now, longint reset_ps, bit either, string note);
    bit          error;
    logic [31:0] value;
    longint      ack_ps;
    longint      age_ps;
    bit          good;
    file_access(1'b0, address, 32'd0, now, error, value, ack_ps);
    good = !error && state_held(address, value, reset_ps >= 0 ? reset_ps : ack_ps, age_ps);
    if (!good && either) good = !error && state_held(address, value, ack_ps, age_ps);
    check("queue_state", good, $sformatf("%s: address %h read %h (error %b), not held by the queue within %0d ns",
          note, address, value, error, QUEUE_AGE_PS / 1000));
    if (good && reset_ps < 0 && age_ps > queue_age_max_ps) queue_age_max_ps = age_ps;
  endtask

  // Wait for a high-water level on the hram side, at most the bound after start_ps
  task automatic follow_high_water(logic [12:0] level, longint start_ps, string check_name, string note);
    logic [12:0] wanted;
    wanted = is_bad(check_name) ? level + 13'd1 : level;
    while (queue_high_water !== wanted && $time < start_ps + HIGH_WATER_PS) @(posedge hram_clk);
    check(check_name, queue_high_water === wanted,
          $sformatf("%s: hram sees QUEUE_HIGH_WATER %0d, %0d ns after %0d took effect", note, queue_high_water,
                    ($time - start_ps) / 1000, level));
    if (queue_high_water === wanted && $time - start_ps > high_water_max_ps) high_water_max_ps = $time - start_ps;
  endtask

  // Write QUEUE_HIGH_WATER and follow it to the hram side
  // The value must arrive within the bound after the acknowledge or after the given time.
  task automatic write_high_water(logic [12:0] level, bit now, longint after_ps, string check_name, string note);
    bit          error;
    logic [31:0] value;
    longint      ack_ps;
    logic [12:0] wanted;
    file_access(1'b1, 16'h004C, {19'h7FFFF, level}, now, error, value, ack_ps);
    check(check_name, !error, $sformatf("%s: write of QUEUE_HIGH_WATER reports an error", note));
    follow_high_water(level, after_ps > ack_ps ? after_ps : ack_ps, check_name, note);
    wanted = is_bad(check_name) ? level + 13'd1 : level;
    file_access(1'b0, 16'h004C, 32'd0, 1'b0, error, value, ack_ps);
    check(check_name, !error && value == {19'd0, wanted}, $sformatf("%s: QUEUE_HIGH_WATER reads %h after writing %0d",
          note, value, level));
  endtask

  task automatic run_queue_registers();
    bit          error;
    logic [31:0] value;
    longint      ack_ps;
    longint      reset_ps;
    logic [31:0] word;
    logic [12:0] old_level;
    $display("[tb_eth_bridge] %0d ns: queue registers of the register file", $time / 1000);

    // Power-on high water, kept through the sys resets of the stimulus
    file_access(1'b0, 16'h004C, 32'd0, 1'b0, error, value, ack_ps);
    word = is_bad("queue_power_on") ? value + 32'd1 : value;
    check("queue_power_on", !error && word == 32'(HIGH_WATER_POWER) && queue_high_water == 13'(HIGH_WATER_POWER),
          $sformatf("QUEUE_HIGH_WATER reads %0d (error %b), hram sees %0d", value, error, queue_high_water));

    // Map: the five registers answer, the next address does not, and RO ignores writes
    for (int address = 16'h0040; address <= 16'h0058; address += 4) begin
      file_access(1'b0, 16'(address), 32'd0, 1'b0, error, value, ack_ps);
      check("queue_map", error == (address == 16'h0058) != is_bad("queue_map"),
            $sformatf("address %h answers with error %b", address, error));
    end
    foreach (tx_events_values[i]) begin
      tx_events = tx_events_values[i];
      file_access(1'b0, 16'h0050, 32'd0, 1'b0, error, value, ack_ps);
      check("queue_map", !error && value == tx_events, $sformatf("ETH_TX_EVENTS reads %h for %h", value, tx_events));
    end
    file_access(1'b1, 16'h0040, 32'hFFFF_FFFF, 1'b0, error, value, ack_ps);
    check("queue_map", !error, "a write to QUEUE_LEVEL reports an error");
    read_state(16'h0040, 1'b0, -1, 1'b0, "after a write to QUEUE_LEVEL");

    // Read while the queue state moves in every hram cycle
    for (int i = 0; i < 60; i++) begin
      repeat (int'(lfsr % 16'd7)) @(negedge sys_clk);
      read_state(i % 4 == 3 ? 16'h0054 : 16'h0040 + 16'(4 * (i % 4)), 1'b0, -1, 1'b0, "running");
    end

    // Write high-water levels and read them back
    foreach (high_water_values[i]) write_high_water(high_water_values[i], 1'b0, -1, "queue_high_water", "running");

    // Reset hram alone in mid-transfer, sys keeps the last copy and follows again
    $display("[tb_eth_bridge] %0d ns: hram reset during a high-water transfer", $time / 1000);
    file_access(1'b1, 16'h004C, 32'd4321, 1'b0, error, value, ack_ps);
    #(3000);
    hram_rst = 1'b1;
    reset_ps = $time;
    old_level = queue_high_water;
    for (int i = 0; i < 6; i++) read_state(16'h0040 + 16'(4 * (i % 3)), 1'b0, reset_ps, 1'b0, "hram in reset");
    check("queue_resets", (queue_high_water == old_level) != is_bad("queue_resets"),
          $sformatf("hram copy moved from %0d to %0d during the hram reset", old_level, queue_high_water));
    hram_release();
    write_high_water(13'd4000, 1'b1, $time, "queue_resets", "first cycle after the hram reset");
    for (int i = 0; i < 6; i++) read_state(16'h0040 + 16'(4 * (i % 3)), 1'b0, -1, 1'b0, "after the hram reset");

    // Reset sys alone in mid-transfer, the setting and the hram copy are kept
    $display("[tb_eth_bridge] %0d ns: sys reset during a high-water transfer", $time / 1000);
    file_access(1'b1, 16'h004C, 32'd2468, 1'b0, error, value, ack_ps);
    #(3000);
    sys_rst = 1'b1;
    reset_ps = $time;
    old_level = queue_high_water;
    repeat (10) @(posedge hram_clk);
    check("queue_resets", (queue_high_water == old_level) != is_bad("queue_resets"),
          $sformatf("hram copy moved from %0d to %0d during the sys reset", old_level, queue_high_water));
    sys_release = 1'b1;
    @(negedge sys_rst);
    read_state(16'h0044, 1'b1, reset_ps, 1'b1, "first cycle after the sys reset");
    follow_high_water(13'd2468, $time, "queue_resets", "after the sys reset");
    file_access(1'b0, 16'h004C, 32'd0, 1'b0, error, value, ack_ps);
    check("queue_resets", (!error && value == 32'd2468) != is_bad("queue_resets"),
          $sformatf("QUEUE_HIGH_WATER reads %0d (error %b) after the sys reset", value, error));
    for (int i = 0; i < 6; i++) read_state(16'h0040 + 16'(4 * (i % 3)), 1'b0, -1, 1'b0, "after the sys reset");
    write_high_water(13'(HIGH_WATER_POWER), 1'b0, -1, "queue_high_water", "after the sys reset");

    $display("[tb_eth_bridge] queue state at most %0d ns old at the acknowledge, high water in hram %0d ns after",
             queue_age_max_ps / 1000, high_water_max_ps / 1000);
  endtask

  // Expected replies
  string expected_hex[$];
  int    replies_received = 0;
  int    replies_sent_for = 0;

  // Windows set by the stimulus
  bit     unchecked = 1'b0;
  bit     quiet = 1'b0;
  int     quiet_starts = 0;
  longint last_start_ps = -1;

  // Pause windows, only the latest PAUSE counts
  int     pause_generation = 0;
  bit     window_open = 1'b0;
  longint window_from_ps = 0;
  longint window_until_ps = 0;
  int     window_violations = 0;
  longint pause_end_ps = 0;
  longint decode_max_ps = 0;

  // Capture the transmit pins as the PHY does, 2 ns after each clock edge
  logic [3:0]  low_nibble;
  logic        control_rise;
  bit          in_packet = 1'b0;
  bit          seen_packet = 1'b0;
  int          idle_bytes = 0;
  logic [7:0]  packet[$];
  longint      packet_start_ps;
  bit          packet_unchecked;

  always @(posedge rgmii_txc) begin
    #(PHY_DELAY_PS);
    low_nibble   = rgmii_txd;
    control_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    #(PHY_DELAY_PS);
    if (!sys_rst) tx_byte({rgmii_txd, low_nibble}, control_rise, rgmii_tx_ctl);
  end

  function automatic void note_start(longint start_ps);
    last_start_ps = start_ps;
    if (quiet) quiet_starts++;
    if (window_open && start_ps >= window_from_ps && start_ps < window_until_ps) begin
      window_violations++;
      check("pause_hold", 1'b0, $sformatf("frame started %0d ns into a pause that ends at %0d ns",
            (start_ps - window_from_ps) / 1000, (window_until_ps - window_from_ps) / 1000));
    end
  endfunction

  bit packet_error = 1'b0;

  function automatic void tx_byte(logic [7:0] data, logic enable_rise, logic enable_fall);
    if ((enable_rise !== enable_fall) || (is_bad("tx_error_free") && enable_rise === 1'b1)) begin
      check("tx_error_free", 1'b0, "TX_EN differs between the edges of one byte");
      packet_error = 1'b1;
    end
    if (enable_rise === 1'b1) begin
      if (!in_packet) begin
        in_packet        = 1'b1;
        packet           = {};
        packet_start_ps  = $time - 6000;
        packet_unchecked = unchecked;
        if (seen_packet)
          check("tx_gap", idle_bytes >= GAP_BYTES + int'(is_bad("tx_gap")),
                $sformatf("gap of %0d bytes", idle_bytes));
        note_start(packet_start_ps);
      end
      packet.push_back(data);
    end else begin
      if (in_packet) begin
        in_packet   = 1'b0;
        seen_packet = 1'b1;
        idle_bytes  = 0;
        finish_packet();
      end
      idle_bytes++;
    end
  endfunction

  function automatic void finish_packet();
    string received;
    bit    preamble_ok;
    preamble_ok = packet.size() >= 8;
    for (int i = 0; i < 8 && i < packet.size(); i++) begin
      logic [7:0] wanted;
      wanted = i == 7 ? 8'hD5 : (is_bad("tx_preamble") ? 8'h54 : 8'h55);
      if (packet[i] != wanted) preamble_ok = 1'b0;
    end
    check("tx_preamble", preamble_ok, "preamble or SFD wrong");
    if (!packet_error) check("tx_error_free", 1'b1, "");
    packet_error = 1'b0;

    received = "";
    for (int i = 8; i < packet.size(); i++) received = {received, $sformatf("%02x", packet[i])};
    if (packet_unchecked) begin
      $display("[tb_eth_bridge] frame of %0d bytes in the unchecked window, not compared", packet.size() - 8);
      return;
    end
    if (replies_received >= expected_hex.size()) begin
      check("reply_bytes", 1'b0, $sformatf("unexpected frame %s", received));
    end else begin
      string wanted;
      wanted = expected_hex[replies_received];
      if (received == wanted) begin
        check("reply_bytes", 1'b1, "");
        $display("[tb_eth_bridge] reply %0d matches (%0d bytes) at %0d ns", replies_received,
                 received.len() / 2, $time / 1000);
      end else begin
        int first;
        first = -1;
        for (int i = 0; i < received.len() && i < wanted.len(); i++) begin
          if (first < 0 && received[i] != wanted[i]) first = i / 2;
        end
        check("reply_bytes", 1'b0, $sformatf("reply %0d differs: %0d bytes received, %0d expected, first difference at byte %0d",
              replies_received, received.len() / 2, wanted.len() / 2, first));
      end
      replies_received++;
    end
  endfunction

  // Frames cut by a sys reset are dropped with the reset
  always @(posedge sys_rst) begin
    if (in_packet && !packet_unchecked) check("reply_bytes", 1'b0, "frame cut by a sys reset");
    in_packet   = 1'b0;
    seen_packet = 1'b0;
    idle_bytes  = 0;
  end

  // Measure the PAUSE decode latency
  always @(posedge sys_clk) begin
    if (!sys_rst && dut.u_eth_mac.pause_load) begin
      string note;
      note = in_packet ? ", with a reply on the wire" : "";
      if ($time - pause_end_ps > decode_max_ps) decode_max_ps = $time - pause_end_ps;
      $display("[tb_eth_bridge] PAUSE reaches the MAC %0d ns after its last byte%s", ($time - pause_end_ps) / 1000,
               note);
    end
  end

  // Follow one PAUSE through its window
  task automatic pause_window(longint end_ps, int quanta, int generation);
    longint hold_until_ps;
    int     pending;
    hold_until_ps = end_ps + longint'(quanta) * QUANTUM_PS;

    // Decode
    #(DECODE_LIMIT_PS);
    check("pause_decode", (pause_active === (quanta != 0)) != is_bad("pause_decode"),
          $sformatf("pause_active %b after a PAUSE of %0d quanta", pause_active, quanta));
    if (generation != pause_generation) return;
    window_open       = 1'b1;
    window_from_ps    = end_ps + DECODE_LIMIT_PS;
    window_until_ps   = hold_until_ps + (is_bad("pause_hold") ? longint'(1_000_000_000) : 0);
    window_violations = 0;

    // Hold
    if (window_until_ps > $time) #(window_until_ps - $time);
    if (generation != pause_generation) return;
    window_open = 1'b0;
    if (window_violations == 0) check("pause_hold", 1'b1, "");
    pending = replies_sent_for - replies_received;

    // Resume
    #(DECODE_LIMIT_PS);
    if (generation != pause_generation) return;
    check("pause_end", (pause_active === 1'b0) != is_bad("pause_end"),
          $sformatf("pause_active %b after the pause time", pause_active));
    #(RESUME_LIMIT_PS);
    if (pending > 0)
      check("pause_resume", last_start_ps >= hold_until_ps && !is_bad("pause_resume"),
            $sformatf("%0d replies pending, none sent within %0d ns of the pause end", pending,
                      (DECODE_LIMIT_PS + RESUME_LIMIT_PS) / 1000));
  endtask

  // Receive pins as the PHY drives them, data centred on the clock
  bit     rx_error_pending = 1'b0;
  int     rx_error_byte = 0;
  bit     rxc_stop_pending = 1'b0;
  int     rxc_stop_byte = 0;
  longint rxc_stop_ps = 0;
  string  start_mode = "";
  bit     rx_rst_before = 1'b1;

  task automatic rx_byte(logic [7:0] data, logic valid, logic error);
    rx_rst_before = dut.u_eth_mac.rx_rst;
    rgmii_rxd    = data[3:0];
    rgmii_rx_ctl = valid;
    #(RX_QUARTER_PS);
    rgmii_rxc = 1'b1;
    #(RX_QUARTER_PS);
    rgmii_rxd    = data[7:4];
    rgmii_rx_ctl = valid ^ error;
    #(RX_QUARTER_PS);
    rgmii_rxc = 1'b0;
    #(RX_LAST_QUARTER);
  endtask

  task automatic rx_idle(int bytes);
    repeat (bytes) rx_byte(8'h00, 1'b0, 1'b0);
  endtask

  // Hold the frame until the byte whose rising edge is the wanted one
  // The last reset edge is the one that clears the synchronizer's final stage, the first
  // clock after the reset is the edge after it.
  function automatic bit start_ready();
    if (start_mode == "last_reset_cycle")
      return dut.u_eth_mac.rx_reset_sync.stage == 3'b100 && !dut.u_eth_mac.rx_reset_in
             && !is_bad("reset_timing");
    if (start_mode == "first_cycle")
      return rx_rst_before && !dut.u_eth_mac.rx_rst && !is_bad("reset_timing");
    return 1'b1;
  endfunction

  task automatic rx_frame(logic [7:0] bytes[$]);
    if (start_mode != "") begin
      int waited;
      waited = 0;
      rx_rst_before = dut.u_eth_mac.rx_rst;
      while (!start_ready() && waited < RESET_WAIT_BYTES) begin
        rx_byte(8'h00, 1'b0, 1'b0);
        waited++;
      end
      check("reset_timing", waited < RESET_WAIT_BYTES,
            $sformatf("the %s of an rx reset never came", start_mode));
      start_mode = "";
    end
    for (int i = 0; i < bytes.size(); i++) begin
      if (rxc_stop_pending && i == rxc_stop_byte) begin
        rgmii_rx_ctl = 1'b0;
        #(rxc_stop_ps);
        rxc_stop_pending = 1'b0;
        break;
      end
      rx_byte(bytes[i], 1'b1, rx_error_pending && i == rx_error_byte);
    end
    rx_error_pending = 1'b0;
  endtask

  // Expected and stimulus files
  function automatic void read_expected(string path);
    int    file;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      check("stimulus", 1'b0, {"cannot open ", path});
      return;
    end
    while ($fgets(line, file)) begin
      int    index;
      string text;
      string keyword;
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%s %d %s", keyword, index, text) == 3 && keyword == "reply"
          && index == expected_hex.size()) begin
        expected_hex.push_back(text);
      end else begin
        check("stimulus", 1'b0, {"unparsed line in ", path, ": ", line});
      end
    end
    $fclose(file);
  endfunction

  function automatic void parse_hex(string text, output logic [7:0] bytes[$]);
    bytes = {};
    for (int i = 0; i + 1 < text.len(); i += 2) bytes.push_back(8'(text.substr(i, i + 1).atohex()));
  endfunction

  task automatic wait_replies(int count);
    longint started;
    started = $time;
    count += int'(is_bad("wait_replies"));
    while (replies_received < count && $time - started < WAIT_LIMIT_PS / (is_bad("wait_replies") ? 1000 : 1))
      rx_byte(8'h00, 1'b0, 1'b0);
    check("wait_replies", replies_received >= count,
          $sformatf("%0d of %0d replies after %0d us", replies_received, count, ($time - started) / 1_000_000));
  endtask

  task automatic check_counters(int frames, int errors, int dropped);
    rx_idle(int'(SETTLE_PS / 8000));
    if (is_bad("counters")) frames++;
    check("counters", rx_frames == 32'(frames) && rx_fcs_errors == 32'(errors) && rx_dropped == 32'(dropped),
          $sformatf("frames %0d errors %0d dropped %0d, expected %0d %0d %0d", rx_frames, rx_fcs_errors,
                    rx_dropped, frames, errors, dropped));
    $display("[tb_eth_bridge] counters: %0d frames, %0d FCS errors, %0d dropped", rx_frames, rx_fcs_errors,
             rx_dropped);
  endtask

  task automatic run_stimulus(string path);
    int    file;
    string line;
    int    line_number;
    file = $fopen(path, "r");
    if (file == 0) begin
      check("stimulus", 1'b0, {"cannot open ", path});
      return;
    end
    line_number = 0;
    while ($fgets(line, file)) begin
      string       keyword;
      string       kind;
      string       text;
      int          first;
      int          second;
      int          third;
      logic [7:0]  bytes[$];
      line_number++;
      if (line.len() <= 1) continue;
      if (line[0] == "#") begin
        $display("[tb_eth_bridge] %0d ns: %s", $time / 1000, line.substr(2, line.len() - 2));
        continue;
      end
      void'($sscanf(line, "%s", keyword));
      case (keyword)
        "station": begin
          void'($sscanf(line, "%s %h", keyword, board_mac));
        end
        "idle": begin
          void'($sscanf(line, "%s %d", keyword, first));
          rx_idle(first);
        end
        "frame": begin
          if ($sscanf(line, "%s %s %d %s", keyword, kind, first, text) != 4) begin
            check("stimulus", 1'b0, $sformatf("line %0d unparsed", line_number));
            continue;
          end
          parse_hex(text, bytes);
          rx_frame(bytes);
          if (kind == "request" && first >= 0) replies_sent_for = first + 1;
          if (kind == "pause" && first >= 0) begin
            int generation;
            // A new PAUSE takes over somewhere in its decode time, so the old window ends here
            if (window_open && window_until_ps > $time) window_until_ps = $time;
            pause_generation++;
            generation   = pause_generation;
            pause_end_ps = $time;
            fork
              pause_window(pause_end_ps, first, generation);
            join_none
          end else if (kind == "pause") begin
            fork
              begin
                #(DECODE_LIMIT_PS);
                check("pause_decode", (pause_active === 1'b0) != is_bad("pause_decode"),
                      "an ignored PAUSE set pause_active");
              end
            join_none
          end
        end
        "rx_error_at": begin
          void'($sscanf(line, "%s %d", keyword, rx_error_byte));
          rx_error_pending = 1'b1;
        end
        "rxc_stop_after": begin
          void'($sscanf(line, "%s %d %d", keyword, rxc_stop_byte, second));
          rxc_stop_ps      = longint'(second) * 1000;
          rxc_stop_pending = 1'b1;
        end
        "rxc_stop": begin
          void'($sscanf(line, "%s %d", keyword, first));
          #(longint'(first) * 1000);
        end
        "first_cycle", "last_reset_cycle": begin
          start_mode = keyword;
        end
        "wait_replies": begin
          void'($sscanf(line, "%s %d", keyword, first));
          wait_replies(first);
        end
        "counters": begin
          void'($sscanf(line, "%s %d %d %d", keyword, first, second, third));
          check_counters(first, second, third);
        end
        "sys_reset_begin": begin
          sys_rst = 1'b1;
        end
        "sys_reset_end": begin
          sys_release = 1'b1;
        end
        "unchecked_begin": unchecked = 1'b1;
        "unchecked_end":   unchecked = 1'b0;
        "quiet_begin": begin
          quiet        = 1'b1;
          quiet_starts = 0;
        end
        "quiet_end": begin
          quiet = 1'b0;
          check("reset_no_resume", (quiet_starts == 0) != is_bad("reset_no_resume"),
                $sformatf("%0d frames started after the sys reset without a request", quiet_starts));
        end
        "end": break;
        default: check("stimulus", 1'b0, $sformatf("line %0d: unknown command %s", line_number, keyword));
      endcase
    end
    $fclose(file);
  endtask

  // Run
  initial begin
    string stimulus_path;
    string expected_path;
    int    passed;
    int    failed;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "tests/cases/eth/stimulus.txt";
    if (!$value$plusargs("expected=%s", expected_path)) expected_path = "tests/cases/eth/expected.txt";
    void'($value$plusargs("bad=%s", bad));
    $display("[tb_eth_bridge] stimulus %s, expected %s%s", stimulus_path, expected_path,
             bad == "" ? "" : {", planted faults ", bad});

    read_expected(expected_path);
    $display("[tb_eth_bridge] %0d expected replies", expected_hex.size());

    // Release sys after 20 clocks while the receive clock runs
    fork
      begin
        repeat (20) @(posedge sys_clk);
        sys_release = 1'b1;
      end
    join_none

    run_stimulus(stimulus_path);

    // Collect what is still in flight
    wait_replies(expected_hex.size());
    rx_idle(200);
    check("reply_count", replies_received == expected_hex.size() + int'(is_bad("reply_count")),
          $sformatf("%0d replies received, %0d expected", replies_received, expected_hex.size()));

    $display("[tb_eth_bridge] %0d host bus accesses, longest PAUSE decode %0d ns after the last FCS byte",
             host_accesses, decode_max_ps / 1000);

    run_queue_registers();

    // Report every check, and fail one that never ran
    passed = 0;
    failed = 0;
    foreach (check_names[i]) begin
      string name;
      name = check_names[i];
      if (!passes.exists(name)) passes[name] = 0;
      if (!failures.exists(name)) failures[name] = 0;
      if (passes[name] + failures[name] == 0 && name != "stimulus") begin
        $display("[tb_eth_bridge] FAIL %s never ran", name);
        failures[name] = 1;
      end
    end
    foreach (passes[name]) begin
      $display("[tb_eth_bridge] check %s %0d %0d", name, passes[name], failures[name]);
      passed += passes[name];
      failed += failures[name];
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_eth_bridge: %0d checks failed", failed);
    $finish;
  end

endmodule
