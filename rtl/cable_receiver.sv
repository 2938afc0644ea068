// Cable LVDS receiver

module cable_receiver #(
  parameter int CORE_BIN_LAG = 3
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
  output logic [8:0][15:0] errors
);
  localparam int CLOCK_LANE = 8;

  typedef enum logic [1:0] {TRAIN, ALIGN, WAIT_MARK, UP} link_state_t;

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

  // link state
  link_state_t state;
  logic [11:0] count;
  logic [1:0]  bad_run;
  logic [10:0] bin;
  logic        scrub_done;
  logic [1:0]  position;
  logic        training_seen;
  logic        mark_expected;
  logic        lose_link;
  logic        word_valid;
  logic        accept_mark;

  assign lose_link = (mark != mark_expected) || (!clock_good && bad_run == 2'd3);
  assign word_valid = clock_good && !lose_link;
  assign accept_mark = state == WAIT_MARK && mark && scrub_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= TRAIN;
      train <= 1'b0;
      rotation <= '0;
      count <= '0;
      bad_run <= '0;
      training_seen <= 1'b0;
      position <= '0;
      up <= 1'b0;
    end else begin
      train <= 1'b0;

      case (state)
        // The delay control drops ready one cycle after a train pulse, so wait a cycle first.
        TRAIN: begin
          count <= '0;
          training_seen <= 1'b1;
          if (training_seen && delay_ready) state <= ALIGN;
        end

        // the step must sit at one position for 16 bins running
        ALIGN: begin
          count <= count + 12'd1;
          if (count == '0) begin
            position <= step_position;
            if (!step_single) begin
              train <= 1'b1;
              training_seen <= 1'b0;
              state <= TRAIN;
            end
          end else if (count <= 12'd15) begin
            if (!step_single || step_position != position) begin
              train <= 1'b1;
              training_seen <= 1'b0;
              state <= TRAIN;
            end
            if (count == 12'd15) rotation <= position + 2'd1;
          end else if (count == 12'd18) begin
            count <= '0;
            bad_run <= '0;
            state <= WAIT_MARK;
          end
        end

        // wait for a 1110 mark once the buffer has been scrubbed
        WAIT_MARK: begin
          count <= count + 12'd1;
          bad_run <= clock_good ? 2'd0 : bad_run + 2'd1;
          if ((!clock_good && bad_run == 2'd3) || count == 12'hfff) begin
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
            train <= 1'b1;
            training_seen <= 1'b0;
            state <= TRAIN;
          end
        end

        default: state <= TRAIN;
      endcase
    end
  end

  // write every bin, invalid words over the whole buffer while the link is not up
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

  // measure the arrival at every frame mark write, correcting the core bin for its crossing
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
        arrival <= core_bin + 11'(CORE_BIN_LAG);
        arrival_valid <= 1'b1;
      end
      late <= up && arrival_valid && late_now;
      in_time <= up && arrival_valid && !late_now;
    end
  end

  // PRBS on the data lanes, fixed pattern on the clock lane
  logic       check_enable;
  logic       counter_clear;
  logic       counting;
  logic [1:0] seed_left;
  logic       seed;
  logic [2:0] clock_mismatches;
  logic [3:0] clock_difference;

  assign check_enable = link_test && (state == WAIT_MARK || state == UP);
  assign clock_difference = clock_word ^ (mark_expected ? 4'b0111 : 4'b0011);
  assign clock_mismatches = (link_test && state == UP)
    ? 3'(clock_difference[0]) + 3'(clock_difference[1]) + 3'(clock_difference[2]) + 3'(clock_difference[3])
    : 3'd0;

  // Register the clear and the count enable in every receiver. Keep stops synthesis from merging
  // them into one far-reaching register for all links. The clear lasts four cycles to flush the
  // checkers, and the seeding restarts when the check starts and after every clear.
  logic [2:0] clear_run;

  (* keep *) always_ff @(posedge clk) begin
    clear_run <= {clear_run[1:0], rst || clear_errors};
    counter_clear <= rst || clear_errors || clear_run != '0;
    if (!check_enable || counter_clear) seed_left <= 2'd2;
    else if (seed_left != '0)           seed_left <= seed_left - 2'd1;
    counting <= check_enable && !seed && !counter_clear && !clear_errors;
  end

  assign seed = seed_left != '0;

  for (genvar l = 0; l < 8; l++) begin : g_check
    prbs7_checker #(.BITS(4)) lane_check (
      .clk(clk), .clear(counter_clear), .seed(seed), .count(counting),
      .data(aligned[l]), .errors(errors[l])
    );
  end

  saturating_error_counter #(.WIDTH(3), .MAXIMUM(4)) clock_counter (
    .clk(clk), .clear(counter_clear), .increment(clock_mismatches), .count(errors[CLOCK_LANE])
  );
endmodule
