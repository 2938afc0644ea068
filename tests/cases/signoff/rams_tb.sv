// Block RAM model against the RTL
`timescale 1ps/1ps

module rams_tb;
  logic        clk = 1'b0;
  logic        write_enable = 1'b0;
  logic [9:0]  write_address = '0;
  logic [17:0] write_data = '0;
  logic [9:0]  read_address = '0;
  logic        wide_enable = 1'b0;
  logic [8:0]  wide_write_address = '0;
  logic [35:0] wide_write_data = '0;
  logic [8:0]  wide_read_address = '0;
  logic [17:0] rtl_a, rtl_b, net_a, net_b;
  logic [35:0] rtl_wide, net_wide;
  logic        narrow_enable = 1'b0;
  logic [10:0] narrow_write_address = '0;
  logic [8:0]  narrow_write_data = '0;
  logic        narrow_read_enable = 1'b1;
  logic [10:0] narrow_read_address = '0;
  logic [8:0]  rtl_narrow, net_narrow;
  int          checks = 0;
  int          mismatches = 0;

  rams rtl (.clk, .write_enable, .write_address, .write_data, .read_address, .port_a_data(rtl_a),
            .port_b_data(rtl_b), .wide_enable, .wide_write_address, .wide_write_data, .wide_read_address,
            .wide_read_data(rtl_wide), .narrow_enable, .narrow_write_address, .narrow_write_data,
            .narrow_read_enable, .narrow_read_address, .narrow_read_data(rtl_narrow));
  rams_netlist netlist (.clk, .write_enable, .write_address, .write_data, .read_address, .port_a_data(net_a),
                        .port_b_data(net_b), .wide_enable, .wide_write_address, .wide_write_data,
                        .wide_read_address, .wide_read_data(net_wide), .narrow_enable, .narrow_write_address,
                        .narrow_write_data, .narrow_read_enable, .narrow_read_address,
                        .narrow_read_data(net_narrow));

  always #5000 clk = !clk;

  initial begin
    for (int i = 0; i < 20000; i++) begin
      @(negedge clk);

      // Compare, the wide RAM only once every word has been written
      if (i > 2) begin
        checks++;
        if (rtl_a !== net_a || rtl_b !== net_b || (i > 600 && rtl_wide !== net_wide) || rtl_narrow !== net_narrow) begin
          mismatches++;
          if (mismatches <= 10)
            $display("cycle %0d: %h/%h %h/%h %h/%h %h/%h", i, rtl_a, net_a, rtl_b, net_b, rtl_wide, net_wide,
                     rtl_narrow, net_narrow);
        end
      end

      // Read the initial contents first, then collide reads with writes on every other cycle
      write_enable = i > 1200 && $urandom % 3 == 0;
      write_address = 10'($urandom);
      read_address = i % 2 ? write_address : 10'($urandom);
      write_data = 18'($urandom);
      wide_enable = i < 600 || $urandom % 2 == 0;
      wide_write_address = i < 600 ? 9'(i) : 9'($urandom);
      wide_read_address = i % 3 == 0 ? wide_write_address : 9'($urandom);
      wide_write_data = {4'($urandom), 32'($urandom)};

      // Read every initial word of the ring shape, then write it in most cycles as the ring does
      narrow_enable = i > 2100 && $urandom % 4 != 0;
      narrow_write_address = i > 2100 ? 11'($urandom) : 11'(0);
      narrow_write_data = 9'($urandom);
      narrow_read_enable = i < 2100 || $urandom % 4 != 0;
      narrow_read_address = i < 2100 ? 11'(i) : (i % 2 ? narrow_write_address : 11'($urandom));
    end
    $display("rams_tb: %0d checks, %0d mismatches", checks, mismatches);
    $finish;
  end
endmodule
