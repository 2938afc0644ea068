// Clock crossing cells

module cdc_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  (* keep *) logic [WIDTH-1:0] stage [STAGES];

  logic [WIDTH-1:0] shifted [STAGES];

  always_comb begin
    shifted[0] = d;
    for (int i = 1; i < STAGES; i++) shifted[i] = stage[i-1];
  end

  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or posedge rst) begin
      if (rst) for (int i = 0; i < STAGES; i++) stage[i] <= RESET_VALUE;
      else     for (int i = 0; i < STAGES; i++) stage[i] <= shifted[i];
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (rst) for (int i = 0; i < STAGES; i++) stage[i] <= RESET_VALUE;
      else     for (int i = 0; i < STAGES; i++) stage[i] <= shifted[i];
    end
  end

  assign q = stage[STAGES-1];
endmodule

module cdc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out,
  output logic rst_async
);
  logic [STAGES-1:0] stage;

  // Hold the request until the clock releases it
  // A request shorter than a clock period is kept, and it is released on the clock.
  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) stage <= '1;
    else        stage <= {stage[STAGES-2:0], 1'b0};
  end

  assign rst_async = stage[STAGES-1];

  // Sample the held request on the clock
  // The domain's registers take the reset on a clock edge, so that none of them loads part of
  // a value while it asserts. The first sample stage may resolve late, the second does not.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic [1:0] sample = '1;

  always_ff @(posedge clk) sample <= {sample[0], stage[STAGES-1]};
  /* verilator lint_on PROCASSINIT */

  assign rst_out = sample[1];
endmodule

module cdc_pulse #(
  parameter bit SOURCE_ASYNC_RESET = 1'b0
) (
  input  logic source_clk,
  input  logic source_rst,
  input  logic pulse_in,
  input  logic target_clk,
  input  logic target_rst,
  output logic pulse_out
);
  logic toggle;
  logic toggle_seen;
  logic toggle_last;

  if (SOURCE_ASYNC_RESET) begin : g_async
    always_ff @(posedge source_clk or posedge source_rst) begin
      if (source_rst)    toggle <= 1'b0;
      else if (pulse_in) toggle <= ~toggle;
    end
  end else begin : g_sync
    always_ff @(posedge source_clk) begin
      if (source_rst)    toggle <= 1'b0;
      else if (pulse_in) toggle <= ~toggle;
    end
  end

  cdc_sync sync_toggle (.clk(target_clk), .rst(target_rst), .d(toggle), .q(toggle_seen));

  always_ff @(posedge target_clk) begin
    if (target_rst) toggle_last <= 1'b0;
    else            toggle_last <= toggle_seen;
  end

  assign pulse_out = toggle_seen ^ toggle_last;
endmodule

module cdc_gray_count #(
  parameter int WIDTH = 11,
  parameter bit SOURCE_ASYNC_RESET = 1'b0,
  parameter bit TARGET_ASYNC_RESET = 1'b0
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] count_in,
  input  logic             target_clk,
  input  logic             target_rst,
  output logic [WIDTH-1:0] count_out
);
  logic [WIDTH-1:0] gray_source;
  logic [WIDTH-1:0] gray_target;

  // register the Gray code so no glitch crosses
  if (SOURCE_ASYNC_RESET) begin : g_async
    always_ff @(posedge source_clk or posedge source_rst) begin
      if (source_rst) gray_source <= '0;
      else            gray_source <= count_in ^ (count_in >> 1);
    end
  end else begin : g_sync
    always_ff @(posedge source_clk) begin
      if (source_rst) gray_source <= '0;
      else            gray_source <= count_in ^ (count_in >> 1);
    end
  end

  cdc_sync #(.WIDTH(WIDTH), .ASYNC_RESET(TARGET_ASYNC_RESET)) sync_gray (
    .clk(target_clk), .rst(target_rst), .d(gray_source), .q(gray_target)
  );

  always_comb begin
    count_out[WIDTH-1] = gray_target[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) count_out[i] = count_out[i+1] ^ gray_target[i];
  end
endmodule
