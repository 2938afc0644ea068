// Event ring and builder

module event_builder (
  input  logic              clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic              rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [127:0][3:0] codes,
  input  logic [10:0]       codes_bin,
  input  logic [11:0]       codes_mask,
  input  logic [191:0]      hits,
  input  logic [10:0]       hits_bin,
  input  logic [10:0]       codes_bin_next,
  input  logic [10:0]       hits_bin_next,
  input  logic              core_bin_clear,
  input  logic [47:0]       timestamp,
  input  logic              accept,
  input  logic [10:0]       accept_latency,
  input  logic              restarted,
  input  logic              queue_high,
  output logic              frame_enable,
  output logic [5:0]        frame_offset,
  output logic [287:0]      frame_data,
  output logic              frame_publish,
  input  logic [5:0]        frame_free,
  output logic              busy,
  output logic [31:0]       events,
  output logic [31:0]       dropped,
  output logic [4:0]        waiting
);

  // Event numbers, the dropped count and its flag are kept through a core reset, so their
  // power-on values are given at the declarations.
  /* verilator lint_off PROCASSINIT */

  localparam int RING_BINS = 2048;
  localparam int PRE_BINS = 8;
  localparam int EVENT_BINS = 16;
  localparam int ACCEPT_EVENTS = 16;
  localparam int COPY_MARGIN = 36;
  localparam int LANES = 9;
  localparam int BIN_QUADS = 22;
  localparam int HEADER_QUADS = 6;
  localparam int RECORD_WORDS = 40;
  localparam logic [3:0] FIRST_ROTATE = 4'(HEADER_QUADS);

  // Clocks from an accept to the last cycle before its event is stale, and to two cycles
  // before it is ready, when the latency is zero and the columns are written at once. A ring
  // write is seen by reads from the next cycle on, and the model takes a bin as ready one
  // clock after that.
  localparam logic [13:0] STALE_OFFSET = 14'(RING_BINS - PRE_BINS + 1 - COPY_MARGIN - 1);
  localparam logic [13:0] READY_OFFSET = 14'(EVENT_BINS - PRE_BINS - 1 + 2 - 2);

  // Ring columns in record byte order
  // Channel 2 i goes to the high nibble of byte i and patch 8 m to bit 7 of byte 64 + m.
  logic [511:0] codes_row;
  logic [191:0] hits_row;

  for (genvar c = 0; c < 128; c++) begin : g_codes_row
    assign codes_row[511 - 4 * c -: 4] = codes[c];
  end

  for (genvar p = 0; p < 192; p++) begin : g_hits_row
    assign hits_row[191 - p] = hits[p];
  end

  // Ring and link-mask store
  // Codes and hits of one bin arrive in different cycles, so each column is written at its
  // own bin and no wide word waits in flip-flops. The mask of a bin travels with its codes.
  // A read never meets the write of its own row, because the copy rule keeps it at least 2
  // clocks away, so Yosys need not add collision logic.
  (* no_rw_check *) logic [11:0] mask_ring [RING_BINS];

  logic [10:0]  ring_address;
  logic         ring_address_hold;
  logic [511:0] codes_read;
  logic [191:0] hits_read;
  logic [511:0] codes_staged;
  logic [191:0] hits_staged;
  logic         mask_read;
  logic [10:0]  mask_address;
  logic [11:0]  mask_data;
  logic [11:0]  mask_held;

  always_ff @(posedge clk) begin
    mask_ring[codes_bin] <= codes_mask;
  end

  always_ff @(posedge clk) begin
    if (mask_read) mask_data <= mask_ring[mask_address];
  end

  // Register the mask once more, since the block RAM output is slow and the header takes it
  // five cycles after the start
  always_ff @(posedge clk) mask_held <= mask_data;

  // Split the ring into groups of at most nine block RAMs
  // Each group gets its own copy of the read address, because one address net to all 79
  // block RAMs spans the die. The groups are 81 bits wide, nine bits per block RAM, and the
  // last group of each column takes the rest. The RAMs are read in every cycle, and the
  // address is held while a bin is sliced, so the rereads return the same row.
  localparam int GROUP_BITS = 81;
  localparam int CODES_GROUPS = (512 + GROUP_BITS - 1) / GROUP_BITS;
  localparam int HITS_GROUPS = (192 + GROUP_BITS - 1) / GROUP_BITS;

  for (genvar g = 0; g < CODES_GROUPS + HITS_GROUPS; g++) begin : g_ring
    localparam bit HITS = g >= CODES_GROUPS;
    localparam int COLUMN_BITS = HITS ? 192 : 512;
    localparam int LOW = (HITS ? g - CODES_GROUPS : g) * GROUP_BITS;
    localparam int BITS = COLUMN_BITS - LOW < GROUP_BITS ? COLUMN_BITS - LOW : GROUP_BITS;

    (* no_rw_check *) logic [BITS-1:0] ring [RING_BINS];
    logic [10:0] address;

    if (HITS) begin : g_write
      always_ff @(posedge clk) ring[hits_bin] <= hits_row[LOW +: BITS];
    end else begin : g_write
      always_ff @(posedge clk) ring[codes_bin] <= codes_row[LOW +: BITS];
    end

    (* keep *) always_ff @(posedge clk) if (!ring_address_hold) address <= ring_address;

    // Register the block RAM output next to its group
    // The output leaves the RAM about 4.3 ns after the clock, so its first flip-flop must sit
    // beside the RAM. The row is registered again before it is sliced.
    if (HITS) begin : g_read
      always_ff @(posedge clk) hits_read[LOW +: BITS] <= ring[address];
      always_ff @(posedge clk) hits_staged[LOW +: BITS] <= hits_read[LOW +: BITS];
    end else begin : g_read
      always_ff @(posedge clk) codes_read[LOW +: BITS] <= ring[address];
      always_ff @(posedge clk) codes_staged[LOW +: BITS] <= codes_read[LOW +: BITS];
    end
  end

  // Free-running clock count for the event deadlines
  logic [13:0] tick = '0;

  always_ff @(posedge clk) tick <= tick + 14'd1;

  // Run a copy of the core bin counter, one count ahead
  // The counter in timebase sits by the accept pins, across the die, and its clear comes
  // straight from the pins. The clear is therefore registered here on arrival, and the copy
  // works from it one cycle later: bin_step is the core bin plus two of the cycle before and
  // clear_late the clear of the cycle before, so bin_ahead, the core bin plus one of this
  // cycle, follows from registers that sit here. The increment is made into bin_step, so that
  // only the clear's select lies between the copy and the offset adders.
  logic        clear_late = 1'b1;
  logic [10:0] bin_step   = 11'd1;
  logic [10:0] bin_ahead;

  assign bin_ahead = clear_late ? 11'd1 : bin_step;

  (* keep *) always_ff @(posedge clk) begin
    clear_late <= core_bin_clear;
    bin_step   <= bin_ahead + 11'd1;
  end

  // Accept FIFO entry
  // Each entry carries the clock at which its first bin is overwritten and the clock from
  // which its last bin counts as ready, both taken from the lags of this cycle. They are kept
  // less their limits and one clock early, so that each flag for the next cycle is the sign of
  // one difference. The header fields and the decision fields sit in separate LUT RAMs, because
  // each is read at its own index.
  logic [79:0] header_ram [ACCEPT_EVENTS];
  logic [38:0] new_entry;
  logic [10:0] new_first_bin;
  logic [13:0] new_stale_offset;
  logic [13:0] new_ready_offset;
  logic [13:0] new_stale_left;
  logic [13:0] new_ready_left;
  logic [10:0] latency;

  // Find the first bin and both offsets of an accept a cycle ahead
  // Both values that the core bin can take next are worked through and registered, and the
  // registered clear picks one of them in the next cycle, in which the accept comes. With the
  // counter cleared, the first bin is the complement of the latency plus seven, and each lag is
  // the negated bin.
  logic [10:0] first_lead;
  logic [13:0] stale_base;
  logic [13:0] ready_base;
  logic [10:0] first_counting;
  logic [10:0] first_cleared;
  logic [13:0] stale_counting;
  logic [13:0] ready_counting;
  logic [13:0] stale_cleared;
  logic [13:0] ready_cleared;

  assign first_lead = accept_latency + 11'(PRE_BINS - 1);
  assign stale_base = STALE_OFFSET - 14'(accept_latency);
  assign ready_base = READY_OFFSET - 14'(accept_latency);

  always_ff @(posedge clk) begin
    first_counting <= bin_ahead + ~first_lead;
    first_cleared  <= ~first_lead;
    stale_counting <= stale_base + 14'(11'(bin_ahead - codes_bin_next));
    ready_counting <= ready_base + 14'(11'(bin_ahead - hits_bin_next));
    stale_cleared  <= stale_base + 14'(11'(11'd0 - codes_bin_next));
    ready_cleared  <= ready_base + 14'(11'(11'd0 - hits_bin_next));
  end

  assign new_first_bin    = clear_late ? first_cleared : first_counting;
  assign new_stale_offset = clear_late ? stale_cleared : stale_counting;
  assign new_ready_offset = clear_late ? ready_cleared : ready_counting;

  // Take the accept latency for the header a cycle late as well, like the fields
  // An accept therefore uses the latency of the cycle before its own.
  always_ff @(posedge clk) latency <= accept_latency;

  assign new_entry      = {new_first_bin, tick + new_stale_offset, tick + new_ready_offset};
  assign new_stale_left = new_stale_offset - 14'd1;
  assign new_ready_left = new_ready_offset - 14'd1;

  logic [3:0] head_index;
  logic [3:0] second_index;
  logic [3:0] tail_index;
  logic [4:0] count;
  logic       queued;
  logic       one_left;
  logic       two_left;
  logic       push;
  logic       pop;
  logic       overflow;

  // Write the header one cycle late
  // push waits for pop, which leaves too little time for the LUT RAM write enable, so the
  // header is written from registers in the next cycle. A read of that slot in between takes
  // the registered header, and whether it does is found a cycle ahead. The timestamp comes
  // from the timebase across the die, so it is registered as it comes and the latency is
  // taken off in the next cycle.
  logic        header_write;
  logic [3:0]  header_write_index;
  logic [31:0] header_write_number;
  logic [47:0] header_write_time;
  logic [10:0] header_write_latency;
  logic [79:0] header_write_data;
  logic        header_bypass;

  assign header_write_data = {header_write_number, header_write_time - 48'(header_write_latency)};

  always_ff @(posedge clk) begin
    if (rst) begin
      header_write  <= 1'b0;
      header_bypass <= 1'b0;
    end else begin
      header_write  <= push;
      header_bypass <= push && tail_index == (pop ? second_index : head_index);
    end
  end

  always_ff @(posedge clk) begin
    header_write_index   <= tail_index;
    header_write_number  <= events;
    header_write_time    <= timestamp;
    header_write_latency <= latency;
    if (header_write) header_ram[header_write_index] <= header_write_data;
  end

  // Keep the oldest accept in flip-flops
  // Its flags are found one cycle ahead, for the entry that will be the head then: the same
  // one, the next in the RAM after a pop, or the accept of this cycle. They include whether
  // any accept waits at all. The head and the second entry hold the clocks left to their two
  // marks rather than the marks, so that each flag is a sign bit straight from a register.
  logic [10:0] head_first_bin;
  logic [13:0] head_stale_left;
  logic [13:0] head_ready_left;
  logic        queued_next;
  logic        head_drop;
  logic        head_go;
  logic [10:0] second_first_bin;
  logic [13:0] second_stale_left;
  logic [13:0] second_ready_left;
  logic        accept_taken;
  logic        accept_room;

  // The reset is not needed here: every register that this feeds either has the reset, which
  // holds it whatever its input, or is loaded afresh before it is next used, as the head and
  // second entries and the RAM slot of the first push are. Leaving it out keeps the reset
  // network off the decision logic.
  assign accept_taken = accept;
  assign accept_room  = accept_taken && !count[4];

  // Fetch the entry that will be second in the next cycle
  // The LUT RAM read and the subtraction do not fit in the cycle that uses the entry, so it is
  // registered ahead. Both candidates are read, each from its own copy of the RAM so that
  // Yosys does not share one read port between them, and pop only picks one. An accept written
  // into that slot in this cycle is taken from its write data, because the RAM shows it only
  // from the next cycle on.
  logic [38:0] third_entry;
  logic [38:0] second_entry;
  logic [10:0] first_bin_if_pop;
  logic [10:0] first_bin_if_wait;
  logic [13:0] stale_if_pop;
  logic [13:0] stale_if_wait;
  logic [13:0] ready_if_pop;
  logic [13:0] ready_if_wait;
  logic        new_if_pop;
  logic        new_if_wait;

  assign new_if_pop   = accept_taken && two_left;
  assign new_if_wait  = accept_taken && one_left;

  // Count the clocks left from the next cycle on, as mark - tick - 1, for both candidates
  assign first_bin_if_pop  = new_if_pop ? new_first_bin : third_entry[38:28];
  assign first_bin_if_wait = new_if_wait ? new_first_bin : second_entry[38:28];
  assign stale_if_pop      = new_if_pop ? new_stale_left : third_entry[27:14] + ~tick;
  assign stale_if_wait     = new_if_wait ? new_stale_left : second_entry[27:14] + ~tick;
  assign ready_if_pop      = new_if_pop ? new_ready_left : third_entry[13:0] + ~tick;
  assign ready_if_wait     = new_if_wait ? new_ready_left : second_entry[13:0] + ~tick;

  // Store each decision field in its own pair of LUT RAMs
  // Every accept is written, even one that overflows. An overflow writes the slot of the head,
  // whose fields are already in flip-flops, so the write enable need not wait for pop. Each
  // field has its own read indices, which keeps each read local to its RAMs.
  for (genvar f = 0; f < 3; f++) begin : g_field
    localparam int LOW = f == 0 ? 28 : f == 1 ? 14 : 0;
    localparam int WIDTH = f == 0 ? 11 : 14;

    logic [WIDTH-1:0] second_ram [ACCEPT_EVENTS];
    logic [WIDTH-1:0] third_ram [ACCEPT_EVENTS];
    logic [3:0]       second_read_index;
    logic [3:0]       third_read_index;

    always_ff @(posedge clk) begin
      if (accept_taken) second_ram[tail_index] <= new_entry[LOW +: WIDTH];
    end

    always_ff @(posedge clk) begin
      if (accept_taken) third_ram[tail_index] <= new_entry[LOW +: WIDTH];
    end

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        second_read_index <= 4'd1;
        third_read_index  <= 4'd2;
      end else if (pop) begin
        second_read_index <= third_read_index;
        third_read_index  <= third_read_index + 4'd1;
      end
    end

    assign second_entry[LOW +: WIDTH] = second_ram[second_read_index];
    assign third_entry[LOW +: WIDTH]  = third_ram[third_read_index];
  end

  always_ff @(posedge clk) begin
    second_first_bin  <= pop ? first_bin_if_pop : first_bin_if_wait;
    second_stale_left <= pop ? stale_if_pop : stale_if_wait;
    second_ready_left <= pop ? ready_if_pop : ready_if_wait;
  end

  assign queued_next = push || (queued && !(one_left && pop));

  // Find the flags of every candidate head, then pick one by pop
  // Each choice ends in a two-way select on pop, so the flags do not wait for push, which
  // itself depends on pop.
  logic second_stale;
  logic second_go;
  logic new_stale;
  logic new_go;
  logic head_stale;
  logic head_go_flag;
  logic drop_if_pop;
  logic go_if_pop;
  logic drop_if_wait;
  logic go_if_wait;

  assign second_stale = second_stale_left[13];
  assign second_go    = !second_stale && second_ready_left[13];
  assign new_stale    = new_stale_offset[13];
  assign new_go       = !new_stale && new_ready_offset[13];
  assign head_stale   = head_stale_left[13];
  assign head_go_flag = !head_stale && head_ready_left[13];

  assign drop_if_pop  = one_left ? accept_taken && new_stale : second_stale;
  assign go_if_pop    = one_left ? accept_taken && new_go : second_go;
  assign drop_if_wait = queued ? head_stale : accept_room && new_stale;
  assign go_if_wait   = queued ? head_go_flag : accept_room && new_go;

  // Load the next head, or step the clocks left of this one
  // After a pop the second entry moves up, or with one left the accept of this cycle. Without
  // a pop an accept becomes the head only when none waits. pop is the last select.
  logic [38:0] head_kept;
  logic [38:0] head_new;
  logic [38:0] head_if_pop;
  logic [38:0] head_if_wait;

  assign head_kept    = {head_first_bin, head_stale_left - 14'd1, head_ready_left - 14'd1};
  assign head_new     = {new_first_bin, new_stale_left, new_ready_left};
  assign head_if_pop  = !one_left
                      ? {second_first_bin, second_stale_left - 14'd1, second_ready_left - 14'd1}
                      : accept_taken ? head_new : head_kept;
  assign head_if_wait = accept_room && !queued ? head_new : head_kept;

  always_ff @(posedge clk) begin
    {head_first_bin, head_stale_left, head_ready_left} <= pop ? head_if_pop : head_if_wait;
  end

  // Decide on the oldest accept
  // An event is dropped once its first bin has fewer than 36 clocks left, and is started when
  // its last bin is ready and the frame FIFO has room. A new decision may fall in the last
  // read cycle of the copy before. The free slot count is registered once, for the decision
  // and for busy alike, so a record counts as being built until the cycle in which that
  // count includes it.
  logic              active;
  logic              active_next;
  logic [3:0]        bin_index;
  logic [1:0]        slice;
  logic              last_slice;
  logic              can_decide;
  logic              room_ok;
  logic [5:0]        free_seen;
  logic              start;
  logic              drop_late;
  logic              read_last;
  logic              staged_last;
  logic              carried_last;
  logic              shift_valid;
  logic              shift_last;
  logic              merge_valid;
  logic              merge_last;
  logic signed [7:0] room;
  logic [1:0]        reserved;
  logic [1:0]        reserved_next;

  assign last_slice = active && bin_index == 4'(EVENT_BINS - 1) && slice == 2'd2;
  assign room       = $signed({2'b00, free_seen}) - $signed({6'b0, reserved});

  // Count the records being built from registers and start alone
  // A record counts from its start until its last flag leaves the merge stage, and only
  // one last flag is ever in the stages. Both room limits are compared ahead, so start only
  // picks one of them.
  logic       tail_busy;
  logic [1:0] reserved_base;

  assign reserved_base = 2'(active) + 2'(tail_busy);
  assign reserved_next = reserved_base + 2'(start);

  assign drop_late = can_decide && head_drop;
  assign start     = can_decide && head_go && room_ok;

  // Find the next pop a cycle ahead
  // pop steers the whole accept FIFO, so it is taken from a register. A start is never
  // followed by a decision, and otherwise the next cycle pops when the builder can decide and
  // the next head is dropped, or goes and finds room.
  logic decide_if_no_start;
  logic room_if_no_start;
  logic pop_if_pop;
  logic pop_if_wait;
  logic pop_next;

  assign decide_if_no_start = !active || (bin_index == 4'(EVENT_BINS - 1) && slice != 2'd0);
  assign room_if_no_start   = frame_free > 6'(reserved_base);
  assign pop_if_pop         = drop_if_pop || (go_if_pop && room_if_no_start);
  assign pop_if_wait        = drop_if_wait || (go_if_wait && room_if_no_start);
  assign pop_next           = !start && decide_if_no_start && (pop ? pop_if_pop : pop_if_wait);

  assign overflow  = accept_taken && count[4] && !pop;
  assign push      = accept_taken && !overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_index   <= '0;
      second_index <= 4'd1;
      tail_index   <= '0;
      count        <= '0;
      queued       <= 1'b0;
      one_left     <= 1'b0;
      two_left     <= 1'b0;
      head_drop    <= 1'b0;
      head_go      <= 1'b0;
      pop          <= 1'b0;
      reserved     <= '0;
      tail_busy    <= 1'b0;
      room_ok      <= 1'b0;
      free_seen    <= '0;
    end else begin
      queued    <= queued_next;
      one_left  <= (count == 5'd1 && push == pop) || (!queued && push && !pop)
                   || (count == 5'd2 && pop && !push);
      two_left  <= (count == 5'd2 && push == pop) || (count == 5'd1 && push && !pop)
                   || (count == 5'd3 && pop && !push);
      head_drop <= pop ? drop_if_pop : drop_if_wait;
      head_go   <= pop ? go_if_pop : go_if_wait;
      pop       <= pop_next;
      reserved  <= reserved_next;
      tail_busy <= last_slice || read_last || staged_last || carried_last || shift_last;
      room_ok   <= start ? frame_free > 6'(reserved_base) + 6'd1 : room_if_no_start;
      free_seen <= frame_free;
      if (pop) begin
        head_index   <= second_index;
        second_index <= second_index + 4'd1;
      end
      if (push) tail_index <= tail_index + 4'd1;
      count <= count + 5'(push) - 5'(pop);
    end
  end

  assign waiting = count;
  assign busy    = room < $signed({3'b000, count}) || queue_high;

  // Keep the events that a core reset would discard
  // The accept FIFO and the copy stages are cleared by the reset, so the accepts waiting and
  // the records started and not yet published are counted again here, in registers without a
  // reset. A push, pop, start or publish on an edge in reset does not take place, so it is not
  // counted. Two cycles after the reset's first edge the counts give their sum to the dropped
  // count and restart.
  logic       reset_seen_late = 1'b0;
  logic [4:0] waiting_kept    = '0;
  logic [1:0] copies_kept     = '0;
  logic [4:0] reset_loss      = '0;
  logic       reset_seen;
  logic       reset_first;

  cdc_sync sync_reset_seen (.clk(clk), .rst(1'b0), .d(rst), .q(reset_seen));

  assign reset_first = reset_seen && !reset_seen_late;

  always_ff @(posedge clk) begin
    reset_seen_late <= reset_seen;
    waiting_kept    <= (reset_first ? 5'd0 : waiting_kept) + 5'(push && !rst) - 5'(pop && !rst);
    copies_kept     <= (reset_first ? 2'd0 : copies_kept) + 2'(start && !rst)
                       - 2'(frame_publish && !rst);
    reset_loss      <= reset_first ? waiting_kept + 5'(copies_kept) : 5'd0;
  end

  // Count accepts and drops
  // The reset loss is added three cycles after the reset asserts, and the core reset lasts at
  // least three cycles, so a late drop or an overflow, which need an accept after the reset,
  // never comes in the same cycle and the increments are merged with an OR.
  logic [31:0] event_count   = '0;
  logic [31:0] dropped_count = '0;
  logic        dropped_flag  = 1'b0;
  logic [4:0]  drop_step;

  assign drop_step = reset_loss | {3'b000, drop_late && overflow, drop_late != overflow};

  always_ff @(posedge clk) begin
    if (accept && !rst) event_count <= event_count + 32'd1;
    dropped_count <= dropped_count + 32'(drop_step);
    if (drop_step != '0) dropped_flag <= 1'b1;
    else if (start)      dropped_flag <= 1'b0;
  end

  assign events  = event_count;
  assign dropped = dropped_count;

  // Hold the header of the head, which is the started event after its start
  logic [31:0] header_number;
  logic [47:0] header_time;
  logic [10:0] header_bin;
  logic [31:0] header_dropped;
  logic [1:0]  header_flags;
  logic        header_load;

  always_ff @(posedge clk) begin
    if (can_decide) begin
      {header_number, header_time} <= header_bypass ? header_write_data : header_ram[head_index];
      header_bin     <= head_first_bin + 11'(PRE_BINS);
      header_dropped <= dropped_count;
      header_flags   <= {restarted, dropped_flag};
    end
  end

  // Step through the bins of the copy
  // Bin k is addressed 3 k cycles after the start and read in the three cycles after that,
  // and its three groups of nine quads follow four cycles behind the reads. The rotation is
  // the lane of the bin's first quad in its 36-byte word.
  logic [3:0]  bin_index_next;
  logic [1:0]  slice_next;
  logic [3:0]  rotate;
  logic [3:0]  rotate_next;
  logic [10:0] next_read;
  logic [10:0] next_read_next;

  always_comb begin
    active_next    = active;
    bin_index_next = bin_index;
    slice_next     = slice;
    rotate_next    = rotate;
    next_read_next = next_read;
    if (start) begin
      active_next    = 1'b1;
      bin_index_next = '0;
      slice_next     = '0;
      rotate_next    = FIRST_ROTATE;
      next_read_next = head_first_bin + 11'd1;
    end else if (active && slice == 2'd2) begin
      active_next    = bin_index != 4'(EVENT_BINS - 1);
      bin_index_next = bin_index + 4'd1;
      slice_next     = '0;
      rotate_next    = rotate >= 4'd5 ? rotate - 4'd5 : rotate + 4'd4;
      next_read_next = next_read + 11'd1;
    end else if (active) begin
      slice_next = slice + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active            <= 1'b0;
      can_decide        <= 1'b1;
      ring_address_hold <= 1'b0;
      bin_index         <= '0;
      slice             <= '0;
      rotate            <= FIRST_ROTATE;
      next_read         <= '0;
    end else begin
      can_decide        <= !active_next
                           || (bin_index_next == 4'(EVENT_BINS - 1) && slice_next == 2'd2);
      ring_address_hold <= active_next && slice_next != 2'd2;
      active            <= active_next;
      bin_index         <= bin_index_next;
      slice             <= slice_next;
      rotate            <= rotate_next;
      next_read         <= next_read_next;
    end
  end

  // Address the next bin in the cycle of the third slice, and the head of the FIFO in every
  // cycle in which a decision can be taken
  assign ring_address = can_decide ? head_first_bin : next_read;

  assign mask_read    = can_decide;
  assign mask_address = head_first_bin + 11'(PRE_BINS);


  // Pass the slice controls down the read, staged, carried, shift and merge stages
  // A bin whose first quad sits in lane 5 or above fills three words, the others two. The
  // third slice of the last bin ends with the eight zero bytes of the record.
  logic             read_valid;
  logic             read_emit;
  logic [3:0]       read_rotate;
  logic [1:0]       read_slice;
  logic             staged_valid;
  logic             staged_emit;
  logic [3:0]       staged_rotate;
  logic [1:0]       staged_slice;
  logic             carried_valid;
  logic             carried_emit;
  logic [3:0]       carried_rotate;
  logic             shift_emit;
  logic [3:0]       shift_rotate;
  logic [3:0]       header_wait;
  logic [LANES-1:0] merge_below;
  logic             merge_emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid     <= 1'b0;
      read_last      <= 1'b0;
      read_emit      <= 1'b0;
      read_rotate    <= '0;
      read_slice     <= '0;
      staged_valid   <= 1'b0;
      staged_last    <= 1'b0;
      staged_emit    <= 1'b0;
      staged_rotate  <= '0;
      staged_slice   <= '0;
      carried_valid  <= 1'b0;
      carried_last   <= 1'b0;
      carried_emit   <= 1'b0;
      carried_rotate <= '0;
      shift_valid    <= 1'b0;
      shift_last     <= 1'b0;
      shift_emit     <= 1'b0;
      shift_rotate   <= '0;
      header_wait    <= '0;
      merge_valid    <= 1'b0;
      merge_last     <= 1'b0;
      merge_emit     <= 1'b0;
      merge_below    <= '0;
      header_load    <= 1'b0;
    end else begin
      read_valid     <= active;
      read_last      <= last_slice;
      read_emit      <= slice != 2'd2 || rotate >= 4'd5 || bin_index == 4'(EVENT_BINS - 1);
      read_rotate    <= rotate;
      read_slice     <= slice;
      staged_valid   <= read_valid;
      staged_last    <= read_last;
      staged_emit    <= read_emit;
      staged_rotate  <= read_rotate;
      staged_slice   <= read_slice;
      carried_valid  <= staged_valid;
      carried_last   <= staged_last;
      carried_emit   <= staged_emit;
      carried_rotate <= staged_rotate;
      shift_valid    <= carried_valid;
      shift_last     <= carried_last;
      shift_emit     <= carried_emit;
      shift_rotate   <= carried_rotate;
      header_wait    <= {header_wait[2:0], start};
      merge_valid    <= shift_valid;
      merge_last     <= shift_last;
      merge_emit     <= shift_emit;
      for (int l = 0; l < LANES; l++) merge_below[l] <= 4'(l) < shift_rotate;
      header_load    <= header_wait[3];
    end
  end

  // Copy the selects for every byte lane
  // Each copy drives the eight bits of one byte lane, so that no select net spans the word.
  localparam int BYTES = 4 * LANES;

  logic [BYTES-1:0][1:0] byte_early;
  logic [BYTES-1:0][1:0] byte_late;

  for (genvar b = 0; b < BYTES; b++) begin : g_byte_select
    (* keep *) always_ff @(posedge clk) begin
      byte_early[b] <= carried_rotate[1:0];
      byte_late[b]  <= shift_rotate[3:2];
    end
  end

  // Carry the staged row to the slicer
  // The row is registered once more, because the placer pulls the staged registers away from
  // their RAMs towards any logic that they feed. This plain stage takes the long route.
  logic [BIN_QUADS*32-1:0] carried_row;

  always_ff @(posedge clk) carried_row <= {codes_staged, hits_staged};

  // Slice the bin by moving the row up nine quads at a time
  // The carried row is loaded at the first slice of a bin and moved up at the other two, so
  // lanes 0 to 8 always hold the quads of the current slice and no select follows the
  // register. Each quad has its own copy of the load.
  localparam int SLICE_BITS = LANES * 32;

  logic [BIN_QUADS*32-1:0] bin_row;
  logic [BIN_QUADS-1:0]    quad_load;

  for (genvar q = 0; q < BIN_QUADS; q++) begin : g_slicer
    localparam int TOP = (BIN_QUADS - q) * 32 - 1;

    (* keep *) always_ff @(posedge clk) quad_load[q] <= staged_slice == 2'd0;

    if (q + LANES < BIN_QUADS) begin : g_move
      always_ff @(posedge clk) begin
        bin_row[TOP -: 32] <= quad_load[q] ? carried_row[TOP -: 32]
                                           : bin_row[TOP - SLICE_BITS -: 32];
      end
    end else begin : g_clear
      always_ff @(posedge clk) bin_row[TOP -: 32] <= quad_load[q] ? carried_row[TOP -: 32] : '0;
    end
  end

  // Rotate the quads into their lanes
  // The rotation runs in four steps of 1, 2, 4 and 8 lanes, which takes about a third fewer
  // LUTs than a nine-way multiplexer per bit. A register after the first two steps splits the
  // path.
  logic [LANES-1:0][31:0] rotated_one;
  logic [LANES-1:0][31:0] rotated_two;
  logic [LANES-1:0][31:0] shifted;
  logic [LANES-1:0][31:0] rotated_four;
  logic [LANES-1:0][31:0] rotated;
  logic [LANES-1:0][31:0] held;
  logic [LANES-1:0][31:0] merged;
  logic [191:0]           header;
  logic [5:0]             word;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar j = 0; j < 4; j++) begin : g_byte
      localparam int B = 4 * l + j;
      localparam int TOP = 31 - 8 * j;
      localparam int FIRST = (BIN_QUADS - l) * 32 - 1 - 8 * j;

      localparam int BACK_ONE = (l + LANES - 1) % LANES;
      localparam int BACK_TWO = (l + LANES - 2) % LANES;
      localparam int BACK_FOUR = (l + LANES - 4) % LANES;
      localparam int BACK_EIGHT = (l + 2 * LANES - 8) % LANES;

      localparam int FIRST_BACK = (BIN_QUADS - BACK_ONE) * 32 - 1 - 8 * j;

      assign rotated_one[l][TOP -: 8]  = byte_early[B][0] ? bin_row[FIRST_BACK -: 8]
                                                          : bin_row[FIRST -: 8];
      assign rotated_two[l][TOP -: 8]  = byte_early[B][1] ? rotated_one[BACK_TWO][TOP -: 8]
                                                          : rotated_one[l][TOP -: 8];
      assign rotated_four[l][TOP -: 8] = byte_late[B][0] ? shifted[BACK_FOUR][TOP -: 8]
                                                         : shifted[l][TOP -: 8];
      assign rotated[l][TOP -: 8]      = byte_late[B][1] ? rotated_four[BACK_EIGHT][TOP -: 8]
                                                         : rotated_four[l][TOP -: 8];
    end

    // Merge the rotated quads with those held from before
    assign merged[l] = merge_below[l] ? held[l] : rotated[l];

    // Keep the quads that start the next word
    // After a word is written the lanes below the rotation start the next one. Without a
    // word the lanes from the rotation up are added to it. The header fills lanes 0 to 5
    // five cycles after the start, which can be the last merge of the copy before. Each
    // lane registers its own load enable and header select.
    logic keep_lane;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) keep_lane <= 1'b0;
      else     keep_lane <= (shift_valid && (shift_emit || 4'(l) >= shift_rotate))
                            || (l < HEADER_QUADS && header_wait[3]);
    end

    if (l < HEADER_QUADS) begin : g_header_lane
      logic header_lane;

      (* keep *) always_ff @(posedge clk) begin
        if (rst) header_lane <= 1'b0;
        else     header_lane <= header_wait[3];
      end

      always_ff @(posedge clk) begin
        if (keep_lane) held[l] <= header_lane ? header[191 - 32 * l -: 32] : rotated[l];
      end
    end else begin : g_data_lane
      always_ff @(posedge clk) begin
        if (keep_lane) held[l] <= rotated[l];
      end
    end

    assign frame_data[287 - 32 * l -: 32] = merged[l];
  end

  always_ff @(posedge clk) shifted <= rotated_two;

  assign header = {8'd1, 8'd0, header_number, header_time, 5'd0, header_bin, 4'd0, mask_held,
                   header_dropped, 16'd0, 14'd0, header_flags};

  always_ff @(posedge clk) begin
    if (rst)               word <= '0;
    else if (header_load)  word <= '0;
    else if (frame_enable) word <= word + 6'd1;
  end

  // Write the frame FIFO
  assign frame_enable  = merge_valid && merge_emit;
  assign frame_offset  = word;
  assign frame_publish = merge_valid && merge_last;

`ifndef SYNTHESIS
  // Check the word count of every record
  always @(posedge clk) begin
    if (frame_publish && word != 6'(RECORD_WORDS - 1))
      $error("event_builder: record published after %0d words", word + 6'd1);
  end
`endif

  /* verilator lint_on PROCASSINIT */

endmodule
