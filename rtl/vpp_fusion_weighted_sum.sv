// Sample buffer and weighted sum of the view samples, four channels a cycle.
module vpp_fusion_weighted_sum #(
    parameter int ENTRIES = 3
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         advance,

    input  logic         write_enable,
    input  logic [1:0]   write_entry,
    input  logic [127:0] write_sample [6],
    input  logic [5:0]   write_view,
    input  logic [15:0]  write_index,
    input  logic [2:0]   write_views,

    input  logic         early_valid,
    input  logic [15:0]  weight [6],

    output logic         out_valid,
    output logic [146:0] out_word            // {index, views, data}
);

  localparam int ROWS = 49;                 // eight per view and one constant
  localparam int TREE_LEVELS = 6;
  localparam int PARTIAL_ROWS = 5;

  // Bit 7 of a sample weighs -128, so its row is entered inverted. The ones that the inversion leaves
  // above the row and its +1 are gathered with the rounding term into one constant.
  localparam logic [26:0] ROW_CONSTANT = 27'(6 * ((15 << 23) + (1 << 7)) + (1 << 14));

  function automatic int rows_after(input int levels);
    int rows;
    rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  logic [127:0] sample_buffer [ENTRIES][6];
  logic [5:0]   entry_view [ENTRIES];
  logic [15:0]  entry_index [ENTRIES];
  logic [2:0]   entry_views [ENTRIES];

  logic         select_active;
  logic [1:0]   select_group;
  logic [1:0]   read_entry;
  logic         select;
  logic [1:0]   group;
  logic [31:0]  selected [6];

  logic         chosen_valid;
  logic [1:0]   chosen_group;
  logic [1:0]   chosen_entry;
  logic [31:0]  chosen [6];

  logic [26:0]  tree [4][TREE_LEVELS + 1][ROWS];

  logic         partial_valid;
  logic [1:0]   partial_group;
  logic [1:0]   partial_entry;
  logic [26:0]  partial [4][PARTIAL_ROWS];

  logic [26:0]  final_tree [4][4][PARTIAL_ROWS];

  logic         total_valid;
  logic [1:0]   total_group;
  logic [1:0]   total_entry;
  logic [26:0]  total [4];
  logic [31:0]  rounded;

  logic [95:0]  assembly;
  logic [15:0]  assembly_index;
  logic [2:0]   assembly_views;

  // SAMPLE BUFFER

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (write_enable && write_entry == 2'(entry)) begin
        sample_buffer[entry] <= write_sample;
        entry_view[entry] <= write_view;
        entry_index[entry] <= write_index;
        entry_views[entry] <= write_views;
      end
    end
  end

  // GROUP SEQUENCE

  // Group 0 is chosen in the cycle before the weights arrive, so the first multiply meets them.
  assign select = early_valid | select_active;
  assign group = select_active ? select_group : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_active <= 1'b0;
      select_group <= '0;
      read_entry <= '0;
    end else if (advance & select) begin
      select_active <= group != 2'd3;
      select_group <= group + 1'b1;
      if (group == 2'd3) begin
        read_entry <= (read_entry == 2'(ENTRIES - 1)) ? '0 : read_entry + 1'b1;
      end
    end
  end

  // A view outside the softmax has weight 0, and its sample is cleared so that stale or unknown
  // buffer contents never reach the sum.
  always_comb begin
    for (int view = 0; view < 6; view++) begin
      selected[view] = entry_view[read_entry][view] ? sample_buffer[read_entry][view][32 * group +: 32] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else if (advance) begin
      chosen_valid <= select;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & select) begin
      chosen_group <= group;
      chosen_entry <= read_entry;
      chosen <= selected;
    end
  end

  // PARTIAL PRODUCTS

  // Every channel sums its 48 weight rows and the constant in one carry-save tree. The tree is cut
  // after six levels of full adders, and the last levels and the carry add go in the next stage.
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      for (int view = 0; view < 6; view++) begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          tree[channel][0][8 * view + bit_index] = chosen[view][8 * channel + bit_index] ? {11'd0, weight[view]} << bit_index : '0;
        end
        tree[channel][0][8 * view + 7] = {4'd0, ~(chosen[view][8 * channel + 7] ? weight[view] : 16'd0), 7'd0};
      end
      tree[channel][0][ROWS - 1] = ROW_CONSTANT;

      for (int level = 0; level < TREE_LEVELS; level++) begin
        for (int row = 0; row < ROWS; row++) begin
          tree[channel][level + 1][row] = '0;
        end
        for (int group_index = 0; group_index < rows_after(level) / 3; group_index++) begin
          tree[channel][level + 1][2 * group_index] = tree[channel][level][3 * group_index]
                                                   ^ tree[channel][level][3 * group_index + 1]
                                                   ^ tree[channel][level][3 * group_index + 2];
          tree[channel][level + 1][2 * group_index + 1] = ((tree[channel][level][3 * group_index] & tree[channel][level][3 * group_index + 1])
                                                        | (tree[channel][level][3 * group_index] & tree[channel][level][3 * group_index + 2])
                                                        | (tree[channel][level][3 * group_index + 1] & tree[channel][level][3 * group_index + 2])) << 1;
        end
        for (int row = 0; row < rows_after(level) % 3; row++) begin
          tree[channel][level + 1][2 * (rows_after(level) / 3) + row] = tree[channel][level][3 * (rows_after(level) / 3) + row];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else if (advance) begin
      partial_valid <= chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & chosen_valid) begin
      partial_group <= chosen_group;
      partial_entry <= chosen_entry;
      for (int channel = 0; channel < 4; channel++) begin
        for (int row = 0; row < PARTIAL_ROWS; row++) begin
          partial[channel][row] <= tree[channel][TREE_LEVELS][row];
        end
      end
    end
  end

  // TOTAL

  // Five rows go to two in three levels (5, 4, 3, 2) before the carry add.
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      final_tree[channel][0] = partial[channel];
      for (int level = 0; level < 3; level++) begin
        final_tree[channel][level + 1][0] = final_tree[channel][level][0] ^ final_tree[channel][level][1] ^ final_tree[channel][level][2];
        final_tree[channel][level + 1][1] = ((final_tree[channel][level][0] & final_tree[channel][level][1])
                                          | (final_tree[channel][level][0] & final_tree[channel][level][2])
                                          | (final_tree[channel][level][1] & final_tree[channel][level][2])) << 1;
        final_tree[channel][level + 1][2] = final_tree[channel][level][3];
        final_tree[channel][level + 1][3] = final_tree[channel][level][4];
        final_tree[channel][level + 1][4] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else if (advance) begin
      total_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & partial_valid) begin
      total_group <= partial_group;
      total_entry <= partial_entry;
      for (int channel = 0; channel < 4; channel++) begin
        total[channel] <= final_tree[channel][3][0] + final_tree[channel][3][1];
      end
    end
  end

  // ROUND AND CLAMP

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      logic [11:0] shifted;
      shifted = total[channel][26:15];
      if (!shifted[11] && shifted[10:7] != '0) begin
        rounded[8 * channel +: 8] = 8'd127;
      end else if (shifted[11] && shifted[10:7] != '1) begin
        rounded[8 * channel +: 8] = 8'd128;
      end else begin
        rounded[8 * channel +: 8] = shifted[7:0];
      end
    end
  end

  // ASSEMBLY

  always_ff @(posedge clk) begin
    if (advance & total_valid) begin
      case (total_group)
        2'd0: begin
          assembly[31:0] <= rounded;
          assembly_index <= entry_index[total_entry];
          assembly_views <= entry_views[total_entry];
        end
        2'd1: assembly[63:32] <= rounded;
        2'd2: assembly[95:64] <= rounded;
        default: ;
      endcase
    end
  end

  assign out_valid = total_valid & (total_group == 2'd3);
  assign out_word = {assembly_index, assembly_views, rounded, assembly};

endmodule
