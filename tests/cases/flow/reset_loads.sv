// Reset load check cases

// Kept count stepped by a record end that the reset clears at once
module kept_behind_async (
  input  logic       clk,
  input  logic       rst,
  input  logic       last_in,
  output logic [7:0] count
);
  logic last;
  logic [7:0] kept = '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) last <= 1'b0;
    else     last <= last_in;
  end

  always_ff @(posedge clk) if (last) kept <= kept + 8'd1;

  assign count = kept;
endmodule

// Kept setting whose enable leaves out the reset itself
module kept_behind_reset_net (
  input  logic       clk,
  input  logic       rst,
  input  logic       write,
  input  logic [7:0] data,
  output logic [7:0] setting,
  output logic       written
);
  logic [7:0] held = '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) written <= 1'b0;
    else     written <= write;
  end

  always_ff @(posedge clk) if (write && !rst) held <= data;

  assign setting = held;
endmodule

// Pipeline register behind a register that the reset clears at once
module pipeline_behind_async (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] data,
  output logic [7:0] out
);
  logic [7:0] first;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) first <= '0;
    else     first <= data;
  end

  always_ff @(posedge clk) out <= first + 8'd1;
endmodule

// RAM written from registers that the reset clears at once
module ram_behind_async (
  input  logic       clk,
  input  logic       rst,
  input  logic       write_in,
  input  logic [3:0] address_in,
  input  logic [7:0] data_in,
  input  logic [3:0] read_address,
  output logic [7:0] read_data
);
  logic       write;
  logic [3:0] address;
  logic [7:0] memory [16];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write   <= 1'b0;
      address <= '0;
    end else begin
      write   <= write_in;
      address <= address_in;
    end
  end

  always_ff @(posedge clk) if (write) memory[address] <= data_in;
  always_ff @(posedge clk) read_data <= memory[read_address];
endmodule

// The same count with the reset sampled on the clock first
module kept_behind_sync (
  input  logic       clk,
  input  logic       rst_request,
  input  logic       last_in,
  output logic [7:0] count
);
  logic       rst;
  logic       last;
  logic [7:0] kept = '0;

  cdc_reset_sync sync_reset (.clk(clk), .rst_in(rst_request), .rst_out(rst), .rst_async());

  always_ff @(posedge clk) begin
    if (rst) last <= 1'b0;
    else     last <= last_in;
  end

  always_ff @(posedge clk) if (last && !rst) kept <= kept + 8'd1;

  assign count = kept;
endmodule

// A register of another clock behind the reset is a crossing, not a load
module crossing_behind_async (
  input  logic       clk,
  input  logic       other_clk,
  input  logic       rst,
  input  logic       level_in,
  output logic       level
);
  logic source;

  always_ff @(posedge other_clk or posedge rst) begin
    if (rst) source <= 1'b0;
    else     source <= level_in;
  end

  cdc_sync sync_level (.clk(clk), .rst(1'b0), .d(source), .q(level));
endmodule
