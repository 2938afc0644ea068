// Scalers and threshold loop

module threshold_loop
  import geometry_pkg::*;
  import trigger_path_pkg::LOOP_THRESHOLD_AHEAD;
(
  input  logic               clk,
  input  logic               rst,
  // rst again, from one register per group, which keeps the reset of 192 patches off one net
  input  logic [7:0]         group_rst,
  input  logic               loop_enable,
  input  logic [4:0]         loop_gate,
  input  logic [3:0]         loop_gain,
  input  logic [27:0]        setpoint_7,
  input  logic [27:0]        setpoint_19,
  input  logic [1:0][8:0]    limit_low,
  input  logic [1:0][8:0]    limit_high,
  input  logic               host_write,
  input  logic [7:0]         host_patch,
  input  logic [12:0]        host_threshold,
  input  logic [191:0]       hits,
  input  logic [27:0]        hits_time,
  input  logic [11:0]        mask_ahead,
  output logic [191:0][12:0] threshold,
  input  logic              read_strobe,
  input  logic [7:0]         read_patch,
  output logic [12:0]        read_threshold,
  output logic [27:0]        read_count
);

`ifndef SYNTHESIS
  // Every group's copy of the reset must be the reset itself
  always_ff @(posedge clk) begin
    if (group_rst !== {8{rst}}) $error("threshold_loop: group_rst %b differs from rst %b", group_rst, rst);
  end
`endif

  // Thresholds, saved values, block registers and the flags have no reset, so their power-on
  // values are given at the declarations.
  /* verilator lint_off PROCASSINIT */

  // Patches are kept in eight groups, one per patch slice: the 7-patches of slice g come first,
  // then its 19-patches.
  localparam int GROUPS = 8;
  localparam int CENTRES = 12;
  localparam int GROUP_PATCHES = 2 * CENTRES;
  localparam int SIZE_PATCHES = NUM_PATCHES / 2;

  localparam int EVENT_AHEAD = LOOP_THRESHOLD_AHEAD + 1;
  localparam int EFFECT_DELAY = 257;
  localparam int CAPTURE_DELAY = 2;
  localparam int RUN_LIMIT = 64;
  localparam int PICK_WIDTH = 23;
  localparam int ENABLE_HISTORY = EVENT_AHEAD + 2;

  // A threshold change decided in a cycle takes effect in data bin hits_time + EVENT_AHEAD, so
  // the load is due in the cycle of hits_time G + EFFECT_DELAY - EVENT_AHEAD. It is counted
  // from the capture, which follows the gate end by CAPTURE_DELAY cycles, and the count ends
  // three cycles early to carry the strobe out to the groups.
  localparam int LOAD_COUNT = EFFECT_DELAY - EVENT_AHEAD - CAPTURE_DELAY - 3;

  localparam logic signed [14:0] STEP_LIMIT = 15'sd8192;

  function automatic int patch_of(int group, int index);
    return (index >= CENTRES ? SIZE_PATCHES : 0) + CENTRES * group + index % CENTRES;
  endfunction

  function automatic logic [15:0] high_nibbles(int group);
    logic [15:0] used;
    used = '0;
    for (int index = 0; index < GROUP_PATCHES; index++) used[patch_of(group, index) / 16] = 1'b1;
    return used;
  endfunction

  function automatic logic [11:0] links_of(int patch);
    logic [11:0] links;
    links = '0;
    for (int m = 0; m < 19; m++) begin
      if (int'(PATCH_MEMBERS[8 * (patch * 19 + m) +: 8]) != ZERO_CHANNEL) begin
        links[CHANNEL_LINK[4 * int'(PATCH_MEMBERS[8 * (patch * 19 + m) +: 8]) +: 4]] = 1'b1;
      end
    end
    return links;
  endfunction

  // RAM address {group, size, centre} of a patch number
  function automatic logic [7:0] place(logic [7:0] patch);
    logic       nineteen;
    logic [6:0] centre;
    logic [4:0] split;

    nineteen = patch >= 8'(SIZE_PATCHES);
    centre   = 7'(nineteen ? patch - 8'(SIZE_PATCHES) : patch);

    // look up the group and the row of four of the centre, which avoids a divider
    split = '0;
    for (int quad = 0; quad < 3 * GROUPS; quad++) begin
      if (centre[6:2] == 5'(quad)) split = {3'(quad / 3), 2'(quad % 3)};
    end
    return {split[4:2], nineteen, split[1:0], centre[1:0]};
  endfunction

  // patch select within a group
  function automatic logic [GROUP_PATCHES-1:0] select_of(logic nineteen, logic [3:0] centre);
    logic [CENTRES-1:0] row;
    row = CENTRES'(1) << centre;
    return nineteen ? {row, CENTRES'(0)} : {CENTRES'(0), row};
  endfunction

  // Leading one in two steps, first of every nibble (bit 2 set when the nibble is not zero,
  // bits 1:0 its position), then of the whole word
  function automatic logic [6:0][2:0] nibble_tops(logic [27:0] value);
    logic [6:0][2:0] tops;
    tops = '0;
    for (int n = 0; n < 7; n++) begin
      for (int b = 0; b < 4; b++) begin
        if (value[4 * n + b]) tops[n] = {1'b1, 2'(b)};
      end
    end
    return tops;
  endfunction

  function automatic logic [4:0] top_bit(logic [20:0] tops);
    logic [4:0] position;
    position = '0;
    for (int n = 0; n < 7; n++) begin
      if (tops[3 * n + 2]) position = {3'(n), tops[3 * n +: 2]};
    end
    return position;
  endfunction

  // L(x), octaves in eight fraction bits
  function automatic logic [12:0] log_code(logic [27:0] value, logic [4:0] top);
    logic [7:0] mantissa;
    mantissa = 8'((value << (5'd27 - top)) >> 19);
    return {top, mantissa};
  endfunction

  // Prescaler and run count steps, maximal-length XNOR LFSRs that start at zero
  function automatic logic [7:0] prescaler_step(logic [7:0] state);
    return {state[6:0], ~(state[7] ^ state[5] ^ state[4] ^ state[3])};
  endfunction

  function automatic logic [5:0] run_step(logic [5:0] state);
    return {state[4:0], ~(state[5] ^ state[4])};
  endfunction

  // edge count of every prescaler state
  function automatic logic [2047:0] prescaler_counts();
    logic [2047:0] counts;
    logic [7:0]    state;
    counts = '0;
    state  = '0;
    for (int n = 0; n < 255; n++) begin
      counts[8 * state +: 8] = 8'(n);
      state = prescaler_step(state);
    end
    return counts;
  endfunction

  // run count state after RUN_LIMIT - 2 hits
  function automatic logic [5:0] run_full_state();
    logic [5:0] state;
    state = '0;
    for (int n = 0; n < RUN_LIMIT - 2; n++) state = run_step(state);
    return state;
  endfunction

  localparam logic [2047:0] PRESCALER_COUNT = prescaler_counts();
  localparam logic [5:0]    RUN_FULL        = run_full_state();

  // Settings
  logic [27:0]          gate_mask  = 28'hFFFFF;
  logic [3:0]           gain       = 4'd2;
  logic [1:0][8:0]      low_limit  = {9'd2, 9'd1};
  logic [1:0][8:0]      high_limit = {9'd285, 9'd105};
  logic [1:0][27:0]     set_value  = {28'd32, 28'd32};
  logic [1:0][6:0][2:0] set_tops   = {2{21'o0000050}};
  logic [1:0][4:0]      set_top    = {5'd5, 5'd5};
  logic [1:0][12:0]     set_log    = {13'd1280, 13'd1280};

  // Take the gate length next to the loop before decoding it
  // The register file sits across the die, and its compare and shift into the mask did not fit
  // one core cycle after that route.
  logic [4:0] gate_local = 5'd20;

  always_ff @(posedge clk) begin
    gate_local <= loop_gate;
    if (gate_local < 5'd10)      gate_mask <= 28'h3FF;
    else if (gate_local > 5'd28) gate_mask <= 28'hFFFFFFF;
    else                         gate_mask <= 28'hFFFFFFF >> (5'd28 - gate_local);
    gain       <= loop_gain;
    low_limit  <= limit_low;
    high_limit <= limit_high;
    set_value[0] <= setpoint_7 == '0 ? 28'd1 : setpoint_7;
    set_value[1] <= setpoint_19 == '0 ? 28'd1 : setpoint_19;
    for (int c = 0; c < 2; c++) begin
      set_tops[c] <= nibble_tops(set_value[c]);
      set_top[c]  <= top_bit(set_tops[c]);
      set_log[c]  <= log_code(set_value[c], set_top[c]);
    end
  end

  // Bin strobes
  // The scalers take the hits through one register, so a strobe that their group copies
  // take from here describes the bin of hits_time one cycle before. The window strobe is
  // for the bin whose events are decided two cycles later. It is taken from bits 9:0 alone
  // and so marks every 1,024th bin, not only the gate ends, because a timestamp clear before
  // a gate end can still change the higher bits. The extra strobes clear replaced flags
  // between gates, where no sweep or load reads them.
  logic [27:0] time_in_gate;
  logic [9:0]  ahead_in_shortest_gate;

  assign time_in_gate           = hits_time & gate_mask;
  assign ahead_in_shortest_gate = hits_time[9:0] + 10'(EVENT_AHEAD + 1 + 2);

  logic       capture_1 = 1'b0;
  logic       final_1   = 1'b0;
  logic       window_1  = 1'b0;
  logic [5:0] position  = '0;
  logic       age_now;

  // position is the place in its gate of the bin that final_1 describes, saturated at
  // RUN_LIMIT - 1, and age_now tells whether the next bin is that far in.
  assign age_now = !final_1 && position >= 6'(RUN_LIMIT - 2);

  always_ff @(posedge clk) begin
    capture_1 <= &hits_time[7:0] && !rst;
    final_1   <= time_in_gate == gate_mask && !rst;
    window_1  <= ahead_in_shortest_gate == '0;
    if (final_1)                         position <= '0;
    else if (position != 6'(RUN_LIMIT - 1)) position <= position + 6'd1;
  end

  // Enable of the gate's bins
  // The enable seen in a cycle belongs to data bin hits_time + EVENT_AHEAD + 1. step_ok is set
  // when the gate's last bin and the bins already decided after it are all enabled, and is
  // cleared by any later bin that is not, which also drops a step that a disable and a
  // fresh enable inside the wait would otherwise load.
  logic [ENABLE_HISTORY-1:0] enable_history = '0;
  logic                      step_ok        = 1'b0;
  logic                      step_start;

  assign step_start = final_1 && &enable_history && loop_enable;

  always_ff @(posedge clk) begin
    enable_history <= {enable_history[ENABLE_HISTORY-2:0], loop_enable};
    if (final_1) step_ok <= step_start;
    else         step_ok <= step_ok && loop_enable;
  end

  // Read decode
  // The decode is registered before it fans out to the eight groups across the die. A read
  // borrows the sweep's patch multiplexer for one cycle (read_go), and the sweep waits that
  // cycle.
  logic [7:0] read_place = '0;
  logic       read_go    = 1'b0;
  logic [2:0] read_wait  = '0;

  always_ff @(posedge clk) begin
    read_place <= place(read_patch);
    read_go    <= read_strobe;
  end

  // Sweep order and group selects
  // The sweep takes the patches in number order, so group by group with the 7-patches first.
  // Its group and centre are kept one-hot, so the group selects need no decoding, and the
  // stages carry the RAM address, from which the pending write needs little.
  logic                sweep_busy     = 1'b0;
  logic                sweep_final    = 1'b0;
  logic                sweep_step     = 1'b0;
  logic                sweep_nineteen = 1'b0;
  logic [GROUPS-1:0]   sweep_group    = '0;
  logic [CENTRES-1:0]  sweep_centre   = '0;
  logic                sweep_last     = 1'b0;
  logic [7:0]          sweep_address;
  logic                capture_now;
  logic                capture_go     = 1'b0;
  logic                capture_final  = 1'b0;
  logic                next_busy;
  logic                next_step;
  logic                next_final;

  // Load state
  // step_live covers the cycles from the gate end to the load, in which a reset cancels the
  // step. The groups make the load in the cycle of load_last.
  logic       load_pending = 1'b0;
  logic [7:0] load_timer   = '0;
  logic       load_pulse   = 1'b0;
  logic       load_late    = 1'b0;
  logic       load_last    = 1'b0;
  logic       step_live    = 1'b0;
  logic       cancel;
  logic       step_outstanding;
  logic       load_fire;

  assign cancel = rst && (step_live || step_start);

  // A block end during a running sweep or a pending load, which only a jump of hits_time in
  // bits 7:0 can bring, is skipped, and the prescalers carry its edges into the next capture.
  logic sweep_done;

  assign sweep_done  = sweep_last && !read_go;
  assign capture_now = capture_1 && !(sweep_busy && !sweep_done) && !load_pending;
  assign next_busy   = capture_go || (sweep_busy && !sweep_done);
  assign next_final  = capture_go ? capture_final : sweep_final;
  assign next_step   = next_busy && step_ok && (capture_go ? capture_final : sweep_step);

  always_comb begin
    sweep_address    = '0;
    sweep_address[4] = sweep_nineteen;
    for (int k = 0; k < GROUPS; k++) begin
      if (sweep_group[k]) sweep_address[7:5] = sweep_address[7:5] | 3'(k);
    end
    for (int k = 0; k < CENTRES; k++) begin
      if (sweep_centre[k]) sweep_address[3:0] = sweep_address[3:0] | 4'(k);
    end
  end

  // A reset stops the sweep, whose counts the next sweep reads as stale anyway.
  always_ff @(posedge clk) begin
    capture_go    <= capture_now && !rst;
    capture_final <= capture_now && final_1 && !rst;
    sweep_busy    <= next_busy && !rst;
    sweep_final   <= next_final;
    sweep_step    <= next_step && !rst;
    // sweep_last marks the sweep's last patch, found a cycle ahead so that the capture
    // strobe to the groups takes one LUT.
    if (rst || capture_go || sweep_done) begin
      sweep_last <= 1'b0;
    end else if (sweep_busy && !read_go) begin
      sweep_last <= (sweep_nineteen || (sweep_centre[CENTRES-1] && sweep_group[GROUPS-1]))
                    && (sweep_centre[CENTRES-1] ? sweep_group[GROUPS-2] : sweep_group[GROUPS-1])
                    && sweep_centre[CENTRES-2];
    end

    if (rst) begin
      sweep_group <= '0;
    end else if (capture_go) begin
      sweep_nineteen <= 1'b0;
      sweep_group    <= GROUPS'(1);
      sweep_centre   <= CENTRES'(1);
    end else if (sweep_done) begin
      sweep_group <= '0;
    end else if (sweep_busy && !read_go) begin
      sweep_centre <= {sweep_centre[CENTRES-2:0], sweep_centre[CENTRES-1]};
      if (sweep_centre[CENTRES-1]) begin
        sweep_group <= {sweep_group[GROUPS-2:0], sweep_group[GROUPS-1]};
        if (sweep_group[GROUPS-1]) sweep_nineteen <= 1'b1;
      end
    end

    if (rst)                          step_live <= 1'b0;
    else if (step_start)              step_live <= 1'b1;
    else if (!step_ok || load_last)   step_live <= 1'b0;

    // Count down to the load, dropped by a reset or by a bin with the loop off
    load_pulse <= 1'b0;
    load_late  <= load_pulse && !rst;
    load_last  <= load_late && !rst;
    if (capture_go && capture_final && step_ok && !rst) begin
      load_pending <= 1'b1;
      load_timer   <= 8'(LOAD_COUNT);
    end else if (!step_ok || rst) begin
      load_pending <= 1'b0;
    end else if (load_pending) begin
      if (load_timer != 8'd1) load_timer <= load_timer - 8'd1;
      if (load_fire) begin
        load_pending <= 1'b0;
        load_pulse   <= loop_enable && !rst;
      end
    end
  end

`ifndef SYNTHESIS
  // Check the reads that stall one sweep, and the load time
  // Read strobes come at least twelve cycles apart, the eleven cycles of a register access and
  // an idle cycle, so a sweep of 192 + n cycles takes at most READ_LIMIT reads, and the last
  // pending value is written long before the load is due.
  localparam int READ_LIMIT = 18;

  logic [7:0] sweep_reads = '0;

  always_ff @(posedge clk) begin
    if (rst || capture_go) sweep_reads <= '0;
    else if (sweep_busy && read_go) sweep_reads <= sweep_reads + 8'd1;
    if (!rst && !capture_go && sweep_busy && read_go && sweep_reads == 8'(READ_LIMIT))
      $error("threshold_loop: more than %0d register reads in one sweep", READ_LIMIT);
    if (!rst && step_ok && load_pending && load_timer == 8'd1 && step_outstanding)
      $error("threshold_loop: load due while pending values are still being written");
  end
`endif

  // Count RAM staleness
  // A core reset makes every count RAM word stale. The flag moves to the sweep of the next
  // capture, whose block holds no edge from before the reset, and that sweep reads every word
  // as zero.
  logic stale_next = 1'b1;
  logic stale_now  = 1'b1;

  always_ff @(posedge clk) begin
    if (capture_now) begin
      stale_now  <= stale_next;
      stale_next <= rst;
    end else begin
      stale_next <= stale_next || rst;
    end
  end

  // Per-patch state
  // acc_sync marks a patch whose accumulator is its threshold shifted left by 8, after a host
  // write, restore or enable, so the accumulator RAM is only written by the sweep. block holds
  // the captured edge count and saturation of a block until the sweep has read it, and after
  // a gate's last block the pending threshold until the load.
  logic [191:0][12:0] threshold_value = {192{13'h1FF0}};
  logic [191:0][12:0] saved_value     = '0;
  logic [191:0][12:0] block           = '0;
  logic [191:0]       saved_valid     = '0;
  logic [191:0]       save_late       = '0;
  logic [191:0]       event_late      = '0;
  logic [191:0]       acc_sync        = '1;
  logic [191:0]       replaced        = '0;

  // Scaler state
  logic [191:0]       hits_1    = '0;
  logic [191:0]       previous  = '0;
  logic [191:0][7:0]  prescaler = '0;
  logic [191:0][5:0]  run       = '0;
  logic [191:0]       saturated = '0;

  assign threshold = threshold_value;

  always_ff @(posedge clk) hits_1 <= hits;

  logic [GROUPS-1:0][PICK_WIDTH-1:0] sweep_pick = '0;

  logic                     pend_valid  = 1'b0;
  logic [2:0]               pend_group  = '0;
  logic [GROUP_PATCHES-1:0] pend_onehot = '0;
  logic [12:0]              pend_data   = '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam logic [15:0] HIGH_USED = high_nibbles(g);

    // Local copies
    // Every group takes its own registered copy of the inputs, strobes, settings and sweep
    // selects, so that no register drives all 192 patches across the die. The copies are kept
    // on the cell, because a kept net alone lets synthesis merge the copies of all groups.
    logic [11:0]        mask_now       = '1;
    logic [11:0]        mask_before    = '1;
    logic [11:0]        link_back      = '0;
    logic               active         = 1'b0;
    logic               on             = 1'b0;
    logic               rise           = 1'b0;
    logic               write_enable   = 1'b0;
    logic [15:0]        write_high;
    logic [15:0]        write_low      = '0;
    logic [12:0]        write_value    = '0;
    logic [1:0][8:0]    local_high     = {9'd285, 9'd105};
    logic               load_set       = 1'b0;
    logic               load_due       = 1'b0;
    logic               local_capture  = 1'b0;
    logic               local_first    = 1'b0;
    logic               local_age      = 1'b0;
    logic               local_window   = 1'b0;
    logic               window_late    = 1'b0;
    logic               rise_late      = 1'b0;
    logic               local_reset    = 1'b1;
    logic               local_cancel   = 1'b0;
    logic               pick_step      = 1'b0;
    logic [GROUP_PATCHES-1:0] pick_onehot  = '0;
    logic [GROUP_PATCHES-1:0] write_onehot = '0;
    logic [12:0]              write_data   = '0;

    // Take the inputs of this cycle, which apply from the next cycle's changes on
    // The patch number of a write is split into one-hot nibbles, so that a patch finds its
    // write with one gate. Saves, restores, host writes and the enable whose inputs arrive
    // while the reset is high are dropped. The load needs the loop enabled in its own bin and
    // the one before, which step_ok has not seen yet.
    (* keep *)
    always_ff @(posedge clk) begin
      mask_now     <= group_rst[g] ? '1 : mask_ahead;
      mask_before  <= mask_now;
      link_back    <= mask_now & ~(group_rst[g] ? '1 : mask_ahead);
      active       <= loop_enable && !group_rst[g];
      rise         <= loop_enable && !on && !group_rst[g];
      if (!group_rst[g]) on <= loop_enable;
      write_enable <= host_write && !group_rst[g];
      write_low    <= 16'(1) << host_patch[3:0];
      write_value  <= host_threshold;
      local_high   <= limit_high;
      load_set     <= load_pulse && loop_enable && !group_rst[g];
      load_due     <= load_set && loop_enable && !group_rst[g];
    end

    // Take the upper nibble of the write's patch number where this group has a patch
    for (genvar j = 0; j < 16; j++) begin : g_high
      if (HIGH_USED[j]) begin : g_used
        (* keep *)
        always_ff @(posedge clk) write_high[j] <= host_patch[7:4] == 4'(j);
      end else begin : g_unused
        always_ff @(posedge clk) write_high[j] <= 1'b0;
      end
    end

    // Take the strobes and selects of the scalers and the sweep
    (* keep *)
    always_ff @(posedge clk) begin
      local_capture  <= capture_now;
      local_first    <= final_1;
      local_age      <= age_now;
      local_window   <= window_1;
      window_late    <= local_window;
      rise_late      <= rise;
      local_reset    <= group_rst[g];
      local_cancel   <= cancel;
      pick_step      <= sweep_step && step_ok && !read_go;
      if (read_go)
        pick_onehot  <= read_place[7:5] == 3'(g) ? select_of(read_place[4], read_place[3:0]) : '0;
      else
        pick_onehot  <= sweep_group[g] ? (sweep_nineteen ? {sweep_centre, CENTRES'(0)}
                                                         : {CENTRES'(0), sweep_centre}) : '0;
      write_onehot   <= pend_valid && pend_group == 3'(g) ? pend_onehot : '0;
      write_data     <= pend_data;
    end

    // Value of a host write or of the enable, by size
    logic [1:0][12:0] bus;

    assign bus[0] = rise ? {local_high[0], 4'd0} : write_value;
    assign bus[1] = rise ? {local_high[1], 4'd0} : write_value;

    logic [GROUP_PATCHES-1:0][PICK_WIDTH-1:0] fields;

    for (genvar i = 0; i < GROUP_PATCHES; i++) begin : g_patch
      localparam int P = patch_of(g, i);
      localparam int SIZE = i >= CENTRES ? 1 : 0;
      localparam logic [11:0] LINKS = links_of(P);

      // Threshold events
      logic host_hit;
      logic lost_before;
      logic lost_now;
      logic returned;
      logic still_saved;
      logic save;
      logic restore;
      logic load;
      logic take_bus;
      logic change;
      logic [12:0] next_value;
      logic sweep_here;
      logic write_here;

      // A saved value is kept only while the loop is on, and the loop was off before a rise.
      assign host_hit    = write_enable && write_high[P / 16] && write_low[P % 16];
      assign lost_before = |(LINKS & mask_before);
      assign lost_now    = |(LINKS & mask_now);
      assign returned    = |(LINKS & link_back);
      assign still_saved = saved_valid[P] && !rise;
      assign save        = active && !lost_before && lost_now && !still_saved;
      assign restore     = active && returned && still_saved;
      assign load        = load_due && !group_rst[g] && !replaced[P] && !event_late[P];

      // Select the saved value, the host value or upper limit, or the pending step
      // A host write is taken before the bin, so a restore or the enable in the same bin
      // replaces it, while the load of the step finds the written value. The save copies the
      // threshold a cycle late, after the load and the host write of its bin, as the model
      // saves. A restore in the cycle after a save finds the saved value still in
      // threshold_value, so that restore keeps the value.
      assign take_bus   = rise || host_hit;
      assign change     = restore ? !save_late[P] : take_bus || load;
      assign next_value = restore ? saved_value[P] : take_bus ? bus[SIZE] : block[P];

      assign sweep_here = pick_onehot[i];
      assign write_here = write_onehot[i];

      always_ff @(posedge clk) begin
        if (change) threshold_value[P] <= next_value;
        save_late[P] <= save;
        if (save_late[P]) saved_value[P] <= threshold_value[P];
        if (active) saved_valid[P] <= lost_now && (still_saved || save);

        // Mark the accumulator and the replaced step a cycle late, which leaves the event logic
        // a cycle of its own. A sweep that reads the patch before the mark comes after the gate
        // end, so the mark discards its step anyway, and the load also looks at the late event,
        // so a write in the bin before the load still replaces the step. The event of the
        // gate's last bin leaves replaced clear, so its step stands. A cancelled step is
        // dropped from every accumulator at once.
        event_late[P] <= host_hit || restore;
        if (event_late[P] || rise_late || local_cancel) acc_sync[P] <= 1'b1;
        else if (sweep_here && pick_step && !replaced[P]) acc_sync[P] <= 1'b0;

        if (window_late)         replaced[P] <= 1'b0;
        else if (event_late[P])  replaced[P] <= 1'b1;
      end

      // Edge count, run length and saturation
      // The prescaler restarts at every capture, so it holds the edges of one block and never
      // wraps. run counts the hits before the previous bin, so 62 of them, the longest run
      // that its LFSR can hold, with the previous and the present hit make 64.
      logic edge_now;
      logic run_full;
      logic saturated_next;

      assign edge_now       = hits_1[P] && !previous[P];
      assign run_full       = run[P] == RUN_FULL;
      assign saturated_next = !local_first && (saturated[P]
                              || (hits_1[P] && previous[P] && run_full && local_age));

      always_ff @(posedge clk) begin
        if (local_reset) begin
          previous[P]  <= 1'b0;
          prescaler[P] <= '0;
          run[P]       <= '0;
          saturated[P] <= 1'b0;
        end else begin
          previous[P] <= hits_1[P];
          if (local_capture) prescaler[P] <= {7'd0, edge_now};
          else if (edge_now) prescaler[P] <= prescaler_step(prescaler[P]);
          if (!previous[P])  run[P] <= '0;
          else if (!run_full) run[P] <= run_step(run[P]);
          saturated[P] <= saturated_next;
        end

        // The capture follows the block's last bin by a cycle, so it takes the registers.
        if (local_capture)   block[P][8:0] <= {saturated[P], prescaler[P]};
        else if (write_here) block[P][8:0] <= write_data[8:0];
        if (write_here)      block[P][12:9] <= write_data[12:9];
      end

      assign fields[i]      = {acc_sync[P], threshold_value[P], block[P][8:0]}
                              & {PICK_WIDTH{sweep_here}};
    end

    // Gather the picked patch
    // It is zero in a group that does not hold the patch, so the groups are merged by an OR.
    always_ff @(posedge clk) begin
      logic [PICK_WIDTH-1:0] gathered;
      gathered = '0;
      for (int i = 0; i < GROUP_PATCHES; i++) gathered = gathered | fields[i];
      sweep_pick[g] <= gathered;
    end
  end

  // Sweep pipeline
  // One patch per cycle. The group pick, the prescaler decode and the count RAM read take two
  // cycles each, and every carry chain of the count, the log ratio, the step and the clamp has
  // a stage of its own.
  localparam int DEPTH = 14;

  logic [DEPTH:0]       stage_valid   = '0;
  logic [DEPTH:0]       stage_final   = '0;
  logic [DEPTH:0]       stage_step    = '0;
  logic [DEPTH:0][7:0]  stage_address = '0;

  always_ff @(posedge clk) begin
    stage_valid[0]   <= sweep_busy && !rst && !read_go;
    stage_final[0]   <= sweep_final;
    stage_step[0]    <= sweep_step && step_ok;
    stage_address[0] <= sweep_address;
    for (int s = 1; s <= DEPTH; s++) begin
      stage_valid[s]   <= stage_valid[s-1] && !rst;
      stage_final[s]   <= stage_final[s-1];
      stage_step[s]    <= stage_step[s-1] && step_ok;
      stage_address[s] <= stage_address[s-1];
    end
  end

  assign step_outstanding = sweep_step || |(stage_valid & stage_step) || pend_valid;
  assign load_fire = !step_outstanding && load_timer == 8'd1;

  // Pick of the group, fields carried down the stages
  logic [PICK_WIDTH-1:0] pick = '0;
  logic [DEPTH:3]        stage_saturated = '0;
  logic [DEPTH:3]        stage_sync      = '0;
  logic [11:3][12:0]     stage_threshold = '0;

  always_ff @(posedge clk) begin
    logic [PICK_WIDTH-1:0] merged;
    merged = '0;
    for (int g = 0; g < GROUPS; g++) merged = merged | sweep_pick[g];
    pick <= merged;
    stage_saturated[3] <= pick[8];
    stage_sync[3]      <= pick[22];
    stage_threshold[3] <= pick[21:9];
    for (int s = 4; s <= DEPTH; s++) begin
      stage_saturated[s] <= stage_saturated[s-1];
      stage_sync[s]      <= stage_sync[s-1];
    end
    for (int s = 4; s <= 11; s++) stage_threshold[s] <= stage_threshold[s-1];
  end

  // Count RAM: edge count so far in the gate
  logic [27:0] count_ram [256];
  logic [27:0] count_read = '0;
  logic        count_write;
  logic [27:0] count_data;

  always_ff @(posedge clk) begin
    count_read <= count_ram[stage_address[2]];
    if (count_write) count_ram[stage_address[4]] <= count_data;
  end

  // Counts of the block and of the gate
  logic [3:0][7:0]  edges_by_top  = '0;
  logic [1:0]       prescaler_top = '0;
  logic [7:0]       block_edges   = '0;
  logic [27:0]      count_before  = '0;
  logic [27:0]      gate_total;
  logic [27:0]      gate_count    = '0;

  // Decode the prescaler state in two steps, the table for each value of its top two bits
  // first.
  always_ff @(posedge clk) begin
    for (int top = 0; top < 4; top++) edges_by_top[top] <= PRESCALER_COUNT[8 * {2'(top), pick[5:0]} +: 8];
    prescaler_top <= pick[7:6];
    block_edges   <= edges_by_top[prescaler_top];
    count_before  <= count_read;
    gate_count    <= gate_total;
  end

  assign gate_total  = (stale_now ? '0 : count_before) + 28'(block_edges);
  assign count_write = stage_valid[4];
  assign count_data  = stage_final[4] ? '0 : gate_total;

  // Snapshot RAM, read by the host
  logic [27:0] snapshot_ram [256];
  logic [27:0] snapshot_read   = '0;
  logic [7:0]  read_early      = '0;
  logic [7:0]  read_address    = '0;

  initial begin
    for (int i = 0; i < 256; i++) snapshot_ram[i] = '0;
  end

  // Pass the word being written around the RAM, whose other port would return no defined
  // data for it.
  logic snapshot_write;

  assign snapshot_write = stage_valid[4] && stage_final[4];

  always_ff @(posedge clk) begin
    if (snapshot_write) snapshot_ram[stage_address[4]] <= gate_total;
    read_early   <= read_place;
    read_address <= read_early;
    if (snapshot_write && stage_address[4] == read_address) snapshot_read <= gate_total;
    else                                                   snapshot_read <= snapshot_ram[read_address];
  end

  logic [27:0] count_held = '0;

  always_ff @(posedge clk) if (read_wait[2]) count_held <= snapshot_read;

  assign read_count     = count_held;
  // Take the read's threshold as it leaves the merge, and hold it until the next read
  logic [12:0] read_held = '0;

  always_ff @(posedge clk) begin
    read_wait <= {read_wait[1:0], read_go};
    if (read_wait[2]) read_held <= pick[21:9];
  end

  assign read_threshold = read_held;

  // Step of the accumulator
  logic [27:0]        count_plus  = '0;
  logic [27:0]        count_norm  = '0;
  logic [6:0][2:0]    count_tops  = '0;
  logic [4:0]         count_top   = '0;
  logic [12:0]        count_log   = '0;
  logic signed [13:0] error       = '0;
  logic signed [17:0] scaled      = '0;
  logic signed [14:0] step        = '0;
  logic signed [22:0] acc_sum     = '0;
  logic signed [22:0] acc_floor   = '0;
  logic [20:0]        acc_new     = '0;
  logic [20:0]        acc_ram [256];
  logic [20:0]        acc_read    = '0;
  logic [20:0]        acc_late    = '0;

  logic [20:0]        acc_in;
  logic signed [22:0] acc_low     = '0;
  logic signed [22:0] acc_high    = '0;
  logic               size_at_error;
  logic               size_at_floor;
  logic               size_at_ceiling;

  assign size_at_error   = stage_address[8][4];
  assign size_at_floor   = stage_address[11][4];
  assign size_at_ceiling = stage_address[12][4];
  assign acc_in   = stage_sync[11] ? {stage_threshold[11], 8'd0} : acc_late;

  always_ff @(posedge clk) begin
    count_plus <= gate_count + 28'd1;
    count_tops <= nibble_tops(gate_count + 28'd1);
    count_norm <= count_plus;
    count_top  <= top_bit(count_tops);
    count_log  <= log_code(count_norm, count_top);
    error      <= 14'($signed({1'b0, count_log}) - $signed({1'b0, set_log[size_at_error]}));
    scaled     <= (18'(error) <<< 4) >>> gain;
    if (stage_saturated[10])        step <= STEP_LIMIT;
    else if (scaled > 18'(STEP_LIMIT))  step <= STEP_LIMIT;
    else if (scaled < -18'(STEP_LIMIT)) step <= -STEP_LIMIT;
    else                            step <= 15'(scaled);
    // Read a stage early and register the word again, which keeps the RAM's slow output
    // out of the adder's cycle.
    acc_read   <= acc_ram[stage_address[9]];
    acc_late   <= acc_read;
    acc_sum    <= $signed({2'b00, acc_in}) + 23'(step);
    acc_low    <= 23'({low_limit[size_at_floor], 12'd0});
    acc_high   <= 23'({high_limit[size_at_ceiling], 12'd0});
    acc_floor  <= acc_sum < acc_low ? acc_low : acc_sum;
    acc_new    <= 21'(acc_floor > acc_high ? acc_high : acc_floor);
    if (stage_valid[14] && stage_step[14]) acc_ram[stage_address[14]] <= acc_new;
  end

  // Pending value out to the groups
  always_ff @(posedge clk) begin
    pend_valid  <= stage_valid[14] && stage_step[14] && !rst;
    pend_group  <= stage_address[14][7:5];
    pend_onehot <= select_of(stage_address[14][4], stage_address[14][3:0]);
    pend_data   <= acc_new[20:8];
  end

  /* verilator lint_on PROCASSINIT */

endmodule
