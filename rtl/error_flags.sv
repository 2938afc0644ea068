// Sticky pin error flags

module error_flags #(
  parameter int PINS = 26,
  parameter int FIRST = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            clear,
  input  logic [PINS-1:0] set,
  output logic            visit_flag
);
  // Run a copy of the scan index next to the flags, one cycle behind the scan of the counts
  // The copy restarts one cycle after each clear, and its restart flag is set by reset. Keep
  // stops synthesis from merging the copies of all links into one register across the die.
  // The visit is a token that enters at pin 0 on slot FIRST and moves one pin per cycle, so
  // the flag select is an OR of single pins and not a decode of the slot. A restart stops the
  // token, since the copy no longer reaches the next slot.
  logic            restart;
  logic            restart_late;
  logic [8:0]      scan;
  logic [PINS-1:0] visit;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b1;
      restart_late <= 1'b1;
      scan <= '0;
      visit <= '0;
    end else begin
      restart <= clear;
      restart_late <= restart;
      scan <= restart ? 9'd0 : scan + 9'd1;
      visit <= {visit[PINS-2:0] & {(PINS-1){!restart_late}}, scan == 9'(FIRST)};
    end
  end

  // Take the flag and clear it in the same cycle, so an error of that cycle is never lost
  logic [PINS-1:0] flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= '0;
      visit_flag <= 1'b0;
    end else begin
      visit_flag <= !clear && |(visit & (flags | set));
      flags <= clear ? '0 : (flags | set) & ~visit;
    end
  end
endmodule
