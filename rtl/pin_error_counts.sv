// Pin error count scan

module pin_error_counts #(
  // cycles from issuing an index to flag_seen holding its flag, at least 3
  parameter int FLAG_DELAY = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        visit_flag,
  input  logic [8:0]  read_index,
  output logic [15:0] read_count
);
  logic [8:0]                  scan;
  logic                        sweeping;
  logic [FLAG_DELAY-1:0][8:0]  index_pipe;
  logic [FLAG_DELAY-1:0]       fresh_pipe;
  logic                        flag_seen;

  // Step the scan over every index. A clear or reset restarts it at 0 for one fresh sweep,
  // which writes each count from its flag alone. Every link steps its own copy of the index
  // a cycle behind, so the scan is never sent across the die.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan <= '0;
      sweeping <= 1'b1;
      index_pipe <= '0;
      fresh_pipe <= '0;
      flag_seen <= 1'b0;
    end else begin
      if (clear) begin
        scan <= '0;
        sweeping <= 1'b1;
      end else begin
        scan <= scan + 9'd1;
        if (scan == 9'd511) sweeping <= 1'b0;
      end
      index_pipe <= {index_pipe[FLAG_DELAY-2:0], scan};
      fresh_pipe <= {fresh_pipe[FLAG_DELAY-2:0], sweeping && !clear};
      flag_seen <= visit_flag;
    end
  end

  // Update the count of each index as its flag arrives
  logic [15:0] counts [512];
  logic [15:0] count_old;
  logic [8:0]  write_index;
  logic        write_fresh;
  logic [15:0] count_new;

  initial for (int i = 0; i < 512; i++) counts[i] = '0;

  assign write_index = index_pipe[FLAG_DELAY-1];
  assign write_fresh = fresh_pipe[FLAG_DELAY-1];

  // Read each count two cycles ahead and register it off the block RAM, whose output is slow.
  // The updates still in flight are those of the two indices before it, so none is lost. Only
  // a restart can repeat an index that soon, and the fresh sweep after it ignores the old count.
  logic [15:0] count_read;

  always_ff @(posedge clk) begin
    count_read <= counts[index_pipe[FLAG_DELAY-3]];
    count_old <= count_read;
  end

  // saturate on the carry out instead of comparing the old count with all ones
  logic [16:0] count_sum;

  assign count_sum = 17'(count_old) + 17'(flag_seen);

  always_comb begin
    if (write_fresh)        count_new = 16'(flag_seen);
    else if (count_sum[16]) count_new = '1;
    else                    count_new = count_sum[15:0];
  end

  always_ff @(posedge clk) counts[write_index] <= count_new;

  // Read a count for the host. Until the fresh sweep has written an index, its count reads
  // zero, so a clear takes effect at once for the reader.
  logic [9:0]  fresh_written;
  logic [8:0]  read_held;
  logic [15:0] read_word;
  logic        read_unswept;

  always_ff @(posedge clk) begin
    if (rst)               fresh_written <= '0;
    else if (clear)        fresh_written <= '0;
    else if (write_fresh)  fresh_written <= 10'(write_index) + 10'd1;
  end

  always_ff @(posedge clk) begin
    read_held <= read_index;
    read_word <= counts[read_held];
    read_unswept <= 10'(read_held) >= fresh_written;
    read_count <= read_unswept ? '0 : read_word;
  end
endmodule
