// Clocks and domain resets

module clock_reset #(
  parameter int CORE_RESET_COPIES = 1
) (
  input  logic mclk,
  input  logic osc25,

  output logic core_clk,
  output logic edge_clk,
  output logic sys_clk,
  output logic hram_clk,
  output logic hram90_clk,
  output logic hram_read_clk,

  input  logic hram_phase_step = 1'b0,
  input  logic hram_phase_load = 1'b0,

  output logic pll_a_locked,
  output logic pll_b_locked,
  output logic core_clock_present,

  output logic [CORE_RESET_COPIES-1:0] core_rst,
  output logic core_rst_async,
  output logic sys_rst,
  output logic hram_rst,
  output logic handshake_core_rst,
  output logic handshake_core_held,
  output logic handshake_sys_rst,
  output logic phy_rst_n
);

  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off PINCONNECTEMPTY */

  // PLL A, core and edge clocks locked to the master clock
  // The VCO runs at 500 MHz. CPHASE = DIV - 1 is zero phase, and the feedback from CLKOP
  // aligns the core clock with mclk after every relock.
  (* FREQUENCY_PIN_CLKI = "125.000000" *)
  (* FREQUENCY_PIN_CLKOP = "125.000000" *)
  (* FREQUENCY_PIN_CLKOS = "250.000000" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (1),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (2),
    .CLKOS_CPHASE    (1),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("DISABLED"),
    .CLKOS3_ENABLE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .PLL_LOCK_MODE   (0),
    .STDBY_ENABLE    ("DISABLED"),
    .PLLRST_ENA      ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .INTFB_WAKE      ("DISABLED")
  ) pll_a (
    .CLKI         (mclk),
    .CLKFB        (core_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (edge_clk),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_a_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  logic hram90_pll;
  logic hram_read_pll;

  // PLL B, sys and HyperRAM clocks from the oscillator
  // 25 MHz times 5 gives 125 MHz at CLKOP and a 500 MHz VCO. CLKOS2 is CLKOS delayed by
  // 1.25 VCO cycles (CPHASE one above zero phase, FPHASE 2 of 8), which is 90 degrees at 100 MHz.
  // CLKOS3 starts in phase with CLKOS, and the HyperRAM queue moves it in steps of 250 ps through
  // the dynamic phase ports (PHASESEL 2 selects CLKOS3) to capture read data.
  (* FREQUENCY_PIN_CLKI = "25.000000" *)
  (* FREQUENCY_PIN_CLKOP = "125.000000" *)
  (* FREQUENCY_PIN_CLKOS = "100.000000" *)
  (* FREQUENCY_PIN_CLKOS2 = "100.000000" *)
  (* FREQUENCY_PIN_CLKOS3 = "100.000000" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (5),
    .CLKOS_CPHASE    (4),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (5),
    .CLKOS2_CPHASE   (5),
    .CLKOS2_FPHASE   (2),
    .CLKOS3_ENABLE   ("ENABLED"),
    .CLKOS3_DIV      (5),
    .CLKOS3_CPHASE   (4),
    .CLKOS3_FPHASE   (0),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .PLL_LOCK_MODE   (0),
    .STDBY_ENABLE    ("DISABLED"),
    .PLLRST_ENA      ("DISABLED"),
    .DPHASE_SOURCE   ("ENABLED"),
    .INTFB_WAKE      ("DISABLED")
  ) pll_b (
    .CLKI         (osc25),
    .CLKFB        (sys_clk),
    .PHASESEL1    (1'b1),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (hram_phase_step),
    .PHASELOADREG (hram_phase_load),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sys_clk),
    .CLKOS        (hram_clk),
    .CLKOS2       (hram90_pll),
    .CLKOS3       (hram_read_pll),
    .LOCK         (pll_b_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // Global buffers of the oscillator, 90-degree HyperRAM and read clocks
  // The oscillator buffer keeps the PLL B input on the ball's own path. The two HyperRAM clocks
  // must reach bank 4 on global networks to keep their phase to the hram clock.
  logic osc_clk;

  DCCA clock_buffer_osc    (.CLKI(osc25),         .CE(1'b1), .CLKO(osc_clk));
  DCCA clock_buffer_hram90 (.CLKI(hram90_pll),    .CE(1'b1), .CLKO(hram90_clk));
  DCCA clock_buffer_read   (.CLKI(hram_read_pll), .CE(1'b1), .CLKO(hram_read_clk));

  // Power-on reset
  // The count starts from its configuration value, so it runs once after the device loads.
  logic [7:0] power_on_count = '0;
  logic       power_on_reset = 1'b1;

  always_ff @(posedge osc_clk) begin
    if (power_on_count != '1) power_on_count <= power_on_count + 8'd1;
    power_on_reset <= power_on_count != '1;
  end

  // PHY reset, held for 2^19 oscillator cycles (21 ms) after power-on
  logic [19:0] phy_reset_count = '0;

  always_ff @(posedge osc_clk) begin
    if (!phy_reset_count[19]) phy_reset_count <= phy_reset_count + 20'd1;
  end

  assign phy_rst_n = phy_reset_count[19];

  // Divide the core clock for the monitor
  // The divider has no reset so that it keeps toggling while the core is held in reset.
  // Bit 3 changes every 64 ns, longer than one oscillator period, so no change is missed.
  logic [3:0] core_divider = '0;

  always_ff @(posedge core_clk) core_divider <= core_divider + 4'd1;

  // Count monitor changes in windows of 8 oscillator cycles
  // A running core clock gives 5 changes per window, a stopped one none.
  logic       monitor_level;
  logic       monitor_last;
  logic       monitor_change;
  logic [2:0] window_count;
  logic [2:0] change_count;

  cdc_sync sync_monitor (
    .clk (osc_clk),
    .rst (power_on_reset),
    .d   (core_divider[3]),
    .q   (monitor_level)
  );

  assign monitor_change = monitor_level != monitor_last;

  always_ff @(posedge osc_clk) begin
    if (power_on_reset) begin
      monitor_last       <= 1'b0;
      window_count       <= '0;
      change_count       <= '0;
      core_clock_present <= 1'b0;
    end else begin
      monitor_last <= monitor_level;
      window_count <= window_count + 3'd1;
      if (window_count == '1) begin
        core_clock_present <= {1'b0, change_count} + 4'(monitor_change) >= 4'd3;
        change_count       <= '0;
      end else if (monitor_change && change_count != '1) begin
        change_count <= change_count + 3'd1;
      end
    end
  end

  // Domain resets, held at once and applied and released on their own clocks
  logic core_reset_request;
  logic sys_reset_request;

  assign core_reset_request = power_on_reset | ~pll_a_locked | ~core_clock_present;
  assign sys_reset_request  = power_on_reset | ~pll_b_locked;

  // Hold the core reset request and release it on the core clock
  // The held request is the reset of the output pins, which must act with the clock stopped.
  logic core_sample;

  cdc_reset_sync #(.STAGES(2)) sync_core_reset (
    .clk       (core_clk),
    .rst_in    (core_reset_request),
    .rst_out   (core_sample),
    .rst_async (core_rst_async)
  );

  // Copy the sampled reset once per unit group
  // Each copy is one more stage, so every group enters and leaves reset on the same edge. Keep
  // on the process stops synthesis from merging the copies into one register, which then
  // shares the reset and clear logic of far groups. Keep on the variable does not.
  for (genvar copy = 0; copy < CORE_RESET_COPIES; copy++) begin : g_core_reset
    logic stage = 1'b1;

    (* keep *) always_ff @(posedge core_clk) stage <= core_sample;

    assign core_rst[copy] = stage;
  end

  cdc_reset_sync sync_sys_reset (
    .clk       (sys_clk),
    .rst_in    (sys_reset_request),
    .rst_out   (sys_rst),
    .rst_async ()
  );

  cdc_reset_sync sync_hram_reset (
    .clk       (hram_clk),
    .rst_in    (sys_reset_request),
    .rst_out   (hram_rst),
    .rst_async ()
  );

  // Register handshake resets
  // The core end takes the core and the sys reset, and the sys end takes the sys reset and
  // the core end's reset. Either domain's reset therefore clears both ends, and the sys end
  // is released only after the core end.
  cdc_reset_sync sync_handshake_core (
    .clk       (core_clk),
    .rst_in    (core_reset_request | sys_rst),
    .rst_out   (handshake_core_rst),
    .rst_async (handshake_core_held)
  );

  cdc_reset_sync sync_handshake_sys (
    .clk       (sys_clk),
    .rst_in    (sys_rst | handshake_core_rst),
    .rst_out   (handshake_sys_rst),
    .rst_async ()
  );

endmodule
