// Patch-sum slice

module patch_slice
  import geometry_pkg::*;
  import trigger_path_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [127:0][3:0] codes,
  input  logic [3:0]        codes_phase,
  input  logic              hit_enable,
  input  logic [11:0][12:0] threshold7,
  input  logic [11:0][12:0] threshold19,
  input  logic [11:0]       enable7,
  input  logic [11:0]       enable19,
  output logic [11:0][6:0]  sum7,
  output logic [11:0][8:0]  sum19,
  output logic [11:0]       hits7,
  output logic [11:0]       hits19,
  output logic              any7,
  output logic              any19
);
  localparam int ROWS = 7;
  localparam int COLUMNS = 8;

  // Compare by the sign of the limit minus the sum, which keeps the compare on one carry chain
  // that ends at the hit register instead of a tree of LUTs. The limit arrives as its integer
  // part plus one and the sigma-delta carry. Both sides are doubled and the carry takes the
  // spare low bit, so the difference is negative exactly when the sum exceeds the limit.
  function automatic logic exceeds(logic [9:0] total, logic [9:0] base, logic carry);
    return 1'(({1'b0, base, carry} - {1'b0, total, 1'b1}) >> 11);
  endfunction

  // grid stages
  logic [3:0] member      [ROWS][COLUMNS];
  logic [3:0] member_late [ROWS][COLUMNS];
  logic [4:0] pair        [ROWS][COLUMNS-1];
  logic [4:0] pair_late   [ROWS][COLUMNS-1];
  logic [5:0] triple      [ROWS][COLUMNS-2];
  logic [5:0] quad        [ROWS][COLUMNS-3];
  logic [6:0] quint       [ROWS][COLUMNS-4];

  // local copies of the slice inputs
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    for (genvar j = 0; j < COLUMNS; j++) begin : g_member
      localparam int CHANNEL = slice_grid(SLICE, i, j);

      if (CHANNEL == ZERO_CHANNEL) begin : g_zero
        assign member[i][j] = '0;
      end else begin : g_live
        logic [SLICE_INPUT_STAGES-1:0][3:0] copy;

        // Keep the copy so that synthesis cannot merge it with the other slices' copies of the
        // same channel, which would put one register in front of adders all over the die.
        (* keep *)
        always_ff @(posedge clk) begin
          copy[0] <= codes[CHANNEL];
          for (int s = 1; s < SLICE_INPUT_STAGES; s++) copy[s] <= copy[s-1];
        end

        assign member[i][j] = copy[SLICE_INPUT_STAGES-1];
      end

      always_ff @(posedge clk) member_late[i][j] <= member[i][j];
    end

    // pairs of neighbouring cells
    for (genvar j = 0; j < COLUMNS - 1; j++) begin : g_pair
      always_ff @(posedge clk) begin
        pair[i][j]      <= 5'(member[i][j]) + 5'(member[i][j+1]);
        pair_late[i][j] <= pair[i][j];
      end
    end

    // row segments of three and four cells
    for (genvar j = 0; j < COLUMNS - 2; j++) begin : g_triple
      always_ff @(posedge clk) triple[i][j] <= 6'(pair[i][j]) + 6'(member_late[i][j+2]);
    end

    for (genvar j = 0; j < COLUMNS - 3; j++) begin : g_quad
      always_ff @(posedge clk) quad[i][j] <= 6'(pair[i][j]) + 6'(pair[i][j+2]);
    end

    // row segments of five cells
    for (genvar j = 0; j < COLUMNS - 4; j++) begin : g_quint
      always_ff @(posedge clk) quint[i][j] <= 7'(triple[i][j]) + 7'(pair_late[i][j+3]);
    end
  end

  // data bin phase, kept per slice like the codes
  localparam int PHASE_STAGES = SLICE_INPUT_STAGES + 2;

  logic [PHASE_STAGES-1:0][3:0] phase;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < PHASE_STAGES; s++) phase[s] <= '0;
    end else begin
      phase[0] <= codes_phase;
      for (int s = 1; s < PHASE_STAGES; s++) phase[s] <= phase[s-1];
    end
  end

  logic hit_enable_local;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) hit_enable_local <= 1'b0;
    else     hit_enable_local <= hit_enable;
  end

  logic [11:0] enabled7;
  logic [11:0] enabled19;

  // centres in rows b, columns a
  for (genvar b = 0; b < 3; b++) begin : g_centre_row
    // carry of every fraction in the bin that meets the thresholds next
    // Each row of centres has its own copy, kept on its cells, so that the carry select of each
    // patch sits by its limit adder rather than by one register that feeds the whole slice.
    logic [15:0] carry_by_fraction;

    (* keep *) always_ff @(posedge clk) begin
      for (int fraction = 0; fraction < 16; fraction++) begin
        carry_by_fraction[fraction] <= CARRY_TABLE[{phase[PHASE_STAGES-1], 4'(fraction)}];
      end
    end

    for (genvar a = 0; a < 4; a++) begin : g_centre
      localparam int J = 4 * b + a;

      logic [5:0] rim7;
      logic [6:0] total7;
      logic [6:0] total7_late;
      logic [6:0] upper19;
      logic [6:0] lower19;
      logic [8:0] total19;

      // 7-sum from rows b + 1 .. b + 3
      always_ff @(posedge clk) begin
        rim7        <= 6'(pair[b+1][a+1]) + 6'(pair[b+3][a+2]);
        total7      <= 7'(rim7) + 7'(triple[b+2][a+1]);
        total7_late <= total7;
      end

      // 19-sum from rows b .. b + 4
      // The last stage adds three segments, which saves the registers of a two-operand tree
      // and still fits the clock.
      always_ff @(posedge clk) begin
        upper19 <= 7'(triple[b][a]) + 7'(quad[b+1][a]);
        lower19 <= 7'(quad[b+3][a+1]) + 7'(triple[b+4][a+2]);
        total19 <= 9'(upper19) + 9'(lower19) + 9'(quint[b+2][a]);
      end

      // thresholds with the sigma-delta carry
      // The loop's threshold registers feed this stage directly, so each threshold is held
      // once in the design, and the placer puts those registers beside their slice. The carry
      // is selected into a register of its own instead of into the limit adder, because the
      // four LUT levels of its select sit by the carry bits of the row and left up to 2.8 ns
      // of routing in front of the adder.
      logic [9:0] base7;
      logic [9:0] base19;
      logic       carry7;
      logic       carry19;

      always_ff @(posedge clk) begin
        base7   <= 10'(threshold7[J][12:4]) + 10'd1;
        base19  <= 10'(threshold19[J][12:4]) + 10'd1;
        carry7  <= carry_by_fraction[threshold7[J][3:0]];
        carry19 <= carry_by_fraction[threshold19[J][3:0]];
      end

      always_ff @(posedge clk) begin
        if (!hit_enable_local) begin
          hits7[J]  <= 1'b0;
          hits19[J] <= 1'b0;
        end else begin
          hits7[J]  <= exceeds(10'(total7_late), base7, carry7);
          hits19[J] <= exceeds(10'(total19), base19, carry19);
        end
      end

      // tap the sums beside the hits
      always_ff @(posedge clk) begin
        sum7[J]  <= total7_late;
        sum19[J] <= total19;
      end

      always_ff @(posedge clk) begin
        enabled7[J]  <= enable7[J];
        enabled19[J] <= enable19[J];
      end
    end
  end

  // enabled hits of the slice
  always_ff @(posedge clk) begin
    if (rst) begin
      any7  <= 1'b0;
      any19 <= 1'b0;
    end else begin
      any7  <= |(hits7 & enabled7);
      any19 <= |(hits19 & enabled19);
    end
  end

endmodule
