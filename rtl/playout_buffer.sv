// Playout buffer

module playout_buffer #(
  parameter int WIDTH = 51
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [8:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic [8:0]       read_address,
  output logic [WIDTH-1:0] read_data
);
  // Leave out the read-during-write bypass. A read and a write meet on one address only while
  // the link is down or late, and its words are masked then. The bypass registered every write
  // word beside the read side and dragged the receiver's write logic across the die.
  (* no_rw_check *) logic [WIDTH-1:0] memory [512];
  logic [WIDTH-1:0] read_word;

  always_ff @(posedge write_clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  // Register the read word again next to the block RAM, whose output is slow
  always_ff @(posedge read_clk) begin
    read_word <= memory[read_address];
    read_data <= read_word;
  end
endmodule
