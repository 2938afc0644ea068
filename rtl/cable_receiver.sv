// Cable LVDS receiver

module cable_receiver #(
  parameter int CORE_BIN_LAG = 5
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             edge_clk,
  input  logic             gearing_rst,
  input  logic [7:0]       data_pad,
  input  logic             clock_pad,
  input  logic [10:0]      core_bin,
  input  logic [8:0]       playout_delay,
  input  logic             link_test,
  input  logic             clear_errors,
  input  logic [8:0][6:0]  offset,
  output logic             write_enable,
  output logic [8:0]       write_address,
  output logic [34:0]      write_data,
  output logic             up,
  output logic             late,
  output logic             in_time,
  output logic             arrival_valid,
  output logic [10:0]      arrival,
  output logic [8:0]       pin_errors
);
  localparam int CLOCK_LANE = 8;

  logic [8:0]      pad;
  logic [8:0]      delayed;
  logic [8:0][3:0] raw;
  logic            loadn;
  logic [8:0]      move;
  logic [8:0]      direction;
  logic            delay_ready;
  logic            train;

  assign pad = {clock_pad, data_pad};

  // delay every lane and gear it down on the bank's edge clock, raw[l][0] received first
  for (genvar l = 0; l < 9; l++) begin : g_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) lane_delay (
      .A(pad[l]), .LOADN(loadn), .MOVE(move[l]), .DIRECTION(direction[l]), .Z(delayed[l]), .CFLAG()
    );
    IDDRX2F lane_capture (
      .D(delayed[l]), .SCLK(clk), .ECLK(edge_clk), .RST(gearing_rst), .ALIGNWD(1'b0),
      .Q3(raw[l][3]), .Q2(raw[l][2]), .Q1(raw[l][1]), .Q0(raw[l][0])
    );
  end

  // The clock lane carries one 0-to-1 step per bin (1100 and 1110 alike). Its position in
  // the raw word is the tap class for the sweep and sets the word boundary.
  logic [1:0] step_position;
  logic [2:0] step_count;
  logic       step_single;

  always_comb begin
    step_position = '0;
    step_count = '0;
    for (int i = 0; i < 4; i++) begin
      if (!raw[CLOCK_LANE][i] && raw[CLOCK_LANE][(i + 1) % 4]) begin
        step_count = step_count + 3'd1;
        step_position = 2'(i);
      end
    end
  end

  assign step_single = step_count == 3'd1;

  link_delay_control #(.PINS(9), .UI_TAPS(80), .STEP_TAPS(2)) delay_control (
    .clk(clk), .rst(rst), .train(train),
    .sample_class(step_position), .sample_clean(step_single),
    .offset(offset), .loadn(loadn), .move(move), .direction(direction), .ready(delay_ready)
  );

  // align the words, bin starts at the 1 after the step
  logic [1:0]      rotation;
  logic [8:0][3:0] raw_last;
  logic [8:0][3:0] aligned;
  logic [3:0]      clock_next;
  logic [3:0]      clock_word;
  logic            clock_good;
  logic            mark;
  logic [31:0]     word;

  // decode the clock lane in the same cycle as its alignment
  assign clock_next = 4'({raw[CLOCK_LANE], raw_last[CLOCK_LANE]} >> rotation);

  always_ff @(posedge clk) begin
    for (int l = 0; l < 9; l++) begin
      raw_last[l] <= raw[l];
      aligned[l] <= 4'({raw[l], raw_last[l]} >> rotation);
    end
    clock_good <= clock_next[0] && clock_next[1] && !clock_next[3];
    mark <= clock_next[0] && clock_next[1] && !clock_next[3] && clock_next[2];
  end

  assign clock_word = aligned[CLOCK_LANE];

  for (genvar l = 0; l < 8; l++) begin : g_code
    assign word[4*l +: 4] = {aligned[l][0], aligned[l][1], aligned[l][2], aligned[l][3]};
  end

  // Correct the crossed core bin a cycle ahead of the arrival capture. CORE_BIN_LAG counts
  // this register too.
  logic [10:0] core_bin_now;

  always_ff @(posedge clk) core_bin_now <= core_bin + 11'(CORE_BIN_LAG);

  // link state, the step held at one position while aligning
  logic       align_load;
  logic [1:0] align_value;
  logic       mark_expected;
  logic       up_check_enable;
  logic       seed;
  logic       counting;
  logic       errors_gate;

  link_state #(.WORD_WIDTH(32), .CORE_BIN_LAG(0), .SEED_BINS(2)) link (
    .clk(clk), .rst(rst), .delay_ready(delay_ready),
    .align_clean(step_single), .align_class(step_position),
    .clock_good(clock_good), .mark(mark), .frame_bad(1'b0), .word(word),
    .core_bin(core_bin_now), .playout_delay(playout_delay), .link_test(link_test),
    .clear_errors(clear_errors), .train(train), .align_load(align_load), .align_value(align_value),
    .write_enable(write_enable), .write_address(write_address), .write_data(write_data),
    .up(up), .late(late), .in_time(in_time), .arrival_valid(arrival_valid), .arrival(arrival),
    .down_event(), .mark_expected(mark_expected), .check_enable(),
    .up_check_enable(up_check_enable), .seed(seed), .counting(counting), .errors_gate(errors_gate)
  );

  always_ff @(posedge clk) begin
    if (rst)             rotation <= '0;
    else if (align_load) rotation <= align_value + 2'd1;
  end

  // PRBS on the data lanes, fixed pattern on the clock lane
  logic [8:0] errors_now;

  for (genvar l = 0; l < 8; l++) begin : g_check
    prbs7_checker #(.BITS(4)) lane_check (
      .clk(clk), .seed(seed), .count(counting), .data(aligned[l]), .error(errors_now[l])
    );
  end

  assign errors_now[CLOCK_LANE] = up_check_enable && clock_word != (mark_expected ? 4'b0111 : 4'b0011);

  always_ff @(posedge clk) pin_errors <= errors_gate ? '0 : errors_now;
endmodule
