// Trigger path constants

package trigger_path_pkg;

  // stage counts
  localparam int CODES_DEPTH = 3;
  localparam int SLICE_INPUT_STAGES = 1;
  localparam int SLICE_SUM_DEPTH = 4;
  localparam int HITS_DEPTH = CODES_DEPTH + SLICE_INPUT_STAGES + SLICE_SUM_DEPTH + 1;
  localparam int TRIGGER_PATH_DEPTH = HITS_DEPTH + 2;

  // Cycles from an input change to the first output that uses it. The threshold loop and the
  // testbench read these, so nothing in the trigger path does.
  /* verilator lint_off UNUSEDPARAM */
  localparam int THRESHOLD_TO_HITS = 2;
  localparam int ENABLE_TO_TRIGGER = 3;
  localparam int ARMED_TO_TRIGGER = 1;
  /* verilator lint_on UNUSEDPARAM */

  // The threshold loop drives its thresholds for data bin hits_time + LOOP_THRESHOLD_AHEAD of
  // its own input, so the top level delays the loop's inputs by the difference.
  localparam int LOOP_THRESHOLD_AHEAD = 4;
  localparam int LOOP_INPUT_DELAY = LOOP_THRESHOLD_AHEAD - THRESHOLD_TO_HITS;

  // warm-up after reset
  localparam int FLUSH_CYCLES = 32;
  localparam int SETTLE_CYCLES = 64;

  // sigma-delta carry by data bin phase and fraction
  function automatic logic [255:0] carry_table();
    logic [255:0] table_bits;
    for (int phase = 0; phase < 16; phase++) begin
      for (int fraction = 0; fraction < 16; fraction++) begin
        table_bits[16 * phase + fraction] = ((phase * fraction) % 16 + fraction) >= 16;
      end
    end
    return table_bits;
  endfunction

  localparam logic [255:0] CARRY_TABLE = carry_table();

endpackage
