// Backplane bus receiver

module bp_receiver (
  input  logic              clk,
  input  logic              rst,
  input  logic [23:0]       data_pad,
  input  logic              clock_pad,
  input  logic              frame_pad,
  input  logic [10:0]       core_bin,
  input  logic [8:0]        playout_delay,
  input  logic              link_test,
  input  logic              clear_errors,
  input  logic [25:0][6:0]  offset,
  output logic              write_enable,
  output logic [8:0]        write_address,
  output logic [50:0]       write_data,
  output logic              up,
  output logic              late,
  output logic              in_time,
  output logic              arrival_valid,
  output logic [10:0]       arrival,
  output logic              down_event,
  output logic [25:0]       pin_errors
);
  localparam int CLOCK_PIN = 24;
  localparam int FRAME_PIN = 25;

  logic [25:0] pad;
  logic [25:0] delayed;
  logic [25:0] rise;
  logic [25:0] fall;
  logic        loadn;
  logic [25:0] move;
  logic [25:0] direction;
  logic        delay_ready;
  logic        train;

  assign pad = {frame_pad, clock_pad, data_pad};

  // delay and capture every pin on the core clock
  for (genvar p = 0; p < 26; p++) begin : g_pin
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) pin_delay (
      .A(pad[p]), .LOADN(loadn), .MOVE(move[p]), .DIRECTION(direction[p]), .Z(delayed[p]), .CFLAG()
    );
    IDDRX1F pin_capture (.D(delayed[p]), .SCLK(clk), .RST(1'b0), .Q0(rise[p]), .Q1(fall[p]));
  end

  // A clock pin that does not toggle reads alike at both edges, so the sweep ends at tap 0 and
  // the alignment retrains at once instead of after a full sweep.
  link_delay_control #(.PINS(26), .UI_TAPS(160), .STEP_TAPS(4)) delay_control (
    .clk(clk), .rst(rst), .train(train),
    .sample_class({1'b0, rise[CLOCK_PIN]}), .sample_clean(rise[CLOCK_PIN] != fall[CLOCK_PIN]),
    .offset(offset), .loadn(loadn), .move(move), .direction(direction), .ready(delay_ready)
  );

  // pair the half-bits of one bin, first half-bit where the clock pin reads 1
  logic        order;
  logic [25:0] rise_last;
  logic [25:0] fall_last;
  logic [25:0] first;
  logic [25:0] second;

  logic        clock_good;
  logic        mark;
  logic        frame_bad;
  logic [47:0] word;

  // Decode the clock pin from the same samples as first and second, so that the link state
  // takes clock_good straight from a register.
  always_ff @(posedge clk) begin
    rise_last <= rise;
    fall_last <= fall;
    first <= order ? fall_last : rise_last;
    second <= order ? rise : fall_last;
    clock_good <= order ? fall_last[CLOCK_PIN] && !rise[CLOCK_PIN]
                        : rise_last[CLOCK_PIN] && !fall_last[CLOCK_PIN];
  end

  assign mark = first[FRAME_PIN];
  assign frame_bad = second[FRAME_PIN];

  for (genvar j = 0; j < 12; j++) begin : g_channel
    assign word[4*j +: 4] = {first[2*j], second[2*j], first[2*j+1], second[2*j+1]};
  end

  // link state, the word order read from the clock pin as (1, 0) or (0, 1)
  logic       align_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] align_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       mark_expected;
  logic       check_enable;
  logic       up_check_enable;
  logic       seed;
  logic       counting;
  logic       errors_gate;

  link_state #(.WORD_WIDTH(48), .CORE_BIN_LAG(0), .SEED_BINS(4)) link (
    .clk(clk), .rst(rst), .delay_ready(delay_ready),
    .align_clean(rise[CLOCK_PIN] != fall[CLOCK_PIN]), .align_class({1'b0, fall[CLOCK_PIN]}),
    .clock_good(clock_good), .mark(mark), .frame_bad(frame_bad), .word(word),
    .core_bin(core_bin), .playout_delay(playout_delay), .link_test(link_test),
    .clear_errors(clear_errors), .train(train), .align_load(align_load), .align_value(align_value),
    .write_enable(write_enable), .write_address(write_address), .write_data(write_data),
    .up(up), .late(late), .in_time(in_time), .arrival_valid(arrival_valid), .arrival(arrival),
    .down_event(down_event), .mark_expected(mark_expected), .check_enable(check_enable),
    .up_check_enable(up_check_enable), .seed(seed), .counting(counting), .errors_gate(errors_gate)
  );

  always_ff @(posedge clk) begin
    if (rst)             order <= 1'b0;
    else if (align_load) order <= align_value[0];
  end

  // PRBS on the data pins, fixed patterns on the clock and frame pins
  logic [25:0] errors_now;

  for (genvar p = 0; p < 24; p++) begin : g_check
    prbs7_checker #(.BITS(2)) pin_check (
      .clk(clk), .seed(seed), .count(counting), .data({second[p], first[p]}), .error(errors_now[p])
    );
  end

  assign errors_now[CLOCK_PIN] = check_enable && (!first[CLOCK_PIN] || second[CLOCK_PIN]);
  assign errors_now[FRAME_PIN] = up_check_enable && (mark != mark_expected || second[FRAME_PIN]);

  always_ff @(posedge clk) pin_errors <= errors_gate ? '0 : errors_now;
endmodule
