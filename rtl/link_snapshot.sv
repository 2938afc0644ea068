// Status snapshot across a clock crossing

module link_snapshot #(
  parameter int WIDTH = 8,
  parameter int EVENTS = 1
) (
  input  logic              source_clk,
  input  logic              source_rst,
  input  logic [WIDTH-1:0]  source_data,
  input  logic [EVENTS-1:0] source_events,
  input  logic              source_clear,
  input  logic              target_clk,
  input  logic              target_rst,
  output logic [WIDTH-1:0]  target_data,
  output logic [EVENTS-1:0] target_events
);
  logic [3:0]        phase;
  logic [WIDTH-1:0]  held;
  logic [WIDTH-1:0]  held_seen;
  logic [EVENTS-1:0] collected;
  logic [EVENTS-1:0] held_events;
  logic [EVENTS-1:0] held_events_seen;
  logic              published;

  // Take a copy every 16 source cycles and announce it four cycles later. The copy is then
  // stable at the synchronizer for several target cycles on either side of the capture. Events
  // are collected between copies and go with the next copy, so each is announced once.
  logic take;

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      phase <= '0;
      take <= 1'b0;
      held <= '0;
      collected <= '0;
      held_events <= '0;
    end else begin
      phase <= phase + 4'd1;
      take <= phase == 4'd15;
      if (take) held <= source_data;

      if (take) held_events <= source_clear ? '0 : collected | source_events;
      if (take || source_clear) collected <= '0;
      else                      collected <= collected | source_events;
    end
  end

  cdc_sync #(.WIDTH(WIDTH + EVENTS)) sync_held (
    .clk(target_clk), .rst(target_rst), .d({held_events, held}), .q({held_events_seen, held_seen})
  );

  cdc_pulse sync_publish (
    .source_clk(source_clk), .source_rst(source_rst), .pulse_in(phase == 4'd4),
    .target_clk(target_clk), .target_rst(target_rst), .pulse_out(published)
  );

  always_ff @(posedge target_clk) begin
    if (target_rst) begin
      target_data <= '0;
      target_events <= '0;
    end else begin
      if (published) target_data <= held_seen;
      target_events <= published ? held_events_seen : '0;
    end
  end
endmodule
