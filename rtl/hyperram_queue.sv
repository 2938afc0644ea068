// HyperRAM frame queue

module hyperram_queue #(
  parameter int RESET_CLOCKS   = 32,
  parameter int STARTUP_CLOCKS = 15_000,
  parameter int LATENCY_CLOCKS = 9,
  parameter int BURST_WORDS    = 360,
  parameter int SLOTS          = 5_785
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         clk90,
  input  logic         read_clk,

  output logic         phase_step,
  output logic         phase_load,

  input  logic         frame_ready,
  output logic [5:0]   frame_offset,
  input  logic [287:0] frame_data,
  output logic         frame_release,
  input  logic [5:0]   frame_count,

  output logic         transmit_enable,
  output logic [9:0]   transmit_offset,
  output logic [15:0]  transmit_data,
  output logic         transmit_publish,
  input  logic [5:0]   transmit_free,

  input  logic [12:0]  high_water,
  output logic [12:0]  level,
  output logic         high,
  output logic [31:0]  dropped,
  output logic [15:0]  lost,
  output logic [15:0]  status,

  output logic         hr_ck,
  output logic         hr_ck_n,
  output logic         hr_cs_n,
  output logic         hr_rst_n,
  inout  wire          hr_rwds,
  inout  wire  [7:0]   hr_dq
);

  localparam int SLOT_WORDS     = 725;
  localparam int RECORD_WORDS   = 720;
  localparam int FIFO_WORDS     = 40;
  localparam int WORDS_PER_FIFO = 18;
  localparam int BURSTS         = RECORD_WORDS / BURST_WORDS;
  localparam int FIFO_PER_BURST = BURST_WORDS / WORDS_PER_FIFO;
  localparam int PRIORITY_ABOVE = 6;
  localparam int PHASES         = 40;
  localparam int MIN_WINDOW     = 4;
  localparam int TRAIN_WORDS    = 16;

  // Configuration register 0: normal operation, default drive, initial latency 5, fixed
  // latency, legacy wrap, 32-byte wrap length
  localparam logic [15:0] CONFIG_VALUE   = 16'h8F0F;
  localparam logic [21:0] CONFIG_ADDRESS = 22'h000800;
  localparam logic [21:0] TRAIN_ADDRESS  = 22'h3FFFC0;

  // Read clock steps 4 to 23 put the read clock edge 1.0 to 5.75 ns after a rising edge of clk.
  localparam int EARLY_FIRST = 4;
  localparam int EARLY_LAST  = 23;

  initial begin
    if (BURSTS * BURST_WORDS != RECORD_WORDS || FIFO_PER_BURST * WORDS_PER_FIFO != BURST_WORDS)
      $fatal(1, "hyperram_queue: BURST_WORDS must be a multiple of 18 that divides 720");
  end

  // Training pattern
  function automatic logic [15:0] pattern(logic [3:0] index);
    logic [15:0] word;
    case (index)
      4'd0:    word = 16'hFF00;
      4'd1:    word = 16'h00FF;
      4'd2:    word = 16'hA55A;
      4'd3:    word = 16'h5AA5;
      4'd4:    word = 16'h0102;
      4'd5:    word = 16'h0408;
      4'd6:    word = 16'h1020;
      4'd7:    word = 16'h4080;
      4'd8:    word = 16'hFEFD;
      4'd9:    word = 16'hFBF7;
      4'd10:   word = 16'hEFDF;
      4'd11:   word = 16'hBF7F;
      4'd12:   word = 16'h3CC3;
      4'd13:   word = 16'hC33C;
      4'd14:   word = 16'h0000;
      default: word = 16'hFFFF;
    endcase
    return word;
  endfunction

  // Bus cycle to the I/O cells
  logic        device_reset;
  logic        bus_cs;
  logic        bus_ck;
  logic        bus_dq_enable;
  logic [15:0] bus_dq;
  logic        bus_rwds_enable;
  logic        read_late;
  logic [15:0] read_data;
  logic [1:0]  read_rwds;

  hyperram_phy u_phy (
    .clk          (clk),
    .clk90        (clk90),
    .read_clk     (read_clk),
    .rst          (rst),
    .device_reset (device_reset),
    .cs           (bus_cs),
    .ck_enable    (bus_ck),
    .dq_enable    (bus_dq_enable),
    .dq_out       (bus_dq),
    .rwds_enable  (bus_rwds_enable),
    .rwds_out     (2'b00),
    .read_late    (read_late),
    .read_data    (read_data),
    .read_rwds    (read_rwds),
    .hr_ck        (hr_ck),
    .hr_ck_n      (hr_ck_n),
    .hr_cs_n      (hr_cs_n),
    .hr_rst_n     (hr_rst_n),
    .hr_rwds      (hr_rwds),
    .hr_dq        (hr_dq)
  );

  // Burst requests
  typedef enum logic [1:0] {FROM_FRAME, FROM_PATTERN, FROM_CONFIG} source_t;

  logic        burst_start;
  logic        burst_read;
  logic        burst_register;
  logic [21:0] burst_address;
  logic [8:0]  burst_words;
  source_t     burst_source;
  logic        burst_to_transmit;
  logic        burst_first;
  logic [5:0]  burst_fifo_word;
  logic [9:0]  burst_record_word;
  logic        burst_done;

  // Burst engine
  // Step 0 lowers CS#, steps 1 to 3 carry the command and address, and the data follow after
  // the fixed latency (at once for a register write). Every output of a step is registered here
  // and taken by the output cells on the next edge, so all of them reach the balls together.
  // The windows of a burst open and close on equality with step numbers worked out when the
  // burst starts, which keeps magnitude compares out of the data path.
  logic         active;
  logic [8:0]   step;
  logic [8:0]   load_step;
  logic [8:0]   data_end;
  logic [8:0]   cs_end;
  logic [8:0]   finish_step;
  logic [47:0]  command;
  logic         reading;
  logic         to_transmit;
  logic         first_burst;
  logic         masked_write;
  source_t      source;
  logic         in_data;
  logic         collecting;
  logic         closed;
  logic [287:0] current;
  logic [4:0]   sub_word;
  logic [8:0]   word_index;
  logic [15:0]  write_word;
  logic [8:0]   words;
  logic [8:0]   received;
  logic [9:0]   record_base;
  logic         mismatch;
  logic         word_valid;
  logic [12:0]  header_level;
  logic         header_lost;
  logic [8:0]   start_data;
  logic         finish;
  logic         word_last;
  logic         load_now;

  assign start_data = burst_register ? 9'd4 : 9'(4 + LATENCY_CLOCKS);
  assign word_valid = active && collecting && read_rwds == 2'b10 && received != words;
  assign word_last  = sub_word == 5'(WORDS_PER_FIFO - 1);

  // A read waits for its last word or gives up 16 clocks after the last clock cycle.
  assign finish = reading ? closed && (received == words || step == finish_step)
                          : step == finish_step;

  // Next state of the data window
  logic         active_next;
  logic [8:0]   step_next;
  logic         in_data_next;
  logic [4:0]   sub_word_next;
  logic         load_next;

  always_comb begin
    active_next   = active;
    step_next     = step;
    in_data_next  = in_data;
    sub_word_next = sub_word;

    if (burst_start) begin
      active_next  = 1'b1;
      step_next    = '0;
      in_data_next = 1'b0;
    end

    if (active) begin
      step_next = step + 9'd1;
      if (load_now) begin
        in_data_next  = 1'b1;
        sub_word_next = '0;
      end else begin
        if (step == data_end - 9'd1) in_data_next = 1'b0;
        if (in_data) sub_word_next = word_last ? '0 : sub_word + 5'd1;
      end
      if (finish) active_next = 1'b0;
    end
  end

  // Compare with the new load step apart from the held one. A select ahead of a single compare
  // would be merged with the load of load_step, which then loses its enable and its constant bits.
  assign load_next = active_next && (burst_start ? step_next == start_data - 9'd1
                                                 : step_next == load_step);

  // Load or shift the word register
  // current is placed by the frame FIFO, across the die from the bus registers. Its enable and
  // load select are therefore flip-flops of their own, set a clock ahead from the next state of
  // the window, and load_now serves the bus side. No LUT output then reaches both ends. The keep
  // attribute holds both names in the netlist, so their drivers and loads can be looked up there.
  (* keep *) logic current_enable;
  (* keep *) logic current_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_enable <= 1'b0;
      current_load   <= 1'b0;
      current        <= '0;
    end else begin
      current_enable <= load_next || active_next && in_data_next;
      current_load   <= load_next
                        || active_next && in_data_next && sub_word_next == 5'(WORDS_PER_FIFO - 1);
      if (current_enable) current <= current_load ? frame_data : {current[271:0], 16'h0000};
    end
  end

  // Pick the word of a write cycle
  always_comb begin
    case (source)
      FROM_PATTERN: write_word = pattern(word_index[3:0]);
      FROM_CONFIG:  write_word = CONFIG_VALUE;
      default: begin
        write_word = (first_burst && word_index == 9'd10) ? {3'b000, header_level}
                                                          : current[287:272];
        if (first_burst && word_index == 9'd11) write_word[2] = header_lost;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active          <= 1'b0;
      step            <= '0;
      load_step       <= '0;
      load_now        <= 1'b0;
      data_end        <= '0;
      cs_end          <= '0;
      finish_step     <= '0;
      command         <= '0;
      reading         <= 1'b0;
      to_transmit     <= 1'b0;
      first_burst     <= 1'b0;
      masked_write    <= 1'b0;
      source          <= FROM_FRAME;
      in_data         <= 1'b0;
      collecting      <= 1'b0;
      closed          <= 1'b0;
      sub_word        <= '0;
      word_index      <= '0;
      words           <= '0;
      received        <= '0;
      record_base     <= '0;
      mismatch        <= 1'b0;
      frame_offset    <= '0;
      bus_cs          <= 1'b0;
      bus_ck          <= 1'b0;
      bus_dq_enable   <= 1'b0;
      bus_dq          <= '0;
      bus_rwds_enable <= 1'b0;
      transmit_enable <= 1'b0;
      transmit_offset <= '0;
      transmit_data   <= '0;
      burst_done      <= 1'b0;
    end else begin
      burst_done      <= 1'b0;
      transmit_enable <= 1'b0;
      active          <= active_next;
      step            <= step_next;
      load_now        <= load_next;
      in_data         <= in_data_next;
      sub_word        <= sub_word_next;

      // Take a request
      if (burst_start) begin
        reading      <= burst_read;
        to_transmit  <= burst_to_transmit;
        first_burst  <= burst_first;
        masked_write <= !burst_read && !burst_register;
        source       <= burst_source;
        words        <= burst_words;
        received     <= '0;
        mismatch     <= 1'b0;
        collecting   <= 1'b0;
        closed       <= 1'b0;
        word_index   <= '0;
        record_base  <= burst_record_word;
        frame_offset <= burst_fifo_word;
        command      <= {burst_read, burst_register, 1'b1, 10'd0, burst_address[21:3], 13'd0,
                         burst_address[2:0]};
        load_step    <= start_data - 9'd1;
        data_end     <= start_data + burst_words;
        cs_end       <= start_data + burst_words + (burst_read ? 9'd2 : 9'd1);
        finish_step  <= burst_read ? start_data + burst_words + 9'd16
                                   : start_data + burst_words + 9'd3;
      end

      if (active) begin
        // Open and close the windows
        if (load_now) collecting <= reading;
        if (step == cs_end) closed <= 1'b1;

        // Drive the bus
        if (step == '0) begin
          bus_cs        <= 1'b1;
          bus_dq_enable <= 1'b1;
        end
        if (step == 9'd1) bus_ck <= 1'b1;
        if (step == data_end) bus_ck <= 1'b0;
        if (step == cs_end) bus_cs <= 1'b0;
        if (step == (reading ? 9'd4 : data_end)) bus_dq_enable <= 1'b0;
        if (masked_write && load_now) bus_rwds_enable <= 1'b1;
        if (step == data_end) bus_rwds_enable <= 1'b0;
        case (step)
          9'd0, 9'd1: bus_dq <= command[47:32];
          9'd2:       bus_dq <= command[31:16];
          9'd3:       bus_dq <= command[15:0];
          default:    bus_dq <= write_word;
        endcase

        // Unpack the frame FIFO words
        // The FIFO offset always names the next word to load, so its data have settled long
        // before they are taken.
        if (load_now) begin
          frame_offset <= frame_offset + 6'd1;
        end else if (in_data) begin
          word_index <= word_index + 9'd1;
          if (word_last)
            frame_offset <= frame_offset == 6'(FIFO_WORDS - 1) ? frame_offset : frame_offset + 6'd1;
        end

        // Collect read words
        if (word_valid) begin
          received <= received + 9'd1;
          if (to_transmit) begin
            transmit_enable <= 1'b1;
            transmit_offset <= record_base + 10'(received);
            transmit_data   <= read_data;
          end else if (read_data != pattern(received[3:0])) begin
            mismatch <= 1'b1;
          end
        end

        if (finish) burst_done <= 1'b1;
      end
    end
  end

  // Queue state
  typedef enum logic [4:0] {
    RESET_DEVICE, WAIT_DEVICE, CONFIGURE, WRITE_PATTERN, LOAD_PHASE, SWEEP_READ, SWEEP_STEP,
    SEARCH, MOVE, IDLE, WRITE_RECORD, WRITE_DONE, DROP_RECORD, READ_RECORD, READ_DONE, SETTLE,
    WAIT_BURST
  } state_t;

  state_t      state;
  state_t      after_burst;
  logic [13:0] wait_count;
  logic        configured;
  logic        trained;
  logic        read_error;
  logic [5:0]  phase;
  logic [39:0] pass_map;
  logic [6:0]  scan;
  logic [5:0]  run_length;
  logic [5:0]  best_length;
  logic [5:0]  best_end;
  logic [5:0]  steps_left;
  logic [4:0]  pulse_count;
  logic        chunk;
  logic [12:0] stored;
  logic [12:0] write_slot;
  logic [21:0] write_base;
  logic [12:0] read_slot;
  logic [21:0] read_base;
  logic        can_read;
  logic        want_write;
  logic        record_stored;

  // A loss stays pending through later resets until a record has carried its flag
  /* verilator lint_off PROCASSINIT */
  logic        loss_pending = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        scan_bit;
  logic [5:0]  scan_index;

  assign can_read   = stored != '0 && transmit_free != '0;
  assign want_write = frame_ready && frame_count != '0
                      && (frame_count > 6'(PRIORITY_ABOVE) || !can_read);
  assign scan_index = scan >= 7'(PHASES) ? 6'(scan - 7'(PHASES)) : scan[5:0];
  assign scan_bit   = pass_map[scan_index];
  assign read_late  = !(phase >= 6'(EARLY_FIRST) && phase <= 6'(EARLY_LAST));

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= RESET_DEVICE;
      after_burst       <= IDLE;
      wait_count        <= '0;
      device_reset      <= 1'b1;
      configured        <= 1'b0;
      trained           <= 1'b0;
      read_error        <= 1'b0;
      phase             <= '0;
      phase_step        <= 1'b0;
      phase_load        <= 1'b0;
      pass_map          <= '0;
      scan              <= '0;
      run_length        <= '0;
      best_length       <= '0;
      best_end          <= '0;
      steps_left        <= '0;
      pulse_count       <= '0;
      chunk             <= 1'b0;
      stored            <= '0;
      header_level      <= '0;
      header_lost       <= 1'b0;
      write_slot        <= '0;
      write_base        <= '0;
      read_slot         <= '0;
      read_base         <= '0;
      dropped           <= '0;
      frame_release     <= 1'b0;
      record_stored     <= 1'b0;
      transmit_publish  <= 1'b0;
      burst_start       <= 1'b0;
      burst_read        <= 1'b0;
      burst_register    <= 1'b0;
      burst_address     <= '0;
      burst_words       <= '0;
      burst_source      <= FROM_FRAME;
      burst_to_transmit <= 1'b0;
      burst_first       <= 1'b0;
      burst_fifo_word   <= '0;
      burst_record_word <= '0;
    end else begin
      burst_start      <= 1'b0;
      frame_release    <= 1'b0;
      record_stored    <= 1'b0;
      transmit_publish <= 1'b0;

      case (state)
        // Hold the device in reset, then wait for it to start
        RESET_DEVICE: begin
          wait_count <= wait_count + 14'd1;
          if (wait_count == 14'(RESET_CLOCKS - 1)) begin
            device_reset <= 1'b0;
            wait_count   <= '0;
            state        <= WAIT_DEVICE;
          end
        end

        WAIT_DEVICE: begin
          wait_count <= wait_count + 14'd1;
          if (wait_count == 14'(STARTUP_CLOCKS - 1)) begin
            wait_count <= '0;
            state      <= CONFIGURE;
          end
        end

        // Write the configuration register
        CONFIGURE: begin
          burst_start    <= 1'b1;
          burst_read     <= 1'b0;
          burst_register <= 1'b1;
          burst_address  <= CONFIG_ADDRESS;
          burst_words    <= 9'd1;
          burst_source   <= FROM_CONFIG;
          after_burst    <= WRITE_PATTERN;
          state          <= WAIT_BURST;
        end

        // Write the training pattern above the last slot
        WRITE_PATTERN: begin
          configured     <= 1'b1;
          burst_start    <= 1'b1;
          burst_read     <= 1'b0;
          burst_register <= 1'b0;
          burst_address  <= TRAIN_ADDRESS;
          burst_words    <= 9'(TRAIN_WORDS);
          burst_source   <= FROM_PATTERN;
          after_burst    <= LOAD_PHASE;
          state          <= WAIT_BURST;
        end

        // Return the read clock to its configured phase
        LOAD_PHASE: begin
          pulse_count <= pulse_count + 5'd1;
          phase_load  <= pulse_count < 5'd4;
          if (pulse_count == 5'd15) begin
            phase       <= '0;
            pulse_count <= '0;
            state       <= SWEEP_READ;
          end
        end

        // Read the pattern back at every phase
        SWEEP_READ: begin
          burst_start       <= 1'b1;
          burst_read        <= 1'b1;
          burst_register    <= 1'b0;
          burst_address     <= TRAIN_ADDRESS;
          burst_words       <= 9'(TRAIN_WORDS);
          burst_to_transmit <= 1'b0;
          after_burst       <= SWEEP_STEP;
          state             <= WAIT_BURST;
        end

        // Step the read clock by one eighth of a VCO cycle
        // The step is taken on the falling edge of PHASESTEP, which is held high for 4 clocks and
        // followed by 12 clocks for the clock to settle.
        SWEEP_STEP, MOVE: begin
          if (pulse_count == '0 && state == SWEEP_STEP) begin
            pass_map[phase] <= !mismatch && received == 9'(TRAIN_WORDS);
          end
          pulse_count <= pulse_count + 5'd1;
          phase_step  <= pulse_count < 5'd4 && !(state == MOVE && steps_left == '0);
          if (pulse_count == 5'd15) begin
            pulse_count <= '0;
            if (state == MOVE) begin
              if (steps_left == '0) begin
                trained <= 1'b1;
                state   <= SETTLE;
              end else begin
                steps_left <= steps_left - 6'd1;
                phase      <= phase == 6'(PHASES - 1) ? '0 : phase + 6'd1;
              end
            end else if (phase == 6'(PHASES - 1)) begin
              phase       <= '0;
              scan        <= '0;
              run_length  <= '0;
              best_length <= '0;
              state       <= SEARCH;
            end else begin
              phase <= phase + 6'd1;
              state <= SWEEP_READ;
            end
          end
        end

        // Find the longest run of passing phases, around the circle
        SEARCH: begin
          scan <= scan + 7'd1;
          if (scan_bit) begin
            if (run_length != 6'(PHASES)) run_length <= run_length + 6'd1;
            if (run_length + 6'd1 > best_length && run_length != 6'(PHASES)) begin
              best_length <= run_length + 6'd1;
              best_end    <= scan_index;
            end
          end else begin
            run_length <= '0;
          end
          if (scan == 7'(2 * PHASES - 1)) begin
            if (best_length < 6'(MIN_WINDOW)) begin
              state <= CONFIGURE;
            end else begin
              steps_left <= (best_end >= (best_length - 6'd1) / 6'd2)
                            ? best_end - (best_length - 6'd1) / 6'd2
                            : best_end + 6'(PHASES) - (best_length - 6'd1) / 6'd2;
              pulse_count <= '0;
              state       <= MOVE;
            end
          end
        end

        // Decide
        IDLE: begin
          chunk <= 1'b0;
          if (want_write && stored == 13'(SLOTS)) begin
            state <= DROP_RECORD;
          end else if (want_write) begin
            stored       <= stored + 13'd1;
            header_level <= stored + 13'd1;
            header_lost  <= loss_pending;
            state        <= WRITE_RECORD;
          end else if (can_read) begin
            state <= READ_RECORD;
          end
        end

        // Store the oldest record of the frame FIFO
        WRITE_RECORD: begin
          burst_start       <= 1'b1;
          burst_read        <= 1'b0;
          burst_register    <= 1'b0;
          burst_address     <= write_base + (chunk ? 22'(BURST_WORDS) : 22'd0);
          burst_words       <= 9'(BURST_WORDS);
          burst_source      <= FROM_FRAME;
          burst_first       <= !chunk;
          burst_fifo_word   <= chunk ? 6'(FIFO_PER_BURST) : 6'd0;
          chunk             <= 1'b1;
          after_burst       <= WRITE_RECORD;
          if (chunk) after_burst <= WRITE_DONE;
          state             <= WAIT_BURST;
        end

        WRITE_DONE: begin
          frame_release <= 1'b1;
          record_stored <= 1'b1;
          if (write_slot == 13'(SLOTS - 1)) begin
            write_slot <= '0;
            write_base <= '0;
          end else begin
            write_slot <= write_slot + 13'd1;
            write_base <= write_base + 22'(SLOT_WORDS);
          end
          state <= SETTLE;
        end

        DROP_RECORD: begin
          frame_release <= 1'b1;
          dropped       <= dropped + 32'd1;
          state         <= SETTLE;
        end

        // Read the oldest stored record into the transmit FIFO
        READ_RECORD: begin
          burst_start       <= 1'b1;
          burst_read        <= 1'b1;
          burst_register    <= 1'b0;
          burst_address     <= read_base + (chunk ? 22'(BURST_WORDS) : 22'd0);
          burst_words       <= 9'(BURST_WORDS);
          burst_to_transmit <= 1'b1;
          burst_record_word <= chunk ? 10'(BURST_WORDS) : 10'd0;
          chunk             <= 1'b1;
          after_burst       <= READ_RECORD;
          if (chunk) after_burst <= READ_DONE;
          state             <= WAIT_BURST;
        end

        READ_DONE: begin
          transmit_publish <= 1'b1;
          stored           <= stored - 13'd1;
          if (read_slot == 13'(SLOTS - 1)) begin
            read_slot <= '0;
            read_base <= '0;
          end else begin
            read_slot <= read_slot + 13'd1;
            read_base <= read_base + 22'(SLOT_WORDS);
          end
          state <= SETTLE;
        end

        // Let the FIFO counts follow a release or publish
        SETTLE: begin
          wait_count <= wait_count + 14'd1;
          if (wait_count >= 14'd3) begin
            wait_count <= '0;
            state      <= IDLE;
          end
        end

        WAIT_BURST: begin
          if (burst_done) begin
            if (reading && to_transmit && received != words) read_error <= 1'b1;
            state <= after_burst;
          end
        end

        default: state <= RESET_DEVICE;
      endcase
    end
  end

  // Count the records that an hram reset loses
  // The records released from the frame FIFO and not yet published to the transmit FIFO are
  // mirrored here without a reset, since the reset clears the queue state. A release or a
  // publish on an edge in reset does not take place, so it is not counted, and a record caught
  // by the reset before its release is stored again. Two cycles after the reset's first edge
  // the mirror is added to the lost count.
  /* verilator lint_off PROCASSINIT */
  logic [12:0] unsent     = '0;
  logic [15:0] lost_count = '0;
  /* verilator lint_on PROCASSINIT */
  logic        rst_seen;

  cdc_sync sync_reset_seen (.clk(clk), .rst(1'b0), .d(rst), .q(rst_seen));

  always_ff @(posedge clk) begin
    if (rst_seen) begin
      unsent     <= '0;
      lost_count <= lost_count + 16'(unsent);
      if (unsent != '0) loss_pending <= 1'b1;
    end else begin
      unsent <= unsent + 13'(record_stored && !rst) - 13'(transmit_publish && !rst);
      if (record_stored && header_lost && !rst) loss_pending <= 1'b0;
    end
  end

  assign lost = lost_count;

  // Level and high water
  always_ff @(posedge clk) begin
    if (rst) high <= 1'b0;
    else     high <= stored >= high_water;
  end

  assign level  = stored;
  assign status = {2'b00, phase, 4'b0000, read_error, high, trained, configured};

endmodule
