// Sector trigger top-level testbench
`timescale 1ps/1ps
`include "tb_hier.svh"

module tb_top;
  import tb_case_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h53545247;
  localparam int HOST_HANG_CYCLES = 2000;

  // Pins
  tri0 [191:0] bp_data;
  tri0 [7:0]   bp_clk;
  tri0 [7:0]   bp_frame;
  tri0 [31:0]  cbl_data;
  tri0 [3:0]   cbl_clk;
  wire         mclk;
  wire         macc;
  wire         trig_out;
  wire         busy_out;
  wire [7:0]   acc_line;
  wire         osc25;
  wire         rgmii_txc;
  wire         rgmii_tx_ctl;
  wire [3:0]   rgmii_txd;
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = 4'h0;
  wire         phy_rst_n;
  wire         phy_mdc;
  tri1         phy_mdio;
  wire         hr_ck;
  wire         hr_ck_n;
  wire         hr_cs_n;
  wire         hr_rst_n;
  tri0         hr_rwds;
  tri0 [7:0]   hr_dq;
  wire [3:0]   led;

  // Host bus
  logic        host_req = 1'b0;
  logic        host_write = 1'b0;
  logic [15:0] host_address = '0;
  logic [31:0] host_wdata = '0;
  wire         host_ack;
  wire         host_error;
  wire [31:0]  host_rdata;

  sector_trigger_top dut (.*);

  // Sources
  longint hold_from = NO_BIN;
  longint hold_until = NO_BIN;
  logic   plugged [LINKS];
  longint moved_from [LINKS];
  longint moved_to [LINKS];
  bit     cable_noise = 0;
  real    osc_ppm = 50.0;
  logic   osc_hold = 1'b0;

  initial begin
    for (int l = 0; l < LINKS; l++) begin
      plugged[l] = 1'b1;
      moved_from[l] = NO_BIN;
      moved_to[l] = NO_BIN;
    end
  end

  longint accept_skew_ps = 0;

  tb_master u_master (
    .accept_skew_ps(accept_skew_ps),
    .hold_from (hold_from),
    .hold_until(hold_until),
    .mclk      (mclk),
    .macc      (macc)
  );

  for (genvar k = 0; k < BOARDS; k++) begin : g_board
    tb_backplane_board #(.BOARD(k)) u_board (
      .plugged   (plugged[k]),
      .moved_from(moved_from[k]),
      .moved_to  (moved_to[k]),
      .data      (bp_data[24 * k +: 24]),
      .fclk      (bp_clk[k]),
      .frame     (bp_frame[k])
    );
  end

  for (genvar c = 0; c < CABLES; c++) begin : g_cable
    tb_cable #(.CABLE(c)) u_cable (
      .plugged   (plugged[BOARDS + c]),
      .noise     (cable_noise),
      .moved_from(moved_from[BOARDS + c]),
      .moved_to  (moved_to[BOARDS + c]),
      .data      (cbl_data[8 * c +: 8]),
      .lane_clk  (cbl_clk[c])
    );
  end

  tb_oscillator u_oscillator (
    .ppm (osc_ppm),
    .hold(osc_hold),
    .osc (osc25)
  );

  // The design's simulation build waits a tenth of the device's 150 us power-up, and so does
  // the device model.
  tb_hyperram #(
`ifdef SECTOR_SIM_SHORT
    .POWER_UP_PS (15_000_000)
`else
    .POWER_UP_PS (150_000_000)
