// DELAYF tap control

module link_delay_control #(
  parameter int PINS = 26,
  parameter int UI_TAPS = 160,
  parameter int STEP_TAPS = 4,
  parameter int SETTLE = 6,
  parameter int OBSERVE = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 train,
  input  logic [1:0]           sample_class,
  input  logic                 sample_clean,
  input  logic [PINS-1:0][6:0] offset,
  output logic                 loadn,
  output logic [PINS-1:0]      move,
  output logic [PINS-1:0]      direction,
  output logic                 ready
);
  localparam int HALF_UI = UI_TAPS / 2;
  localparam int LOAD_CYCLES = PINS > 4 ? PINS : 4;
  localparam logic [6:0] LAST_TAP = 7'd127;

  typedef enum logic [2:0] {
    LOAD_SWEEP, SETTLE_TAP, OBSERVE_TAP, JUDGE_TAP, STEP_TAP, LOAD_BASE, MOVE_BASE, TRACK
  } state_t;

  state_t     state;
  logic [4:0] count;
  logic       step_high;
  logic [6:0] tap;
  logic [6:0] base;
  logic [1:0] tap_class;
  logic       tap_clean;
  logic [1:0] reference_class;
  logic       edge_found;
  logic [6:0] edge_tap;

  // Sample half a unit interval away from the first edge, or as far from it as the range allows.
  // Without an edge in range both edges lie beyond the ends, and the middle tap is far from either.
  function automatic logic [6:0] place_base(input logic found, input logic [6:0] at);
    if (!found)                        place_base = 7'd64;
    else if (int'(at) + HALF_UI <= 127) place_base = 7'(int'(at) + HALF_UI);
    else if (int'(at) >= HALF_UI)      place_base = 7'(int'(at) - HALF_UI);
    else if (at < 7'd64)               place_base = LAST_TAP;
    else                               place_base = 7'd0;
  endfunction

  // Per-pin tracking. The visit is one-hot, and the pins' taps form a ring that turns with it,
  // so tap_ring[0] always belongs to the visited pin.
  logic [PINS-1:0]      visit;
  logic [2:0]           phase;
  logic [PINS-1:0][6:0] tap_ring;
  logic [6:0]           offset_any;
  logic [6:0]           offset_selected;
  logic [6:0]           target;
  logic signed [8:0]    target_sum;
  logic                 pending;
  logic                 pending_down;
  logic                 round_moved;
  logic [PINS-1:0]      move_next;
  logic [6:0]           head;
  logic                 ring_step;
  logic                 ring_fill;
  logic                 direction_clear;
  logic                 direction_load;

  always_comb begin
    offset_any = '0;
    for (int p = 0; p < PINS; p++) offset_any |= visit[p] ? offset[p] : 7'd0;
  end

  assign target_sum = $signed({2'b00, base}) + $signed({{2{offset_selected[6]}}, offset_selected});
  assign head = !pending ? tap_ring[0] : pending_down ? tap_ring[0] - 7'd1 : tap_ring[0] + 7'd1;

  // drive MOVE from registered strobes, common or for the visited pin
  logic common_pulse;
  logic track_pulse;

  assign move_next = {PINS{common_pulse}} | (visit & {PINS{track_pulse}});

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LOAD_SWEEP;
      count <= '0;
      step_high <= 1'b0;
      tap <= '0;
      base <= 7'd64;
      loadn <= 1'b0;
      move <= '0;
      ready <= 1'b0;
      tap_class <= '0;
      tap_clean <= 1'b0;
      reference_class <= '0;
      edge_found <= 1'b0;
      edge_tap <= '0;
      visit <= PINS'(1);
      phase <= '0;
      offset_selected <= '0;
      target <= '0;
      pending <= 1'b0;
      pending_down <= 1'b0;
      round_moved <= 1'b0;
      ring_step <= 1'b0;
      ring_fill <= 1'b0;
      direction_clear <= 1'b1;
      direction_load <= 1'b0;
      common_pulse <= 1'b0;
      track_pulse <= 1'b0;
    end else begin
      move <= move_next;

      // strobes for the per-pin registers, one cycle ahead
      ring_step <= (state == LOAD_BASE && count != '0) || (state == TRACK && phase == 3'd6);
      ring_fill <= state == LOAD_BASE;
      direction_clear <= state == LOAD_SWEEP || state == LOAD_BASE;
      direction_load <= state == TRACK && phase == 3'd2;
      common_pulse <= (state == STEP_TAP || (state == MOVE_BASE && tap != base)) && !step_high;
      track_pulse <= state == TRACK && phase == 3'd3 && pending;

      if (train) begin
        state <= LOAD_SWEEP;
        count <= '0;
        step_high <= 1'b0;
        loadn <= 1'b0;
        ready <= 1'b0;
      end else begin
        case (state)
          // restart every pin at tap 0
          LOAD_SWEEP: begin
            loadn <= 1'b0;
            tap <= '0;
            edge_found <= 1'b0;
            count <= count + 5'd1;
            if (count == 5'd3) begin
              loadn <= 1'b1;
              count <= '0;
              state <= SETTLE_TAP;
            end
          end

          SETTLE_TAP: begin
            count <= count + 5'd1;
            if (count == 5'(SETTLE - 1)) begin
              count <= '0;
              state <= OBSERVE_TAP;
            end
          end

          // a tap is clean when the reference pin shows one class throughout
          OBSERVE_TAP: begin
            count <= count + 5'd1;
            if (count == '0) begin
              tap_class <= sample_class;
              tap_clean <= sample_clean;
            end else if (!sample_clean || sample_class != tap_class) begin
              tap_clean <= 1'b0;
            end
            if (count == 5'(OBSERVE - 1)) begin
              count <= '0;
              state <= JUDGE_TAP;
            end
          end

          // The first tap that differs from tap 0 marks the edge. The sweep steps several taps
          // at a time, so the edge is taken half a step below the tap that found it.
          JUDGE_TAP: begin
            if (tap == '0) reference_class <= tap_class;
            if (!tap_clean || (tap != '0 && tap_class != reference_class)) begin
              edge_found <= 1'b1;
              edge_tap <= tap >= 7'(STEP_TAPS / 2) ? tap - 7'(STEP_TAPS / 2) : '0;
              state <= LOAD_BASE;
            end else if (int'(tap) > 127 - STEP_TAPS) begin
              state <= LOAD_BASE;
            end else begin
              state <= STEP_TAP;
            end
          end

          // STEP_TAPS common steps of every pin
          STEP_TAP: begin
            step_high <= !step_high;
            if (step_high) begin
              tap <= tap + 7'd1;
              count <= count + 5'd1;
              if (count == 5'(STEP_TAPS - 1)) begin
                count <= '0;
                state <= SETTLE_TAP;
              end
            end
          end

          // restart every pin at tap 0 and fill the ring with the base tap
          LOAD_BASE: begin
            loadn <= 1'b0;
            tap <= '0;
            step_high <= 1'b0;
            count <= count + 5'd1;
            if (count == '0) base <= place_base(edge_found, edge_tap);
            if (count == 5'(LOAD_CYCLES)) begin
              loadn <= 1'b1;
              count <= '0;
              state <= MOVE_BASE;
            end
          end

          MOVE_BASE: begin
            if (tap == base) begin
              visit <= PINS'(1);
              phase <= '0;
              round_moved <= 1'b0;
              state <= TRACK;
            end else begin
              step_high <= !step_high;
              if (step_high) tap <= tap + 7'd1;
            end
          end

          // Visit one pin every eight cycles and step it towards base plus its offset. DIRECTION
          // settles a cycle before MOVE rises (phase 5) and stays until the pin's next visit.
          TRACK: begin
            phase <= phase + 3'd1;
            case (phase)
              3'd0: offset_selected <= offset_any;
              3'd1: target <= target_sum < 0 ? 7'd0 : target_sum > 9'sd127 ? LAST_TAP : 7'(target_sum);
              3'd2: begin
                pending <= target != tap_ring[0];
                pending_down <= target < tap_ring[0];
              end
              3'd3: begin
                if (pending) round_moved <= 1'b1;
              end
              3'd7: begin
                visit <= {visit[PINS-2:0], visit[PINS-1]};
                if (visit[PINS-1]) begin
                  round_moved <= 1'b0;
                  if (!round_moved) ready <= 1'b1;
                end
              end
              default: ;
            endcase
          end

          default: state <= LOAD_SWEEP;
        endcase
      end
    end
  end

  // Directions and taps carry no reset. Both are set while every pin is loaded.
  always_ff @(posedge clk) begin
    if (direction_clear) begin
      direction <= '0;
    end else begin
      for (int p = 0; p < PINS; p++)
        if (direction_load && visit[p] && pending) direction[p] <= pending_down;
    end
    if (ring_step) tap_ring <= {ring_fill ? base : head, tap_ring[PINS-1:1]};
  end
endmodule
