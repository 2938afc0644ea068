// Link receivers and playout

module link_receivers (
  input  logic                   core_clk,
  input  logic [12:0]            core_rst,
  input  logic                   edge_clk,
  input  logic                   pll_a_locked,
  input  logic [191:0]           bp_data,
  input  logic [7:0]             bp_clk,
  input  logic [7:0]             bp_frame,
  input  logic [31:0]            cbl_data,
  input  logic [3:0]             cbl_clk,
  input  logic [10:0]            core_bin,
  input  logic                   core_synced,
  input  logic [8:0]             playout_delay,
  input  logic                   link_test,
  input  logic [11:0]            host_link_mask,
  input  logic [7:0][25:0][6:0]  bp_offset,
  input  logic [3:0][8:0][6:0]   cable_offset,
  input  logic                   clear_errors,
  output logic [127:0][3:0]      raw_codes,
  output logic [10:0]            read_bin,
  output logic [11:0]            read_mask,
  output logic [11:0]            link_up,
  output logic [11:0]            link_late,
  output logic [11:0][10:0]      arrival,
  output logic [11:0]            arrival_valid,
  output logic [11:0][15:0]      link_downs,
  input  logic [8:0]             count_index,
  output logic [15:0]            count_data,
  output logic                   cable_clocks_ok
);
  // The core bin reaches the arrival five bins late: one source register, two synchronizer
  // stages, the Gray decode register and the receiver's sum register, with the cable clock half
  // a bin behind.
  localparam int CORE_BIN_LAG = 5;

  // Each link takes its own copy of the core reset, and the shared logic the last one
  logic shared_rst;

  assign shared_rst = core_rst[12];

  logic [11:0]      in_time;
  logic [11:0]      down_event;
  logic [10:0]      read_bin_early;
  logic [10:0]      read_bin_late;
  logic [7:0][50:0] bp_word;
  logic [3:0][34:0] cable_word;

  // Read bin two bins ahead of the word it returns. No word is used before the core bin
  // has seen a sync mark, so a link that is up before then cannot fill the delay lines.
  logic [10:0] read_bin_middle;
  logic [2:0]  synced;

  always_ff @(posedge core_clk) begin
    if (shared_rst) begin
      read_bin_early <= '0;
      read_bin_middle <= '0;
      read_bin_late <= '0;
      synced <= '0;
    end else begin
      read_bin_early <= core_bin - 11'(playout_delay);
      read_bin_middle <= read_bin_early;
      read_bin_late <= read_bin_middle;
      synced <= {synced[1:0], core_synced};
    end
  end

  // Scan the pin error flags into their counts. Boards take indices 32 k + p and cables
  // 256 + 16 c + l, the pin numbers of BOARD_PIN and CABLE_LANE.
  // The links sit on three sides of the die. Every link runs its own copy of the scan index,
  // and the flags come back through registers: link copy, flag, side OR, merged OR, merged copy
  // and flag_seen.
  localparam int FLAG_DELAY = 7;
  // The side masks are one flat vector, because Icarus takes no packed array parameter.
  localparam logic [35:0] SIDE_LINKS = {12'b0000_1110_0000, 12'b1111_0001_0000, 12'b0000_0000_1111};

  logic [11:0]      visit_flag;
  logic [2:0]       side_flag;
  logic             visit_any;
  logic             visit_merged;

  pin_error_counts #(.FLAG_DELAY(FLAG_DELAY)) error_counts (
    .clk(core_clk), .rst(shared_rst), .clear(clear_errors), .visit_flag(visit_merged),
    .read_index(count_index), .read_count(count_data)
  );

  // Merge the flags per side, then across the die. The merged flag takes a second register on
  // its way to the counts, so neither hop has to cross the whole die.
  always_ff @(posedge core_clk) begin
    if (shared_rst) begin
      side_flag <= '0;
      visit_any <= 1'b0;
      visit_merged <= 1'b0;
    end else begin
      for (int s = 0; s < 3; s++) side_flag[s] <= |(visit_flag & SIDE_LINKS[12 * s +: 12]);
      visit_any <= |side_flag;
      visit_merged <= visit_any;
    end
  end

  // backplane boards on the core clock
  for (genvar k = 0; k < 8; k++) begin : g_board
    logic link_rst;

    assign link_rst = core_rst[k];

    logic        write_enable;
    logic [8:0]  write_address;
    logic [50:0] write_data;
    logic [25:0] pin_errors;

    bp_receiver receiver (
      .clk(core_clk), .rst(link_rst),
      .data_pad(bp_data[24*k +: 24]), .clock_pad(bp_clk[k]), .frame_pad(bp_frame[k]),
      .core_bin(core_bin), .playout_delay(playout_delay), .link_test(link_test),
      .clear_errors(clear_errors), .offset(bp_offset[k]),
      .write_enable(write_enable), .write_address(write_address), .write_data(write_data),
      .up(link_up[k]), .late(link_late[k]), .in_time(in_time[k]),
      .arrival_valid(arrival_valid[k]), .arrival(arrival[k]),
      .down_event(down_event[k]), .pin_errors(pin_errors)
    );

    error_flags #(.PINS(26), .FIRST(32 * k)) pin_flags (
      .clk(core_clk), .rst(link_rst), .clear(clear_errors), .set(pin_errors),
      .visit_flag(visit_flag[k])
    );

    // Copy the core bin and D next to the buffer and subtract there. The copies take what
    // read_bin_early takes, so the address equals its low bits in every cycle, and no single
    // register drives the block RAMs of every link across the die. A copied difference would
    // not do, because synthesis merges equal subtractors, and keep only holds the registers.
    logic [8:0] bin_copy;
    logic [8:0] delay_copy;
    logic [8:0] read_address;

    (* keep *) always_ff @(posedge core_clk) begin
      if (link_rst) begin
        bin_copy <= '0;
        delay_copy <= '0;
      end else begin
        bin_copy <= core_bin[8:0];
        delay_copy <= playout_delay;
      end
    end

    assign read_address = bin_copy - delay_copy;

    playout_buffer #(.WIDTH(51)) buffer (
      .write_clk(core_clk), .write_enable(write_enable), .write_address(write_address),
      .write_data(write_data), .read_clk(core_clk), .read_address(read_address), .read_data(bp_word[k])
    );
  end

  // cable banks 6 and 7, each with its own edge clock gate and divider
  logic [1:0] stop;
  logic [1:0] divider_rst;
  logic [1:0] bank_edge_clk;
  logic [1:0] cable_clk;
  logic [1:0] clock_ok;
  logic [1:0] cable_hold;
  logic [1:0] cable_rst;

  logic [1:0][10:0] bank_core_bin;
  logic [1:0][8:0]  bank_delay;
  logic [1:0]       bank_link_test;
  logic [1:0]       bank_clear;
  logic [1:0]       bank_generation;

  // Every clear_errors steps the clear generation. Cable error events carry the generation
  // that their bank had seen, and the core drops those of an older one, because they can
  // still be in the crossing when the core clears its flags.
  logic clear_generation;

  always_ff @(posedge core_clk) begin
    if (shared_rst)        clear_generation <= 1'b0;
    else if (clear_errors) clear_generation <= !clear_generation;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    // nextpnr gives each bank ECLK0 first, and the left side's second divider only reaches
    // ECLK1, so bank 7 takes its edge clock through a bridge, which lands it on ECLK1
    logic edge_in;

    if (b == 1) begin : g_bridge
      ECLKBRIDGECS edge_bridge (.CLK0(edge_clk), .CLK1(edge_clk), .SEL(1'b0), .ECSOUT(edge_in));
    end else begin : g_direct
      assign edge_in = edge_clk;
    end

    ECLKSYNCB edge_gate (.ECLKI(edge_in), .STOP(stop[b]), .ECLKO(bank_edge_clk[b]));

    CLKDIVF #(.DIV("2.0")) divider (
      .CLKI(bank_edge_clk[b]), .RST(divider_rst[b]), .ALIGNWD(1'b0), .CDIVX(cable_clk[b])
    );

    link_clock_restart restart (
      .core_clk(core_clk), .core_rst(shared_rst), .edge_clk(edge_clk), .cable_clk(cable_clk[b]),
      .pll_locked(pll_a_locked), .stop(stop[b]), .divider_rst(divider_rst[b]), .clock_ok(clock_ok[b])
    );

    // hold the bank's cable domain in reset until its clock phase has been checked
    always_ff @(posedge core_clk) begin
      if (shared_rst) cable_hold[b] <= 1'b1;
      else          cable_hold[b] <= !clock_ok[b];
    end

    cdc_reset_sync sync_rst (.clk(cable_clk[b]), .rst_in(cable_hold[b]), .rst_out(cable_rst[b]), .rst_async());

    // core bin, settings and the clear pulse into the cable domain
    logic [10:0] bin_decoded;

    cdc_gray_count #(.WIDTH(11)) cross_bin (
      .source_clk(core_clk), .source_rst(shared_rst), .count_in(core_bin),
      .target_clk(cable_clk[b]), .target_rst(cable_rst[b]), .count_out(bin_decoded)
    );

    // register the decoded bin before the receivers add its lag
    always_ff @(posedge cable_clk[b]) bank_core_bin[b] <= bin_decoded;

    logic [9:0] settings_seen;
    logic [9:0] settings_last;

    cdc_sync #(.WIDTH(10)) sync_settings (
      .clk(cable_clk[b]), .rst(cable_rst[b]), .d({link_test, playout_delay}), .q(settings_seen)
    );

    // take a setting only when two samples agree, so a change is never seen half done
    always_ff @(posedge cable_clk[b]) begin
      if (cable_rst[b]) begin
        settings_last <= '0;
        bank_link_test[b] <= 1'b0;
        bank_delay[b] <= '0;
      end else begin
        settings_last <= settings_seen;
        if (settings_seen == settings_last) {bank_link_test[b], bank_delay[b]} <= settings_seen;
      end
    end

    // a change of the clear generation clears the bank's checkers
    logic generation_seen;
    logic generation_last;

    cdc_sync cross_clear (
      .clk(cable_clk[b]), .rst(cable_rst[b]), .d(clear_generation), .q(generation_seen)
    );

    always_ff @(posedge cable_clk[b]) begin
      if (cable_rst[b]) generation_last <= 1'b0;
      else              generation_last <= generation_seen;
    end

    assign bank_generation[b] = generation_seen;
    assign bank_clear[b] = generation_seen != generation_last;
  end

  assign cable_clocks_ok = &clock_ok;

  // cables, two per bank
  for (genvar c = 0; c < 4; c++) begin : g_cable
    logic link_rst;

    assign link_rst = core_rst[8 + c];

    localparam int B = c / 2;

    logic             write_enable;
    logic [8:0]       write_address;
    logic [34:0]      write_data;
    logic [8:0][6:0]  offset;
    logic             up;
    logic             late;
    logic             cable_in_time;
    logic             valid;
    logic [10:0]      measured;
    logic [8:0]       pin_errors;
    logic [2:0]       state_seen;
    logic [12:0]      status_seen;
    logic [8:0]       events_seen;

    // The core's view of the link is held in reset while its bank is held. The bank's clock is
    // stopped from the core reset until its phase check passes, and the link state keeps its
    // value until the cable reset is applied on that clock, which happens before the check ends.
    // The view therefore reads the link as down, and counts no down event for it, from the core
    // reset until the link has retrained.
    logic view_hold;
    logic view_rst;

    (* keep *) always_ff @(posedge core_clk) begin
      if (link_rst) view_hold <= 1'b1;
      else          view_hold <= !clock_ok[B];
    end

    assign view_rst = link_rst || view_hold;

    // A torn offset lasts one cycle and can cost one step in the wrong direction, which the
    // next visit of that lane takes back, so the offsets need no agreement filter.
    cdc_sync #(.WIDTH(63)) sync_offset (
      .clk(cable_clk[B]), .rst(cable_rst[B]), .d(cable_offset[c]), .q(offset)
    );

    cable_receiver #(.CORE_BIN_LAG(CORE_BIN_LAG)) receiver (
      .clk(cable_clk[B]), .rst(cable_rst[B]), .edge_clk(bank_edge_clk[B]), .gearing_rst(divider_rst[B]),
      .data_pad(cbl_data[8*c +: 8]), .clock_pad(cbl_clk[c]),
      .core_bin(bank_core_bin[B]), .playout_delay(bank_delay[B]), .link_test(bank_link_test[B]),
      .clear_errors(bank_clear[B]), .offset(offset),
      .write_enable(write_enable), .write_address(write_address), .write_data(write_data),
      .up(up), .late(late), .in_time(cable_in_time), .arrival_valid(valid), .arrival(measured),
      .pin_errors(pin_errors)
    );

    // read address next to the buffer, as for the boards
    logic [8:0] bin_copy;
    logic [8:0] delay_copy;
    logic [8:0] read_address;

    (* keep *) always_ff @(posedge core_clk) begin
      if (link_rst) begin
        bin_copy <= '0;
        delay_copy <= '0;
      end else begin
        bin_copy <= core_bin[8:0];
        delay_copy <= playout_delay;
      end
    end

    assign read_address = bin_copy - delay_copy;

    playout_buffer #(.WIDTH(35)) buffer (
      .write_clk(cable_clk[B]), .write_enable(write_enable), .write_address(write_address),
      .write_data(write_data), .read_clk(core_clk), .read_address(read_address), .read_data(cable_word[c])
    );

    // Link state crosses bit by bit. Only in_time gates the data, so no pair of bits has to agree.
    cdc_sync #(.WIDTH(3)) sync_state (
      .clk(core_clk), .rst(view_rst), .d({up, late, cable_in_time}), .q(state_seen)
    );

    assign link_up[8 + c] = state_seen[2];
    assign link_late[8 + c] = state_seen[1];
    assign in_time[8 + c] = state_seen[0];

    // arrival and error events as one snapshot
    link_snapshot #(.WIDTH(13), .EVENTS(9)) status (
      .source_clk(cable_clk[B]), .source_rst(cable_rst[B]),
      .source_data({bank_generation[B], valid, measured}), .source_events(pin_errors),
      .source_clear(bank_clear[B]),
      .target_clk(core_clk), .target_rst(view_rst), .target_data(status_seen),
      .target_events(events_seen)
    );

    assign arrival_valid[8 + c] = status_seen[11] && state_seen[2];
    assign arrival[8 + c] = status_seen[10:0];

    error_flags #(.PINS(9), .FIRST(256 + 16 * c)) pin_flags (
      .clk(core_clk), .rst(link_rst), .clear(clear_errors),
      .set(status_seen[12] == clear_generation ? events_seen : '0), .visit_flag(visit_flag[8 + c])
    );

    // a cable link has gone down when its synchronized up level falls
    logic up_last;

    always_ff @(posedge core_clk) begin
      if (view_rst) up_last <= 1'b0;
      else          up_last <= state_seen[2];
    end

    assign down_event[8 + c] = up_last && !state_seen[2];
  end

  // down event counters
  for (genvar l = 0; l < 12; l++) begin : g_downs
    logic [15:0] downs;

    always_ff @(posedge core_clk) begin
      if (core_rst[l])                       downs <= '0;
      else if (clear_errors)                 downs <= '0;
      else if (down_event[l] && downs != '1) downs <= downs + 16'd1;
    end

    assign link_downs[l] = downs;
  end

  // A word is used only when it is valid, carries the tag of the bin being read and its link is
  // up, in time and not masked by the host. Otherwise all of the link's channels read zero.
  logic [11:0]       use_word;
  logic [11:0]       use_held;
  logic [11:0][1:0]  word_tag;
  logic [11:0]       word_valid;
  logic [127:0][3:0] codes;
  logic [127:0][3:0] codes_held;
  logic [10:0]       read_bin_held;
  logic [1:0]        read_tag;

  for (genvar k = 0; k < 8; k++) begin : g_board_read
    assign word_valid[k] = bp_word[k][50];
    assign word_tag[k] = bp_word[k][49:48];
    for (genvar j = 0; j < 12; j++) begin : g_channel
      assign codes[12*k + j] = bp_word[k][4*j +: 4];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_cable_read
    assign word_valid[8 + c] = cable_word[c][34];
    assign word_tag[8 + c] = cable_word[c][33:32];
    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign codes[96 + 8*c + l] = cable_word[c][4*l +: 4];
    end
  end

  assign read_tag = read_bin_late[10:9];

  for (genvar l = 0; l < 12; l++) begin : g_use
    assign use_word[l] = word_valid[l] && word_tag[l] == read_tag && in_time[l] && !host_link_mask[l]
                         && synced[2];
  end

  // decide the use one bin before the codes are cleared
  always_ff @(posedge core_clk) codes_held <= codes;

  always_ff @(posedge core_clk) begin
    if (shared_rst) begin
      use_held <= '0;
      read_bin_held <= '0;
      read_bin <= '0;
      read_mask <= '1;
    end else begin
      use_held <= use_word;
      read_bin_held <= read_bin_late;
      read_bin <= read_bin_held;
      read_mask <= ~use_held;
    end
  end

  // Masked codes clear through the synchronous reset of their registers.
  function automatic logic [3:0] link_of(int ch);
    return 4'(ch < 96 ? ch / 12 : 8 + (ch - 96) / 8);
  endfunction

  always_ff @(posedge core_clk) begin
    for (int ch = 0; ch < 128; ch++) begin
      if (core_rst[link_of(ch)] || !use_held[link_of(ch)]) raw_codes[ch] <= 4'd0;
      else                                                 raw_codes[ch] <= codes_held[ch];
    end
  end
endmodule
