// Link state and status

module link_state #(
  parameter int WORD_WIDTH = 48,
  parameter int CORE_BIN_LAG = 0,
  parameter int SEED_BINS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  delay_ready,
  input  logic                  align_clean,
  input  logic [1:0]            align_class,
  input  logic                  clock_good,
  input  logic                  mark,
  input  logic                  frame_bad,
  input  logic [WORD_WIDTH-1:0] word,
  input  logic [10:0]           core_bin,
  input  logic [8:0]            playout_delay,
  input  logic                  link_test,
  input  logic                  clear_errors,
  output logic                  train,
  output logic                  align_load,
  output logic [1:0]            align_value,
  output logic                  write_enable,
  output logic [8:0]            write_address,
  output logic [WORD_WIDTH+2:0] write_data,
  output logic                  up,
  output logic                  late,
  output logic                  in_time,
  output logic                  arrival_valid,
  output logic [10:0]           arrival,
  output logic                  down_event,
  output logic                  mark_expected,
  output logic                  check_enable,
  output logic                  up_check_enable,
  output logic                  seed,
  output logic                  counting,
  output logic                  errors_gate
);
  localparam int SEED_WIDTH = $clog2(SEED_BINS + 1);

  typedef enum logic [1:0] {TRAIN, ALIGN, WAIT_MARK, UP} link_state_t;

  link_state_t state;
  logic [11:0] count;
  logic [2:0]  bad_run;
  logic [10:0] bin;
  logic        scrub_done;
  logic        training_seen;
  logic        lose_link;
  logic        word_valid;
  logic        accept_mark;

  // Bad bins run as a thermometer code, so four in a row are one bit and not a compare
  assign lose_link = (mark != mark_expected) || frame_bad || (!clock_good && bad_run[2]);
  assign word_valid = clock_good && !lose_link;
  assign accept_mark = state == WAIT_MARK && mark && clock_good && !frame_bad && scrub_done;
  assign align_load = state == ALIGN && count == 12'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= TRAIN;
      train <= 1'b0;
      count <= '0;
      bad_run <= '0;
      training_seen <= 1'b0;
      align_value <= '0;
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

        // the clock class must stay clean and alike for 16 bins running
        ALIGN: begin
          count <= count + 12'd1;
          if (count == '0) begin
            align_value <= align_class;
            if (!align_clean) begin
              train <= 1'b1;
              training_seen <= 1'b0;
              state <= TRAIN;
            end
          end else if (count <= 12'd15) begin
            if (!align_clean || align_class != align_value) begin
              train <= 1'b1;
              training_seen <= 1'b0;
              state <= TRAIN;
            end
          end else if (count == 12'd18) begin
            count <= '0;
            bad_run <= '0;
            state <= WAIT_MARK;
          end
        end

        // wait for a frame mark once the buffer has been scrubbed
        WAIT_MARK: begin
          count <= count + 12'd1;
          bad_run <= clock_good ? 3'd0 : {bad_run[1:0], 1'b1};
          if ((!clock_good && bad_run[2]) || frame_bad || count == 12'hfff) begin
            train <= 1'b1;
            training_seen <= 1'b0;
            state <= TRAIN;
          end else if (accept_mark) begin
            up <= 1'b1;
            state <= UP;
          end
        end

        UP: begin
          bad_run <= clock_good ? 3'd0 : {bad_run[1:0], 1'b1};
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

  always_ff @(posedge clk) begin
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

  // Measure the arrival at the write of every frame mark, where the link bin is zero, with the
  // core bin corrected for its crossing. A link is late when its words are written less than
  // two bins ahead of their read.
  // The core bin is captured from a copy of its own a cycle late, and the arrival is the copy
  // itself in the cycle after a capture. A register that took the core bin at once would be
  // placed by the counter across the die, with its enable from this state machine.
  // Compare both registers before the select, so that the select comes after the adder and
  // not in front of it. The select is written as gates because Yosys moves a mux of two
  // compares with a common input in front of one shared compare.
  logic [10:0] bin_copy;
  logic        capture;
  logic [10:0] arrival_held;
  logic        late_copy;
  logic        late_held;
  logic        late_now;

  // Copy D beside the compare as well, a cycle late like the bin
  // The setting register sits across the die from most links.
  logic [8:0] delay_copy;

  (* keep *) always_ff @(posedge clk) begin
    bin_copy <= core_bin + 11'(CORE_BIN_LAG);
    delay_copy <= playout_delay;
  end

  assign arrival = capture ? bin_copy : arrival_held;
  assign late_copy = 12'(bin_copy) + 12'd2 > 12'(delay_copy);
  assign late_held = 12'(arrival_held) + 12'd2 > 12'(delay_copy);
  assign late_now = (capture && late_copy) || (!capture && late_held);

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      arrival_held <= '0;
      arrival_valid <= 1'b0;
      late <= 1'b0;
      in_time <= 1'b0;
    end else begin
      capture <= up && write_mark;
      arrival_held <= arrival;
      if (!up)             arrival_valid <= 1'b0;
      else if (write_mark) arrival_valid <= 1'b1;
      late <= up && arrival_valid && late_now;
      in_time <= up && arrival_valid && !late_now;
    end
  end

  // Register the clear and the count enable in every receiver. Keep stops synthesis from merging
  // them into one far-reaching register for all links. The gate lasts five cycles to flush the
  // checkers, and the seeding restarts when the check starts and after every clear.
  logic [2:0]            clear_run;
  logic                  counter_clear;
  logic [SEED_WIDTH-1:0] seed_left;

  assign check_enable = link_test && (state == WAIT_MARK || state == UP);
  assign up_check_enable = link_test && state == UP;
  assign errors_gate = counter_clear || clear_errors;

  // The reset sets the clear run and the clear at once, as it does the other state here, so
  // that the reset net reaches only their set inputs. Synthesis would otherwise share one
  // rst || clear_errors LUT among all links and route it across the die. The sync of the core
  // reset holds it for at least three clock edges, after which the shift through the clear
  // run leaves it full, as the preset does.
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      clear_run     <= '1;
      counter_clear <= 1'b1;
    end else begin
      clear_run     <= {clear_run[1:0], clear_errors};
      counter_clear <= clear_errors || clear_run != '0;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!check_enable || counter_clear) seed_left <= SEED_WIDTH'(SEED_BINS);
    else if (seed_left != '0)           seed_left <= seed_left - SEED_WIDTH'(1);
    counting <= check_enable && !seed && !counter_clear && !clear_errors;
  end

  assign seed = seed_left != '0;
endmodule
