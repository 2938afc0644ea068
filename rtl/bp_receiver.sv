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
  output logic [25:0][15:0] errors
);
  localparam int CLOCK_PIN = 24;
  localparam int FRAME_PIN = 25;

  typedef enum logic [1:0] {TRAIN, ALIGN, WAIT_MARK, UP} link_state_t;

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
  // the alignment below retrains at once instead of after a full sweep.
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

  always_ff @(posedge clk) begin
    rise_last <= rise;
    fall_last <= fall;
    first <= order ? fall_last : rise_last;
    second <= order ? rise : fall_last;
  end

  logic        clock_good;
  logic        mark;
  logic        frame_bad;
  logic [47:0] word;

  assign clock_good = first[CLOCK_PIN] && !second[CLOCK_PIN];
  assign mark = first[FRAME_PIN];
  assign frame_bad = second[FRAME_PIN];

  for (genvar j = 0; j < 12; j++) begin : g_channel
    assign word[4*j +: 4] = {first[2*j], second[2*j], first[2*j+1], second[2*j+1]};
  end

  // link state
  link_state_t state;
  logic [11:0] count;
  logic [1:0]  bad_run;
  logic [10:0] bin;
  logic        scrub_done;
  logic        pattern;
  logic        training_seen;
  logic        mark_expected;
  logic        lose_link;
  logic        word_valid;
  logic        accept_mark;

  assign lose_link = (mark != mark_expected) || frame_bad || (!clock_good && bad_run == 2'd3);
  assign word_valid = clock_good && !lose_link;
  assign accept_mark = state == WAIT_MARK && mark && clock_good && !frame_bad && scrub_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= TRAIN;
      train <= 1'b0;
      order <= 1'b0;
      count <= '0;
      bad_run <= '0;
      training_seen <= 1'b0;
      pattern <= 1'b0;
      down_event <= 1'b0;
      up <= 1'b0;
    end else begin
      train <= 1'b0;
      down_event <= 1'b0;

      case (state)
        // The delay control drops ready one cycle after a train pulse, so wait a cycle first.
        TRAIN: begin
          count <= '0;
          training_seen <= 1'b1;
          if (training_seen && delay_ready) state <= ALIGN;
        end

        // read the word order from the clock pin, (1, 0) or (0, 1) in 16 bins running
        ALIGN: begin
          count <= count + 12'd1;
          if (count == '0) begin
            pattern <= fall[CLOCK_PIN];
            if (rise[CLOCK_PIN] == fall[CLOCK_PIN]) begin
              train <= 1'b1;
              training_seen <= 1'b0;
              state <= TRAIN;
            end
          end else if (count <= 12'd15) begin
            if (rise[CLOCK_PIN] == fall[CLOCK_PIN] || fall[CLOCK_PIN] != pattern) begin
              train <= 1'b1;
              training_seen <= 1'b0;
              state <= TRAIN;
            end
            if (count == 12'd15) order <= pattern;
          end else if (count == 12'd18) begin
            count <= '0;
            bad_run <= '0;
            state <= WAIT_MARK;
          end
        end

        // wait for a frame mark once the buffer has been scrubbed
        WAIT_MARK: begin
          count <= count + 12'd1;
          bad_run <= clock_good ? 2'd0 : bad_run + 2'd1;
          if ((!clock_good && bad_run == 2'd3) || frame_bad || count == 12'hfff) begin
            train <= 1'b1;
            training_seen <= 1'b0;
            state <= TRAIN;
          end else if (accept_mark) begin
            up <= 1'b1;
            state <= UP;
          end
        end

        UP: begin
          bad_run <= clock_good ? 2'd0 : bad_run + 2'd1;
          if (lose_link) begin
            up <= 1'b0;
            down_event <= 1'b1;
            train <= 1'b1;
            training_seen <= 1'b0;
            state <= TRAIN;
          end
        end

        default: state <= TRAIN;
      endcase
    end
  end

  // Write every bin. While the link is not up the bin counter runs on as a scrub address and
  // invalid words go over the whole buffer, so that no word of an earlier connection can pass
  // the tag check later.
  logic write_valid;
  logic write_mark;

  assign write_valid = (state == UP && word_valid) || accept_mark;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bin <= '0;
      mark_expected <= 1'b1;
      scrub_done <= 1'b0;
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_mark <= 1'b0;
    end else begin
      if (accept_mark)                   bin <= 11'd1;
      else if (state == UP && lose_link) bin <= '0;
      else                               bin <= bin + 11'd1;

      // flag bin 0 a cycle ahead
      if (accept_mark)                   mark_expected <= 1'b0;
      else if (state == UP && lose_link) mark_expected <= 1'b1;
      else                               mark_expected <= &bin;

      if (state == UP)             scrub_done <= 1'b0;
      else if (bin[8:0] == 9'd511) scrub_done <= 1'b1;

      write_enable <= 1'b1;
      write_address <= accept_mark ? 9'd0 : bin[8:0];
      write_data <= {write_valid, accept_mark ? 2'b00 : bin[10:9], word};
      write_mark <= write_valid && mark;
    end
  end

  // Measure the arrival at the write of every frame mark, where the link bin is zero.
  // A link is late when its words are written less than two bins ahead of their read.
  logic late_now;

  assign late_now = 12'(arrival) + 12'd2 > 12'(playout_delay);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      arrival <= '0;
      arrival_valid <= 1'b0;
      late <= 1'b0;
      in_time <= 1'b0;
    end else begin
      if (!up) begin
        arrival_valid <= 1'b0;
      end else if (write_mark) begin
        arrival <= core_bin;
        arrival_valid <= 1'b1;
      end
      late <= up && arrival_valid && late_now;
      in_time <= up && arrival_valid && !late_now;
    end
  end

  // PRBS on the data pins, fixed patterns on the clock and frame pins
  logic       check_enable;
  logic       frame_check_enable;
  logic       counter_clear;
  logic       counting;
  logic [2:0] seed_left;
  logic       seed;
  logic [1:0] clock_mismatches;
  logic [1:0] frame_mismatches;

  assign check_enable = link_test && (state == WAIT_MARK || state == UP);
  assign frame_check_enable = link_test && state == UP;
  assign clock_mismatches = check_enable ? 2'(!first[CLOCK_PIN]) + 2'(second[CLOCK_PIN]) : 2'd0;
  assign frame_mismatches = frame_check_enable ? 2'(mark != mark_expected) + 2'(second[FRAME_PIN]) : 2'd0;

  // Register the clear and the count enable in every receiver. Keep stops synthesis from merging
  // them into one far-reaching register for all links. The clear lasts four cycles to flush the
  // checkers, and the seeding restarts when the check starts and after every clear.
  logic [2:0] clear_run;

  (* keep *) always_ff @(posedge clk) begin
    clear_run <= {clear_run[1:0], rst || clear_errors};
    counter_clear <= rst || clear_errors || clear_run != '0;
    if (!check_enable || counter_clear) seed_left <= 3'd4;
    else if (seed_left != '0)           seed_left <= seed_left - 3'd1;
    counting <= check_enable && !seed && !counter_clear && !clear_errors;
  end

  assign seed = seed_left != '0;

  for (genvar p = 0; p < 24; p++) begin : g_check
    prbs7_checker #(.BITS(2)) pin_check (
      .clk(clk), .clear(counter_clear), .seed(seed), .count(counting),
      .data({second[p], first[p]}), .errors(errors[p])
    );
  end

  saturating_error_counter #(.WIDTH(2), .MAXIMUM(2)) clock_counter (
    .clk(clk), .clear(counter_clear), .increment(clock_mismatches), .count(errors[CLOCK_PIN])
  );

  saturating_error_counter #(.WIDTH(2), .MAXIMUM(2)) frame_counter (
    .clk(clk), .clear(counter_clear), .increment(frame_mismatches), .count(errors[FRAME_PIN])
  );
endmodule
