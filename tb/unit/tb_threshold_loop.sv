// Threshold loop unit testbench
`timescale 1ps/1ps

module tb_threshold_loop;
  import trigger_path_pkg::LOOP_THRESHOLD_AHEAD;

  localparam int CLOCK_PS = 8000;
  localparam int PATCHES = 192;
  localparam int AHEAD = 4;
  localparam int READ_LATENCY = 5;
  localparam int DETAIL_LIMIT = 10;
  localparam int PROGRESS_CYCLES = 5000;

  // Clock
  logic clk = 1'b0;
  always #(CLOCK_PS / 2) clk = ~clk;

  // Unit under test
  logic                rst = 1'b1;
  logic                loop_enable = 1'b0;
  logic [4:0]          loop_gate = '0;
  logic [3:0]          loop_gain = '0;
  logic [27:0]         setpoint_7 = '0;
  logic [27:0]         setpoint_19 = '0;
  logic [1:0][8:0]     limit_low = '0;
  logic [1:0][8:0]     limit_high = '0;
  logic                host_write = 1'b0;
  logic [7:0]          host_patch = '0;
  logic [12:0]         host_threshold = '0;
  logic [191:0]        hits = '0;
  logic [27:0]         hits_time = '0;
  logic [11:0]         mask_ahead = '1;
  logic [191:0][12:0]  threshold;
  logic                read_strobe = 1'b0;
  logic [7:0]          read_patch = '0;
  logic [12:0]         read_threshold;
  logic [27:0]         read_count;

  threshold_loop dut (
    .clk           (clk),
    .rst           (rst),
    .group_rst     ({8{rst}}),
    .loop_enable   (loop_enable),
    .loop_gate     (loop_gate),
    .loop_gain     (loop_gain),
    .setpoint_7    (setpoint_7),
    .setpoint_19   (setpoint_19),
    .limit_low     (limit_low),
    .limit_high    (limit_high),
    .host_write    (host_write),
    .host_patch    (host_patch),
    .host_threshold(host_threshold),
    .hits          (hits),
    .hits_time     (hits_time),
    .mask_ahead    (mask_ahead),
    .threshold     (threshold),
    .read_strobe   (read_strobe),
    .read_patch    (read_patch),
    .read_threshold(read_threshold),
    .read_count    (read_count)
  );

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
      $display("[tb_threshold_loop] FAIL %s: %s", name, detail);
    else if (fail_count[name] == DETAIL_LIMIT + 1)
      $display("[tb_threshold_loop] FAIL %s: further failures of this check are counted only", name);
  endfunction

  function automatic string pad(string text, int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  // Format a 9.4 threshold
  function automatic string fixed(int value);
    return $sformatf("%0d (%0d+%0d/16)", value, value >> 4, value & 15);
  endfunction

  // Sigma-delta carry of a data bin
  function automatic int carry(logic [27:0] data_bin, int fraction);
    int phase;
    phase = (int'(data_bin[3:0]) * fraction) % 16;
    return (phase + fraction >= 16) ? 1 : 0;
  endfunction

  // Vector file records
  int    file;
  string case_name;
  int    cycles;
  int    gate_k, gain, setpoint7, setpoint19, low7, high7, low19, high19;
  int    v_rst, v_enable, v_write, v_patch, v_value, v_time, v_mask;
  int    v_read, v_read_patch, v_read_count, v_read_threshold, v_read_check, v_check, v_feed;
  logic [191:0][8:0]  v_sums;
  logic [191:0][12:0] v_thresholds;
  logic [191:0]       v_hits_now;
  logic [191:0]       v_hits_ahead;

  // Hits computed from the unit's thresholds, fed back AHEAD cycles later
  logic [191:0] computed [AHEAD];

  // Reads in flight
  typedef struct {
    int cycle;
    int patch;
    int count;
    int threshold;
    int check;
    int time_value;
  } read_t;
  read_t reads [$];

  int first_failure_cycle = -1;

  // Mismatches by patch
  int bad_bins [PATCHES];
  int first_bad_bin [PATCHES];
  int first_bad_expected [PATCHES];
  int first_bad_seen [PATCHES];

  // Diagnosis: every change of one patch's threshold, expected and seen
  int trace_patch = -1;
  int traced_expected = -1;
  int traced_seen = -1;

  task automatic trace(int cycle);
    int expected = int'(v_thresholds[trace_patch]);
    int seen = int'(threshold[trace_patch]);
    if (expected == traced_expected && seen == traced_seen) return;
    $display("[tb_threshold_loop] trace patch %0d data bin %0d: expected %s, unit %s%s", trace_patch,
             (v_time + AHEAD) % (1 << 28), fixed(expected), fixed(seen),
             expected == seen ? "" : "  <- differs");
    traced_expected = expected;
    traced_seen = seen;
  endtask

  // Check the thresholds of one cycle
  task automatic check_thresholds(int cycle);
    int differ = 0;
    int first = -1;
    for (int p = 0; p < PATCHES; p++) begin
      if (threshold[p] !== v_thresholds[p]) begin
        differ++;
        if (first < 0) first = p;
        if (bad_bins[p] == 0) begin
          first_bad_bin[p] = (v_time + AHEAD) % (1 << 28);
          first_bad_expected[p] = int'(v_thresholds[p]);
          first_bad_seen[p] = int'(threshold[p]);
        end
        bad_bins[p]++;
      end
    end
    if (differ != 0 && first_failure_cycle < 0) first_failure_cycle = cycle;
    note("threshold", differ == 0,
         differ == 0 ? "" : $sformatf(
           "cycle %0d hits_time %0d, data bin %0d: %0d patches differ, first patch %0d expected %s got %s",
           cycle, v_time, (v_time + AHEAD) % (1 << 28), differ, first,
           fixed(int'(v_thresholds[first])), fixed(int'(threshold[first]))));
  endtask

  // Compute the hits of data bin hits_time + AHEAD from the unit's thresholds
  task automatic compute_hits(int cycle);
    logic [191:0] result;
    logic [27:0]  data_bin;
    int differ = 0;
    int first = -1;
    data_bin = 28'(v_time + AHEAD);
    for (int p = 0; p < PATCHES; p++) begin
      int level = int'(threshold[p][12:4]) + carry(data_bin, int'(threshold[p][3:0]));
      result[p] = int'(v_sums[p]) > level;
    end
    computed[cycle % AHEAD] = result;
    if (v_check == 0) return;
    for (int p = 0; p < PATCHES; p++) begin
      if (result[p] !== v_hits_ahead[p]) begin
        differ++;
        if (first < 0) first = p;
      end
    end
    note("hits", differ == 0,
         differ == 0 ? "" : $sformatf(
           "data bin %0d: %0d hits differ, first patch %0d sum %0d expected %0d got %0d",
           int'(data_bin), differ, first, int'(v_sums[first]), v_hits_ahead[first], result[first]));
  endtask

  // Check a read that is due in this cycle
  task automatic check_reads(int cycle);
    while (reads.size() != 0 && reads[0].cycle == cycle) begin
      read_t read = reads.pop_front();
      note("read_count", int'(read_count) == read.count,
           $sformatf("read of patch %0d at hits_time %0d: count expected %0d got %0d",
                     read.patch, read.time_value, read.count, int'(read_count)));
      if (read.check != 0)
        note("read_threshold", int'(read_threshold) == read.threshold,
             $sformatf("read of patch %0d at hits_time %0d: threshold expected %s got %s",
                       read.patch, read.time_value, fixed(read.threshold),
                       fixed(int'(read_threshold))));
    end
    if (reads.size() != 0 && reads[0].cycle < cycle) begin
      note("read_order", 1'b0, $sformatf("read due in cycle %0d was missed", reads[0].cycle));
      void'(reads.pop_front());
    end
  endtask

  initial begin
    string vectors;
    int status;
    int passed;
    int failed;
    int read_cycles;

    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "+vectors=FILE is needed");
    void'($value$plusargs("trace_patch=%d", trace_patch));
    file = $fopen(vectors, "r");
    if (file == 0) $fatal(1, "cannot open %s", vectors);
    status = $fscanf(file, "%s %d %d %d %d %d %d %d %d %d\n", case_name, cycles, gate_k, gain,
                     setpoint7, setpoint19, low7, high7, low19, high19);
    if (status != 10) $fatal(1, "bad header in %s", vectors);
    if (LOOP_THRESHOLD_AHEAD != AHEAD)
      $fatal(1, "LOOP_THRESHOLD_AHEAD is %0d, the vectors assume %0d", LOOP_THRESHOLD_AHEAD, AHEAD);
    $display("[tb_threshold_loop] case %s: %0d cycles, k %0d, gain %0d, set points %0d and %0d, limits %0d..%0d and %0d..%0d",
             case_name, cycles, gate_k, gain, setpoint7, setpoint19, low7, high7, low19, high19);

    // Apply the settings
    loop_gate = 5'(gate_k);
    loop_gain = 4'(gain);
    setpoint_7 = 28'(setpoint7);
    setpoint_19 = 28'(setpoint19);
    limit_low = {9'(low19), 9'(low7)};
    limit_high = {9'(high19), 9'(high7)};

    // Step through the cycles
    for (int cycle = 0; cycle < cycles; cycle++) begin
      status = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %h %h %h %h\n",
                       v_rst, v_enable, v_write, v_patch, v_value, v_time, v_mask, v_read,
                       v_read_patch, v_read_count, v_read_threshold, v_read_check, v_check,
                       v_feed, v_sums, v_thresholds, v_hits_now, v_hits_ahead);
      if (status != 18) begin
        note("vectors", 1'b0, $sformatf("cycle %0d: record has %0d fields", cycle, status));
        break;
      end

      @(negedge clk);
      rst = v_rst[0];
      loop_enable = v_enable[0];
      host_write = v_write[0];
      host_patch = 8'(v_patch);
      host_threshold = 13'(v_value);
      hits_time = 28'(v_time);
      mask_ahead = 12'(v_mask);
      read_patch = 8'(v_read_patch);
      read_strobe = v_read != 0;
      if (v_rst != 0) hits = '0;
      else if (v_feed != 0) hits = v_hits_now;
      else hits = computed[cycle % AHEAD];
      if (v_read != 0)
        reads.push_back('{cycle + READ_LATENCY, v_read_patch, v_read_count, v_read_threshold,
                          v_read_check, v_time});

      // Sample late in the cycle, when every output has settled
      #(CLOCK_PS / 4);
      if (v_rst == 0) begin
        if (v_check != 0) check_thresholds(cycle);
        if (v_check != 0 && trace_patch >= 0) trace(cycle);
        compute_hits(cycle);
      end
      check_reads(cycle);

      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        int failures;
        failures = 0;
        foreach (fail_count[name]) failures += fail_count[name];
        $display("[tb_threshold_loop]   cycle %0d of %0d, %0d failures", cycle + 1, cycles,
                 failures);
      end
    end
    $fclose(file);
    read_cycles = reads.size();
    if (read_cycles != 0) note("read_order", 1'b0, $sformatf("%0d reads never checked", read_cycles));

    // Summary
    passed = 0;
    failed = 0;
    if (first_failure_cycle >= 0) begin
      int shown;
      shown = 0;
      $display("[tb_threshold_loop] first threshold failure in cycle %0d", first_failure_cycle);
      for (int p = 0; p < PATCHES; p++) begin
        if (bad_bins[p] == 0) continue;
        shown++;
        if (shown <= 3 * DETAIL_LIMIT)
          $display("[tb_threshold_loop] patch %0d: %0d bins differ, first data bin %0d expected %s got %s",
                   p, bad_bins[p], first_bad_bin[p], fixed(first_bad_expected[p]),
                   fixed(first_bad_seen[p]));
      end
      $display("[tb_threshold_loop] %0d patches differ in some bin", shown);
    end
    $display("[tb_threshold_loop] check                passed   failed");
    foreach (check_names[i]) begin
      $display("[tb_threshold_loop] %s %s %s", pad(check_names[i], 18),
               pad($sformatf("%0d", pass_count[check_names[i]]), 8),
               $sformatf("%0d", fail_count[check_names[i]]));
      passed += pass_count[check_names[i]];
      failed += fail_count[check_names[i]];
    end
    if (!pass_count.exists("threshold") || pass_count["threshold"] + fail_count["threshold"] == 0) begin
      $display("[tb_threshold_loop] FAIL no threshold was checked");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "%0d checks failed", failed);
    $finish;
  end

endmodule
