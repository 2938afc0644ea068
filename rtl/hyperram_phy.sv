// HyperRAM I/O cells

module hyperram_phy (
  input  logic        clk,
  input  logic        clk90,
  input  logic        read_clk,
  input  logic        rst,

  input  logic        device_reset,
  input  logic        cs,
  input  logic        ck_enable,
  input  logic        dq_enable,
  input  logic [15:0] dq_out,
  input  logic        rwds_enable,
  input  logic [1:0]  rwds_out,

  input  logic        read_late,
  output logic [15:0] read_data,
  output logic [1:0]  read_rwds,

  output logic        hr_ck,
  output logic        hr_ck_n,
  output logic        hr_cs_n,
  output logic        hr_rst_n,
  inout  wire         hr_rwds,
  inout  wire  [7:0]  hr_dq
);

  // Drive the device reset
  always_ff @(posedge clk) begin
    if (rst) hr_rst_n <= 1'b0;
    else     hr_rst_n <= ~device_reset;
  end

  // Send chip select with the data of its cycle
  // The output cells have no reset, because a cleared ODDRX1F drives a low CS#.
  ODDRX1F cs_cell (.SCLK(clk), .RST(1'b0), .D0(~cs), .D1(~cs), .Q(hr_cs_n));

  // Delay the clock enable by half a cycle
  // The enable of a cycle is taken on the falling edge of clk before the clk90 edge that sends
  // it, which gives 7.5 ns for the path and 2.5 ns of hold.
  logic ck_enable_late;

  always_ff @(negedge clk) begin
    if (rst) ck_enable_late <= 1'b0;
    else     ck_enable_late <= ck_enable;
  end

  ODDRX1F ck_cell   (.SCLK(clk90), .RST(1'b0), .D0(ck_enable_late),  .D1(1'b0), .Q(hr_ck));
  ODDRX1F ck_n_cell (.SCLK(clk90), .RST(1'b0), .D0(~ck_enable_late), .D1(1'b1), .Q(hr_ck_n));

  // Register the output enables to match the output cells
  logic dq_drive;
  logic rwds_drive;

  always_ff @(posedge clk) begin
    if (rst) begin
      dq_drive   <= 1'b0;
      rwds_drive <= 1'b0;
    end else begin
      dq_drive   <= dq_enable;
      rwds_drive <= rwds_enable;
    end
  end

  // Send data and strobe
  logic [7:0] dq_send;
  logic       rwds_send;

  for (genvar i = 0; i < 8; i++) begin : g_dq
    ODDRX1F send (.SCLK(clk), .RST(1'b0), .D0(dq_out[8 + i]), .D1(dq_out[i]), .Q(dq_send[i]));
    assign hr_dq[i] = dq_drive ? dq_send[i] : 1'bz;
  end

  ODDRX1F rwds_send_cell (.SCLK(clk), .RST(1'b0), .D0(rwds_out[1]), .D1(rwds_out[0]), .Q(rwds_send));
  assign hr_rwds = rwds_drive ? rwds_send : 1'bz;

  // Sample the read balls on the read clock
  // An I/O cell has one clock for its input and output registers, and the output registers
  // need clk, so the read data and RWDS are sampled by fabric flip-flops. The pair of a rising
  // and the following falling sample leaves on the next rising edge, as from an IDDRX1F.
  logic [8:0] ball;
  logic [8:0] rise_sample;
  logic [8:0] fall_sample;
  logic [8:0] rise_word;
  logic [8:0] fall_word;

  assign ball = {hr_dq, hr_rwds};

  always_ff @(posedge read_clk) rise_sample <= ball;
  always_ff @(negedge read_clk) fall_sample <= ball;

  always_ff @(posedge read_clk) begin
    rise_word <= rise_sample;
    fall_word <= fall_sample;
  end

  // Move the read samples onto clk
  // The sample pairs change on the trained read clock edge. They are taken on the rising edge of
  // clk while the read clock runs 1 to 6 ns behind clk (read_late low), and through the falling
  // edge otherwise, so that either path keeps at least 1 ns of setup and hold.
  logic [17:0] early_sample;
  logic [17:0] late_sample;
  logic [17:0] late_held;
  logic [17:0] picked;

  logic [17:0] sample_pair;

  assign sample_pair = {rise_word[8:1], fall_word[8:1], rise_word[0], fall_word[0]};

  always_ff @(posedge clk) early_sample <= sample_pair;
  always_ff @(negedge clk) late_sample  <= sample_pair;

  always_ff @(posedge clk) begin
    late_held <= late_sample;
    picked    <= read_late ? late_held : early_sample;
  end

  assign read_data = picked[17:2];
  assign read_rwds = picked[1:0];

endmodule
