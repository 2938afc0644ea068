// Trigger path unit testbench
`timescale 1ps/1ps

module tb_trigger_path;
  import geometry_pkg::*;
  import trigger_path_pkg::TRIGGER_PATH_DEPTH;

  localparam int CLOCK_PS = 8000;
  localparam int HISTORY = 4096;
  localparam int BIN_MASK = 2047;
  localparam int RESET_CYCLES = 20;
  localparam int WARMUP = 100;
  localparam int DETAIL_LIMIT = 8;
  localparam int PROGRESS_BINS = 5000;

  // Bin s uses each setting as driven with the read of bin s + k, where k is one offset per
  // setting for the whole run. A delay, clip or mask change may lag by up to EARLY bins but
  // never acts on a bin read before it. Thresholds, enables and armed act at later stages, so
  // their k may reach the latency of their output. The +code_late and +mask_at_output options
  // relax the codes rule for diagnosis only.
  localparam int EARLY = 2;
  localparam int LATE = TRIGGER_PATH_DEPTH + 2;
  localparam int OFFSETS = EARLY + LATE + 1;
  localparam int CODE_OFFSETS = EARLY + 4;
  localparam int COMBOS = CODE_OFFSETS * CODE_OFFSETS * CODE_OFFSETS;

  typedef enum int {CODES_RANDOM, CODES_CONSTANT} code_mode_t;
  typedef enum int {WINDOW_NONE, WINDOW_ARMED_LOW, WINDOW_ENABLE_OFF, WINDOW_NO_HITS,
                    WINDOW_MAX_SUMS, WINDOW_CARRY} window_t;

  // Clock
  logic clk = 1'b0;
  always #(CLOCK_PS / 2) clk = ~clk;

  // Unit under test
  logic               rst = 1'b1;
  logic [127:0][3:0]  raw_codes = '0;
  logic [10:0]        raw_bin = '0;
  logic [127:0][3:0]  channel_delay = '0;
  logic [127:0][3:0]  channel_clip = '1;
  logic [127:0]       channel_mask = '0;
  logic [191:0][12:0] threshold = '1;
  logic [191:0]       patch_enable = '0;
  logic               armed = 1'b0;
  logic [127:0][3:0]  codes;
  logic [10:0]        codes_bin;
  logic [95:0][6:0]   sum7;
  logic [95:0][8:0]   sum19;
  logic [191:0]       hits;
  logic [10:0]        hits_bin;
  logic [10:0]        codes_bin_next;
  logic [10:0]        hits_bin_next;
  logic [1:0]         trigger_bits;
  logic [10:0]        trigger_bin;

  trigger_path dut (
    .clk          (clk),
    .rst          (rst),
    .raw_codes    (raw_codes),
    .raw_bin      (raw_bin),
    .channel_delay(channel_delay),
    .channel_clip (channel_clip),
    .channel_mask (channel_mask),
    .threshold    (threshold),
    .patch_enable (patch_enable),
    .armed        (armed),
    .codes        (codes),
    .codes_bin    (codes_bin),
    .codes_bin_next(codes_bin_next),
    .sum7         (sum7),
    .sum19        (sum19),
    .hits         (hits),
    .hits_bin     (hits_bin),
    .hits_bin_next(hits_bin_next),
    .trigger_bits (trigger_bits),
    .trigger_bin  (trigger_bin)
  );

  // Options
  bit    bad_carry = 0;
  bit    bad_delay_timing = 0;
  int    code_late = 0;
  bit    mask_at_output = 0;
  string corrupt = "";
  string cases_arg = "all";
  bit    corrupted = 0;

  // Staged stimulus, applied at the next falling edge
  code_mode_t         code_mode = CODES_RANDOM;
  logic [3:0]         code_value = '0;
  logic               next_rst = 1'b1;
  logic [127:0][3:0]  next_delay = '0;
  logic [127:0][3:0]  next_clip = '1;
  logic [127:0]       next_mask = '0;
  logic [191:0][12:0] next_threshold = '1;
  logic [191:0]       next_enable = '0;
  logic               next_armed = 1'b0;
  logic [10:0]        bin_base = '0;
  bit                 settings_lag = 0;

  // Input history by read sequence number
  int                 seq = -1;
  logic [10:0]        bin_history [HISTORY];
  logic [127:0][3:0]  raw_history [HISTORY];
  logic [127:0][3:0]  delay_history [HISTORY];
  logic [127:0][3:0]  clip_history [HISTORY];
  logic [127:0]       mask_history [HISTORY];
  logic [191:0][12:0] threshold_history [HISTORY];
  logic [191:0]       enable_history [HISTORY];
  logic               armed_history [HISTORY];
  int                 codes_change = 0;
  int                 threshold_change = 0;
  int                 trigger_change = 0;

  // Expectations by read sequence number
  int                 expected_codes_seq [HISTORY];
  logic [127:0][3:0]  expected_codes_history [HISTORY];
  int                 seen_codes_seq [HISTORY];
  logic [127:0][3:0]  seen_codes_history [HISTORY];
  int                 expected_hits_seq [HISTORY];
  logic [191:0]       expected_hits_history [HISTORY];

  // Geometry
  int member [NUM_PATCHES][19];
  int member_count [NUM_PATCHES];
  int expected_sum [NUM_PATCHES];

  // Checker state
  int check_from = 1 << 30;
  int release_seq = 0;
  bit tag_valid [3];
  logic [10:0] tag_previous [3];
  int latency_reference [3] = '{-1, -1, -1};
  logic [COMBOS-1:0] codes_feasible = '1;
  logic [63:0] hits_feasible = '1;
  logic [63:0][63:0] trigger_feasible = '1;
  int bins_checked = 0;
  bit skip_reset_sample = 0;
  string async_clear = "not tried";

  // Windows for directed checks
  window_t window_kind = WINDOW_NONE;
  int window_from = 0;
  int window_until = 0;
  int window_hits_seen = 0;
  int window_bins = 0;
  int max_sum7_seen = 0;
  int max_sum19_seen = 0;
  int carry_start [NUM_PATCHES];
  int carry_count [NUM_PATCHES];

  // Results
  int pass_count [string];
  int fail_count [string];
  string check_names [$];

  // Count one result
  function automatic void note(string name, bit ok, string detail = "");
    if (!pass_count.exists(name)) begin
      pass_count[name] = 0;
      fail_count[name] = 0;
      check_names.push_back(name);
    end
    if (ok) begin
      pass_count[name]++;
      return;
    end
    fail_count[name]++;
    if (fail_count[name] <= DETAIL_LIMIT)
      $display("[tb_trigger_path] FAIL %s: %s", name, detail);
    else if (fail_count[name] == DETAIL_LIMIT + 1)
      $display("[tb_trigger_path] FAIL %s: further failures of this check are counted only", name);
  endfunction

  // Random numbers
  logic [63:0] prng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic int idx(int s);
    return s & (HISTORY - 1);
  endfunction

  function automatic bit selected(string name);
    string list;
    string item;
    if (cases_arg == "all") return 1;
    list = {cases_arg, ","};
    item = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        if (item == name) return 1;
        item = "";
      end else begin
        item = {item, list.substr(i, i)};
      end
    end
    return 0;
  endfunction

  function automatic string offsets_text(logic [63:0] set, int count);
    string text = "";
    for (int i = 0; i < count; i++)
      if (set[i]) text = {text, (text == "") ? "" : " ", $sformatf("%0d", i - EARLY)};
    return (text == "") ? "none" : text;
  endfunction

  // Sigma-delta carry of the data bin
  function automatic bit carry_of(logic [10:0] bin, logic [3:0] fraction);
    int phase = (int'(bin[3:0]) * int'(fraction)) % 16;
    if (bad_carry) return phase + int'(fraction) > 16;
    return phase + int'(fraction) >= 16;
  endfunction

  // Code of one channel for data bin s with setting offsets
  function automatic logic [3:0] code_of(int s, int c, int delay_offset, int clip_offset,
                                         int mask_offset);
    int delay = int'(delay_history[idx(s + delay_offset)][c]);
    int source;
    logic [3:0] value;
    logic [3:0] clip;
    if (bad_delay_timing) delay = int'(delay_history[idx(s + delay_offset - 15)][c]);
    source = s - delay;
    value = raw_history[idx(source)][c];
    if (mask_history[idx((mask_at_output ? s : source) + mask_offset)][c]) value = 4'd0;
    clip = clip_history[idx(s + clip_offset)][c];
    return (value < clip) ? value : clip;
  endfunction

  function automatic logic [127:0][3:0] codes_of(int s, int combo);
    logic [127:0][3:0] result;
    int delay_offset = combo / (CODE_OFFSETS * CODE_OFFSETS) - EARLY;
    int clip_offset = (combo / CODE_OFFSETS) % CODE_OFFSETS - EARLY;
    int mask_offset = combo % CODE_OFFSETS - EARLY;
    for (int c = 0; c < NUM_CHANNELS; c++)
      result[c] = code_of(s, c, delay_offset, clip_offset, mask_offset);
    return result;
  endfunction

  function automatic int combo_of(int delay_offset, int clip_offset, int mask_offset);
    return ((delay_offset + EARLY) * CODE_OFFSETS + clip_offset + EARLY) * CODE_OFFSETS
           + mask_offset + EARLY;
  endfunction

  function automatic bit combo_allowed(int k);
    return k / (CODE_OFFSETS * CODE_OFFSETS) - EARLY <= code_late
           && (k / CODE_OFFSETS) % CODE_OFFSETS - EARLY <= code_late
           && k % CODE_OFFSETS - EARLY <= code_late;
  endfunction

  function automatic bit combo_known(int k, int latency);
    return k / (CODE_OFFSETS * CODE_OFFSETS) - EARLY <= latency
           && (k / CODE_OFFSETS) % CODE_OFFSETS - EARLY <= latency
           && k % CODE_OFFSETS - EARLY <= latency;
  endfunction

  function automatic int nominal_combo(logic [COMBOS-1:0] set);
    if (set[combo_of(0, 0, 0)]) return combo_of(0, 0, 0);
    for (int k = 0; k < COMBOS; k++) if (set[k]) return k;
    return combo_of(0, 0, 0);
  endfunction

  function automatic void fill_sums(logic [127:0][3:0] code_set);
    for (int p = 0; p < NUM_PATCHES; p++) begin
      expected_sum[p] = 0;
      for (int m = 0; m < member_count[p]; m++)
        expected_sum[p] += int'(code_set[member[p][m]]);
    end
  endfunction

  function automatic logic [191:0] hits_of(logic [10:0] bin, logic [191:0][12:0] thresholds);
    logic [191:0] result;
    for (int p = 0; p < NUM_PATCHES; p++)
      result[p] = expected_sum[p] > int'(thresholds[p][12:4])
                  + int'(carry_of(bin, thresholds[p][3:0]));
    return result;
  endfunction

  function automatic logic [1:0] trigger_of(logic [191:0] hit_set, logic [191:0] enable_set,
                                            logic arm);
    if (!arm) return 2'b00;
    return {|(hit_set[191:96] & enable_set[191:96]), |(hit_set[95:0] & enable_set[95:0])};
  endfunction

  // Expected codes of bin s, computed at the codes check or on demand
  function automatic logic [127:0][3:0] expected_codes(int s);
    if (expected_codes_seq[idx(s)] == s) return expected_codes_history[idx(s)];
    expected_codes_seq[idx(s)] = s;
    expected_codes_history[idx(s)] = codes_of(s, nominal_combo(codes_feasible));
    return expected_codes_history[idx(s)];
  endfunction

  function automatic int hex_distance(int dq, int dr);
    int aq = (dq < 0) ? -dq : dq;
    int ar = (dr < 0) ? -dr : dr;
    if ((dq >= 0) == (dr >= 0)) return (aq > ar) ? aq : ar;
    return aq + ar;
  endfunction

  // Geometry tables against the sector layout
  function automatic void check_geometry();
    logic [191:0][18:0][7:0] table_copy = PATCH_MEMBERS;
    if (corrupt == "geometry") table_copy[5][0] = 8'd255;
    for (int p = 0; p < NUM_PATCHES; p++) begin
      int t = p % 96;
      int radius = (p < 96) ? 1 : 2;
      int k = t / 12;
      int q = 4 * (k % 2) + (t % 12) % 4;
      int r = 3 * (k / 2) + (t % 12) / 4;
      bit [127:0] seen = '0;
      bit ok = 1;
      int local_channel;
      member_count[p] = 0;
      for (int m = 0; m < 19; m++) begin
        int channel = int'(table_copy[p][m]);
        if (channel == ZERO_CHANNEL) continue;
        if (channel >= NUM_CHANNELS || seen[channel] || (p < 96 && m >= 7)) ok = 0;
        else seen[channel] = 1'b1;
        member[p][member_count[p]] = channel;
        member_count[p]++;
      end
      for (int dq = -2; dq <= 2; dq++) begin
        for (int dr = -2; dr <= 2; dr++) begin
          int cq = q + dq;
          int cr = r + dr;
          if (hex_distance(dq, dr) > radius || cq < 0 || cq > 7 || cr < 0 || cr > 11) continue;
          local_channel = 12 * (2 * (cr / 3) + cq / 4) + 4 * (cr % 3) + cq % 4;
          if (!seen[local_channel]) ok = 0;
          seen[local_channel] = 1'b0;
        end
      end
      if (seen[95:0] != '0) ok = 0;
      if (patch_live_members(p) != member_count[p]) ok = 0;
      note("geometry", ok, ok ? "" : $sformatf("patch %0d: members differ from the cells %0d %s",
                                               p, radius, "steps around its centre"));
    end
  endfunction

  // The next-bin outputs of the cycle before, to be met by the bin outputs
  logic [10:0] codes_bin_ahead = '0;
  logic [10:0] hits_bin_ahead  = '0;
  bit          ahead_valid     = 0;

  // Sample the outputs and check them
  task automatic monitor();
    logic [127:0][3:0] seen_codes = codes;
    logic [10:0]       seen_codes_bin = codes_bin;
    logic [95:0][6:0]  seen_sum7 = sum7;
    logic [95:0][8:0]  seen_sum19 = sum19;
    logic [191:0]      seen_hits = hits;
    logic [10:0]       seen_hits_bin = hits_bin;
    logic [1:0]        seen_trigger = trigger_bits;
    logic [10:0]       seen_trigger_bin = trigger_bin;

    if (rst) ahead_valid = 0;
    if (rst && skip_reset_sample) begin
      skip_reset_sample = 0;
      tag_valid = '{0, 0, 0};
      return;
    end
    if (rst) begin
      if (corrupt == "reset_trigger" && !corrupted) begin
        seen_trigger = 2'b01;
        corrupted = 1;
      end
      note("reset_trigger", seen_trigger == 2'b00,
           (seen_trigger == 2'b00) ? "" : $sformatf("trigger_bits %b after a clock edge in reset",
                                                     seen_trigger));
      tag_valid = '{0, 0, 0};
      return;
    end

    // Check that each next-bin output leads its bin output by one cycle
    if (ahead_valid) begin
      logic [10:0] expected_hits_bin = hits_bin_ahead;
      if (corrupt == "bin_next" && !corrupted && seq >= check_from) begin
        expected_hits_bin += 11'd1;
        corrupted = 1;
      end
      note("bin_next", seen_codes_bin == codes_bin_ahead && seen_hits_bin == expected_hits_bin,
           $sformatf("codes_bin %0d after codes_bin_next %0d, hits_bin %0d after hits_bin_next %0d",
                     seen_codes_bin, codes_bin_ahead, seen_hits_bin, expected_hits_bin));
    end
    codes_bin_ahead = codes_bin_next;
    hits_bin_ahead  = hits_bin_next;
    ahead_valid     = 1;

    if (seq < check_from) return;

    // Plant single faults in the observed values
    if (!corrupted && bins_checked == 300) begin
      corrupted = 1;
      case (corrupt)
        "codes": seen_codes[7] ^= 4'h1;
        "sum7": seen_sum7[11] ^= 7'h1;
        "sum19": seen_sum19[40] ^= 9'h1;
        "hits": seen_hits[150] ^= 1'b1;
        "trigger": seen_trigger ^= 2'b10;
        "codes_bin": seen_codes_bin += 11'd1;
        "hits_bin": seen_hits_bin += 11'd1;
        "trigger_bin": seen_trigger_bin -= 11'd1;
        default: corrupted = 0;
      endcase
    end

    check_codes(seen_codes, seen_codes_bin);
    check_hits(seen_sum7, seen_sum19, seen_hits, seen_hits_bin);
    check_trigger(seen_trigger, seen_trigger_bin);
    bins_checked++;
    if (bins_checked % PROGRESS_BINS == 0) begin
      int failures = 0;
      foreach (fail_count[name]) failures += fail_count[name];
      $display("[tb_trigger_path]   %0d bins checked, %0d failures", bins_checked, failures);
    end
  endtask

  // Bin tag, step and latency of one output
  function automatic int check_tag(int which, string name, logic [10:0] tag);
    int latency = int'((bin_history[idx(seq)] - tag) & 11'(BIN_MASK));
    int s = seq - latency;
    if (tag_valid[which])
      note("tag_step", tag == tag_previous[which] + 11'd1,
           (tag == tag_previous[which] + 11'd1) ? ""
             : $sformatf("%s %0d follows %0d", name, tag, tag_previous[which]));
    tag_valid[which] = 1;
    tag_previous[which] = tag;
    if (latency_reference[which] < 0) begin
      latency_reference[which] = latency;
      $display("[tb_trigger_path] %s latency %0d clocks from raw_codes", name, latency + 1);
      if (which == 2) begin
        int depth = TRIGGER_PATH_DEPTH + ((corrupt == "trigger_depth") ? 1 : 0);
        note("trigger_depth", latency + 1 == depth,
             $sformatf("trigger_bin lags raw_bin by %0d clocks, TRIGGER_PATH_DEPTH is %0d",
                       latency + 1, depth));
        note("latency_order", latency_reference[0] <= latency_reference[1] &&
             latency_reference[1] <= latency_reference[2],
             $sformatf("codes %0d, hits %0d, trigger %0d clocks", latency_reference[0] + 1,
                       latency_reference[1] + 1, latency_reference[2] + 1));
      end
    end else begin
      note("latency", latency == latency_reference[which],
           (latency == latency_reference[which]) ? ""
             : $sformatf("%s %0d at raw_bin %0d is %0d clocks behind, expected %0d", name, tag,
                         bin_history[idx(seq)], latency + 1, latency_reference[which] + 1));
    end
    return s;
  endfunction

  // Settings and source behind one expected code
  function automatic string code_story(int s, int c, int combo);
    int delay_offset = combo / (CODE_OFFSETS * CODE_OFFSETS) - EARLY;
    int clip_offset = (combo / CODE_OFFSETS) % CODE_OFFSETS - EARLY;
    int mask_offset = combo % CODE_OFFSETS - EARLY;
    int delay = int'(delay_history[idx(s + delay_offset)][c]);
    int mask_seq = (mask_at_output ? s : s - delay) + mask_offset;
    string text = $sformatf("raw %0d of bin %0d, delay %0d and clip %0d as set with bin %0d",
                            raw_history[idx(s - delay)][c], bin_history[idx(s - delay)], delay,
                            clip_history[idx(s + clip_offset)][c],
                            bin_history[idx(s + delay_offset)]);
    if (clip_offset != delay_offset)
      text = {text, $sformatf(" (clip with bin %0d)", bin_history[idx(s + clip_offset)])};
    text = {text, $sformatf(", mask %0d as set with bin %0d",
                            mask_history[idx(mask_seq)][c], bin_history[idx(mask_seq)])};
    for (int k = mask_seq + 1; k <= seq; k++)
      if (mask_history[idx(k)][c] != mask_history[idx(mask_seq)][c]) begin
        text = {text, $sformatf(", %0d from bin %0d", mask_history[idx(k)][c], bin_history[idx(k)])};
        break;
      end
    return text;
  endfunction

  // Delayed and clipped codes
  task automatic check_codes(logic [127:0][3:0] seen, logic [10:0] tag);
    int s = check_tag(0, "codes_bin", tag);
    logic [COMBOS-1:0] match = '0;
    logic [127:0][3:0] candidate;
    int chosen;
    if (s < check_from) return;
    seen_codes_seq[idx(s)] = s;
    seen_codes_history[idx(s)] = seen;

    if (codes_change <= s - 20) begin
      candidate = codes_of(s, combo_of(0, 0, 0));
      if (candidate == seen) match = '1;
    end else begin
      for (int k = 0; k < COMBOS; k++)
        if (combo_allowed(k) && combo_known(k, seq - s) && codes_of(s, k) == seen)
          match[k] = 1'b1;
    end

    if (match == '0) begin
      chosen = nominal_combo(codes_feasible);
      candidate = codes_of(s, chosen);
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (candidate[c] != seen[c])
          note("codes", 0, $sformatf("bin %0d channel %0d: expected %0d, got %0d (%s)",
                                     bin_history[idx(s)], c, candidate[c], seen[c],
                                     code_story(s, c, chosen)));
      end
    end else if ((match & codes_feasible) == '0) begin
      chosen = nominal_combo(match);
      note("codes_timing", 0,
           $sformatf("bin %0d fits setting offsets only where earlier bins do not",
                     bin_history[idx(s)]));
      candidate = codes_of(s, chosen);
    end else begin
      codes_feasible &= match;
      chosen = nominal_combo(codes_feasible);
      candidate = codes_of(s, chosen);
      note("codes", 1);
    end
    expected_codes_seq[idx(s)] = s;
    expected_codes_history[idx(s)] = candidate;
  endtask

  // Sum of the codes output itself, to tell a sum fault from a codes fault
  function automatic string own_sum(int s, int p);
    int total = 0;
    if (seen_codes_seq[idx(s)] != s) return "codes output of this bin not seen";
    for (int m = 0; m < member_count[p]; m++)
      total += int'(seen_codes_history[idx(s)][member[p][m]]);
    return $sformatf("%0d from the codes output", total);
  endfunction

  // Sums and hits
  task automatic check_hits(logic [95:0][6:0] seen7, logic [95:0][8:0] seen19,
                            logic [191:0] seen_hits, logic [10:0] tag);
    int s = check_tag(1, "hits_bin", tag);
    int latency = seq - s;
    logic [10:0] bin;
    logic [63:0] match = '0;
    logic [191:0] candidate;
    int chosen = -1;
    bit sums_ok7;
    bit sums_ok19;
    if (s < check_from) return;
    bin = bin_history[idx(s)];
    fill_sums(expected_codes(s));

    // Count sums once per bin, and every wrong patch
    sums_ok7 = 1;
    sums_ok19 = 1;
    for (int t = 0; t < 96; t++) begin
      if (int'(seen7[t]) != expected_sum[t]) begin
        sums_ok7 = 0;
        note("sum7", 0, $sformatf("bin %0d patch %0d: expected %0d, got %0d (%s)", bin, t,
                                  expected_sum[t], seen7[t], own_sum(s, t)));
      end
      if (int'(seen19[t]) != expected_sum[96 + t]) begin
        sums_ok19 = 0;
        note("sum19", 0, $sformatf("bin %0d patch %0d: expected %0d, got %0d (%s)", bin, 96 + t,
                                   expected_sum[96 + t], seen19[t], own_sum(s, 96 + t)));
      end
    end
    if (sums_ok7) note("sum7", 1);
    if (sums_ok19) note("sum19", 1);

    if (threshold_change <= s - EARLY) begin
      candidate = hits_of(bin, threshold_history[idx(s)]);
      if (candidate == seen_hits) match = '1;
    end else begin
      for (int i = 0; i < OFFSETS && i - EARLY <= latency; i++)
        if (hits_of(bin, threshold_history[idx(s + i - EARLY)]) == seen_hits) match[i] = 1'b1;
    end

    if (match == '0) begin
      for (int i = 0; i < OFFSETS; i++) if (hits_feasible[i]) begin chosen = i; break; end
      if (chosen < 0) chosen = EARLY;
      candidate = hits_of(bin, threshold_history[idx(s + chosen - EARLY)]);
      for (int p = 0; p < NUM_PATCHES; p++) begin
        if (candidate[p] != seen_hits[p]) begin
          logic [12:0] value = threshold_history[idx(s + chosen - EARLY)][p];
          note("hits", 0, $sformatf(
            "bin %0d patch %0d: expected %0d, got %0d (sum %0d, threshold %0d + %0d/16, carry %0d)",
            bin, p, candidate[p], seen_hits[p], expected_sum[p], value[12:4], value[3:0],
            carry_of(bin, value[3:0])));
        end
      end
    end else if ((match & hits_feasible) == '0) begin
      note("hits_timing", 0,
           $sformatf("bin %0d fits threshold offsets %s, earlier bins only %s", bin,
                     offsets_text(match, OFFSETS), offsets_text(hits_feasible, OFFSETS)));
      candidate = seen_hits;
    end else begin
      hits_feasible &= match;
      candidate = seen_hits;
      note("hits", 1);
    end
    expected_hits_seq[idx(s)] = s;
    expected_hits_history[idx(s)] = candidate;

    // Directed windows on hits
    if (window_kind != WINDOW_NONE && s >= window_from && s < window_until) begin
      if (corrupt == "no_hits" && window_kind == WINDOW_NO_HITS && !corrupted) begin
        seen_hits[77] = 1'b1;
        corrupted = 1;
      end
      if (corrupt == "carry_count" && window_kind == WINDOW_CARRY && !corrupted
          && bin[3:0] == 4'd5 && carry_start[20] >= window_from) begin
        seen_hits[20] ^= 1'b1;
        corrupted = 1;
      end
      case (window_kind)
        WINDOW_NO_HITS:
          note("no_hits", seen_hits == '0, (seen_hits == '0) ? ""
                 : $sformatf("bin %0d: %0d hits with every threshold at 511", bin,
                             $countones(seen_hits)));
        WINDOW_MAX_SUMS:
          for (int t = 0; t < 96; t++) begin
            int value7 = int'(seen7[t]);
            int value19 = int'(seen19[t]);
            if (corrupt == "max_sum" && value19 > 284) value19 = 284;
            if (value7 > max_sum7_seen) max_sum7_seen = value7;
            if (value19 > max_sum19_seen) max_sum19_seen = value19;
          end
        WINDOW_CARRY:
          for (int p = 0; p < NUM_PATCHES; p++) begin
            if (bin[3:0] == 4'd0) begin
              carry_start[p] = s;
              carry_count[p] = 0;
            end
            if (!seen_hits[p]) carry_count[p]++;
            if (bin[3:0] == 4'd15 && carry_start[p] >= window_from) begin
              int fraction = int'(threshold_history[idx(s)][p][3:0]);
              note("carry_count", carry_count[p] == fraction, (carry_count[p] == fraction) ? "" :
                   $sformatf("patch %0d bins %0d..%0d: %0d bins carried, fraction %0d/16", p,
                             bin_history[idx(carry_start[p])], bin, carry_count[p], fraction));
            end
          end
        default: ;
      endcase
      if (seen_hits != '0) window_hits_seen++;
      window_bins++;
    end
  endtask

  // Trigger bits
  task automatic check_trigger(logic [1:0] seen, logic [10:0] tag);
    int s = check_tag(2, "trigger_bin", tag);
    int latency = seq - s;
    logic [191:0] hit_set;
    logic [63:0][63:0] match = '0;
    logic [1:0] expected;
    if (s < check_from) return;
    if (expected_hits_seq[idx(s)] != s) begin
      note("trigger", 0, $sformatf("bin %0d: trigger bits came before its hits were checked",
                                   bin_history[idx(s)]));
      return;
    end
    hit_set = expected_hits_history[idx(s)];

    if (trigger_change <= s - EARLY) begin
      if (trigger_of(hit_set, enable_history[idx(s)], armed_history[idx(s)]) == seen) match = '1;
    end else begin
      for (int e = 0; e < OFFSETS && e - EARLY <= latency; e++)
        for (int a = 0; a < OFFSETS && a - EARLY <= latency; a++)
          if (trigger_of(hit_set, enable_history[idx(s + e - EARLY)],
                         armed_history[idx(s + a - EARLY)]) == seen)
            match[e][a] = 1'b1;
    end

    if (match == '0) begin
      expected = trigger_of(hit_set, enable_history[idx(s)], armed_history[idx(s)]);
      note("trigger", 0, {
        $sformatf("bin %0d: expected %b, got %b (armed %0d, ", bin_history[idx(s)], expected,
                  seen, armed_history[idx(s)]),
        $sformatf("enabled hits %0d of 7-patches, %0d of 19-patches)",
                  $countones(hit_set[95:0] & enable_history[idx(s)][95:0]),
                  $countones(hit_set[191:96] & enable_history[idx(s)][191:96]))});
    end else if ((match & trigger_feasible) == '0) begin
      note("trigger_timing", 0,
           $sformatf("bin %0d fits enable and armed offsets only where earlier bins do not",
                     bin_history[idx(s)]));
    end else begin
      trigger_feasible &= match;
      note("trigger", 1);
    end

    if (window_kind inside {WINDOW_ARMED_LOW, WINDOW_ENABLE_OFF} && s >= window_from
        && s < window_until) begin
      if (corrupt == "trigger_zero" && !corrupted) begin
        seen = 2'b01;
        corrupted = 1;
      end
      note((window_kind == WINDOW_ARMED_LOW) ? "armed_low" : "enable_off", seen == 2'b00,
           (seen == 2'b00) ? "" : $sformatf("bin %0d: trigger_bits %b", bin_history[idx(s)], seen));
    end
  endtask

  // Check the last bin and drive the next one
  event stepped;

  always @(negedge clk) begin
    monitor();
    drive();
    -> stepped;
  end

  task automatic drive();
    seq++;

    // Plant a one-bin lag of every setting behind its record
    if (corrupt == "settings_lag" && bins_checked >= 300 && !settings_lag) begin
      settings_lag = 1;
      corrupted = 1;
    end

    for (int c = 0; c < NUM_CHANNELS; c++)
      raw_codes[c] = (code_mode == CODES_RANDOM) ? 4'(random32() >> 7) : code_value;
    raw_bin = 11'(seq) + bin_base;
    rst = next_rst;
    if (!settings_lag) begin
      channel_delay = next_delay;
      channel_clip = next_clip;
      channel_mask = next_mask;
      threshold = next_threshold;
      patch_enable = next_enable;
      armed = next_armed;
    end else begin
      channel_delay = delay_history[idx(seq - 1)];
      channel_clip = clip_history[idx(seq - 1)];
      channel_mask = mask_history[idx(seq - 1)];
      threshold = threshold_history[idx(seq - 1)];
      patch_enable = enable_history[idx(seq - 1)];
      armed = armed_history[idx(seq - 1)];
    end

    if (next_delay != delay_history[idx(seq - 1)] || next_clip != clip_history[idx(seq - 1)]
        || next_mask != mask_history[idx(seq - 1)])
      codes_change = seq;
    if (next_threshold != threshold_history[idx(seq - 1)]) threshold_change = seq;
    if (next_enable != enable_history[idx(seq - 1)] || next_armed != armed_history[idx(seq - 1)])
      trigger_change = seq;

    bin_history[idx(seq)] = raw_bin;
    raw_history[idx(seq)] = raw_codes;
    delay_history[idx(seq)] = next_delay;
    clip_history[idx(seq)] = next_clip;
    mask_history[idx(seq)] = next_mask;
    threshold_history[idx(seq)] = next_threshold;
    enable_history[idx(seq)] = next_enable;
    armed_history[idx(seq)] = next_armed;
    expected_codes_seq[idx(seq)] = -1;
    expected_hits_seq[idx(seq)] = -1;
  endtask

  task automatic run_bins(int count);
    repeat (count) @(stepped);
  endtask

  // Windows start and end far enough from setting changes for every allowed offset
  task automatic open_window(window_t kind, int length);
    window_kind = kind;
    window_from = seq + 1 + LATE + 3;
    window_until = seq + 1 + length - LATE - 3;
    window_hits_seen = 0;
    window_bins = 0;
  endtask

  task automatic close_window();
    run_bins(LATE + 4);
    window_kind = WINDOW_NONE;
  endtask

  // Reset, asynchronously asserted in the middle of a clock when running
  task automatic apply_reset(bit running);
    if (running) begin
      @(posedge clk);
      #(CLOCK_PS / 4);
      rst = 1'b1;
      #(CLOCK_PS / 8);
      async_clear = (trigger_bits == 2'b00)
                    ? "cleared before the next edge"
                    : $sformatf("still %b until the next edge", trigger_bits);
      $display("[tb_trigger_path] reset asserted between edges, trigger_bits %s", async_clear);
      skip_reset_sample = 1;
    end
    next_rst = 1'b1;
    run_bins(RESET_CYCLES);
    bin_base = 11'(random32());
    next_rst = 1'b0;
    run_bins(1);
    release_seq = seq;
    check_from = release_seq + WARMUP;
    run_bins(WARMUP + LATE + 4);
  endtask

  // Settings
  function automatic int median_threshold(int p);
    return (member_count[p] * 15) / 2;
  endfunction

  function automatic void randomize_thresholds(int spread);
    for (int p = 0; p < NUM_PATCHES; p++) begin
      int value = median_threshold(p) + random_range(-spread, spread) * member_count[p] / 8;
      if (value < 0) value = 0;
      next_threshold[p] = {9'(value), 4'(random32())};
      if (random_range(0, 19) == 0) next_threshold[p][12:4] = 9'd511;
    end
  endfunction

  function automatic void randomize_channels(int mask_percent, int clip_percent);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      next_delay[c] = 4'(random32());
      next_clip[c] = (random_range(0, 99) < clip_percent) ? 4'(random32()) : 4'd15;
      next_mask[c] = random_range(0, 99) < mask_percent;
    end
  endfunction

  function automatic void clear_channels();
    next_delay = '0;
    next_clip = {128{4'd15}};
    next_mask = '0;
  endfunction

  // Cases
  task automatic case_random();
    $display("[tb_trigger_path] case random: random codes, delays, clips, masks and thresholds");
    code_mode = CODES_RANDOM;
    next_armed = 1'b1;
    for (int block = 0; block < 8; block++) begin
      randomize_channels(5, 25);
      randomize_thresholds(8);
      for (int p = 0; p < NUM_PATCHES; p++) next_enable[p] = random32() >> 9;
      run_bins(2500);
      $display("[tb_trigger_path]   block %0d of 8 done", block + 1);
    end
  endtask

  task automatic case_max_sums();
    $display("[tb_trigger_path] case max_sums: every channel at 15, no clipping, thresholds 511");
    clear_channels();
    for (int c = 0; c < NUM_CHANNELS; c++) next_delay[c] = 4'(random32());
    code_mode = CODES_CONSTANT;
    code_value = 4'd15;
    next_enable = '1;
    next_armed = 1'b1;
    max_sum7_seen = 0;
    max_sum19_seen = 0;
    next_threshold = {192{9'd511, 4'd1}};
    open_window(WINDOW_MAX_SUMS, 120);
    run_bins(120);
    window_kind = WINDOW_NONE;
    note("max_sum", max_sum7_seen == 105 && max_sum19_seen == 285,
         $sformatf("largest sums seen %0d and %0d", max_sum7_seen, max_sum19_seen));
    $display("[tb_trigger_path]   largest sums %0d and %0d", max_sum7_seen, max_sum19_seen);
    for (int f = 1; f <= 15; f += 14) begin
      next_threshold = {192{9'd511, 4'(f)}};
      open_window(WINDOW_NO_HITS, 100);
      run_bins(100);
      $display("[tb_trigger_path]   threshold 511 + %0d/16: %0d of %0d bins with a hit", f,
               window_hits_seen, window_bins);
    end
    window_kind = WINDOW_NONE;

    // Set each threshold one below or at the full sum
    for (int p = 0; p < NUM_PATCHES; p++)
      next_threshold[p] = {9'(15 * member_count[p] - (p % 2)), 4'(random32())};
    run_bins(100);
  endtask

  task automatic case_carry_sweep();
    $display("[tb_trigger_path] case carry_sweep: sums one above each threshold, fractions 0..15");
    clear_channels();
    code_mode = CODES_CONSTANT;
    code_value = 4'd1;
    next_enable = '1;
    next_armed = 1'b1;
    for (int round = 0; round < 16; round++) begin
      for (int p = 0; p < NUM_PATCHES; p++)
        next_threshold[p] = {9'(member_count[p] - 1), 4'((p + round) % 16)};
      open_window(WINDOW_CARRY, 16 * 4 + 2 * LATE + 8);
      run_bins(16 * 4 + 2 * LATE + 8);
    end
    window_kind = WINDOW_NONE;
    $display("[tb_trigger_path]   16 rounds done");
  endtask

  task automatic case_delay_0_15();
    $display("[tb_trigger_path] case delay_0_15: every channel delay at 0, then at 15");
    clear_channels();
    code_mode = CODES_RANDOM;
    randomize_thresholds(4);
    next_enable = '1;
    next_armed = 1'b1;
    run_bins(400);
    next_delay = {128{4'd15}};
    run_bins(400);
    next_delay = '0;
    run_bins(100);
  endtask

  task automatic case_midrun();
    $display("[tb_trigger_path] case midrun: one setting changed every 40 bins while codes flow");
    code_mode = CODES_RANDOM;
    randomize_channels(5, 25);
    randomize_thresholds(6);
    next_enable = '1;
    next_armed = 1'b1;
    run_bins(100);
    for (int change = 0; change < 96; change++) begin
      case (change % 8)
        0: for (int c = 0; c < NUM_CHANNELS; c++) next_delay[c] = 4'(random_range(4, 15));
        1: next_delay = (next_delay[0] == 4'd15) ? '0 : {128{4'd15}};
        2: for (int c = 0; c < NUM_CHANNELS; c++)
             next_clip[c] = (random_range(0, 2) == 0) ? 4'(random32()) : 4'd15;
        3: for (int c = 0; c < NUM_CHANNELS; c++)
             if (random_range(0, 4) == 0) next_mask[c] = ~next_mask[c];
        4: randomize_thresholds(6);
        5: for (int p = 0; p < NUM_PATCHES; p++) next_enable[p] = random_range(0, 29) == 0;
        6: next_armed = ~next_armed;
        7: begin
          for (int c = 0; c < NUM_CHANNELS; c++) next_delay[c] = 4'(random_range(8, 15));
          next_mask = ~next_mask;
        end
        default: ;
      endcase
      run_bins(40);
    end
    $display("[tb_trigger_path]   96 changes done");
  endtask

  task automatic case_mask_delay();
    $display("[tb_trigger_path] case mask_delay: channel masks set and cleared with every delay at 15");
    clear_channels();
    next_delay = {128{4'd15}};
    code_mode = CODES_CONSTANT;
    code_value = 4'd9;
    randomize_thresholds(4);
    next_enable = '1;
    next_armed = 1'b1;
    run_bins(60);
    for (int c = 0; c < NUM_CHANNELS; c += 3) next_mask[c] = 1'b1;
    $display("[tb_trigger_path]   mask set with bin %0d", 11'(seq + 1) + bin_base);
    run_bins(60);
    next_mask = '0;
    $display("[tb_trigger_path]   mask cleared with bin %0d", 11'(seq + 1) + bin_base);
    run_bins(60);
  endtask

  task automatic case_armed_low();
    $display("[tb_trigger_path] case armed_low: armed low with many hits");
    clear_channels();
    code_mode = CODES_RANDOM;
    for (int p = 0; p < NUM_PATCHES; p++) next_threshold[p] = {9'(random_range(0, 5)), 4'd0};
    next_enable = '1;
    next_armed = 1'b0;
    open_window(WINDOW_ARMED_LOW, 200);
    run_bins(200);
    window_kind = WINDOW_NONE;
    note("armed_low_hits", window_hits_seen == window_bins && window_bins > 0,
         $sformatf("hits in only %0d of %0d bins", window_hits_seen, window_bins));
    next_armed = 1'b1;
    run_bins(100);
    for (int toggle = 0; toggle < 20; toggle++) begin
      next_armed = ~next_armed;
      run_bins(random_range(1, 9));
    end
    next_armed = 1'b0;
    open_window(WINDOW_ARMED_LOW, 100);
    run_bins(100);
    close_window();
  endtask

  task automatic case_patch_enable();
    $display("[tb_trigger_path] case patch_enable: enables off, single patches, one class");
    clear_channels();
    code_mode = CODES_RANDOM;
    for (int p = 0; p < NUM_PATCHES; p++) next_threshold[p] = {9'(median_threshold(p)), 4'd8};
    next_armed = 1'b1;
    next_enable = '0;
    open_window(WINDOW_ENABLE_OFF, 150);
    run_bins(150);
    window_kind = WINDOW_NONE;
    note("enable_off_hits", window_hits_seen == window_bins && window_bins > 0,
         $sformatf("hits in only %0d of %0d bins", window_hits_seen, window_bins));
    for (int single = 0; single < 12; single++) begin
      int p = (single % 2 == 0) ? random_range(0, 95) : random_range(96, 191);
      next_enable = '0;
      next_enable[p] = 1'b1;
      run_bins(60);
    end
    next_enable = {96'd0, {96{1'b1}}};
    run_bins(100);
    next_enable = {{96{1'b1}}, 96'd0};
    run_bins(100);
    for (int p = 0; p < NUM_PATCHES; p++) next_enable[p] = random_range(0, 49) == 0;
    run_bins(100);
  endtask

  task automatic case_reset();
    $display("[tb_trigger_path] case reset: reset in mid-traffic, same latency afterwards");
    code_mode = CODES_RANDOM;
    randomize_channels(5, 25);
    randomize_thresholds(6);
    next_enable = '1;
    next_armed = 1'b1;
    run_bins(200);
    apply_reset(1);
    run_bins(300);
  endtask

  function automatic string pad(string text, int width, bit right = 0);
    string spaces = "";
    for (int i = text.len(); i < width; i++) spaces = {spaces, " "};
    return right ? {spaces, text} : {text, spaces};
  endfunction

  // Summary
  task automatic finish();
    int passed = 0;
    int failed = 0;
    logic [63:0] delay_set = '0;
    logic [63:0] clip_set = '0;
    logic [63:0] mask_set = '0;
    logic [63:0] enable_set = '0;
    logic [63:0] armed_set = '0;

    for (int k = 0; k < COMBOS; k++) if (codes_feasible[k] && combo_allowed(k)) begin
      delay_set[k / (CODE_OFFSETS * CODE_OFFSETS)] = 1'b1;
      clip_set[(k / CODE_OFFSETS) % CODE_OFFSETS] = 1'b1;
      mask_set[k % CODE_OFFSETS] = 1'b1;
    end
    for (int e = 0; e < OFFSETS; e++)
      for (int a = 0; a < OFFSETS; a++)
        if (trigger_feasible[e][a]) begin
          enable_set[e] = 1'b1;
          armed_set[a] = 1'b1;
        end
    $display("[tb_trigger_path] setting offsets that fit every passing bin (exact only without failures):");
    $display("[tb_trigger_path]   delay %s, clip %s, mask %s",
             offsets_text(delay_set, CODE_OFFSETS), offsets_text(clip_set, CODE_OFFSETS),
             offsets_text(mask_set, CODE_OFFSETS));
    $display("[tb_trigger_path]   threshold %s, enable %s, armed %s",
             offsets_text(hits_feasible, OFFSETS), offsets_text(enable_set, OFFSETS),
             offsets_text(armed_set, OFFSETS));

    if (corrupt != "" && !corrupted && corrupt != "geometry" && corrupt != "max_sum"
        && corrupt != "trigger_depth")
      note("plant", 0, $sformatf("fault %s was never planted", corrupt));

    $display("[tb_trigger_path] trigger_bits at an asynchronous reset: %s", async_clear);
    $display("[tb_trigger_path] check                passed   failed");
    foreach (check_names[i]) begin
      $display("[tb_trigger_path] %s %s %s", pad(check_names[i], 18),
               pad($sformatf("%0d", pass_count[check_names[i]]), 8, 1),
               pad($sformatf("%0d", fail_count[check_names[i]]), 8, 1));
      passed += pass_count[check_names[i]];
      failed += fail_count[check_names[i]];
    end
    if (bins_checked == 0) begin
      $display("[tb_trigger_path] FAIL no bin was checked");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "%0d checks failed", failed);
    $finish;
  endtask

  initial begin
    automatic int seed = 1;
    if ($value$plusargs("seed=%d", seed)) prng = {32'(seed), 32'h7F4A_7C15};
    void'($value$plusargs("cases=%s", cases_arg));
    void'($value$plusargs("corrupt=%s", corrupt));
    void'($value$plusargs("code_late=%d", code_late));
    mask_at_output = $test$plusargs("mask_at_output");
    if (code_late != 0)
      $display("[tb_trigger_path] diagnostic: codes settings may act %0d bins %s", code_late,
               "before their read");
    if (mask_at_output)
      $display("[tb_trigger_path] diagnostic: channel mask taken at the output bin");
    if (code_late < 0 || code_late > CODE_OFFSETS - EARLY - 1) $fatal(1, "code_late out of range");
    bad_carry = $test$plusargs("bad_carry");
    bad_delay_timing = $test$plusargs("bad_delay_timing");
    if (bad_carry)
      $display("[tb_trigger_path] expectation altered: carry when phase + fraction > 16");
    if (bad_delay_timing)
      $display("[tb_trigger_path] expectation altered: delay taken 15 bins early");
    if (corrupt != "")
      $display("[tb_trigger_path] fault planted in the observed values: %s", corrupt);
    $display("[tb_trigger_path] seed %0d, cases %s, TRIGGER_PATH_DEPTH %0d", seed, cases_arg,
             TRIGGER_PATH_DEPTH);

    foreach (expected_codes_seq[i]) expected_codes_seq[i] = -1;
    foreach (expected_hits_seq[i]) expected_hits_seq[i] = -1;
    foreach (seen_codes_seq[i]) seen_codes_seq[i] = -1;
    foreach (delay_history[i]) begin
      delay_history[i] = '0;
      clip_history[i] = '1;
      mask_history[i] = '0;
      threshold_history[i] = '1;
      enable_history[i] = '0;
      armed_history[i] = 1'b0;
      raw_history[i] = '0;
      bin_history[i] = '0;
    end
    for (int k = 0; k < COMBOS; k++) codes_feasible[k] = combo_allowed(k);
    check_geometry();
    $display("[tb_trigger_path] geometry tables checked");

    apply_reset(0);
    if (selected("random")) case_random();
    if (selected("max_sums")) case_max_sums();
    if (selected("carry_sweep")) case_carry_sweep();
    if (selected("delay_0_15")) case_delay_0_15();
    if (selected("midrun")) case_midrun();
    if (selected("mask_delay")) case_mask_delay();
    if (selected("armed_low")) case_armed_low();
    if (selected("patch_enable")) case_patch_enable();
    if (selected("reset")) case_reset();
    run_bins(LATE + 8);
    finish();
  end

  // Stop a hung run
  initial begin
    #(64'(CLOCK_PS) * 400_000);
    $display("[tb_trigger_path] FAIL timeout");
    $fatal(1, "timeout");
  end

endmodule
