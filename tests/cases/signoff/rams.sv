// Block RAM shapes of the design

module rams (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [17:0] write_data,
  input  logic [9:0]  read_address,
  output logic [17:0] port_a_data,
  output logic [17:0] port_b_data,
  input  logic        wide_enable,
  input  logic [8:0]  wide_write_address,
  input  logic [35:0] wide_write_data,
  input  logic [8:0]  wide_read_address,
  output logic [35:0] wide_read_data,
  input  logic        narrow_enable,
  input  logic [10:0] narrow_write_address,
  input  logic [8:0]  narrow_write_data,
  input  logic        narrow_read_enable,
  input  logic [10:0] narrow_read_address,
  output logic [8:0]  narrow_read_data
);
  logic [17:0] shadow [1024];
  logic [35:0] wide [512];
  logic [8:0]  narrow [2048];

  // Give the shadow initial contents, as the settings shadow has
  initial for (int i = 0; i < 1024; i++) shadow[i] = 18'(i * 37 + 5);

  // Give the ring shape initial contents too, so that the order of its words in INITVAL is checked
  initial for (int i = 0; i < 2048; i++) narrow[i] = 9'(i * 11 + 3);

  always_ff @(posedge clk) begin
    if (write_enable) shadow[write_address] <= write_data;
    port_a_data <= shadow[write_address];
    port_b_data <= shadow[read_address];
  end

  always_ff @(posedge clk) begin
    if (wide_enable) wide[wide_write_address] <= wide_write_data;
    wide_read_data <= wide[wide_read_address];
  end

  always_ff @(posedge clk) begin
    if (narrow_enable) narrow[narrow_write_address] <= narrow_write_data;
    if (narrow_read_enable) narrow_read_data <= narrow[narrow_read_address];
  end
endmodule
