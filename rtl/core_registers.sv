// Core registers

module core_registers (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   handshake_rst,
  input  logic                   handshake_held,

  input  logic                   req,
  input  logic [1:0]             req_tag,
  input  logic                   req_write,
  input  logic [15:0]            req_address,
  input  logic [27:0]            req_wdata,
  output logic                   ack,
  output logic [1:0]             ack_tag,
  output logic                   ack_error,
  output logic [31:0]            rdata,
  output logic                   core_up,

  output logic                   trigger_enable,
  output logic                   link_test,
  output logic                   clear_timestamp,
  output logic                   clear_errors,
  output logic                   busy_force,
  output logic [8:0]             playout_delay,
  output logic [10:0]            accept_latency,
  output logic                   d_written,
  output logic [11:0]            host_link_mask,
  output logic [127:0][3:0]      channel_delay,
  output logic [127:0][3:0]      channel_clip,
  output logic [127:0]           channel_mask,
  output logic [7:0][25:0][6:0]  bp_offset,
  output logic [3:0][8:0][6:0]   cable_offset,
  output logic [191:0]           patch_enable,

  output logic                   loop_enable,
  output logic [4:0]             loop_gate,
  output logic [3:0]             loop_gain,
  output logic [27:0]            setpoint_7,
  output logic [27:0]            setpoint_19,
  output logic [1:0][8:0]        limit_low,
  output logic [1:0][8:0]        limit_high,
  output logic                   threshold_write,
  output logic [7:0]             threshold_patch,
  output logic [12:0]            threshold_data,
  output logic                   loop_read_strobe,
  output logic [7:0]             loop_read_patch,
  input  logic [12:0]            loop_threshold,
  input  logic [27:0]            loop_count,

  input  logic [11:0]            link_up,
  input  logic                   cable_clocks_ok,
  input  logic [11:0]            link_late,
  input  logic [11:0][10:0]      arrival,
  input  logic [11:0]            arrival_valid,
  input  logic [11:0][15:0]      link_downs,
  output logic [8:0]             count_index,
  input  logic [15:0]            count_data,
  input  logic                   armed,
  input  logic                   sync_seen,
  input  logic [15:0]            sync_errors,
  input  logic [47:0]            timestamp,
  input  logic [31:0]            events,
  input  logic [31:0]            events_dropped,
  input  logic [31:0]            readout_status
);

  /* verilator lint_off PROCASSINIT */

  // Host settings
  // None of these has a reset. They start from their configuration values, so only a
  // power-on clears them, and a core reset after a clock loss keeps the latency.
  logic [3:0]             control_value      = '0;
  logic [8:0]             delay_value        = 9'd16;
  logic                   delay_written      = 1'b0;
  logic [10:0]            latency_value      = '0;
  logic [11:0]            link_mask_value    = '0;
  logic [127:0][8:0]      channel_value;
  logic [7:0][25:0][6:0]  bp_offset_value;
  logic [3:0][8:0][6:0]   cable_offset_value;
  logic [191:0]           enable_value;
  logic [4:0]             gate_value         = 5'd20;
  logic [3:0]             gain_value         = 4'd2;
  logic [27:0]            setpoint_7_value   = 28'd32;
  logic [27:0]            setpoint_19_value  = 28'd32;
  logic [1:0][8:0]        low_value          = {9'd2, 9'd1};
  logic [1:0][8:0]        high_value         = {9'd285, 9'd105};

  assign trigger_enable = control_value[0];
  assign link_test      = control_value[1];
  assign busy_force     = control_value[3];
  assign loop_enable    = control_value[2];
  assign loop_gate      = gate_value;
  assign loop_gain      = gain_value;
  assign setpoint_7     = setpoint_7_value;
  assign setpoint_19    = setpoint_19_value;
  assign limit_low      = low_value;
  assign limit_high     = high_value;
  assign patch_enable   = enable_value;
  assign playout_delay  = delay_value;
  assign accept_latency = latency_value;
  assign d_written      = delay_written;
  assign host_link_mask = link_mask_value;
  assign bp_offset      = bp_offset_value;
  assign cable_offset   = cable_offset_value;

  for (genvar c = 0; c < 128; c++) begin : g_channel_out
    assign channel_delay[c] = channel_value[c][3:0];
    assign channel_clip[c]  = channel_value[c][7:4];
    assign channel_mask[c]  = channel_value[c][8];
  end


  // Handshake, core end
  // The address decode is registered in ACCESS_ADDRESS. A link word passes six registers
  // after the decode before the result is formed, so the access waits in ACCESS_WAIT for
  // WAIT_CYCLES after ACCESS_GATHER.
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_ADDRESS,
    ACCESS_DECODE,
    ACCESS_GATHER,
    ACCESS_WAIT,
    ACCESS_FORM,
    ACCESS_SELECT,
    ACCESS_ACK
  } access_state_t;

  localparam int WAIT_CYCLES = 5;

  access_state_t access_state;
  logic [2:0]    wait_left;
  logic          req_sync;

  cdc_sync sync_req (.clk(clk), .rst(handshake_rst), .d(req), .q(req_sync));

  // Show the core up
  // The level clears on the held request of the handshake reset, so the sys end refuses core
  // accesses at once, also with the core clock stopped.
  always_ff @(posedge clk or posedge handshake_held) begin
    if (handshake_held) core_up <= 1'b0;
    else                core_up <= !handshake_rst;
  end

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      access_state <= ACCESS_IDLE;
      wait_left    <= '0;
      ack          <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE:    if (req_sync) access_state <= ACCESS_ADDRESS;
        ACCESS_ADDRESS: access_state <= ACCESS_DECODE;
        ACCESS_DECODE:  access_state <= ACCESS_GATHER;
        ACCESS_GATHER: begin
          access_state <= ACCESS_WAIT;
          wait_left    <= 3'(WAIT_CYCLES - 1);
        end
        ACCESS_WAIT: begin
          if (wait_left == '0) access_state <= ACCESS_FORM;
          else                 wait_left    <= wait_left - 3'd1;
        end
        ACCESS_FORM:   access_state <= ACCESS_SELECT;
        ACCESS_SELECT: begin
          access_state <= ACCESS_ACK;
          ack          <= 1'b1;
        end
        default: begin
          if (!req_sync) begin
            access_state <= ACCESS_IDLE;
            ack          <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the request
  // The sys end holds these fields from before the request line rises until after it falls.
  logic        request_write   = 1'b0;
  logic [15:0] request_address = '0;
  logic [27:0] request_wdata   = '0;
  logic [1:0]  request_tag     = '0;

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && req_sync) begin
      request_write   <= req_write;
      request_address <= req_address;
      request_wdata   <= req_wdata;
      request_tag     <= req_tag;
    end
  end

  // Decode the address one cycle after the capture
  logic [15:0] a;
  logic        aligned      = 1'b0;
  logic        is_control   = 1'b0;
  logic        is_arrival   = 1'b0;
  logic        is_downs     = 1'b0;
  logic        is_channel   = 1'b0;
  logic        is_bp        = 1'b0;
  logic        is_cable     = 1'b0;
  logic        is_threshold = 1'b0;
  logic        is_scaler    = 1'b0;
  logic        is_loop      = 1'b0;
  logic        is_readout   = 1'b0;
  logic [2:0]  channel_row  = '0;

  assign a = request_address;

  always_ff @(posedge clk) begin
    aligned      <= a[1:0] == 2'b00;
    is_control   <= a[15:5] == 11'h080;
    is_arrival   <= a[15:6] == 10'h041 && a[5:2] < 4'd12;
    is_downs     <= a[15:6] == 10'h042 && a[5:2] < 4'd12;
    is_channel   <= a[15:10] == 6'h04 && (a[9:8] == 2'd1 || a[9:8] == 2'd2);
    is_bp        <= a[15:10] == 6'h05 && a[6:2] < 5'd26;
    is_cable     <= a[15:8] == 8'h18 && a[5:2] < 4'd9;
    is_threshold <= a[15:10] == 6'h08 && a[9:8] != 2'd3;
    is_scaler    <= a[15:10] == 6'h09 && a[9:8] != 2'd3;
    is_loop      <= a[15:5] == 11'h140 && a[4:2] < 3'd6;
    is_readout   <= a[15:5] == 11'h081 && a[4:2] < 3'd3;
    channel_row  <= 3'(a[9:6] - 4'd4);
  end

  // Register the write strobes as row and column selects
  // The strobes have no reset, so a reset that asserts near a clock edge can never leave
  // a setting with a part of its bits written. They are loaded in every cycle and are
  // high for the one cycle after decode.
  logic        write_now;
  logic [3:0]  control_write   = '0;
  logic [5:0]  loop_write      = '0;
  logic [11:0] enable_write    = '0;
  logic [7:0]  channel_write   = '0;
  logic [7:0]  bp_write        = '0;
  logic [3:0]  cable_write     = '0;
  logic [15:0] column          = '0;
  logic [25:0] pin_column      = '0;

  // Decode a write only while the core is up. The handshake reset reaches the sequencer only on
  // core clock edges, so after a stop of the clock it would still finish a write that the sys end
  // has answered with an error. core_up clears on the held request instead, and each setting
  // loads from one strobe register, which gives core_up a cycle to resolve.
  assign write_now = access_state == ACCESS_DECODE && request_write && aligned && core_up;

  always_ff @(posedge clk) begin
    control_write   <= write_now && is_control && !a[4] ? 4'(1) << a[3:2]         : '0;
    loop_write      <= write_now && is_loop             ? 6'(8'(1) << a[4:2])     : '0;
    enable_write    <= write_now && is_threshold        ? 12'(16'(1) << a[9:6])   : '0;
    channel_write   <= write_now && is_channel          ? 8'(1) << channel_row    : '0;
    bp_write        <= write_now && is_bp               ? 8'(1) << a[9:7]         : '0;
    cable_write     <= write_now && is_cable            ? 4'(1) << a[7:6]         : '0;
    column          <= 16'(1) << a[5:2];
    pin_column      <= 26'(32'(1) << a[6:2]);
  end

  // Write the settings
  logic [27:0] wdata;

  assign wdata = request_wdata;

  always_ff @(posedge clk) begin
    if (control_write[0]) control_value <= {wdata[8], wdata[4], wdata[1], wdata[0]};
    if (control_write[1]) begin
      delay_value   <= wdata[8:0];
      delay_written <= 1'b1;
    end
    if (control_write[2]) latency_value   <= wdata[10:0];
    if (control_write[3]) link_mask_value <= wdata[11:0];

    if (loop_write[0]) gate_value        <= wdata[4:0];
    if (loop_write[1]) gain_value        <= wdata[3:0];
    if (loop_write[2]) setpoint_7_value  <= wdata[27:0];
    if (loop_write[3]) setpoint_19_value <= wdata[27:0];
    if (loop_write[4]) begin
      low_value[0]  <= wdata[8:0];
      high_value[0] <= wdata[24:16];
    end
    if (loop_write[5]) begin
      low_value[1]  <= wdata[8:0];
      high_value[1] <= wdata[24:16];
    end
  end

  // Pass threshold writes to the loop, which holds the thresholds
  always_ff @(posedge clk) begin
    threshold_write <= write_now && is_threshold;
    threshold_patch <= a[9:2];
    threshold_data  <= wdata[12:0];
  end

  // Carry the wide writes to their settings through three replicated stages
  // The channel, threshold and offset settings sit next to the units that read them, across
  // the whole die. Every four groups share a first copy of the column and data (a hub), and
  // each group then takes its own two copies of them and of its strobe, so no register drives
  // more than a few copies far away. The write lands three cycles after the strobe. Nothing
  // reads a setting back from its flip-flops.
  logic [1:0][15:0] channel_column_hub;
  logic [1:0][8:0]  channel_data_hub;
  logic [2:0][15:0] threshold_column_hub;
  logic [2:0]       threshold_data_hub;
  logic [1:0][25:0] bp_column_hub;
  logic [1:0][6:0]  bp_data_hub;
  logic [8:0]       cable_column_hub;
  logic [6:0]       cable_data_hub;

  for (genvar h = 0; h < 2; h++) begin : g_channel_hub
    (* keep *) always_ff @(posedge clk) begin
      channel_column_hub[h] <= column;
      channel_data_hub[h]   <= wdata[8:0];
    end
  end

  for (genvar h = 0; h < 3; h++) begin : g_threshold_hub
    (* keep *) always_ff @(posedge clk) begin
      threshold_column_hub[h] <= column;
      threshold_data_hub[h]   <= wdata[16];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_bp_hub
    (* keep *) always_ff @(posedge clk) begin
      bp_column_hub[h] <= pin_column;
      bp_data_hub[h]   <= wdata[6:0];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    cable_column_hub <= column[8:0];
    cable_data_hub   <= wdata[6:0];
  end

  for (genvar g = 0; g < 8; g++) begin : g_channel_write
    setting_group #(.COLUMNS(16), .WIDTH(9), .INITIAL(9'h0F0)) group (
      .clk(clk), .strobe(channel_write[g]), .column(channel_column_hub[g / 4]),
      .data(channel_data_hub[g / 4]), .value(channel_value[16 * g +: 16])
    );
  end

  for (genvar g = 0; g < 12; g++) begin : g_threshold_write
    setting_group #(.COLUMNS(16), .WIDTH(1), .INITIAL(1'b1)) group (
      .clk(clk), .strobe(enable_write[g]), .column(threshold_column_hub[g / 4]),
      .data(threshold_data_hub[g / 4]), .value(enable_value[16 * g +: 16])
    );
  end

  for (genvar k = 0; k < 8; k++) begin : g_bp_write
    setting_group #(.COLUMNS(26), .WIDTH(7), .INITIAL(7'd0)) group (
      .clk(clk), .strobe(bp_write[k]), .column(bp_column_hub[k / 4]),
      .data(bp_data_hub[k / 4]), .value(bp_offset_value[k])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_cable_write
    setting_group #(.COLUMNS(9), .WIDTH(7), .INITIAL(7'd0)) group (
      .clk(clk), .strobe(cable_write[c]), .column(cable_column_hub),
      .data(cable_data_hub), .value(cable_offset_value[c])
    );
  end

  // Shadow copy of the wide settings for reading
  // Patch enables, channels and offsets are read back from a block RAM that is written
  // together with their flip-flops, which saves a wide multiplexer. Like the flip-flops it
  // starts at the power-on values and has no reset. Thresholds are read from the loop.
  logic [9:0]  shadow [1024];
  logic [9:0]  shadow_address;
  logic        shadow_write       = 1'b0;
  logic [9:0]  shadow_write_index = '0;
  logic [9:0]  shadow_write_data  = '0;
  logic [9:0]  shadow_read        = '0;

  initial begin
    for (int i = 0; i < 1024; i++) shadow[i] = '0;
    for (int i = 0; i < 192; i++) shadow[i] = 10'h200;
    for (int i = 256; i < 384; i++) shadow[i] = 10'h0F0;
  end

  always_comb begin
    if (is_threshold)    shadow_address = {2'b00, a[9:2]};
    else if (is_channel) shadow_address = {3'b010, channel_row, a[5:2]};
    else if (is_bp)      shadow_address = {2'b10, a[9:2]};
    else                 shadow_address = {4'b1100, a[7:2]};
  end

  always_ff @(posedge clk) begin
    shadow_write       <= write_now && (is_threshold || is_channel || is_bp || is_cable);
    shadow_write_index <= shadow_address;
    if (is_threshold)    shadow_write_data <= {wdata[16], 9'd0};
    else if (is_channel) shadow_write_data <= {1'b0, wdata[8:0]};
    else                 shadow_write_data <= {3'd0, wdata[6:0]};

    if (shadow_write) shadow[shadow_write_index] <= shadow_write_data;
    shadow_read <= shadow[shadow_address];
  end

  // Self-clearing control bits
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_timestamp <= 1'b0;
      clear_errors    <= 1'b0;
    end else begin
      clear_timestamp <= control_write[0] && wdata[2];
      clear_errors    <= control_write[0] && wdata[3];
    end
  end

  // Take the status inputs next to the read multiplexers
  // They come from the receivers and the timebase, so they pass one register here first. The
  // timestamp is copied as one word, so its two halves still belong to the same cycle.
  logic [24:0] status_local    = '0;
  logic [18:0] core_local      = '0;
  logic [47:0] timestamp_local = '0;
  logic [2:0][31:0] readout_local = '0;

  always_ff @(posedge clk) begin
    readout_local   <= {readout_status, events_dropped, events};
    status_local    <= {cable_clocks_ok, link_late, link_up};
    core_local      <= {sync_errors, delay_written, sync_seen, armed};
    timestamp_local <= timestamp;
  end

  // Read the local registers at the decode
  // Reading TIMESTAMP_LO latches the upper bits of the same timestamp.
  logic [15:0] timestamp_high = '0;
  logic [31:0] control_read   = '0;
  logic [31:0] loop_read      = '0;
  logic [31:0] readout_read   = '0;
  logic [8:0]  group          = '0;
  logic        group_mapped   = 1'b0;

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_DECODE) begin
      if (!request_write && is_control && a[4:2] == 3'd6) timestamp_high <= timestamp_local[47:32];

      case (a[4:2])
        3'd0: control_read <= {23'd0, control_value[3], 3'd0, control_value[2], 2'd0,
                               control_value[1:0]};
        3'd1: control_read <= {23'd0, delay_value};
        3'd2: control_read <= {21'd0, latency_value};
        3'd3: control_read <= {20'd0, link_mask_value};
        3'd4: control_read <= {status_local[24], 3'd0, status_local[23:12], 4'd0,
                               status_local[11:0]};
        3'd5: control_read <= {core_local[18:3], 13'd0, core_local[2:0]};
        3'd6: control_read <= timestamp_local[31:0];
        default: control_read <= {16'd0, timestamp_high};
      endcase

      case (a[4:2])
        3'd0: loop_read <= {27'd0, gate_value};
        3'd1: loop_read <= {28'd0, gain_value};
        3'd2: loop_read <= {4'd0, setpoint_7_value};
        3'd3: loop_read <= {4'd0, setpoint_19_value};
        3'd4: loop_read <= {7'd0, high_value[0], 7'd0, low_value[0]};
        default: loop_read <= {7'd0, high_value[1], 7'd0, low_value[1]};
      endcase

      readout_read <= readout_local[a[3:2] == 2'd2 ? 2 : a[3:2] == 2'd1 ? 1 : 0];

      group        <= aligned ? {is_readout, is_scaler, is_loop, is_cable, is_bp, is_channel,
                                 is_threshold, is_arrival || is_downs, is_control}
                              : '0;
      group_mapped <= aligned && (is_control || is_arrival || is_downs || is_channel || is_bp
                                  || is_cable || is_threshold || is_scaler || is_loop
                                  || is_readout);
    end
  end

  // Read the shadow copy one cycle after the decode
  logic [31:0] threshold_read = '0;
  logic [31:0] channel_read   = '0;
  logic [6:0]  offset_read    = '0;

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_GATHER) begin
      threshold_read <= {15'd0, shadow_read[9], 16'd0};
      channel_read   <= {23'd0, shadow_read[8:0]};
      offset_read    <= shadow_read[6:0];
    end
  end

  // Read the pin error count
  // The counts sit in a block RAM of the link receivers, indexed 32 k + p for board k pin p and
  // 256 + 16 c + l for cable c lane l. The address is held from the decode until the access
  // ends, and the count follows it by four cycles.
  logic [15:0] pin_count = '0;

  always_ff @(posedge clk) begin
    count_index <= a[11] ? {3'b100, a[7:2]} : {1'b0, a[9:2]};
    pin_count   <= count_data;
  end

  // Read the arrival and link down tables
  // These sit at the receivers around the die. The decode registers a select bit per link in
  // a hub, and every link then takes its own copy through two more registers, so no decoded
  // address crosses the die in one cycle. Each link clears its word unless it is selected. The
  // words come back through one more register each and are ORed next to the last stage. These
  // registers run in every cycle and are neither enabled nor reset. The copies have the same
  // inputs, so each process is kept whole to stop synthesis from merging them.
  logic        link_downs_hub;
  logic [11:0] link_select_hub;

  (* keep *) always_ff @(posedge clk) begin
    link_downs_hub   <= a[7];
    link_select_hub  <= aligned && (is_arrival || is_downs) ? 12'(16'(1) << a[5:2]) : '0;
  end

  logic [11:0][31:0] link_carry;

  for (genvar l = 0; l < 12; l++) begin : g_link_read
    logic        downs_near;
    logic        select_near;
    logic        downs_far;
    logic        select_far;
    logic [31:0] part;

    (* keep *) always_ff @(posedge clk) begin
      downs_near  <= link_downs_hub;
      select_near <= link_select_hub[l];
      downs_far   <= downs_near;
      select_far  <= select_near;
    end

    always_ff @(posedge clk) begin
      if (!select_far)    part <= '0;
      else if (downs_far) part <= {16'd0, link_downs[l]};
      else                part <= {arrival_valid[l], 20'd0, arrival[l]};
      link_carry[l] <= part;
    end
  end

  // Merge the selected words
  logic [31:0] link_any;
  logic [31:0] link_read = '0;

  always_comb begin
    link_any = '0;
    for (int l = 0; l < 12; l++) link_any = link_any | link_carry[l];
  end

  always_ff @(posedge clk) link_read <= link_any;

  // Take the loop's answer for the patch of the request
  // The patch number is held from the decode to the end of the access, and the answer
  // follows the strobe by five cycles, long before the last stage.
  logic [12:0] threshold_value = '0;
  logic [27:0] count_value     = '0;

  assign loop_read_strobe = access_state == ACCESS_ADDRESS && !request_write;
  assign loop_read_patch  = a[9:2];

  always_ff @(posedge clk) begin
    threshold_value <= loop_threshold;
    count_value     <= loop_count;
  end

  // Read, last stage, by group
  // Unmapped addresses read as zero. The result is held for one cycle before
  // the acknowledge rises.
  logic [31:0] read_data  = '0;
  logic [1:0]  read_tag   = '0;
  logic        read_error = 1'b0;

  assign rdata     = read_data;
  assign ack_tag   = read_tag;
  assign ack_error = read_error;

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_FORM) begin
      read_data <= ({32{group[0]}} & control_read)
                 | ({32{group[1]}} & link_read)
                 | ({32{group[2]}} & (threshold_read | {19'd0, threshold_value}))
                 | ({32{group[3]}} & channel_read)
                 | ({32{group[4] || group[5]}} & {pin_count, 9'd0, offset_read})
                 | ({32{group[6]}} & loop_read)
                 | ({32{group[7]}} & {4'd0, count_value})
                 | ({32{group[8]}} & readout_read);
      read_tag   <= request_tag;
      read_error <= !group_mapped;
    end
  end

endmodule
