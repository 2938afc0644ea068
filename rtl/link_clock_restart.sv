// Cable clock restart and phase check

module link_clock_restart (
  input  logic core_clk,
  input  logic core_rst,
  input  logic edge_clk,
  input  logic cable_clk,
  input  logic pll_locked,
  output logic stop,
  output logic divider_rst,
  output logic clock_ok
);
  typedef enum logic [2:0] {WAIT_LOCK, STOP_CLOCK, RESET_DIVIDER, RELEASE_DIVIDER, RUN, CHECK, DONE} restart_state_t;

  restart_state_t state;
  logic [6:0]     count;
  logic           launch_late;
  logic           stop_early;
  logic           stop_late;
  logic           locked;
  logic           locked_last;

  cdc_sync sync_locked (.clk(core_clk), .rst(core_rst), .d(pll_locked), .q(locked));

  // Phase references: one toggle per core cycle and one per cable cycle. The cable toggle is
  // held by the divider reset, which is released while the edge clock is stopped.
  logic core_toggle;
  logic cable_toggle;

  always_ff @(posedge core_clk) begin
    if (core_rst) core_toggle <= 1'b0;
    else          core_toggle <= !core_toggle;
  end

  always_ff @(posedge cable_clk or posedge divider_rst) begin
    if (divider_rst) cable_toggle <= 1'b0;
    else             cable_toggle <= !cable_toggle;
  end

  // Sample both toggles on every edge clock rising edge. The three clocks come from one PLL,
  // so these are timed paths and the samples are exact. When the cable clock rises half a
  // core cycle after the core clock, the XOR of the two samples alternates on every edge clock
  // cycle. It must do so twice running, because a stopped cable clock alternates every other cycle.
  // Each stage is one gate between registers, because the edge clock period is 4 ns.
  logic core_sample;
  logic cable_sample;
  logic relation;
  logic relation_last;
  logic alternating;
  logic alternating_last;
  logic phase_good;
  logic phase_good_core;

  always_ff @(posedge edge_clk) begin
    core_sample <= core_toggle;
    cable_sample <= cable_toggle;
    relation <= core_sample ^ cable_sample;
    relation_last <= relation;
    alternating <= relation ^ relation_last;
    alternating_last <= alternating;
    phase_good <= alternating && alternating_last;
  end

  cdc_sync sync_phase (.clk(core_clk), .rst(core_rst), .d(phase_good), .q(phase_good_core));

  // STOP leaves from a rising-edge or a falling-edge register. Each retry swaps the two, which
  // moves the restart by one edge clock cycle and so gives the other divider phase.
  // The falling-edge register has no reset, because the shared core reset would reach it in
  // half a period. The select reads the rising-edge register during a reset.
  always_ff @(negedge core_clk) stop_late <= stop_early;

  assign stop = launch_late ? stop_late : stop_early;

  // stop, reset the divider, release both, then check the phase
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= WAIT_LOCK;
      count <= '0;
      stop_early <= 1'b1;
      divider_rst <= 1'b1;
      launch_late <= 1'b0;
      clock_ok <= 1'b0;
      locked_last <= 1'b0;
    end else begin
      locked_last <= locked;
      count <= count + 7'd1;

      if (!locked || (locked && !locked_last)) begin
        state <= WAIT_LOCK;
        count <= '0;
        stop_early <= 1'b1;
        clock_ok <= 1'b0;
      end else begin
        case (state)
          WAIT_LOCK: begin
            stop_early <= 1'b1;
            count <= '0;
            state <= STOP_CLOCK;
          end

          STOP_CLOCK: begin
            if (count == 7'd7) begin
              divider_rst <= 1'b1;
              count <= '0;
              state <= RESET_DIVIDER;
            end
          end

          RESET_DIVIDER: begin
            if (count == 7'd7) begin
              divider_rst <= 1'b0;
              count <= '0;
              state <= RELEASE_DIVIDER;
            end
          end

          RELEASE_DIVIDER: begin
            if (count == 7'd7) begin
              stop_early <= 1'b0;
              count <= '0;
              state <= RUN;
            end
          end

          RUN: begin
            if (count == 7'd63) begin
              count <= '0;
              state <= CHECK;
            end
          end

          // the phase must read good for 32 core cycles running
          CHECK: begin
            if (phase_good_core) begin
              if (count == 7'd31) begin
                clock_ok <= 1'b1;
                state <= DONE;
              end
            end else begin
              launch_late <= !launch_late;
              stop_early <= 1'b1;
              count <= '0;
              state <= STOP_CLOCK;
            end
          end

          DONE: count <= '0;

          default: state <= WAIT_LOCK;
        endcase
      end
    end
  end
endmodule