`endif
  ) u_hyperram (
    .ck     (hr_ck),
    .ck_n   (hr_ck_n),
    .cs_n   (hr_cs_n),
    .reset_n(hr_rst_n),
    .rwds   (hr_rwds),
    .dq     (hr_dq)
  );


  // Run the PHY receive clock from its own crystal, 30 ppm slow
  logic rx_clock_hold = 1'b0;

  initial begin
    #(1111);
    forever begin
      #(4000.12);
      if (!rx_clock_hold) rgmii_rxc = !rgmii_rxc;
    end
  end

  // Design probes
  // The host bus runs on the design's own sys clock (the clock_reset output), driven and sampled
  // on its falling edge, so that every request is stable at the rising edge that takes it.
  wire          core_clk   = `TB_CORE_CLK;
  // The core counts as in reset from its request, which the held request shows at once, to
  // the release of its copies
  wire          core_rst   = `TB_CORE_RST || `TB_CORE_RST_HELD;
  wire          sys_clk    = `TB_SYS_CLK;
  wire          sys_rst    = `TB_SYS_RST;
  wire [10:0]   core_bin   = `TB_LINKS.core_bin;
  wire [11:0]   read_mask  = `TB_LINKS.read_mask;
  wire [10:0]   read_bin   = `TB_LINKS.read_bin;
  wire [11:0]   link_up    = `TB_LINKS.link_up;
  wire [11:0]   link_late  = `TB_LINKS.link_late;
  wire [11:0][10:0] arrival = `TB_LINKS.arrival;
  wire [11:0]   arrival_valid = `TB_LINKS.arrival_valid;
  wire          cable_clocks_ok = `TB_LINKS.cable_clocks_ok;
  wire [127:0][3:0] tap_codes = `TB_TAP.codes;
  wire [10:0]   tap_codes_bin = `TB_TAP.codes_bin;
  wire [95:0][6:0] tap_sum7 = `TB_TAP.sum7;
  wire [95:0][8:0] tap_sum19 = `TB_TAP.sum19;
  wire [191:0]  tap_hits = `TB_TAP.hits;
  wire [10:0]   tap_hits_bin = `TB_TAP.hits_bin;
  wire [1:0]    tap_trigger = `TB_TAP.trigger_bits;
  wire [10:0]   tap_trigger_bin = `TB_TAP.trigger_bin;

  // Check bookkeeping

  int    pass_count [string];
  int    fail_count [string];
  bit    required [string];
  string bad_check = "";
  int    total_failures = 0;

  // A bad expectation is asked for by +bad=NAME[,NAME...]
  function automatic bit bad(string name);
    string list = {",", bad_check, ","};
    string key = {",", name, ","};
    for (int i = 0; i + key.len() <= list.len(); i++)
      if (list.substr(i, i + key.len() - 1) == key) return 1;
    return 0;
  endfunction

  // Checks whose bad expectation is a changed limit or value rather than a forced failure
  function automatic bit limit_hooked(string name);
    return name inside {"pull_masked_1us", "return_realign", "mark_down", "latency_limit", "stop_trig_zero",
                        "stop_busy_one", "down_access_error", "settings_survive", "timeout_edge", "offset_tap",
                        "arrival_expected", "rx_reset_asserted"};
  endfunction

  function automatic void check(string name, bit ok, string message);
    if (bad(name) && !limit_hooked(name)) begin
      ok = 0;
      message = {"deliberately bad expectation: ", message};
    end
    if (!pass_count.exists(name)) begin
      pass_count[name] = 0;
      fail_count[name] = 0;
    end
    if (ok) begin
      pass_count[name]++;
    end else begin
      fail_count[name]++;
      total_failures++;
      if (fail_count[name] <= 20)
        $error("[%s failure %0d] %s", name, fail_count[name], message);
      else if (fail_count[name] == 21)
        $error("[%s failure 21] further failures of this check are counted only", name);
    end
  endfunction

  function automatic void require(string name);
    required[name] = 1'b1;
  endfunction

  // Settings and output files

  string case_name = "case";
  string case_dir = "";
  string out_dir = "";
  int    tap_file = 0;
  int    latency_file = 0;
  longint clock_loss_bins = 125;
  longint mask_limit_ps = 1000000;
  longint realign_limit_bins = 1600 + 2048 + 52;
  longint mark_down_bins = 16;
  longint latency_limit_ps = 640000;
  longint align_margin_bins = 8;
  int    down_ack_cycles = 4;
  int    timeout_cycles = 125;
  longint expect_latency_bins = -1;
  longint expect_pin_stages = -1;
  longint sys_reset_hold_ps = 2000000;
  bit    sys_reset_force = 0;
  bit    full_readback = 0;
  bit    run_probes = 0;
  bit    host_traffic = 0;
  longint end_bin = -1;
  bit    finished = 0;

  // Expectations of a case about its master clock stops, -1 where the case sets none
  longint relock_lead_min = -1;
  longint relock_lead_max = -1;
  int    stop_acc_line = -1;
  int    stop_armed = -1;

  function automatic void log_event(string event_name, string value);
    if (latency_file != 0) $fwrite(latency_file, "%s %s\n", event_name, value);
    $display("[tb] %0t %s %s", $time, event_name, value);
  endfunction

  // Case files

  function automatic int open_input(string name);
    int fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) check("case_files", 1'b0, {"cannot open ", case_dir, "/", name});
    return fd;
  endfunction

  function automatic bit next_line(int fd, output string fields [$]);
    string line;
    forever begin
      if ($feof(fd)) return 1'b0;
      line = "";
      if ($fgets(line, fd) == 0) return 1'b0;
      if (split(line, fields) == 0) continue;
      if (fields[0].len() > 0 && fields[0][0] == "#") continue;
      return 1'b1;
    end
  endfunction

  function automatic void parse_failure(string file_name, string fields [$]);
    string text = "";
    foreach (fields[i]) text = {text, " ", fields[i]};
    check("case_files", 1'b0, {"unparsed line in ", file_name, ":", text});
  endfunction

  function automatic void load_case();
    string fields [$];
    int fd;
    bit ok;
    bit ok2;
    bit seen_bins = 0;

    // Read the settings
    fd = open_input("case.txt");
    if (fd != 0) begin
      while (next_line(fd, fields)) begin
        string key = fields[0];
        longint value;
        if (fields.size() != 2) begin parse_failure("case.txt", fields); continue; end
        value = parse_decimal(fields[1], ok);
        if (!ok) begin parse_failure("case.txt", fields); continue; end
        if (key == "bins") begin case_bins = int'(value); seen_bins = 1; end
        else if (key == "seed") case_seed = int'(value);
        else if (key == "drift_ps") drift_ps = int'(value);
        else if (key == "margin_sent" || key == "margin_dropped" || key == "reset_lost") ;
        else if (key == "relock_lead_min") relock_lead_min = value;
        else if (key == "relock_lead_max") relock_lead_max = value;
        else if (key == "stop_acc_line" && value >= 0 && value <= 255) stop_acc_line = int'(value);
        else if (key == "stop_armed" && value inside {0, 1}) stop_armed = int'(value);
        else begin
          bit matched = 0;
          for (int l = 0; l < LINKS; l++) begin
            string index = $sformatf("%0d", l < BOARDS ? l : l - BOARDS);
            string prefix = l < BOARDS ? "bp_" : "cable_";
            if (key == {prefix, "latency_", index}) begin link_latency[l] = int'(value); matched = 1; end
            if (key == {prefix, "skew_ps_", index}) begin link_skew_ps[l] = int'(value); matched = 1; end
          end
          if (!matched) parse_failure("case.txt", fields);
        end
      end
      $fclose(fd);
    end
    check("case_files", seen_bins && case_bins > 0, "case.txt has no bins");
    check("case_files", (relock_lead_min < 0) == (relock_lead_max < 0) && relock_lead_min <= relock_lead_max,
          $sformatf("case.txt gives the relock lead %0d to %0d", relock_lead_min, relock_lead_max));
    if (relock_lead_min >= 0) require("relock_lead");
    if (stop_acc_line >= 0 || stop_armed >= 0) begin
      require("stop_start_state");
      require("stop_status_down");
    end
    if (case_bins <= 0) case_bins = 1;

    bp_words = new[case_bins];
    bp_present = new[case_bins];
    cable_words = new[case_bins];
    cable_present = new[case_bins];
    accept_at = new[case_bins];
    foreach (bp_present[n]) begin
      bp_present[n] = 8'hFF;
      cable_present[n] = 4'hF;
      bp_words[n] = '0;
      cable_words[n] = '0;
      accept_at[n] = 1'b0;
    end

    // Read the backplane words
    fd = open_input("backplane.txt");
    if (fd != 0) begin
      int lines = 0;
      while (next_line(fd, fields)) begin
        longint n;
        if (fields.size() != 10) begin parse_failure("backplane.txt", fields); continue; end
        n = parse_decimal(fields[0], ok);
        if (!ok || n < 0 || n >= case_bins) begin parse_failure("backplane.txt", fields); continue; end
        for (int k = 0; k < BOARDS; k++) begin
          bp_words[n][48 * k +: 48] = parse_word(fields[1 + k], 12, ok2);
          if (!ok2) parse_failure("backplane.txt", fields);
        end
        bp_present[n] = 8'(parse_word(fields[9], 2, ok2));
        if (!ok2) parse_failure("backplane.txt", fields);
        lines++;
      end
      $fclose(fd);
      check("case_files", lines == case_bins, $sformatf("backplane.txt has %0d lines for %0d bins", lines, case_bins));
    end

    // Read the cable words
    fd = open_input("cable.txt");
    if (fd != 0) begin
      int lines = 0;
      while (next_line(fd, fields)) begin
        longint n;
        if (fields.size() != 6) begin parse_failure("cable.txt", fields); continue; end
        n = parse_decimal(fields[0], ok);
        if (!ok || n < 0 || n >= case_bins) begin parse_failure("cable.txt", fields); continue; end
        for (int c = 0; c < CABLES; c++) begin
          cable_words[n][32 * c +: 32] = 32'(parse_word(fields[1 + c], 8, ok2));
          if (!ok2) parse_failure("cable.txt", fields);
        end
        cable_present[n] = 4'(parse_word(fields[5], 1, ok2));
        if (!ok2) parse_failure("cable.txt", fields);
        lines++;
      end
      $fclose(fd);
      check("case_files", lines == case_bins, $sformatf("cable.txt has %0d lines for %0d bins", lines, case_bins));
    end

    // Read the accepts
    fd = open_input("accept.txt");
    if (fd != 0) begin
      while (next_line(fd, fields)) begin
        longint n = parse_decimal(fields[0], ok);
        if (fields.size() != 1 || !ok || n < 0 || n >= case_bins) begin parse_failure("accept.txt", fields); continue; end
        accept_at[n] = 1'b1;
      end
      $fclose(fd);
    end

    // Read the register settings
    fd = open_input("registers.txt");
    if (fd != 0) begin
      while (next_line(fd, fields)) begin
        register_write_t w;
        if (fields.size() != 2) begin parse_failure("registers.txt", fields); continue; end
        w.address = parse_hex(fields[0], ok);
        w.data = parse_hex(fields[1], ok2);
        if (!ok || !ok2) begin parse_failure("registers.txt", fields); continue; end
        register_writes.push_back(w);
      end
      $fclose(fd);
    end

    // Read the schedule
    fd = open_input("schedule.txt");
    if (fd != 0) begin
      while (next_line(fd, fields)) begin
        action_t a;
        bit good = 1;
        int expected;
        a.bin = parse_decimal(fields[0], ok);
        good = ok && fields.size() >= 2;
        a.action = good ? fields[1] : "";
        a.args = fields.size() - 2;
        a.line = "";
        foreach (fields[i]) a.line = {a.line, i == 0 ? "" : " ", fields[i]};
        a.arg0 = 0; a.arg1 = 0; a.arg2 = 0; a.arg3 = 0; a.arg4 = 0;

        // Addresses, data and masks are hexadecimal, counts and link numbers decimal
        if (a.action == "write" || a.action == "read") begin
          if (a.args > 0) begin a.arg0 = parse_hex(fields[2], ok); good &= ok; end
          if (a.args > 1) begin a.arg1 = parse_hex(fields[3], ok); good &= ok; end
          if (a.args > 2) begin a.arg2 = parse_hex(fields[4], ok); good &= ok; end
        end else begin
          if (a.args > 0) begin a.arg0 = parse_decimal(fields[2], ok); good &= ok; end
          if (a.args > 1) begin a.arg1 = parse_decimal(fields[3], ok); good &= ok; end
          if (a.args > 2) begin a.arg2 = parse_decimal(fields[4], ok); good &= ok; end
          if (a.args > 3) begin a.arg3 = parse_decimal(fields[5], ok); good &= ok; end
          if (a.args > 4) begin a.arg4 = parse_decimal(fields[6], ok); good &= ok; end
        end
        case (a.action)
          "write":        expected = 2;
          "read":         expected = 3;
          "stop_master":  expected = 1;
          "pull_board", "return_board", "pull_cable", "return_cable": expected = 1;
          "move_mark":    expected = 2;
          "check_tap":    expected = 3;
          "drift_ramp", "drift_sine": expected = 5;
          "reset_sys", "reset_hram", "end": expected = 0;
          "pause", "busy", "stop_rx_clock": expected = 1;
          default:        expected = -1;
        endcase
        if (!good || a.args != expected) begin parse_failure("schedule.txt", fields); continue; end
        if ((a.action == "pull_board" || a.action == "return_board") && (a.arg0 < 0 || a.arg0 >= BOARDS))
          begin parse_failure("schedule.txt", fields); continue; end
        if ((a.action == "pull_cable" || a.action == "return_cable") && (a.arg0 < 0 || a.arg0 >= CABLES))
          begin parse_failure("schedule.txt", fields); continue; end
        if (a.action == "move_mark" && (a.arg0 < 0 || a.arg0 >= LINKS))
          begin parse_failure("schedule.txt", fields); continue; end
        if (a.action == "check_tap" && (a.arg0 < 0 || a.arg0 >= LINKS || a.arg1 < 0
                                        || a.arg1 >= (a.arg0 < BOARDS ? 26 : 9) || a.arg2 < -64 || a.arg2 > 63))
          begin parse_failure("schedule.txt", fields); continue; end
        if (a.action == "stop_master" && a.arg0 <= 0)
          begin parse_failure("schedule.txt", fields); continue; end
        if ((a.action == "pause" && (a.arg0 < 0 || a.arg0 > 65535)) || (a.action == "busy" && !(a.arg0 inside {0, 1}))
            || (a.action == "stop_rx_clock" && a.arg0 <= 0))
          begin parse_failure("schedule.txt", fields); continue; end
        if (a.action == "drift_ramp" || a.action == "drift_sine") begin
          if (a.arg0 < 0 || a.arg0 >= LINKS || a.arg2 <= 0 || !(a.arg3 inside {0, 1}) || a.arg4 < 0
              || own_drift_shape[a.arg0] != 0 || a.bin < 0)
            begin parse_failure("schedule.txt", fields); continue; end
          own_drift_shape[a.arg0] = a.action == "drift_ramp" ? DRIFT_RAMP : DRIFT_SINE;
          own_drift_from[a.arg0] = a.bin;
          own_drift_peak_ps[a.arg0] = a.arg1;
          own_drift_bins[a.arg0] = a.arg2;
        end
        if (a.action == "end") end_bin = a.bin;
        schedule.push_back(a);
      end
      $fclose(fd);
    end
    if (end_bin < 0) end_bin = case_bins;
  endfunction

  // Host settings shadow

  logic [31:0] shadow [int];
  bit          shadow_unsure [int];
  int          core_writes = 0;

  function automatic logic [31:0] setting_mask(int address);
    if (address == 'h1000) return 32'h0000_0113;
    if (address == 'h1004) return 32'h0000_01FF;
    if (address == 'h1008) return 32'h0000_07FF;
    if (address == 'h100C) return 32'h0000_0FFF;
    if (address >= 'h1100 && address < 'h1300) return 32'h0000_01FF;
    if (address >= 'h1400 && address < 'h1800 && ((address - 'h1400) / 4) % 32 < 26) return 32'h7F;
    if (address >= 'h1800 && address < 'h1900 && ((address - 'h1800) / 4) % 16 < 9) return 32'h7F;
    if (address >= 'h2000 && address < 'h2300) return 32'h0001_1FFF;
    if (address == 'h2800) return 32'h1F;
    if (address == 'h2804) return 32'hF;
    if (address == 'h2808 || address == 'h280C) return 32'h0000_FFFF;
    if (address == 'h2810 || address == 'h2814) return 32'h01FF_01FF;
    return 32'h0;
  endfunction

  function automatic bit core_address(int address);
    return address >= 'h1000;
  endfunction

  function automatic bit mapped(int address);
    if (address inside {'h0000, 'h0004, 'h0008, 'h000C, 'h0010}) return 1;
    if (address >= 'h1000 && address <= 'h1028) return 1;
    if (address >= 'h1040 && address < 'h1070) return 1;
    if (address >= 'h1080 && address < 'h10B0) return 1;
    if (address >= 'h1100 && address < 'h1300) return 1;
    if (address >= 'h1400 && address < 'h1800 && ((address - 'h1400) / 4) % 32 < 26) return 1;
    if (address >= 'h1800 && address < 'h1900 && ((address - 'h1800) / 4) % 16 < 9) return 1;
    if (address >= 'h2000 && address < 'h2300) return 1;
    if (address >= 'h2400 && address < 'h2700) return 1;
    if (address >= 'h2800 && address <= 'h2814) return 1;
    return 0;
  endfunction

  function automatic int max_channel_delay();
    int result = 0;
    foreach (shadow[a])
      if (a >= 'h1100 && a < 'h1300 && int'(shadow[a][3:0]) > result) result = int'(shadow[a][3:0]);
    return result;
  endfunction

  // Core timeline

  longint core_phase_ps = 0;
  bit     core_phase_known = 0;
  longint last_core_rise = 0;
  longint release_time = 0;
  longint aligned_from = NO_BIN;
  bit     aligned = 0;
  longint core_offset = -1;
  longint core_resets = 0;
  longint core_releases = 0;
  longint sync_bin_after_release = NO_BIN;
  longint rst_asserted_at = -1;

  // Gaps in the tap that a core reset or a stopped clock excuses
  longint gap_start [$];
  longint gap_end [$];
  bit     gap_open = 0;

  function automatic void open_gap(longint m);
    if (!gap_open) begin
      gap_start.push_back(m);
      gap_end.push_back(NO_BIN);
      gap_open = 1;
    end
  endfunction

  function automatic void close_gap(longint m);
    if (gap_open) begin
      gap_end[gap_end.size() - 1] = m;
      gap_open = 0;
    end
  endfunction

  function automatic bit master_held(longint m);
    return m >= hold_from && m < hold_until;
  endfunction

  function automatic longint next_sync_after(longint t);
    longint m = bin_at(t) + 1;
    m = m + floor_mod(-m, FRAME_BINS);
    while (master_held(m)) m += FRAME_BINS;
    return m;
  endfunction

  always @(posedge core_clk) last_core_rise = now();

  // Record the link state changes and the cable clock phase check
  always @(link_up) log_event("link_up", $sformatf("%03h at master bin %0d", link_up, bin_at(now())));
  always @(cable_clocks_ok) log_event("cable_clocks_ok", $sformatf("%0d at master bin %0d", cable_clocks_ok, bin_at(now())));

  always @(posedge core_rst) begin
    core_resets++;
    rst_asserted_at = now();
    aligned = 0;
    open_gap(bin_at(now()));
  end

  always @(negedge core_rst) begin
    longint phase;
    longint lead;
    core_releases++;
    release_time = now();
    phase = floor_mod(last_core_rise - start_ps + BIN_PS / 2, BIN_PS) - BIN_PS / 2;
    if (!core_phase_known) begin
      core_phase_ps = phase;
      core_phase_known = 1;
    end
    log_event($sformatf("core_release_%0d_phase_ps", core_releases), $sformatf("%0d", phase));
    sync_bin_after_release = next_sync_after(now());
    aligned_from = sync_bin_after_release + align_margin_bins;

    // Record the release in case bins, and how far ahead of the next sync mark it came
    if (first_bin != NO_BIN) begin
      lead = sync_bin_after_release - bin_at(now());
      log_event("core_release_bin", $sformatf("%0d", bin_at(now()) - first_bin));
      log_event($sformatf("core_release_%0d_lead_bins", core_releases), $sformatf("%0d", lead));
      if (relock_lead_min >= 0)
        check("relock_lead", lead >= relock_lead_min && lead <= relock_lead_max,
              $sformatf("core reset released %0d bins before the sync mark of master bin %0d, the case needs %0d to %0d",
                        lead, sync_bin_after_release, relock_lead_min, relock_lead_max));
    end
  end

  // Tap capture

  typedef struct {
    bit            have_mask;
    bit            have_codes;
    bit            have_hits;
    logic [11:0]   mask;
    logic [511:0]  codes;
    logic [671:0]  sum7;
    logic [863:0]  sum19;
    logic [191:0]  hits;
  } tap_record_t;

  tap_record_t pending [longint];
  logic [11:0] mask_of_bin [longint];
  bit          emitted [longint];
  logic [1:0]  tap_trigger_at [longint];
  longint      tap_data_bin_at [longint];
  bit          tap_aligned_at [longint];

  // Drop the records that a core reset cut before their trigger stage
  // Until the first sync mark after the reset the pipeline carries bins of the unaligned count,
  // and one of them can equal the bin of such a record.
  always @(posedge core_rst) pending.delete();
  longint      tap_records = 0;
  longint      tap_orphans = 0;
  longint      last_sample_bin = 0;
  longint      read_latency = 0;

  function automatic longint reconstruct(logic [10:0] bin11, longint m_now);
    longint top = m_now + 16;
    return top - floor_mod(top - longint'(bin11), FRAME_BINS);
  endfunction

  // Link event state
  longint pull_time [LINKS];
  bit     pull_masked [LINKS];
  longint return_time [LINKS];
  int     return_writes [LINKS];
  longint move_deviation [LINKS];
  bit     move_down_seen [LINKS];
  bit     move_mask_seen [LINKS];
  longint move_resets [LINKS];
  longint pull_resets [LINKS];
  logic   up_at_pull [LINKS][LINKS];
  logic [11:0] previous_up = '0;
  logic [11:0] previous_arrival_valid = '0;
  int     arrival_min [LINKS];
  int     arrival_max [LINKS];
  longint arrival_mark [LINKS];
  int     arrival_checks [LINKS];
  longint arrival_logged [LINKS];
  longint up_since [LINKS];
  longint aligned_bin = NO_BIN;
  bit     stop_active = 0;

  // Drift state, expecting the link to stay up (0) or to retrain once (1)
  int     drift_expect [LINKS];
  longint drift_resets [LINKS];
  longint drift_down_time [LINKS];
  longint drift_up_time [LINKS];
  bit     drift_closed [LINKS];
  real    drift_peak_seen [LINKS];
  longint drift_eye_ps [LINKS];

  initial begin
    for (int l = 0; l < LINKS; l++) begin
      drift_expect[l] = -1;
      drift_down_time[l] = -1;
      drift_up_time[l] = -1;
      drift_closed[l] = 0;
      drift_peak_seen[l] = 0.0;
      pull_time[l] = -1;
      pull_masked[l] = 0;
      return_time[l] = -1;
      move_deviation[l] = -1;
      arrival_min[l] = 1 << 20;
      arrival_max[l] = -1;
      arrival_mark[l] = NO_BIN;
      arrival_checks[l] = 0;
      up_since[l] = NO_BIN;
    end
  end

  function automatic bit host_masked(int l);
    return shadow.exists('h100C) && shadow['h100C][l];
  endfunction

  // Capture from the end of the last code of a bin at the pins to the end of the core cycle that
  // writes it, the middle of the range that the latency budget gives (backplane 3.75 to 4.75 bins,
  // cable 4.25 to 5). The arrival is the core cycle whose end lies within half a bin of it. The
  // guard is how far training may leave the sampling point off the centre of the eye.
  localparam longint CAPTURE_MID_PS [2] = '{34000, 37000};
  localparam longint CAPTURE_GUARD_PS [2] = '{500, 25};

  // Check an arrival measured at the write of the link's frame mark j against its pin timing
  function automatic void check_arrival(int l, longint value, longint j, string source);
    string name = l < BOARDS ? $sformatf("board_%0d", l) : $sformatf("cable_%0d", l - BOARDS);
    int kind = l < BOARDS ? 0 : 1;
    longint middle = CAPTURE_MID_PS[kind] + (bad("arrival_expected") ? BIN_PS : 0);
    longint code_end = link_bin_start(l, j) + BIN_PS;
    longint write_end = bin_start(j + value + core_offset + 1) + core_phase_ps;
    longint capture = write_end - code_end;
    longint distance = capture > middle ? capture - middle : middle - capture;
    longint expected = value + floor_div(middle - capture + BIN_PS / 2, BIN_PS);
    arrival_checks[l]++;
    check("arrival_expected", distance <= BIN_PS / 2 + CAPTURE_GUARD_PS[kind],
          $sformatf("%s %s: arrival %0d at link bin %0d, expected %0d from latency %0d and %0d ps at the pins (capture %0d ps)",
                    name, source, value, j, expected, link_latency[l], code_end - bin_start(j + link_latency[l] + 1), capture));
    if (arrival_checks[l] == 1 || value != arrival_logged[l])
      log_event({"arrival_capture_ps_", name}, $sformatf("%0d for arrival %0d at link bin %0d", capture, value, j));
    arrival_logged[l] = value;
  endfunction

  // Latest frame mark of a link that lies at least 64 bins before time t
  function automatic longint settled_mark(int l, longint t);
    return floor_div(link_bin_at(l, t) - 64, FRAME_BINS) * FRAME_BINS;
  endfunction

  function automatic void sample_links(longint t);
    for (int l = 0; l < LINKS; l++) begin
      string name = l < BOARDS ? $sformatf("board_%0d", l) : $sformatf("cable_%0d", l - BOARDS);

      // Pulled link masked within the limit
      if (pull_time[l] >= 0 && !pull_masked[l]) begin
        longint limit = bad("pull_masked_1us") ? BIN_PS : mask_limit_ps;
        if (read_mask[l] && !link_up[l]) begin
          pull_masked[l] = 1;
          check("pull_masked_1us", t - pull_time[l] <= limit,
                $sformatf("%s masked %0d ps after the pull, limit %0d", name, t - pull_time[l], limit));
          log_event({"mask_time_ps_", name}, $sformatf("%0d", t - pull_time[l]));
        end else if (t - pull_time[l] > limit) begin
          pull_masked[l] = 1;
          check("pull_masked_1us", 1'b0,
                $sformatf("%s not masked %0d ps after the pull (mask %b up %b)", name, limit, read_mask[l], link_up[l]));
        end
      end
      if (pull_time[l] >= 0 && pull_masked[l] && return_time[l] < 0)
        check("pull_mask_held", read_mask[l] == 1'b1,
              $sformatf("%s unmasked while pulled, case bin %0d", name, bin_at(t) - first_bin));

      // Other links keep running while one is out
      if (pull_time[l] >= 0 && return_time[l] < 0 && !stop_active && !core_rst && t > pull_time[l]
          && core_resets == pull_resets[l]) begin
        for (int o = 0; o < LINKS; o++) begin
          if (o == l || !up_at_pull[l][o] || pull_time[o] >= 0 || move_deviation[o] >= 0
              || host_masked(o)) continue;
          check("pull_others_unmasked", !read_mask[o],
                $sformatf("link %0d masked while %s is out, case bin %0d", o, name, bin_at(t) - first_bin));
        end
      end

      // Returned link realigns by itself
      if (return_time[l] >= 0 && pull_time[l] >= 0) begin
        longint limit = bad("return_realign") ? BIN_PS : realign_limit_bins * BIN_PS;
        bit realigned = link_up[l] && !link_late[l] && (read_mask[l] == host_masked(l));
        if (realigned || t - return_time[l] > limit) begin
          check("return_realign", realigned && t - return_time[l] <= limit,
                $sformatf("%s realigned %b after %0d bins, limit %0d", name, realigned,
                          (t - return_time[l]) / BIN_PS, limit / BIN_PS));
          check("return_no_host_action", core_writes == return_writes[l],
                $sformatf("%s: %0d core writes between return and realignment", name, core_writes - return_writes[l]));
          if (realigned) log_event({"realign_bins_", name}, $sformatf("%0d", (t - return_time[l]) / BIN_PS));
          pull_time[l] = -1;
          return_time[l] = -1;
        end
      end

      // Moved frame mark takes the link down at once
      if (move_deviation[l] >= 0 && core_resets != move_resets[l]) begin
        check("mark_down", 1'b0, $sformatf("%s: a core reset came between the moved mark and its check", name));
        move_deviation[l] = -1;
      end
      if (move_deviation[l] >= 0) begin
        longint limit = bad("mark_down") ? 0 : mark_down_bins * BIN_PS;
        if (!move_down_seen[l] && previous_up[l] && !link_up[l]) begin
          move_down_seen[l] = 1;
          check("mark_down", t >= move_deviation[l] - BIN_PS && t - move_deviation[l] <= limit,
                $sformatf("%s down %0d ps after the moved mark, limit %0d", name, t - move_deviation[l], limit));
          log_event({"mark_down_ps_", name}, $sformatf("%0d", t - move_deviation[l]));
        end
        if (!move_mask_seen[l] && read_mask[l]) begin
          move_mask_seen[l] = 1;
          check("mark_masked", t >= move_deviation[l] - BIN_PS && t - move_deviation[l] <= mark_down_bins * BIN_PS,
                $sformatf("%s masked %0d ps after the moved mark", name, t - move_deviation[l]));
        end
        if (t - move_deviation[l] > mark_down_bins * BIN_PS + BIN_PS) begin
          if (!move_down_seen[l]) check("mark_down", 1'b0, $sformatf("%s still up %0d bins after the moved mark", name, mark_down_bins));
          if (!move_mask_seen[l]) check("mark_masked", 1'b0, $sformatf("%s not masked %0d bins after the moved mark", name, mark_down_bins));
          move_deviation[l] = -1;
        end
      end

      // Drifting link stays up, or goes down once and realigns by itself
      if (drift_expect[l] >= 0 && !drift_closed[l]) begin
        string check_name = drift_expect[l] == 0 ? "drift_hold" : "drift_retrain";
        real now_drift = drift(l, link_bin_at(l, t));
        if (now_drift < 0.0) now_drift = -now_drift;
        if (now_drift > drift_peak_seen[l]) drift_peak_seen[l] = now_drift;
        if (core_resets != drift_resets[l]) begin
          check(check_name, 1'b0, $sformatf("%s: a core reset came during the drift", name));
          drift_closed[l] = 1;
        end else if (previous_up[l] && !link_up[l]) begin
          longint down_ps = longint'(drift(l, link_bin_at(l, t)));
          log_event({"drift_down_ps_", name}, $sformatf("%0d at case bin %0d", down_ps, bin_at(t) - first_bin));
          if (drift_expect[l] == 0 || drift_down_time[l] >= 0)
            check(check_name, 1'b0, $sformatf("%s down at case bin %0d with %0d ps of drift", name,
                                              bin_at(t) - first_bin, down_ps));
          else
            check("drift_retrain", (down_ps < 0 ? -down_ps : down_ps) >= drift_eye_ps[l],
                  $sformatf("%s down with %0d ps of drift, inside the %0d ps that training leaves", name,
                            down_ps, drift_eye_ps[l]));
          if (drift_down_time[l] < 0) drift_down_time[l] = t;
        end
        if (drift_expect[l] == 1 && drift_down_time[l] >= 0 && drift_up_time[l] < 0) begin
          bit realigned = link_up[l] && !link_late[l] && (read_mask[l] == host_masked(l));
          if (realigned) begin
            drift_up_time[l] = t;
            log_event({"drift_realign_bins_", name}, $sformatf("%0d", (t - drift_down_time[l]) / BIN_PS));
            log_event($sformatf("drift_clock_tap_link_%0d", l), $sformatf("%0d after retraining", clock_tap(l)));
          end else if (t - drift_down_time[l] > realign_limit_bins * BIN_PS) begin
            check("drift_retrain", 1'b0, $sformatf("%s not realigned %0d bins after going down", name, realign_limit_bins));
            drift_closed[l] = 1;
          end
        end
      end

      // Arrival of every link that comes up
      if (arrival_valid[l] && !previous_arrival_valid[l]) begin
        int value = int'(arrival[l]);
        log_event({"arrival_", name}, $sformatf("%0d", value));
        if (value < arrival_min[l]) arrival_min[l] = value;
        if (value > arrival_max[l]) arrival_max[l] = value;
      end

      // Check the arrival of every frame mark that the link was up for, once the core bin is aligned
      if (link_up[l] && !previous_up[l]) up_since[l] = t;
      if (aligned && core_offset >= 0 && arrival_valid[l] && link_up[l]) begin
        longint j = settled_mark(l, t);
        if (j != arrival_mark[l] && link_bin_start(l, j) >= bin_start(aligned_bin)
            && up_since[l] <= link_bin_start(l, j) + 16 * BIN_PS) begin
          arrival_mark[l] = j;
          check_arrival(l, longint'(arrival[l]), j, "at its mark");
        end
      end
    end
    previous_up = link_up;
    previous_arrival_valid = arrival_valid;
  endfunction

  // Tap and pin records end with the case, before the readout drains
  longint capture_until = NO_BIN;

  always @(negedge core_clk) begin
    longint t;
    longint m_now;
    t = now();
    m_now = floor_div(t - core_phase_ps - start_ps, BIN_PS);
    if (m_now <= capture_until) last_sample_bin = m_now;
    if (!core_rst && m_now <= capture_until) begin
      // Record the trigger bits that should reach the pin
      tap_trigger_at[m_now] = tap_trigger;
      tap_aligned_at[m_now] = 1'b0;

      if (!aligned && m_now >= aligned_from) begin
        if (master_held(sync_bin_after_release)) begin
          sync_bin_after_release = next_sync_after(bin_start(sync_bin_after_release));
          aligned_from = sync_bin_after_release + align_margin_bins;
        end else begin
          aligned = 1;
          aligned_bin = m_now;
          close_gap(m_now);
          log_event("core_aligned_bin", $sformatf("%0d", m_now));
          if (readout_file != 0) $fwrite(readout_file, "core_sync %0d\n", sync_bin_after_release);
        end
      end

      if (aligned) begin
        longint offset;
        longint n;
        tap_record_t record;
        offset = floor_mod(m_now - longint'(core_bin), FRAME_BINS);
        if (core_offset < 0) begin
          core_offset = offset;
          log_event("core_bin_offset", $sformatf("%0d", offset));
          if (readout_file != 0) $fwrite(readout_file, "core_offset %0d\n", offset);
        end
        check("core_offset", offset == core_offset,
              $sformatf("core bin %0d at master bin %0d, offset %0d, first offset %0d", core_bin, m_now, offset, core_offset));

        // Read stage
        n = reconstruct(read_bin, m_now);
        read_latency = m_now - n;
        record.have_mask = 1;
        record.have_codes = 0;
        record.have_hits = 0;
        record.mask = read_mask;
        pending[n] = record;
        mask_of_bin[n] = read_mask;

        // Delay and clip stage
        n = reconstruct(tap_codes_bin, m_now);
        if (pending.exists(n) && pending[n].have_mask) begin
          record = pending[n];
          record.codes = tap_codes;
          record.have_codes = 1;
          pending[n] = record;
        end

        // Patch stage
        n = reconstruct(tap_hits_bin, m_now);
        if (pending.exists(n) && pending[n].have_codes) begin
          record = pending[n];
          record.sum7 = tap_sum7;
          record.sum19 = tap_sum19;
          record.hits = tap_hits;
          record.have_hits = 1;
          pending[n] = record;
        end

        // Trigger stage
        n = reconstruct(tap_trigger_bin, m_now);
        if (pending.exists(n) && pending[n].have_hits) begin
          longint b;
          record = pending[n];
          b = n - first_bin;
          tap_aligned_at[m_now] = 1'b1;
          tap_data_bin_at[m_now] = n;
          if (first_bin != NO_BIN && b >= 0 && b < end_bin && b < case_bins) begin
            check("tap_duplicate", !emitted.exists(b), $sformatf("case bin %0d tapped twice", b));
            emitted[b] = 1;
            $fwrite(tap_file, "%0d %h %h %h %h %h %h\n", b, record.mask, record.codes,
                    record.sum7, record.sum19, record.hits, tap_trigger);
            tap_records++;
          end
          pending.delete(n);
        end else if (!pending.exists(n)) begin
          tap_orphans++;
        end

        // Drop records that never completed
        if (floor_mod(m_now, 64) == 0) begin
          longint keys [$];
          foreach (pending[key]) if (key < m_now - 512) keys.push_back(key);
          foreach (keys[i]) pending.delete(keys[i]);
          keys.delete();
          foreach (mask_of_bin[key]) if (key < m_now - 4096) keys.push_back(key);
          foreach (keys[i]) mask_of_bin.delete(keys[i]);
        end
      end
      sample_links(t);
    end
  end

  // Pin sampling

  logic [1:0] pin_trig [$];
  logic [1:0] pin_busy [$];
  longint     eye_guard_ps = 1000;

  // Sample trig_out and busy_out in the middle of each half of every master bin
  initial begin
    for (longint m = 0; !finished; m++) begin
      logic [1:0] trig_bits;
      logic [1:0] busy_bits;
      longint t;
      t = bin_start(m) + core_phase_ps + BIN_PS / 4;
      if (t > now()) #(t - now());
      if (m > capture_until) break;
      trig_bits[0] = trig_out;
      busy_bits[0] = busy_out;
      #(BIN_PS / 2);
      trig_bits[1] = trig_out;
      busy_bits[1] = busy_out;
      pin_trig.push_back(trig_bits);
      pin_busy.push_back(busy_bits);
    end
  end

  // Check that trig_out changes only near half-bin boundaries
  always @(trig_out) begin
    if (core_phase_known && !core_rst && !stop_active && now() > start_ps) begin
      longint d;
      longint distance;
      d = floor_mod(now() - start_ps - core_phase_ps, BIN_PS / 2);
      distance = d < BIN_PS / 4 ? d : BIN_PS / 2 - d;
      check("trig_eye", distance <= eye_guard_ps,
            $sformatf("trig_out changed %0d ps from a half-bin boundary at master bin %0d", distance, bin_at(now())));
    end
  end

  // Ethernet at the RGMII pins

  localparam longint PHY_DELAY_PS = 2000;
  localparam longint RX_SETUP_PS = 2000;
  localparam int     GAP_BYTES = 12;
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_01;
  localparam logic [47:0] BOARD_MAC = 48'h02_53_54_52_47_00;
  localparam longint REPLY_LIMIT_PS = 50_000_000;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    bit          error;
  } request_op_t;

  int         frames_file = 0;
  int         readout_file = 0;
  logic [3:0] tx_low_nibble = '0;
  logic       tx_enable_rise = 1'b0;
  bit         tx_in_packet = 0;
  logic [7:0] tx_packet [$];
  longint     tx_packet_start = 0;
  int         event_frames_seen = 0;
  int         event_frames_since_sys_reset = 0;
  int         cut_frames = 0;
  logic [7:0] reply [$];
  bit         reply_ready = 0;
  int         replies_seen = 0;

  function automatic logic [31:0] frame_crc(logic [7:0] data [$], int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bit fcs_good(logic [7:0] body [$]);
    int n = body.size();
    logic [31:0] crc;
    if (n < 64) return 0;
    crc = frame_crc(body, n - 4);
    return {body[n - 1], body[n - 2], body[n - 3], body[n - 4]} == crc;
  endfunction

  // Sample the transmit pins as the PHY does, whose clock delay centres the clock in the data
  always @(posedge rgmii_txc) begin
    #(PHY_DELAY_PS);
    tx_low_nibble = rgmii_txd;
    tx_enable_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    #(PHY_DELAY_PS);
    if (!sys_rst) tx_byte({rgmii_txd, tx_low_nibble}, tx_enable_rise, rgmii_tx_ctl);
  end

  function automatic void tx_byte(logic [7:0] data, logic enable_rise, logic enable_fall);
    if (enable_rise === 1'b1 || enable_fall === 1'b1) begin
      if (!tx_in_packet) begin
        tx_in_packet = 1;
        tx_packet = {};
        tx_packet_start = now();
        if (pause_windows_from.size() > 0) check_pause_start(tx_packet_start);
      end
      check("frame_tx_error", enable_rise === enable_fall,
            $sformatf("TX_EN %b and TX_EN xor TX_ER %b differ in byte %0d", enable_rise, enable_fall, tx_packet.size()));
      tx_packet.push_back(data);
    end else if (tx_in_packet) begin
      tx_in_packet = 0;
      finish_packet(1'b0);
    end
  endfunction

  // Sort a finished packet into event frames and register replies
  function automatic void finish_packet(bit cut);
    logic [7:0] body [$];
    bit preamble_ok;
    bit fcs_ok;
    logic [15:0] ether_type;
    preamble_ok = tx_packet.size() >= 8;
    for (int i = 0; i < 8 && i < tx_packet.size(); i++)
      if (tx_packet[i] != (i == 7 ? 8'hD5 : 8'h55)) preamble_ok = 0;
    for (int i = 8; i < tx_packet.size(); i++) body.push_back(tx_packet[i]);
    fcs_ok = fcs_good(body);
    ether_type = body.size() >= 14 ? {body[12], body[13]} : 16'h0;
    if (cut) begin
      cut_frames++;
      log_event("frame_cut_by_sys_reset", $sformatf("%0d bytes", body.size()));
    end else begin
      check("frame_preamble", preamble_ok, $sformatf("preamble or SFD wrong in the frame sent at %0d ps", tx_packet_start));
      check("frame_fcs", fcs_ok, $sformatf("bad FCS in the %0d-byte frame sent at %0d ps", body.size(), tx_packet_start));
      check("frame_type", ether_type inside {16'h88B5, 16'h88B6},
            $sformatf("frame of EtherType %h sent at %0d ps", ether_type, tx_packet_start));
    end
    if (ether_type == 16'h88B5 || cut) begin
      if (frames_file != 0) begin
        $fwrite(frames_file, "%0d ", tx_packet_start);
        foreach (body[i]) $fwrite(frames_file, "%02x", body[i]);
        $fwrite(frames_file, "%s\n", cut ? " cut" : (fcs_ok && preamble_ok ? "" : " bad"));
      end
      if (!cut) begin
        event_frames_seen++;
        event_frames_since_sys_reset++;
        if (event_frames_seen % 10 == 0) $display("[tb] %0t %0d event frames received", $time, event_frames_seen);
      end
    end else if (ether_type == 16'h88B6 && fcs_ok) begin
      reply = body;
      reply_ready = 1;
      replies_seen++;
    end
  endfunction

  // A frame on the wire when the sys reset asserts is cut
  always @(posedge sys_rst) begin
    if (tx_in_packet) finish_packet(1'b1);
    tx_in_packet = 0;
  end

  always @(negedge sys_rst) event_frames_since_sys_reset = 0;

  // Drive the receive pins from a queue of {valid, byte} symbols, centred on the receive clock
  logic [8:0] rx_symbols [$];
  logic [8:0] rx_current = '0;

  always @(negedge rgmii_rxc) begin
    #(RX_SETUP_PS);
    rx_current = rx_symbols.size() > 0 ? rx_symbols.pop_front() : 9'h0;
    rgmii_rxd = rx_current[3:0];
    rgmii_rx_ctl = rx_current[8];
  end

  always @(posedge rgmii_rxc) begin
    #(RX_SETUP_PS);
    rgmii_rxd = rx_current[7:4];
    rgmii_rx_ctl = rx_current[8];
  end

  int request_sequence = 0;

  // Send one register request and wait for its reply; the operations return with their results
  task automatic eth_request(inout request_op_t ops [$], output bit done, output int cycles);
    logic [7:0] body [$];
    logic [31:0] crc;
    logic [15:0] request_number;
    longint started;
    request_number = 16'(request_sequence);
    request_sequence++;
    for (int i = 5; i >= 0; i--) body.push_back(BOARD_MAC[8 * i +: 8]);
    for (int i = 5; i >= 0; i--) body.push_back(HOST_MAC[8 * i +: 8]);
    body.push_back(8'h88);
    body.push_back(8'hB6);
    body.push_back(request_number[15:8]);
    body.push_back(request_number[7:0]);
    body.push_back(8'h00);
    body.push_back(8'(ops.size()));
    foreach (ops[i]) begin
      body.push_back(ops[i].write ? 8'h01 : 8'h00);
      body.push_back(8'h00);
      body.push_back(ops[i].address[15:8]);
      body.push_back(ops[i].address[7:0]);
      for (int b = 3; b >= 0; b--) body.push_back(ops[i].data[8 * b +: 8]);
    end
    while (body.size() < 60) body.push_back(8'h00);
    crc = frame_crc(body, body.size());
    for (int b = 0; b < 4; b++) body.push_back(crc[8 * b +: 8]);

    // Queue preamble, frame and gap
    reply_ready = 0;
    for (int i = 0; i < 7; i++) rx_symbols.push_back(9'h155);
    rx_symbols.push_back(9'h1D5);
    foreach (body[i]) rx_symbols.push_back({1'b1, body[i]});
    for (int i = 0; i < GAP_BYTES; i++) rx_symbols.push_back(9'h000);

    // Wait for the reply of this sequence number
    started = now();
    done = 0;
    while (now() - started < REPLY_LIMIT_PS) begin
      #(40000);
      if (reply_ready && reply.size() >= 18 && {reply[14], reply[15]} == request_number) begin
        done = 1;
        break;
      end
    end
    cycles = int'((now() - started) / BIN_PS);
    if (!done) return;
    begin
      bit ok;
      int count;
      count = {reply[16], reply[17]};
      ok = count == ops.size() && reply.size() >= 18 + 8 * count + 4
           && {reply[0], reply[1], reply[2], reply[3], reply[4], reply[5]} == HOST_MAC
           && {reply[6], reply[7], reply[8], reply[9], reply[10], reply[11]} == BOARD_MAC;
      check("reply_format", ok, $sformatf("reply %h to a request of %0d operations has %0d, %0d bytes",
                                          request_number, ops.size(), count, reply.size()));
      if (!ok) begin
        done = 0;
        return;
      end
      foreach (ops[i]) begin
        int at = 18 + 8 * i;
        check("reply_format", reply[at] == (ops[i].write ? 8'h01 : 8'h00) && {reply[at + 2], reply[at + 3]} == ops[i].address,
              $sformatf("operation %0d of reply %h echoes op %h address %h%h", i, request_number, reply[at], reply[at + 2], reply[at + 3]));
        ops[i].error = reply[at + 1] != 8'h00;
        if (!ops[i].write) ops[i].data = {reply[at + 4], reply[at + 5], reply[at + 6], reply[at + 7]};
      end
    end
  endtask

  // Server stall
  // A PAUSE frame takes effect a few sys clocks after its FCS, so a frame that starts within
  // PAUSE_GRACE_PS of the end of the PAUSE frame is not counted against it. A sys reset clears
  // the pause, and a later PAUSE frame replaces the time left.
  localparam longint PAUSE_GRACE_PS = 500_000;
  localparam longint QUANTUM_PS = 512_000;
  localparam logic [47:0] PAUSE_MAC = 48'h01_80_C2_00_00_01;

  longint pause_windows_from [$];
  longint pause_windows_until [$];

  function automatic void send_pause(int quanta);
    logic [7:0] body [$];
    logic [31:0] crc;
    longint frame_end;
    for (int i = 5; i >= 0; i--) body.push_back(PAUSE_MAC[8 * i +: 8]);
    for (int i = 5; i >= 0; i--) body.push_back(HOST_MAC[8 * i +: 8]);
    body.push_back(8'h88);
    body.push_back(8'h08);
    body.push_back(8'h00);
    body.push_back(8'h01);
    body.push_back(8'(quanta >> 8));
    body.push_back(8'(quanta));
    while (body.size() < 60) body.push_back(8'h00);
    crc = frame_crc(body, body.size());
    for (int b = 0; b < 4; b++) body.push_back(crc[8 * b +: 8]);

    // Queue it behind any request on the receive pins
    for (int i = 0; i < 7; i++) rx_symbols.push_back(9'h155);
    rx_symbols.push_back(9'h1D5);
    foreach (body[i]) rx_symbols.push_back({1'b1, body[i]});
    frame_end = now() + longint'(rx_symbols.size()) * 8000;
    for (int i = 0; i < GAP_BYTES; i++) rx_symbols.push_back(9'h000);

    // Close the pause in effect where this one replaces it
    for (int i = 0; i < pause_windows_until.size(); i++)
      if (pause_windows_until[i] > frame_end) pause_windows_until[i] = frame_end;
    pause_windows_from.push_back(frame_end + PAUSE_GRACE_PS);
    pause_windows_until.push_back(frame_end + longint'(quanta) * QUANTUM_PS);
    log_event("pause_sent", $sformatf("%0d quanta, frame ends at %0d ps", quanta, frame_end));
  endfunction

  function automatic void check_pause_start(longint t);
    bit paused = 0;
    foreach (pause_windows_from[i])
      if (t >= pause_windows_from[i] && t < pause_windows_until[i]) paused = 1;
    check("pause_holds", !paused, $sformatf("frame started at %0d ps while paused", t));
  endfunction

  always @(posedge sys_rst) begin
    for (int i = 0; i < pause_windows_until.size(); i++)
      if (pause_windows_until[i] > now()) pause_windows_until[i] = now();
  end

  // Readout record: accepts, released frames and timebase events in case bins, resets in ps
  logic [7:0] released_last = '0;
  int         latency_last = -1;
  longint     unaligned_accepts = 0;
  longint     last_case_bin = NO_BIN;
  longint     last_case_bin_rise = 0;

`ifdef TB_READOUT
  wire        probe_accept          = `TB_READOUT.accept;
  wire [10:0] probe_accept_latency  = `TB_READOUT.accept_latency;
  wire        probe_clear_timestamp = `TB_READOUT.clear_timestamp;
  wire [7:0]  probe_released        = `TB_READOUT.u_frame_fifo.released_seen;
  wire        probe_hram_rst        = `TB_READOUT.hram_rst;
  wire        probe_frame_write     = `TB_READOUT.u_frame_fifo.write_enable;
  wire        probe_frame_publish   = `TB_READOUT.u_frame_fifo.write_publish;
  int         frame_words = 0;

  // Count the frame FIFO words of the copy in progress, for the record of a core reset
  always @(negedge core_clk) begin
    if (core_rst || probe_frame_publish) frame_words = 0;
    else if (probe_frame_write) frame_words++;
  end

  always @(posedge core_rst) log_event("core_reset_frame_words", $sformatf("%0d", frame_words));

  always @(negedge core_clk) begin
    longint m_now;
    longint b;
    if (readout_file != 0 && !core_rst && first_bin != NO_BIN) begin
      m_now = floor_div(now() - core_phase_ps - start_ps, BIN_PS);
      if (aligned) begin
        b = m_now - floor_mod(m_now - longint'(core_bin), FRAME_BINS) - first_bin;
        last_case_bin = b;
        last_case_bin_rise = last_core_rise;
        if (latency_last < 0) $fwrite(readout_file, "lags %0d %0d\n", floor_mod(longint'(core_bin) - longint'(tap_codes_bin), FRAME_BINS),
                                       floor_mod(longint'(core_bin) - longint'(tap_hits_bin), FRAME_BINS));
        if (int'(probe_accept_latency) != latency_last) begin
          latency_last = int'(probe_accept_latency);
          $fwrite(readout_file, "latency %0d %0d\n", b, latency_last);
        end
        if (probe_accept) $fwrite(readout_file, "accept %0d\n", b);
        if (probe_released != released_last) begin
          released_last = probe_released;
          $fwrite(readout_file, "released %0d %0d\n", b, probe_released);
        end
        if (probe_clear_timestamp) $fwrite(readout_file, "clear_timestamp %0d\n", b);
      end else if (probe_accept) begin
        unaligned_accepts++;
        $fwrite(readout_file, "accept_unaligned %0d\n", m_now - first_bin);
      end
    end
  end

  always @(posedge probe_hram_rst) if (readout_file != 0) $fwrite(readout_file, "hram_reset %0d\n", now());
  always @(negedge probe_hram_rst) if (readout_file != 0) $fwrite(readout_file, "hram_release %0d\n", now());
`endif

  // Log every memory burst as the device model ends it, for the queue level and lost-record flag
  always @(u_hyperram.transactions) begin
    if (readout_file != 0 && !u_hyperram.is_register && u_hyperram.data_bytes > 0) begin
      $fwrite(readout_file, "hram_burst %s %0d %0d %0d %0d", u_hyperram.is_read ? "R" : "W",
              u_hyperram.start_address, u_hyperram.data_bytes / 2, u_hyperram.cs_fall_ps, now());
      if (!u_hyperram.is_read)
        for (int i = 0; i < 11; i++)
          $fwrite(readout_file, " %04h", i < u_hyperram.first_count ? u_hyperram.first_words[i] : 16'h0);
      $fwrite(readout_file, "\n");
    end
  end

  always @(posedge sys_rst) if (readout_file != 0) $fwrite(readout_file, "sys_reset %0d\n", now());
  always @(negedge sys_rst) if (readout_file != 0) $fwrite(readout_file, "sys_release %0d\n", now());
  // Record a core reset at the first core cycle that it stops, in the numbering of the accepts.
  // The master clock stop that causes it stops the core clock long before the reset asserts, and
  // the cycles in between never run.
  always @(posedge core_rst) begin
    longint stopped;
    stopped = last_case_bin + (last_core_rise > last_case_bin_rise ? 1 : 0);
    if (readout_file != 0 && last_case_bin != NO_BIN)
      $fwrite(readout_file, "core_reset %0d\n", first_bin + stopped);
    else if (readout_file != 0)
      $fwrite(readout_file, "core_reset %0d\n", bin_at(now()));
    last_case_bin = NO_BIN;
  end

  // Host bus

  bit host_busy = 0;
  bit host_cut = 0;
  bit ack_held = 0;
  int refusals_seen = 0;
  int access_cycles_low [2] = '{0, 0};
  int access_cycles_high [2] = '{0, 0};
  int timeouts_seen = 0;
  int unmapped_core_accesses = 0;
  int sys_resets = 0;

  typedef struct {
    bit          done;
    bit          error;
    bit          cut;
    logic [31:0] rdata;
    int          cycles;
  } host_result_t;

  // Drop the request at once when the bridge side is reset
  always @(posedge sys_rst) begin
    host_cut = 1;
    host_req = 1'b0;
  end

  // No acknowledge while the sys domain is in reset
`ifdef SECTOR_SIM_HOST
  always @(negedge sys_clk) begin
    if (sys_rst) check("sys_reset_no_ack", !host_ack, "host_ack during sys reset");
  end
`endif

  // Wait for a reset level or for the limit. The losing branch is left to finish by itself, and the
  // wait conditions name no task argument, because Verilator evaluates them outside the task.
  task automatic wait_core_release(input longint limit_ps);
    if (limit_ps <= 0) return;
    fork
      wait (!core_rst);
      #(limit_ps);
    join_any
  endtask

  task automatic wait_sys_reset(input longint limit_ps);
    if (limit_ps <= 0) return;
    fork
      wait (sys_rst);
      #(limit_ps);
    join_any
  endtask

  task automatic host_claim();
    while (host_busy) @(negedge sys_clk);
    host_busy = 1;
  endtask

  task automatic host_release();
    host_busy = 0;
  endtask

  function automatic bit core_down_for(longint duration_ps);
    return core_rst && rst_asserted_at >= 0 && now() - rst_asserted_at >= duration_ps;
  endfunction

  longint sys_release_time = 0;
  always @(negedge sys_rst) sys_release_time = now();

  function automatic bit core_settled();
    return aligned && !stop_active && !core_rst && !sys_rst && now() - release_time > 4000000
           && now() - sys_release_time > 4000000;
  endfunction

`ifdef SECTOR_SIM_HOST
  // One transfer on the host bus ports
  task automatic host_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                               inout host_result_t r);
    host_cut = 0;
    host_req = 1'b1;
    host_write = write;
    host_address = address;
    host_wdata = wdata;
    forever begin
      @(negedge sys_clk);
      r.cycles++;
      if (host_cut) begin r.cut = 1; break; end
      if (host_ack) begin
        r.done = 1;
        r.error = host_error;
        r.rdata = host_rdata;
        break;
      end
      if (r.cycles >= HOST_HANG_CYCLES) break;
    end
    host_req = 1'b0;
    host_write = 1'b0;
  endtask
`else
  // One transfer as a register request frame of one operation
  task automatic host_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                               inout host_result_t r);
    request_op_t ops [$];
    request_op_t op;
    bit done;
    bit reset_seen;
    longint started;
    int cycles;
    op.write = write;
    op.address = address;
    op.data = wdata;
    op.error = 1'b0;
    ops.push_back(op);
    // A request sent while the sys domain is in reset or just out of it may be lost
    started = now();
    reset_seen = sys_rst || started - sys_release_time < 2000000;
    eth_request(ops, done, cycles);
    reset_seen |= sys_rst || sys_release_time > started;
    r.cut = !done && reset_seen;
    r.done = done;
    r.error = done && ops[0].error;
    r.rdata = done ? ops[0].data : 32'h0;
    r.cycles = cycles;
  endtask
`endif

  // Run one access; the caller holds the bus and starts at a falling sys edge unless at_once is set
  task automatic host_do(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                         input bit at_once, output host_result_t r);
    bit down_before;
    bit settled_before;
    r.done = 0;
    r.error = 0;
    r.cut = 0;
    r.rdata = '0;
    r.cycles = 0;
    if (!at_once) @(negedge sys_clk);
    down_before = core_down_for(2000000);
    settled_before = core_settled();
    host_transfer(write, address, wdata, r);
    if (!r.cut)
      check("no_host_hang", r.done, $sformatf("no acknowledge for %0d cycles at address %h", r.cycles, address));

    // Account for the access
    if (r.done && core_address(address)) begin
      if (!mapped(address)) unmapped_core_accesses++;
      else if (r.error && r.cycles >= timeout_cycles - 4) timeouts_seen++;
      else if (r.error) refusals_seen++;
      if (mapped(address) && down_before) begin
        int limit = bad("down_access_error") ? 0 : down_ack_cycles;
        check("down_access_error", r.error && r.cycles <= limit,
              $sformatf("access %h while the core is down: error %b after %0d cycles, limit %0d",
                        address, r.error, r.cycles, limit));
      end
      if (mapped(address) && settled_before && !stop_active && !core_rst && !ack_held)
        check("core_access_ok", !r.error, $sformatf("access %h failed with the core up", address));
    end

    // Record the access time of every good access with the core up, sys and core apart
    if (r.done && !r.error && settled_before && !stop_active && !core_rst && !ack_held) begin
      int side = core_address(address) ? 1 : 0;
      if (access_cycles_low[side] == 0 || r.cycles < access_cycles_low[side]) access_cycles_low[side] = r.cycles;
      if (r.cycles > access_cycles_high[side]) access_cycles_high[side] = r.cycles;
    end
    if (r.done && write && !r.error && core_address(address)) core_writes++;
    if (r.done && write && setting_mask(int'(address)) != 0) begin
      if (!r.error) begin
        shadow[int'(address)] = wdata;
        shadow_unsure.delete(int'(address));
      end else if (!(down_before && r.cycles <= down_ack_cycles)) begin
        shadow_unsure[int'(address)] = 1;
      end
    end
  endtask

  task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output host_result_t r);
    host_claim();
    host_do(write, address, wdata, 1'b0, r);
    host_release();
  endtask

  // Retry a core read until the core answers
  task automatic core_read_retry(input logic [15:0] address, input longint limit_ps, output host_result_t r);
    longint deadline = now() + limit_ps;
    do begin
      host_do(1'b0, address, 32'h0, 1'b0, r);
      if (r.done && !r.error) break;
      repeat (8) @(negedge sys_clk);
    end while (now() < deadline);
  endtask

  // Compare a subset of host settings with the written values
  task automatic readback_settings(string check_name);
    int index = 0;
    int keys [$];
    foreach (shadow[a]) keys.push_back(a);
    foreach (keys[i]) begin
      int a = keys[i];
      logic [31:0] mask = setting_mask(a);
      logic [31:0] expected;
      host_result_t r;
      index++;
      if (!full_readback && !(a < 'h1100 || a >= 'h2800 || index % 8 == 0)) continue;
      if (shadow_unsure.exists(a)) continue;
      if (a >= 'h2000 && a < 'h2300 && shadow.exists('h1000) && shadow['h1000][4]) mask &= 32'h0001_0000;
      core_read_retry(16'(a), 20000000, r);
      expected = bad(check_name) ? ~shadow[a] : shadow[a];
      check(check_name, r.done && !r.error && ((r.rdata ^ expected) & mask) == 0,
            $sformatf("setting %h reads %h (error %b), written %h, mask %h", a, r.rdata, r.error, shadow[a], mask));
    end
  endtask

  // Toggle BUSY forcing as a write whose effect can be read back without touching the data path
  task automatic first_cycle_probe(string check_name, bit at_once);
    host_result_t w;
    host_result_t r;
    logic [31:0] control = shadow.exists('h1000) ? shadow['h1000] & 32'h113 : 32'h0;
    logic [31:0] probe = control ^ 32'h100;
    longint deadline;
    host_do(1'b1, 16'h1000, probe, at_once, w);
    log_event({check_name, "_write"}, $sformatf("error=%0d cycles=%0d", w.error, w.cycles));
    core_read_retry(16'h1000, 20000000, r);
    if (w.done && !w.error)
      check(check_name, r.done && !r.error && (r.rdata & 32'h113) == probe,
            $sformatf("write in the first cycle acknowledged, CONTROL reads %h, expected %h", r.rdata, probe));
    else
      check(check_name, w.done && r.done && !r.error && (r.rdata & 32'h113) == control,
            $sformatf("write in the first cycle refused (done %b), CONTROL reads %h, expected %h", w.done, r.rdata, control));

    // Restore the setting
    deadline = now() + 20000000;
    do begin
      host_do(1'b1, 16'h1000, control, 1'b0, w);
      if (w.done && !w.error) break;
      repeat (8) @(negedge sys_clk);
    end while (now() < deadline);
    check(check_name, w.done && !w.error, "CONTROL could not be restored");
  endtask

  // Master clock loss

  longint stop_windows_from [$];
  longint stop_windows_until [$];
  int     stops = 0;

  // Outputs with the core reset request held and the master clock stopped
  // The clock monitor declares a stopped clock lost within 640 ns, and the held request follows
  // it, so every output that must act with the clock stopped shows the reset 700 ns after the stop.
  localparam longint HELD_REQUEST_PS = 700_000;
  localparam longint HELD_SETTLE_PS = 100;

  wire core_rst_held = `TB_CORE_RST_HELD;
  bit  held_window = 0;

  function automatic void check_held_outputs(string when);
    check("held_acc_zero", acc_line === 8'h00, $sformatf("acc_line %b %s", acc_line, when));
    check("held_led_reset", led === 4'b0100, $sformatf("led %b %s, reset shows 0100", led, when));
    check("held_trig_zero", trig_out === 1'b0, $sformatf("trig_out %b %s", trig_out, when));
    check("held_busy_one", busy_out === 1'b1, $sformatf("busy_out %b %s", busy_out, when));
  endfunction

  always @(acc_line or led or trig_out or busy_out)
    if (held_window) check_held_outputs($sformatf("at %0d ps, master bin %0d, with the clock stopped", now(), bin_at(now())));

  task automatic watch_held_outputs(longint from_bin, longint until_bin, int stop_number);
    longint stop_time = bin_start(from_bin);
    longint restart_time = bin_start(until_bin);
    longint limit = stop_time + HELD_REQUEST_PS - now();
    longint request_time;
    require("held_request");
    require("held_acc_zero");
    require("held_led_reset");
    require("held_trig_zero");
    require("held_busy_one");

    // Wait for the held request, at most until the clock monitor must have seen the stop
    if (limit > 0 && !core_rst_held) begin
      fork
        wait (core_rst_held);
        #(limit);
      join_any
    end
    request_time = now();
    check("held_request", core_rst_held, $sformatf("no core reset request %0d ns after the master clock stopped",
                                                    (now() - stop_time) / 1000));
    log_event($sformatf("stop_%0d_request_ns", stop_number), $sformatf("%0d", (request_time - stop_time) / 1000));

    // Check the pins from the request until the clock returns, on every change and once a bin
    #(HELD_SETTLE_PS);
    held_window = 1;
    check_held_outputs($sformatf("%0d ps after the core reset request", HELD_SETTLE_PS));
    while (now() + BIN_PS < restart_time) begin
      #(BIN_PS);
      check_held_outputs($sformatf("in master bin %0d with the clock stopped", bin_at(now())));
    end
    held_window = 0;
  endtask

  // State of the accept lines and the LEDs as the clock stops, which a case may require
  function automatic void check_stop_start(int stop_number);
    log_event($sformatf("stop_%0d_start_outputs", stop_number), $sformatf("acc_line %b led %b", acc_line, led));
    if (stop_acc_line >= 0)
      check("stop_start_state", acc_line === 8'(stop_acc_line),
            $sformatf("acc_line %b as the clock stops, the case needs %b", acc_line, 8'(stop_acc_line)));
    if (stop_armed >= 0)
      check("stop_start_state", led[1] === 1'(stop_armed),
            $sformatf("armed LED %b as the clock stops, the case needs %0d", led[1], stop_armed));
  endfunction

  // Host actions of the schedule between two master bins
  function automatic bit schedule_accesses(longint from_bin, longint until_bin);
    foreach (schedule[i])
      if ((schedule[i].action == "write" || schedule[i].action == "read")
          && first_bin + schedule[i].bin >= from_bin && first_bin + schedule[i].bin < until_bin) return 1;
    return 0;
  endfunction

  // A later scheduled read of CORE_FAILS, which a refused or timed-out probe would disturb
  function automatic bit schedule_reads_fails_after(longint from_bin);
    foreach (schedule[i])
      if (schedule[i].action == "read" && schedule[i].arg0 == 'h0010 && first_bin + schedule[i].bin >= from_bin) return 1;
    return 0;
  endfunction

  task automatic stop_probe(longint from_bin, longint until_bin);
    host_result_t r;
    longint stop_time = bin_start(from_bin);
    longint restart_time = bin_start(until_bin);
    longint resets_before = core_resets;
    bit went_down = 0;
    bit polled = 0;
    int stop_number = stops;

    bit own_accesses = schedule_accesses(from_bin - 4, until_bin + 64);
    bit fails_read_later = schedule_reads_fails_after(from_bin);

    // Access at the moment the clock stops, which runs into the timeout or the core-down refusal
    if (own_accesses || fails_read_later) begin
      log_event($sformatf("stop_%0d_probes", stop_number), "left to the schedule");
    end else begin
      require("stop_access");
      host_claim();
      if (stop_time > now()) #(stop_time - now());
      host_do(1'b0, 16'h1004, 32'h0, 1'b0, r);
      log_event($sformatf("stop_%0d_access", stop_number),
                $sformatf("error=%0d cycles=%0d", r.error, r.cycles));
      check("stop_access", r.done && (r.error ? r.cycles <= timeout_cycles + 3
                                              : !shadow.exists('h1004) || r.rdata[8:0] == shadow['h1004][8:0]),
            $sformatf("access as the clock stops: done %b error %b after %0d cycles, data %h", r.done, r.error, r.cycles, r.rdata));
      host_do(1'b0, 16'h0000, 32'h0, 1'b0, r);
      check("stop_next_access", r.done && !r.error && r.rdata == ID_VALUE,
            $sformatf("ID after the stopped access reads %h error %b", r.rdata, r.error));
      host_release();
    end

    // Wait for the core-up status to fall, if the stop is long enough to see it
    while (!own_accesses && !fails_read_later && now() < restart_time - 4000000) begin
      polled = 1;
      host_access(1'b0, 16'h0008, 32'h0, r);
      if (r.done && !r.error && !r.rdata[0]) begin went_down = 1; break; end
      #(1000000);
    end
    if (polled)
      check("stop_status_down", went_down && core_rst_held,
            $sformatf("SYS_STATUS %h, core down %b, core reset request %b with the master clock stopped",
                      r.rdata, went_down, core_rst_held));
    if (went_down) begin
      log_event($sformatf("stop_%0d_core_down_ns", stop_number), $sformatf("%0d", (now() - stop_time) / 1000));
      check("stop_core_reset", core_rst == 1'b1, "SYS_STATUS shows the core down but the core reset is not asserted");
    end

    // Refused accesses and live sys registers while the core is down
    if (went_down && core_rst && rst_asserted_at + 2100000 > now() && rst_asserted_at + 2100000 < restart_time - 1000000)
      #(rst_asserted_at + 2100000 - now());
    if (went_down && core_down_for(2000000)) begin
      logic [31:0] control = shadow.exists('h1000) ? shadow['h1000] & 32'h113 : 32'h0;
      require("down_access_error");
      require("sys_port_answers");
      host_access(1'b1, 16'h1000, control ^ 32'h100, r);
      host_access(1'b0, 16'h1004, 32'h0, r);
      host_access(1'b0, 16'h0000, 32'h0, r);
      check("sys_port_answers", r.done && !r.error && r.rdata == ID_VALUE,
            $sformatf("ID reads %h error %b with the core down", r.rdata, r.error));
      host_access(1'b1, 16'h000C, 32'hA5C3_0000 | 32'(stop_number), r);
      host_access(1'b0, 16'h000C, 32'h0, r);
      check("sys_port_answers", r.done && !r.error && r.rdata == (32'hA5C3_0000 | 32'(stop_number)),
            $sformatf("SCRATCH reads %h error %b with the core down", r.rdata, r.error));
      host_access(1'b0, 16'h0008, 32'h0, r);
      check("sys_port_answers", r.done && !r.error && r.rdata[0] == 1'b0,
            $sformatf("SYS_STATUS reads %h with the core down", r.rdata));
    end

    // Hold the bus from the restart on, so that an access can go out in the first cycle after the
    // core reset, unless the schedule has accesses of its own there that must not be delayed
    if (restart_time + 2000000 > now()) #(restart_time + 2000000 - now());
    if (schedule_accesses(until_bin, until_bin + 4096)) begin
      log_event($sformatf("stop_%0d_relock_probes", stop_number), "left to the schedule");
      return;
    end
    host_claim();
    if (core_resets == resets_before) begin
      log_event($sformatf("stop_%0d_core_reset", stop_number), "none");
    end else if (schedule_reads_fails_after(until_bin)) begin
      log_event($sformatf("stop_%0d_first_cycle_probe", stop_number), "left out, the schedule reads CORE_FAILS later");
    end else begin
      require("first_cycle_core");
      wait_core_release(200000000);
      if (core_rst) begin
        check("first_cycle_core", 1'b0, "core reset still asserted 200 us after the restart");
        host_release();
        return;
      end
      @(negedge sys_clk);
      first_cycle_probe("first_cycle_core", 1'b1);
    end

    // Host settings after the relock
    readback_settings("settings_survive");
    host_release();
  endtask

  // Sys reset

  task automatic sys_reset_probe();
    host_result_t r;
    longint deadline;

    // Reset the sys domain in the middle of a core access
    host_claim();
    fork
      host_do(1'b0, 16'h1004, 32'h0, 1'b0, r);
      begin
        repeat (3) @(negedge sys_clk);
        if (sys_reset_force) begin
          force `TB_SYS_RST = 1'b1;
          repeat (20) @(negedge sys_clk);
          release `TB_SYS_RST;
        end else begin
          osc_hold = 1'b1;
          #(sys_reset_hold_ps);
          osc_hold = 1'b0;
        end
      end
    join
    sys_resets++;
    deadline = now() + 500000000;
    wait_sys_reset(deadline - now());
    check("sys_reset_asserted", sys_rst == 1'b1 || r.cut, "sys reset did not assert");
    wait (!sys_rst);

    // Access in the first sys cycle after the reset ends
    @(negedge sys_clk);
    host_do(1'b0, 16'h0000, 32'h0, 1'b1, r);
    check("first_cycle_sys", r.done && !r.error && r.rdata == ID_VALUE,
          $sformatf("ID read in the first cycle after the sys reset: done %b error %b data %h cycles %0d",
                    r.done, r.error, r.rdata, r.cycles));
    first_cycle_probe("first_cycle_sys_core", 1'b0);
    check("sys_reset_core_undisturbed", core_resets == core_resets_before_sys_reset,
          "the sys reset reset the core");
    if (!schedule_accesses(bin_at(now()), bin_at(now()) + 2048)) readback_settings("settings_survive");

    // Restart the failure count comparison from here
    snapshot_core_fails();
    host_release();
  endtask

  longint core_resets_before_sys_reset = 0;

  // hram and rx resets alone
  // The hram reset is forced, because the sys reset request also resets hram. The rx reset
  // is requested by the design itself once the PHY receive clock has stopped for 32 sys cycles,
  // and rx takes it when the clock returns.
  localparam longint HRAM_RESET_HOLD_PS = 200_000;
  localparam int     RX_PROBE_QUANTA = 16;

  // rx reset limits
  // The sys end declares the receive clock lost 32 sys cycles after the last toggle it has seen.
  // Its synchronizer adds up to 2 cycles, and the last rx edge can lie one cycle before the stop.
  // rx takes the reset on its third edge after the clock returns and leaves it 5 rx cycles after
  // rx_clock_lost clears, or 6 when an rx edge meets the clear.
  localparam int RX_LOST_SYS_CYCLES = 36;
  localparam int RX_RESET_TAKEN_EDGE = 3;
  localparam int RX_RESET_RELEASE_CYCLES = 5;
  localparam int RX_RESET_WAIT_CYCLES = 20;

  int sys_reset_edges = 0;

  always @(posedge sys_rst) sys_reset_edges++;

`ifdef TB_RX_RST
  wire probe_rx_rst  = `TB_RX_RST;
  wire probe_rx_lost = `TB_RX_LOST;
  wire probe_rx_held = `TB_RX_RST_HELD;
  longint rx_lost_at = -1;

  always @(posedge probe_rx_lost) rx_lost_at = now();
`endif

  task automatic hram_reset_probe();
`ifdef TB_HRAM_RST
    host_result_t r;
    longint core_before;
    int sys_before;
    core_before = core_resets;
    sys_before = sys_reset_edges;

    // Hold the hram reset alone, claiming the bus so that the access can follow at once
    host_claim();
    @(negedge sys_clk);
    force `TB_HRAM_RST = 1'b1;
    log_event("hram_reset_forced", $sformatf("at master bin %0d", bin_at(now())));
    #(HRAM_RESET_HOLD_PS);
    release `TB_HRAM_RST;
    wait (!`TB_HRAM_RST);

    // Read the queue state in the first sys cycle after the reset ends
    @(negedge sys_clk);
    host_do(1'b0, 16'h0048, 32'h0, 1'b1, r);
    check("first_cycle_hram", r.done && !r.error,
          $sformatf("QUEUE_STATUS read in the first cycle after the hram reset: done %b error %b data %h",
                    r.done, r.error, r.rdata));
    host_do(1'b0, 16'h1028, 32'h0, 1'b0, r);
    check("first_cycle_hram", r.done && (r.error == (core_rst || stop_active)),
          $sformatf("READOUT_STATUS read after the hram reset: done %b error %b", r.done, r.error));
    host_release();
    check("hram_reset_alone", core_resets == core_before && sys_reset_edges == sys_before && !sys_rst,
          "the hram reset reset another domain");
`else
    check("first_cycle_hram", 1'b0, "no hram reset probe in this bench");
`endif
  endtask

  task automatic rx_reset_probe(longint hold_bins);
`ifdef TB_RX_RST
    host_result_t r;
    longint core_before;
    longint stopped;
    int sys_before;
    int rise_edge = 0;
    int clear_edge = 0;
    int fall_edge = 0;
    int taken_edge = bad("rx_reset_asserted") ? RX_RESET_TAKEN_EDGE - 1 : RX_RESET_TAKEN_EDGE;
    core_before = core_resets;
    sys_before = sys_reset_edges;

    // Stop the receive clock for the hold
    rx_lost_at = -1;
    stopped = now();
    rx_clock_hold = 1'b1;
    #(hold_bins * BIN_PS);

    // Expect the clock declared lost and the rx reset request held
    log_event("rx_lost_ps", $sformatf("%0d after the receive clock stopped", rx_lost_at < 0 ? -1 : rx_lost_at - stopped));
    check("rx_reset_asserted", rx_lost_at >= stopped && rx_lost_at - stopped <= RX_LOST_SYS_CYCLES * 8000,
          $sformatf("receive clock not declared lost within %0d sys cycles of its stop (%0d bins held)",
                    RX_LOST_SYS_CYCLES, hold_bins));
    check("rx_reset_asserted", probe_rx_lost && probe_rx_held,
          $sformatf("lost flag %b and held rx reset request %b at the end of the %0d-bin stop",
                    probe_rx_lost, probe_rx_held, hold_bins));

    // Count rx edges from the restart until the rx reset has come and gone
    rx_clock_hold = 1'b0;
    for (int rx_edge = 1; rx_edge <= RX_RESET_WAIT_CYCLES && fall_edge == 0; rx_edge++) begin
      @(posedge rgmii_rxc);
      #1;
      if (clear_edge == 0 && !probe_rx_lost) clear_edge = rx_edge;
      if (rise_edge == 0 && probe_rx_rst) rise_edge = rx_edge;
      else if (rise_edge != 0 && !probe_rx_rst) fall_edge = rx_edge;
    end
    log_event("rx_reset_rise_cycles", $sformatf("%0d after the receive clock returned", rise_edge));
    log_event("rx_lost_clear_cycles", $sformatf("%0d after the receive clock returned", clear_edge));
    log_event("rx_reset_fall_cycles", $sformatf("%0d after the receive clock returned", fall_edge));
    check("rx_reset_asserted", rise_edge != 0 && rise_edge + 1 == taken_edge,
          $sformatf("rx reset taken on rx edge %0d after the receive clock returned, expected %0d (0: not within %0d cycles)",
                    rise_edge == 0 ? 0 : rise_edge + 1, taken_edge, RX_RESET_WAIT_CYCLES));
    check("rx_reset_asserted", fall_edge != 0 && clear_edge != 0
                               && fall_edge - clear_edge + 1 inside {[RX_RESET_RELEASE_CYCLES : RX_RESET_RELEASE_CYCLES + 1]},
          $sformatf("rx reset released on rx edge %0d, lost flag clear on edge %0d after the receive clock returned (0: not within %0d cycles)",
                    fall_edge, clear_edge, RX_RESET_WAIT_CYCLES));
    wait (!probe_rx_rst);

    // Send a PAUSE frame from the first rx cycle after the reset ends
    check("first_cycle_rx", rx_symbols.size() == 0, "receive pins busy at the end of the rx reset");
    send_pause(RX_PROBE_QUANTA);
    #(longint'(rx_symbols.size()) * 8000 + 1_000_000);
    host_access(1'b0, 16'h0034, 32'h0, r);
    check("first_cycle_rx", r.done && !r.error && r.rdata[0],
          $sformatf("ETH_STATUS %h error %b after a PAUSE frame sent in the first cycle after the rx reset", r.rdata, r.error));
    check("rx_reset_alone", core_resets == core_before && sys_reset_edges == sys_before && !sys_rst,
          "the rx reset reset another domain");
`else
    check("first_cycle_rx", 1'b0, "no rx reset probe in this bench");
`endif
  endtask

  // Register port failure count

  int fails_base_timeouts = 0;
  int fails_base_refusals = 0;
  int seen_base_timeouts = 0;
  int seen_base_refusals = 0;
  bit fails_base_valid = 0;

  task automatic snapshot_core_fails();
    host_result_t r;
    host_do(1'b0, 16'h0010, 32'h0, 1'b0, r);
    fails_base_valid = r.done && !r.error;
    fails_base_timeouts = int'(r.rdata[15:0]);
    fails_base_refusals = int'(r.rdata[31:16]);
    seen_base_timeouts = timeouts_seen;
    seen_base_refusals = refusals_seen;
  endtask

  task automatic compare_core_fails();
    host_result_t r;
    host_access(1'b0, 16'h0010, 32'h0, r);
    require("core_fails_count");
    if (unmapped_core_accesses != 0) begin
      log_event("core_fails_count", "not compared, unmapped core addresses were accessed");
      return;
    end
    check("core_fails_count", fails_base_valid && r.done && !r.error
          && int'(r.rdata[15:0]) - fails_base_timeouts == timeouts_seen - seen_base_timeouts
          && int'(r.rdata[31:16]) - fails_base_refusals == refusals_seen - seen_base_refusals,
          $sformatf("CORE_FAILS %h from %0d/%0d, seen %0d timeouts and %0d refusals", r.rdata,
                    fails_base_timeouts, fails_base_refusals, timeouts_seen - seen_base_timeouts,
                    refusals_seen - seen_base_refusals));
  endtask

  // Timeout edge sweep

  // The master clock cannot delay an acknowledge, because a stopped clock takes the core down at
  // once. Hold the acknowledge at the register file instead, for a number of sys cycles around the
  // timeout, and release it so that it arrives late.
  task automatic timeout_sweep();
    int hold_cycles [9] = '{118, 120, 122, 123, 124, 125, 126, 128, 135};
    int timeouts = 0;
    int late_successes = 0;
    require("timeout_edge");
    require("timeout_next_access");
    foreach (hold_cycles[i]) begin
      host_result_t w;
      host_result_t r;
      logic [31:0] control = shadow.exists('h1000) ? shadow['h1000] & 32'h113 : 32'h0;
      logic [31:0] probe = control ^ 32'h100;
      int expected;
      host_claim();
      @(negedge sys_clk);
      ack_held = 1;
      force `TB_CORE_ACK = 1'b0;
      fork
        host_do(1'b1, 16'h1000, probe, 1'b1, w);
        begin
          repeat (hold_cycles[i]) @(negedge sys_clk);
          release `TB_CORE_ACK;
        end
      join
      log_event($sformatf("timeout_sweep_hold_%0d", hold_cycles[i]),
                $sformatf("error=%0d cycles=%0d", w.error, w.cycles));
      expected = bad("timeout_edge") ? timeout_cycles + 10 : timeout_cycles;
      if (w.done && w.error) begin
        timeouts++;
        check("timeout_edge", w.cycles >= expected && w.cycles <= expected + 3 && hold_cycles[i] >= expected - 3,
              $sformatf("held %0d cycles: error after %0d cycles, timeout expected after %0d", hold_cycles[i], w.cycles, expected));
      end else begin
        if (w.done) late_successes++;
        check("timeout_edge", w.done && hold_cycles[i] < expected + 3,
              $sformatf("held %0d cycles: done %b without error after %0d cycles", hold_cycles[i], w.done, w.cycles));
      end

      // The late acknowledge must not answer the next accesses
      repeat (4) @(negedge sys_clk);
      ack_held = 0;
      host_do(1'b0, 16'h1000, 32'h0, 1'b0, r);
      check("timeout_next_access", r.done && !r.error && ((r.rdata & 32'h113) == probe || (r.rdata & 32'h113) == control),
            $sformatf("CONTROL reads %h after the held access (error %b), written %h or %h", r.rdata, r.error, probe, control));
      host_do(1'b1, 16'h1000, control, 1'b0, w);
      host_do(1'b0, 16'h1000, 32'h0, 1'b0, r);
      check("timeout_next_access", w.done && !w.error && r.done && !r.error && (r.rdata & 32'h113) == control,
            $sformatf("write %h then read %h (errors %b %b)", control, r.rdata, w.error, r.error));
      host_release();
    end
    check("timeout_edge", timeouts > 0 && late_successes > 0,
          $sformatf("sweep gave %0d timeouts and %0d late successes, so the edge was not straddled", timeouts, late_successes));
  endtask

  // Core write cut by a clock stop

  // Stop the master clock on the core edge at which the sequencer of core_registers takes a write,
  // so that the held reset request meets the write before its decode. The sequencer takes its
  // reset only on core clock edges, so the write must also stay void on the edges after the clock
  // returns. A word that the write changed is written back to keep the case undisturbed.
`ifdef TB_CORE_ACCESS
  localparam logic [2:0] ACCESS_ADDRESS = 3'd1;
  localparam logic [2:0] ACCESS_DECODE  = 3'd2;
  localparam longint WRITE_STOP_BINS = 200;
  localparam logic [15:0] WRITE_STOP_ADDRESS = 16'h12FC;

  wire [2:0] core_access_state = `TB_CORE_ACCESS;
`endif

  task automatic write_stop_probe();
`ifdef TB_CORE_ACCESS
    host_result_t w;
    host_result_t r;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint m = NO_BIN;
    longint taken_at = 0;
    longint answered_at = 0;
    longint deadline;
    require("stop_write_window");
    require("stop_write_error");
    require("stop_write_void");

    // Read the channel word that the write changes
    host_claim();
    core_read_retry(WRITE_STOP_ADDRESS, 20000000, r);
    old_value = r.rdata & 32'h1FF;
    new_value = old_value ^ 32'h1FF;
    check("stop_write_void", r.done && !r.error, $sformatf("channel word %h read failed before the stop", WRITE_STOP_ADDRESS));

    // Hold the clock from the bin after the core edge that takes the write
    fork
      begin
        host_do(1'b1, WRITE_STOP_ADDRESS, new_value, 1'b0, w);
        answered_at = now();
      end
      begin
        deadline = now() + 64 * BIN_PS;
        while (m == NO_BIN && now() < deadline) begin
          @(posedge core_clk);
          taken_at = now();
          #1;
          if (core_access_state == ACCESS_ADDRESS) begin
            m = bin_at(taken_at) + 1;
            hold_from = m;
            hold_until = m + WRITE_STOP_BINS;
            stop_windows_from.push_back(m);
            stop_windows_until.push_back(m + WRITE_STOP_BINS);
            stops++;
            stop_active = 1;
            open_gap(m);
          end
        end
      end
    join
    if (m == NO_BIN) begin
      check("stop_write_window", 1'b0, "the sequencer did not take the write within 64 bins");
      host_release();
      return;
    end

    // Check that the clock stopped with the write taken and not decoded
    wait_bin(m + 8);
    check("stop_write_window", last_core_rise < bin_start(m) && core_access_state inside {ACCESS_ADDRESS, ACCESS_DECODE}
          && core_rst,
          $sformatf("clock held from %0d ps, last core edge at %0d ps, sequencer state %0d, core reset %b",
                    bin_start(m), last_core_rise, core_access_state, core_rst));
    log_event("stop_write_access", $sformatf("taken at %0d ps, clock held from master bin %0d in state %0d, error=%0d cycles=%0d",
                                             taken_at, m, core_access_state, w.error, w.cycles));

    // Expect a refusal, well before the timeout and the return of the clock
    check("stop_write_error", w.done && w.error && w.cycles < timeout_cycles - 4
                              && answered_at < bin_start(m + WRITE_STOP_BINS),
          $sformatf("write cut by the stop: done %b error %b after %0d cycles, %0d ps before the clock returns",
                    w.done, w.error, w.cycles, bin_start(m + WRITE_STOP_BINS) - answered_at));

    // Read the word back once the core is up again
    wait_bin(m + WRITE_STOP_BINS);
    #(1000000);
    stop_active = 0;
    wait_core_release(200000000);
    core_read_retry(WRITE_STOP_ADDRESS, 20000000, r);
    check("stop_write_void", r.done && !r.error && (r.rdata & 32'h1FF) == old_value,
          $sformatf("channel word %h reads %h (error %b) after the clock returned, %h before the write of %h",
                    WRITE_STOP_ADDRESS, r.rdata, r.error, old_value, new_value));
    if (r.done && !r.error && (r.rdata & 32'h1FF) == old_value) begin
      shadow_unsure.delete(int'(WRITE_STOP_ADDRESS));
    end else begin
      host_do(1'b1, WRITE_STOP_ADDRESS, old_value, 1'b0, w);
      check("stop_write_void", w.done && !w.error, "the channel word could not be restored");
    end
    host_release();
`else
    check("stop_write_window", 1'b0, "no core register sequencer probe in this bench");
`endif
  endtask

  // Background host traffic

  task automatic background_traffic();
    host_result_t r;
    int count = 0;
    while (!finished) begin
      count++;
      host_access(1'b1, 16'h000C, 32'(count), r);
      if (r.done && !sys_rst) begin
        host_access(1'b0, 16'h000C, 32'h0, r);
        if (r.done && !r.cut)
          check("background_scratch", !r.error && r.rdata == 32'(count),
                $sformatf("SCRATCH reads %h, written %h", r.rdata, count));
      end
      host_access(1'b0, 16'h1004, 32'h0, r);
      if (r.done && !r.error)
        check("background_core_read", !shadow.exists('h1004) || r.rdata[8:0] == shadow['h1004][8:0],
              $sformatf("PLAYOUT_DELAY reads %h", r.rdata));
      #(200000);
    end
  endtask

  // Schedule

  task automatic wait_bin(longint m);
    if (bin_start(m) > now()) #(bin_start(m) - now());
  endtask

  task automatic run_host_actions();
    foreach (schedule[i]) begin
      action_t a = schedule[i];
      host_result_t r;
      if (a.action != "write" && a.action != "read") continue;
      wait_bin(first_bin + a.bin);
      if (a.action == "write") begin
        bit quiet;
        quiet = !stop_active && !core_rst;
        host_access(1'b1, 16'(a.arg0), 32'(a.arg1), r);
        if (quiet && !stop_active && !core_rst)
          check("schedule_write", r.done && !r.error, {"write failed: ", a.line});
      end else begin
        bit ok;
        host_access(1'b0, 16'(a.arg0), 32'h0, r);
        ok = r.done && !r.error && ((r.rdata ^ 32'(a.arg1)) & 32'(a.arg2)) == 0;
        if (a.arg2 == 0) ok = r.done;
        check("read_check", ok, $sformatf("%s: read %h error %b", a.line, r.rdata, r.error));
      end
    end
  endtask

  // DELAYF taps of every pin, read from the simulation model. A pin with an offset must sit that
  // many taps from the clock pin of its link, whose own offset is zero, while the link stays up.
`ifdef TB_DELAY_PROBE
  logic [6:0] pin_tap [LINKS][26];

  for (genvar k = 0; k < BOARDS; k++) begin : g_board_tap
    for (genvar p = 0; p < 26; p++) begin : g_pin
      assign pin_tap[k][p] = `TB_LINKS.g_board[k].receiver.g_pin[p].pin_delay.tap;
    end
  end

  for (genvar c = 0; c < CABLES; c++) begin : g_cable_tap
    for (genvar p = 0; p < 26; p++) begin : g_lane
      if (p < 9) begin : g_used
        assign pin_tap[BOARDS + c][p] = `TB_LINKS.g_cable[c].receiver.g_lane[p].lane_delay.tap;
      end else begin : g_unused
        assign pin_tap[BOARDS + c][p] = '0;
      end
    end
  end

  function automatic void check_tap(int l, int pin, int offset);
    int reference = l < BOARDS ? 24 : 8;
    int moved = int'(pin_tap[l][pin]) - int'(pin_tap[l][reference]);
    int wanted = bad("offset_tap") ? offset + 1 : offset;
    check("offset_tap", link_up[l] && !core_rst && moved == wanted,
          $sformatf("link %0d pin %0d at tap %0d, clock pin at %0d, offset %0d, up %b", l, pin,
                    pin_tap[l][pin], pin_tap[l][reference], wanted, link_up[l]));
    log_event($sformatf("offset_tap_link_%0d_pin_%0d", l, pin),
              $sformatf("%0d taps from the clock pin", moved));
  endfunction

  function automatic int clock_tap(int l);
    return int'(pin_tap[l][l < BOARDS ? 24 : 8]);
  endfunction
`else
  function automatic int clock_tap(int l);
    return -1;
  endfunction

  function automatic void check_tap(int l, int pin, int offset);
    check("offset_tap", 1'b0, $sformatf("no DELAYF probe for link %0d pin %0d offset %0d", l, pin, offset));
  endfunction
`endif

  task automatic run_physical_actions();
    foreach (schedule[i]) begin
      action_t a = schedule[i];
      longint m = first_bin + a.bin;
      int l;
      if (a.action == "write" || a.action == "read") continue;
      if (a.action == "stop_master") begin
        // Set the hold one bin early so that the master model sees it at the bin start
        wait_bin(m - 1);
        hold_from = m;
        hold_until = m + a.arg0;
        stop_windows_from.push_back(m);
        stop_windows_until.push_back(m + a.arg0);
        stops++;
        if (a.arg0 > clock_loss_bins) begin
          require("stop_trig_zero");
          require("stop_busy_one");
        end
        require("settings_survive");
        wait_bin(m);
        stop_active = 1;
        open_gap(m);
        check_stop_start(stops);
        fork
          begin
            longint until_bin = m + a.arg0;
            wait_bin(until_bin);
            #(1000000);
            stop_active = 0;
          end
          stop_probe(m, m + a.arg0);
        join_none
        if (a.arg0 > clock_loss_bins) begin
          int stop_number = stops;
          fork
            watch_held_outputs(m, m + a.arg0, stop_number);
          join_none
        end
        continue;
      end
      wait_bin(m);
      case (a.action)
        "pull_board", "pull_cable": begin
          l = int'(a.arg0) + (a.action == "pull_cable" ? BOARDS : 0);
          if (!link_up[l] || core_rst)
            check("pull_masked_1us", 1'b0, $sformatf("link %0d is not up when it is pulled", l));
          plugged[l] = 1'b0;
          pull_time[l] = now();
          pull_masked[l] = 0;
          pull_resets[l] = core_resets;
          return_time[l] = -1;
          for (int o = 0; o < LINKS; o++) up_at_pull[l][o] = link_up[o] && !core_rst;
          require("pull_masked_1us");
          require("pull_others_unmasked");
          log_event("pull_link", $sformatf("%0d", l));
        end
        "return_board", "return_cable": begin
          l = int'(a.arg0) + (a.action == "return_cable" ? BOARDS : 0);
          plugged[l] = 1'b1;
          if (pull_time[l] >= 0) begin
            return_time[l] = now();
            return_writes[l] = core_writes;
            require("return_realign");
          end
          log_event("return_link", $sformatf("%0d", l));
        end
        "move_mark": begin
          longint j_now;
          longint mark;
          l = int'(a.arg0);
          #(1000);

          // Move only the next frame mark of the link; the ones after it are in place again
          j_now = link_bin_at(l, now()) + 2;
          mark = j_now + floor_mod(-j_now, FRAME_BINS);
          if (mark + a.arg1 <= j_now) mark += FRAME_BINS;
          if (!link_up[l] || core_rst) begin
            check("mark_down", 1'b0, $sformatf("link %0d is not up when its mark moves", l));
          end else if (a.arg1 != 0) begin
            longint first = a.arg1 > 0 ? mark : mark + a.arg1;
            moved_from[l] = mark;
            moved_to[l] = mark + a.arg1;
            move_deviation[l] = link_bin_start(l, first) + BIN_PS;
            move_down_seen[l] = 0;
            move_mask_seen[l] = 0;
            move_resets[l] = core_resets;
            require("mark_down");
            require("mark_masked");
            log_event($sformatf("move_mark_link_%0d", l), $sformatf("mark of link bin %0d sent in bin %0d", mark, mark + a.arg1));
          end
        end
        "reset_sys": begin
          require("sys_reset_asserted");
          require("sys_reset_no_ack");
          require("first_cycle_sys");
          core_resets_before_sys_reset = core_resets;
          fork
            sys_reset_probe();
          join_none
        end
        "pause": begin
          require("pause_holds");
          send_pause(int'(a.arg0));
        end
        "busy": begin
          require("busy_level");
          #(BIN_PS / 2);
          check("busy_level", busy_out === 1'(a.arg0), $sformatf("busy_out %b, expected %0d: %s", busy_out, a.arg0, a.line));
        end
        "reset_hram": begin
          require("hram_reset_alone");
          require("first_cycle_hram");
          fork
            hram_reset_probe();
          join_none
        end
        "stop_rx_clock": begin
          require("rx_reset_asserted");
          require("first_cycle_rx");
          fork
            rx_reset_probe(a.arg0);
          join_none
        end
        "drift_ramp", "drift_sine": begin
          l = int'(a.arg0);
          require(a.arg3 == 0 ? "drift_hold" : "drift_retrain");
          if (!link_up[l] || core_rst)
            check(a.arg3 == 0 ? "drift_hold" : "drift_retrain", 1'b0, $sformatf("link %0d is not up when its drift starts", l));
          drift_expect[l] = int'(a.arg3);
          drift_eye_ps[l] = a.arg4;
          drift_resets[l] = core_resets;
          log_event($sformatf("drift_link_%0d", l), a.line);
          log_event($sformatf("drift_clock_tap_link_%0d", l), $sformatf("%0d before the drift", clock_tap(l)));
        end
        "check_tap": begin
          l = int'(a.arg0);
          require("offset_tap");
          check_tap(l, int'(a.arg1), int'(a.arg2));
        end
        "end": begin
        end
        default: ;
      endcase
    end
  endtask

  // Register setup, in requests of up to 64 operations when the registers are reached over Ethernet
  task automatic apply_register_writes();
    host_result_t r;
`ifdef SECTOR_SIM_HOST
    foreach (register_writes[i]) begin
      host_access(1'b1, 16'(register_writes[i].address), 32'(register_writes[i].data), r);
      check("register_setup", r.done && !r.error,
            $sformatf("write %h %h: done %b error %b", register_writes[i].address, register_writes[i].data, r.done, r.error));
    end
`else
    int next = 0;
    while (next < register_writes.size()) begin
      request_op_t ops [$];
      bit done;
      int cycles;
      for (int i = next; i < register_writes.size() && ops.size() < 64; i++) begin
        request_op_t op;
        op.write = 1'b1;
        op.address = 16'(register_writes[i].address);
        op.data = 32'(register_writes[i].data);
        op.error = 1'b0;
        ops.push_back(op);
      end
      host_claim();
      eth_request(ops, done, cycles);
      host_release();
      foreach (ops[i]) begin
        int address = int'(ops[i].address);
        check("register_setup", done && !ops[i].error,
              $sformatf("write %h %h: done %b error %b", ops[i].address, ops[i].data, done, ops[i].error));
        if (done && !ops[i].error) begin
          if (address >= 'h1000) core_writes++;
          if (setting_mask(address) != 0) shadow[address] = ops[i].data;
        end
      end
      log_event("register_request", $sformatf("%0d writes answered after %0d bins", ops.size(), cycles));
      next += ops.size();
    end
`endif
  endtask

  // Wait until the readout has sent every frame, then read its counters
  localparam longint READOUT_DRAIN_LIMIT_BINS = 120000;
  localparam longint READOUT_QUIET_BINS = 400;

  task automatic drain_readout();
    host_result_t r;
    longint quiet = 0;
    longint waited = 0;
    int addresses [7] = '{'h1020, 'h1024, 'h0044, 'h0050, 'h0040, 'h1028, 'h0054};
    string names [7] = '{"EVENTS", "EVENTS_DROPPED", "QUEUE_DROPPED", "ETH_TX_EVENTS", "QUEUE_LEVEL", "READOUT_STATUS",
                         "QUEUE_LOST"};
    logic [31:0] values [7];
    require("readout_drained");
`ifdef TB_READOUT
    while (quiet < READOUT_QUIET_BINS && waited < READOUT_DRAIN_LIMIT_BINS) begin
      bit idle;
      #(BIN_PS * 16);
      waited += 16;
      idle = `TB_READOUT.events_waiting == 0 && `TB_READOUT.u_frame_fifo.write_used == 0
             && `TB_READOUT.queue_level == 0 && `TB_READOUT.u_transmit_fifo.write_used == 0 && !tx_in_packet
             && rx_symbols.size() == 0;
      quiet = idle ? quiet + 16 : 0;
      if (waited % 8192 == 0) $display("[tb] %0t waiting for the readout, %0d event frames so far", $time, event_frames_seen);
    end
`endif
    check("readout_drained", quiet >= READOUT_QUIET_BINS,
          $sformatf("readout not idle %0d bins after the case", waited));
    log_event("readout_drain_bins", $sformatf("%0d", waited));
    foreach (addresses[i]) begin
      host_access(1'b0, 16'(addresses[i]), 32'h0, r);
      check("readout_registers", r.done && !r.error, $sformatf("%s read failed", names[i]));
      values[i] = r.rdata;
      $fwrite(readout_file, "register %s %0d\n", names[i], r.rdata);
    end

    // Down counts of every link, which the model check compares with the link events of the case
    for (int l = 0; l < LINKS; l++) begin
      host_access(1'b0, 16'('h1080 + 4 * l), 32'h0, r);
      check("readout_registers", r.done && !r.error, $sformatf("LINK_DOWNS of link %0d read failed", l));
      $fwrite(readout_file, "register LINK_DOWNS_%0d %0d\n", l, r.rdata[15:0]);
    end
    $fwrite(readout_file, "event_frames %0d\ncut_frames %0d\nunaligned_accepts %0d\n", event_frames_seen, cut_frames,
            unaligned_accepts);
    log_event("event_frames", $sformatf("%0d", event_frames_seen));

    // Frames counted by the MAC since the last sys reset, and the device model's own checks
    check("tx_events_count", values[3] == 32'(event_frames_since_sys_reset),
          $sformatf("ETH_TX_EVENTS %0d, %0d event frames seen since the last sys reset", values[3], event_frames_since_sys_reset));
    u_hyperram.report();
    check("hram_model_errors", u_hyperram.errors == 0, $sformatf("%0d HyperRAM protocol errors", u_hyperram.errors));
    log_event("hram_words_written", $sformatf("%0d", u_hyperram.words_written));
    log_event("hram_longest_cs_low_ps", $sformatf("%0d", u_hyperram.longest_cs_low_ps));
  endtask

  // Read every link's ARRIVAL register and check it against the pin timing
  task automatic read_arrivals();
    require("arrival_register");
    require("arrival_expected");
    for (int l = 0; l < LINKS; l++) begin
      host_result_t r;
      host_access(1'b0, 16'('h1040 + 4 * l), 32'h0, r);
      check("arrival_register", r.done && !r.error && r.rdata[31] == arrival_valid[l]
                                && (!r.rdata[31] || r.rdata[10:0] == arrival[l]),
            $sformatf("ARRIVAL of link %0d reads %h error %b, measured %b %0d", l, r.rdata, r.error,
                      arrival_valid[l], arrival[l]));
      if (r.done && !r.error && r.rdata[31] && link_up[l])
        check_arrival(l, longint'(r.rdata[10:0]), settled_mark(l, now()), "in its register");
      else if (plugged[l])
        check("arrival_register", 1'b0, $sformatf("link %0d is plugged but not up with an arrival at the end", l));
      check("arrival_expected", arrival_checks[l] > 0 || !plugged[l],
            $sformatf("link %0d: no arrival was checked", l));
    end
  endtask

  // Results

  function automatic bit in_gap(longint read_m, longint trigger_m);
    foreach (gap_start[i])
      if (trigger_m >= gap_start[i] - 4 && read_m <= gap_end[i] + 4) return 1;
    return 0;
  endfunction

  function automatic bit in_detection(longint m);
    foreach (stop_windows_from[i])
      if (m >= stop_windows_from[i] - 4 && m < stop_windows_from[i] + clock_loss_bins) return 1;
    return 0;
  endfunction

  // End of the last code of link bin x at the pins, over the links that were read unmasked
  function automatic longint last_code_end(longint x);
    longint latest = -1;
    logic [11:0] mask = mask_of_bin.exists(x) ? mask_of_bin[x] : 12'h000;
    for (int l = 0; l < LINKS; l++) begin
      longint t;
      if (mask[l]) continue;
      t = link_bin_start(l, x) + BIN_PS;
      if (t > latest) latest = t;
    end
    return latest;
  endfunction

  bit results_written = 0;

  task automatic finish_run();
    int pins_file;
    longint stage_mismatches [13];
    int zero_stages [$];
    longint stages = -1;
    longint latency_bins = -1;
    longint worst_ps = -1;
    longint best_ps = 1 << 40;
    int d_max = max_channel_delay();
    longint checked_bins = 0;
    longint keys [$];

    if (results_written) return;
    results_written = 1;
    finished = 1;

    // Close the drift checks
    for (int l = 0; l < LINKS; l++) begin
      string name = l < BOARDS ? $sformatf("board_%0d", l) : $sformatf("cable_%0d", l - BOARDS);
      if (drift_expect[l] < 0) continue;
      log_event({"drift_peak_ps_", name}, $sformatf("%0d", longint'(drift_peak_seen[l])));
      if (drift_closed[l]) continue;
      if (drift_expect[l] == 0)
        check("drift_hold", drift_down_time[l] < 0 && link_up[l],
              $sformatf("%s up %b to the end with %0d ps of drift at most", name, link_up[l], longint'(drift_peak_seen[l])));
      else
        check("drift_retrain", drift_down_time[l] >= 0 && drift_up_time[l] >= 0 && link_up[l],
              $sformatf("%s went down %b, realigned %b, up at the end %b, %0d ps of drift at most", name,
                        drift_down_time[l] >= 0, drift_up_time[l] >= 0, link_up[l], longint'(drift_peak_seen[l])));
    end
    foreach (tap_trigger_at[m]) keys.push_back(m);

    // Find the output stages between the tap and the pin
    for (int k = 0; k <= 12; k++) begin
      stage_mismatches[k] = 0;
      foreach (keys[i]) begin
        longint p = keys[i] + k;
        if (p < 0 || p >= pin_trig.size() || in_detection(keys[i])) continue;
        if (pin_trig[p] !== tap_trigger_at[keys[i]]) stage_mismatches[k]++;
      end
      if (stage_mismatches[k] == 0) zero_stages.push_back(k);
    end
    require("pin_tap");
    if (zero_stages.size() == 1) stages = zero_stages[0];
    if (expect_pin_stages >= 0 && stages != expect_pin_stages) begin
      check("pin_tap", 1'b0, $sformatf("trig_out follows the tap after %0d bins, expected %0d", stages, expect_pin_stages));
      stages = expect_pin_stages;
    end
    if (stages < 0) begin
      int best = 0;
      for (int k = 1; k <= 12; k++) if (stage_mismatches[k] < stage_mismatches[best]) best = k;
      check("pin_tap", 1'b0, $sformatf("no single pin delay matches the tapped trigger bits (%0d delays match, best %0d with %0d mismatches)",
                                       zero_stages.size(), best, stage_mismatches[best]));

      // Carry on with the best delay so that the other results are still written
      stages = best;
    end
    log_event("trig_pin_stages", $sformatf("%0d", stages));

    if (stages >= 0) begin
      // Trigger bits at the pin equal the tapped bits
      foreach (keys[i]) begin
        longint p = keys[i] + stages;
        if (p < 0 || p >= pin_trig.size() || in_detection(keys[i])) continue;
        check("pin_tap", pin_trig[p] === tap_trigger_at[keys[i]],
              $sformatf("pin bin %0d (case bin %0d) shows %b, tap %b", p,
                        tap_aligned_at[keys[i]] ? tap_data_bin_at[keys[i]] - first_bin : -1, pin_trig[p], tap_trigger_at[keys[i]]));
      end

      // Trigger pin idle while the core does not run
      for (longint p = 0; p < pin_trig.size(); p++) begin
        if (tap_trigger_at.exists(p - stages) || in_detection(p) || bin_start(p) < start_ps + 2000000) continue;
        check("pin_idle", pin_trig[p] == 2'b00,
              $sformatf("trig_out shows %b in master bin %0d while the core is not running", pin_trig[p], p));
      end

      // Latency from the last code at the board pins to the trigger bits at trig_out
      foreach (keys[i]) begin
        longint n;
        longint delay_bins;
        longint end_ps;
        longint pin_ps;
        longint latency_ps;
        longint limit;
        if (!tap_aligned_at[keys[i]]) continue;
        n = tap_data_bin_at[keys[i]];
        delay_bins = keys[i] + stages - n;
        if (latency_bins < 0) latency_bins = delay_bins;
        check("latency_constant", delay_bins == latency_bins,
              $sformatf("case bin %0d leaves %0d bins after its master bin, first %0d", n - first_bin, delay_bins, latency_bins));
        if (expect_latency_bins >= 0)
          check("latency_expected", delay_bins == expect_latency_bins,
                $sformatf("case bin %0d leaves after %0d bins, expected %0d", n - first_bin, delay_bins, expect_latency_bins));
        end_ps = last_code_end(n - d_max);
        if (end_ps < 0) continue;
        pin_ps = bin_start(keys[i] + stages) + core_phase_ps + BIN_PS / 2;
        latency_ps = pin_ps - end_ps;
        if (latency_ps > worst_ps) worst_ps = latency_ps;
        if (latency_ps < best_ps) best_ps = latency_ps;
        limit = bad("latency_limit") ? 80000 : latency_limit_ps;
        check("latency_limit", latency_ps <= limit,
              $sformatf("case bin %0d: %0d ps from the last code to trig_out, limit %0d", n - first_bin, latency_ps, limit));
        check("latency_limit_delay15", latency_ps + (15 - d_max) * BIN_PS <= latency_limit_ps,
              $sformatf("case bin %0d: %0d ps with every delay at 15", n - first_bin, latency_ps + (15 - d_max) * BIN_PS));
        checked_bins++;
      end
      require("latency_constant");
      require("latency_limit");
      require("latency_limit_delay15");
      log_event("pin_to_pin_bins", $sformatf("%0d", latency_bins));
      log_event("max_channel_delay", $sformatf("%0d", d_max));
      log_event("pin_to_pin_ps_min", $sformatf("%0d", best_ps));
      log_event("pin_to_pin_ps_max", $sformatf("%0d", worst_ps));
      log_event("pin_to_pin_ps_max_at_delay15", $sformatf("%0d", worst_ps + (15 - d_max) * BIN_PS));
      log_event("latency_checked_bins", $sformatf("%0d", checked_bins));
    end

    // Output pins while the master clock is stopped
    foreach (stop_windows_from[i]) begin
      for (longint p = stop_windows_from[i] + clock_loss_bins; p < stop_windows_until[i] && p < pin_trig.size(); p++) begin
        check("stop_trig_zero", pin_trig[p] == (bad("stop_trig_zero") ? 2'b11 : 2'b00),
              $sformatf("trig_out %b in master bin %0d with the master clock stopped", pin_trig[p], p));
        check("stop_busy_one", pin_busy[p] == (bad("stop_busy_one") ? 2'b00 : 2'b11),
              $sformatf("busy_out %b in master bin %0d with the master clock stopped", pin_busy[p], p));
      end
    end

    // Every case bin tapped once, except where the core was down
    require("tap_continuity");
    if (latency_bins >= 0) begin
      longint missing = 0;
      for (longint b = 0; b < end_bin && b < case_bins; b++) begin
        longint m = first_bin + b + latency_bins - stages;
        if (emitted.exists(b) || in_gap(first_bin + b + read_latency, m) || m > last_sample_bin - 4) continue;
        missing++;
        check("tap_continuity", 1'b0, $sformatf("case bin %0d missing from the tap", b));
      end
      check("tap_continuity", 1'b1, $sformatf("%0d case bins missing", missing));
    end else begin
      check("tap_continuity", 1'b0, "no aligned tap record reached the trigger stage");
    end

    // Arrival spread over the run
    for (int l = 0; l < LINKS; l++)
      if (arrival_max[l] >= 0)
        log_event($sformatf("arrival_spread_link_%0d", l), $sformatf("%0d", arrival_max[l] - arrival_min[l]));
    log_event("core_resets", $sformatf("%0d", core_resets));
    log_event("tap_records", $sformatf("%0d", tap_records));

    // Trigger pin record per case bin
    pins_file = $fopen({out_dir, "/pins.txt"}, "w");
    check("output_files", pins_file != 0, "cannot write pins.txt");
    if (pins_file != 0 && latency_bins >= 0) begin
      for (longint b = 0; b < end_bin && b < case_bins; b++) begin
        longint p = first_bin + b + latency_bins;
        if (p < pin_trig.size() && !in_detection(p) && !in_gap(p, p)) $fwrite(pins_file, "%0d %h\n", b, pin_trig[p]);
      end
    end
    if (pins_file != 0) $fclose(pins_file);
  endtask

  task automatic report_and_exit();
    int passed = 0;
    int failed = 0;
    string names [$];
    foreach (required[name])
      if (!pass_count.exists(name) || pass_count[name] + fail_count[name] == 0)
        check(name, 1'b0, "check required by this case never ran");
    foreach (pass_count[name]) names.push_back(name);
    $display("[tb] check                          passed   failed");
    foreach (names[i]) begin
      $display("[tb] %-30s %7d %8d", names[i], pass_count[names[i]], fail_count[names[i]]);
      passed += pass_count[names[i]];
      failed += fail_count[names[i]];
    end
    log_event("access_cycles_sys", $sformatf("%0d %0d", access_cycles_low[0], access_cycles_high[0]));
    log_event("access_cycles_core", $sformatf("%0d %0d", access_cycles_low[1], access_cycles_high[1]));
    if (latency_file != 0) begin
      $fwrite(latency_file, "passed %0d\nfailed %0d\n", passed, failed);
      $fclose(latency_file);
    end
    if (tap_file != 0) $fclose(tap_file);
    if (frames_file != 0) $fclose(frames_file);
    if (readout_file != 0) $fclose(readout_file);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "%0d checks failed", failed);
    $finish;
  endtask

  // Main sequence

  initial begin
    host_result_t r;
    longint deadline;
    longint ready_bin;
    longint value;
    string text;

    if (!$value$plusargs("case=%s", case_name)) case_name = "case";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = {"build/cases/", case_name};
    if (!$value$plusargs("out_dir=%s", out_dir)) out_dir = {"build/sim/", case_name};
    if ($value$plusargs("bad=%s", text)) bad_check = text;
    if ($value$plusargs("clock_loss_bins=%d", value)) clock_loss_bins = value;
    if ($value$plusargs("mask_limit_ps=%d", value)) mask_limit_ps = value;
    if ($value$plusargs("realign_limit_bins=%d", value)) realign_limit_bins = value;
    if ($value$plusargs("mark_down_bins=%d", value)) mark_down_bins = value;
    if ($value$plusargs("expect_latency_bins=%d", value)) expect_latency_bins = value;
    if ($value$plusargs("expect_pin_stages=%d", value)) expect_pin_stages = value;
    if ($value$plusargs("down_ack_cycles=%d", value)) down_ack_cycles = int'(value);
    if ($value$plusargs("sys_reset_hold_ps=%d", value)) sys_reset_hold_ps = value;
    if ($value$plusargs("osc_ppm=%d", value)) osc_ppm = real'(value);
    if ($value$plusargs("accept_skew_ps=%d", value)) accept_skew_ps = value;
    if ($test$plusargs("sys_reset_force")) sys_reset_force = 1;
    if ($test$plusargs("full_readback")) full_readback = 1;
    if ($test$plusargs("probes")) run_probes = 1;
    if ($test$plusargs("host_traffic")) host_traffic = 1;
    if ($test$plusargs("cable_noise")) cable_noise = 1;

    latency_file = $fopen({out_dir, "/latency.txt"}, "w");
    tap_file = $fopen({out_dir, "/tap.txt"}, "w");
    frames_file = $fopen({out_dir, "/frames.txt"}, "w");
    readout_file = $fopen({out_dir, "/readout.txt"}, "w");
    if (latency_file == 0 || tap_file == 0 || frames_file == 0 || readout_file == 0)
      $fatal(1, "cannot write into %s", out_dir);
    if (bad_check != "") log_event("bad_expectation", bad_check);

    // stand in for an RTL assertion
    if (bad("rtl_assertion")) $error("planted assertion error outside the checks");

    load_case();
    init_drift();
    for (int k = 0; k < BOARDS; k++) plugged[k] = bp_present[0][k];
    for (int c = 0; c < CABLES; c++) plugged[BOARDS + c] = cable_present[0][c];
    $display("[tb] case %s: %0d bins, %0d register writes, %0d actions",
             case_name, case_bins, register_writes.size(), schedule.size());
    require("register_setup");
    require("core_offset");
    require("links_up_at_start");

    // Wait for the register port
    deadline = now() + 400000000;
    do begin
      host_access(1'b0, 16'h0000, 32'h0, r);
      if (r.done && !r.error && r.rdata == ID_VALUE) break;
    end while (now() < deadline);
    check("register_setup", r.done && !r.error && r.rdata == ID_VALUE, $sformatf("ID reads %h", r.rdata));
    log_event("register_port_up_ns", $sformatf("%0d", now() / 1000));

    // Wait for the core
    do begin
      host_access(1'b0, 16'h0008, 32'h0, r);
      if (r.done && !r.error && r.rdata[0]) break;
      #(1000000);
    end while (now() < deadline);
    check("register_setup", r.done && r.rdata[0], $sformatf("core not up, SYS_STATUS %h", r.rdata));
    log_event("core_up_ns", $sformatf("%0d", now() / 1000));

    // Unlisted sys addresses read as zero with an error, read-only registers ignore writes
    require("unmapped_access");
    host_access(1'b0, 16'h0FF0, 32'h0, r);
    check("unmapped_access", r.done && r.error && r.rdata == 32'h0, $sformatf("0FF0 reads %h error %b", r.rdata, r.error));
    host_access(1'b1, 16'h0FF0, 32'h1234_5678, r);
    check("unmapped_access", r.done && r.error, $sformatf("write to 0FF0: error %b", r.error));
    host_access(1'b1, 16'h0000, 32'h1234_5678, r);
    host_access(1'b0, 16'h0000, 32'h0, r);
    check("unmapped_access", r.done && !r.error && r.rdata == ID_VALUE, $sformatf("ID reads %h after a write", r.rdata));

    // Apply the case settings
    apply_register_writes();
    log_event("registers_applied_ns", $sformatf("%0d", now() / 1000));
    host_claim();
    snapshot_core_fails();
    host_release();

    // Probe resets and the timeout before the case starts
    if (run_probes) begin
      longint m;
      m = bin_at(now()) + 64;
      require("first_cycle_core");
      require("timeout_edge");
      require("first_cycle_sys");
      hold_from = m;
      hold_until = m + 1000;
      stop_windows_from.push_back(m);
      stop_windows_until.push_back(m + 1000);
      stops++;
      require("stop_trig_zero");
      require("stop_busy_one");
      require("sys_reset_no_ack");
      wait_bin(m);
      stop_active = 1;
      open_gap(m);
      fork
        begin
          wait_bin(m + 1000);
          #(1000000);
          stop_active = 0;
        end
        watch_held_outputs(m, m + 1000, stops);
      join_none
      stop_probe(m, m + 1000);
      core_resets_before_sys_reset = core_resets;
      sys_reset_probe();
      timeout_sweep();
      write_stop_probe();
    end
    if (host_traffic) fork background_traffic(); join_none

    // Wait until the core is aligned and every plugged link is up
    deadline = now() + 4 * FRAME_BINS * BIN_PS;
    forever begin
      bit ready;
      ready = aligned && !stop_active;
      for (int l = 0; l < LINKS; l++) if (plugged[l] && !link_up[l]) ready = 0;
      if (ready || now() > deadline) break;
      #(BIN_PS * 16);
    end
    check("links_up_at_start", now() <= deadline, $sformatf("links up %b, aligned %b", link_up, aligned));
    ready_bin = bin_at(now());
    first_bin = ready_bin + 256;
    first_bin = first_bin + floor_mod(-first_bin, FRAME_BINS);
    log_event("first_bin", $sformatf("%0d", first_bin));
    for (int l = 0; l < LINKS; l++) log_event($sformatf("clock_tap_link_%0d", l), $sformatf("%0d", clock_tap(l)));
    $fwrite(readout_file, "first_bin %0d\nstart_ps %0d\ncore_phase_ps %0d\n", first_bin, start_ps, core_phase_ps);

    fork
      run_host_actions();
      run_physical_actions();
    join_none

    // Report progress
    for (longint b = 0; b < end_bin; b += 1000) begin
      wait_bin(first_bin + b);
      $display("[tb] case bin %0d of %0d, %0d tap records, %0d failures", b, end_bin, tap_records, total_failures);
    end

    // Let the last bins leave the pins, then wrap up
    wait_bin(first_bin + end_bin + 160);
    capture_until = bin_at(now());
    host_claim();
    host_release();
    drain_readout();
    read_arrivals();
    compare_core_fails();
    finish_run();
    report_and_exit();
  end

  // Stop a run that hangs
  initial begin
    longint limit_bins;
    longint value;
    #1;
    limit_bins = 3 * longint'(case_bins) + 60000 + READOUT_DRAIN_LIMIT_BINS;
    if ($value$plusargs("max_bins=%d", value)) limit_bins = value;
    #(start_ps + limit_bins * BIN_PS);
    check("run_time", 1'b0, $sformatf("run did not finish within %0d bins", limit_bins));
    finish_run();
    report_and_exit();
  end

endmodule
