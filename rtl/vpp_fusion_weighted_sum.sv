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

    input  logic         softmax_valid,
    input  logic [15:0]  exponent [6],
    input  logic [11:0]  reciprocal,

    output logic         out_valid,
    output logic [146:0] out_word            // {index, views, data}
);

  localparam int ROWS = 49;                 // eight per view and one constant
  localparam int TREE_LEVELS = 5;
  localparam int PARTIAL_ROWS = 7;

  // Bit 7 of a sample weighs -128, so its row is entered inverted. The ones that the inversion leaves
  // above the row and its +1 are gathered with the rounding term into one constant.
  localparam logic [26:0] ROW_CONSTANT = 27'(6 * ((15 << 23) + (1 << 7)) + (1 << 14));

  typedef logic [ROWS-1:0][26:0] row_set_t;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // One level of full adders over the first count rows
  function automatic row_set_t reduce(input row_set_t rows, input int count);
    row_set_t next;
    for (int row = 0; row < ROWS; row++) begin
      next[row] = '0;
    end
    for (int group_index = 0; group_index < count / 3; group_index++) begin
      next[2 * group_index] = rows[3 * group_index] ^ rows[3 * group_index + 1] ^ rows[3 * group_index + 2];
      next[2 * group_index + 1] = ((rows[3 * group_index] & rows[3 * group_index + 1])
                                | (rows[3 * group_index] & rows[3 * group_index + 2])
                                | (rows[3 * group_index + 1] & rows[3 * group_index + 2])) << 1;
    end
    for (int row = 0; row < count % 3; row++) begin
      next[2 * (count / 3) + row] = rows[3 * (count / 3) + row];
    end
    return next;
  endfunction

  row_set_t     weight_tree [6][6];
  logic         product_valid;
  logic [26:0]  product_sum [6];
  logic [26:0]  product_carry [6];
  logic         early_valid;
  logic [15:0]  weight [6];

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

  row_set_t     tree [4][TREE_LEVELS + 1];

  logic         partial_valid;
  logic [1:0]   partial_group;
  logic [1:0]   partial_entry;
  logic [26:0]  partial [4][PARTIAL_ROWS];

  row_set_t     final_tree [4][5];

  logic         total_valid;
  logic [1:0]   total_group;
  logic [1:0]   total_entry;
  logic [15:0]  lower_total [4];
  logic         lower_carry [4];
  logic [11:0]  upper_sum [4];
  logic [11:0]  upper_carry [4];
  logic [31:0]  rounded;

  logic [95:0]  assembly;
  logic [15:0]  assembly_index;
  logic [2:0]   assembly_views;

  // WEIGHTS

  // The twelve rows of e * RS are reduced to two in the first stage and added in the second.
  always_comb begin
    for (int view = 0; view < 6; view++) begin
      for (int row = 0; row < ROWS; row++) begin
        weight_tree[view][0][row] = (row < 12 && reciprocal[row % 12]) ? {11'd0, exponent[view]} << row : '0;
      end
      for (int level = 0; level < 5; level++) begin
        weight_tree[view][level + 1] = reduce(weight_tree[view][level], rows_after(12, level));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= softmax_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & softmax_valid) begin
      for (int view = 0; view < 6; view++) begin
        product_sum[view] <= weight_tree[view][5][0];
        product_carry[view] <= weight_tree[view][5][1];
      end
    end
  end

  assign early_valid = product_valid;

  // The weights stay in place until the next voxel, because the groups read them for four cycles.
  always_ff @(posedge clk) begin
    if (advance & product_valid) begin
      for (int view = 0; view < 6; view++) begin
        weight[view] <= 16'((product_sum[view] + product_carry[view]) >> 11);
      end
    end
  end

  // SAMPLE BUFFER

  // Three entries are just enough. A voxel's last group is read 12 cycles after its launch, which is
  // the earliest cycle of the third launch after it, and that launch writes the entry only at the
  // clock edge that ends the read. A deeper softmax needs a fourth entry.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (write_enable && write_entry == 2'(entry)) begin
        for (int view = 0; view < 6; view++) begin
          sample_buffer[entry][view] <= write_sample[view];
        end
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
      for (int view = 0; view < 6; view++) begin
        chosen[view] <= selected[view];
      end
    end
  end

  // PARTIAL PRODUCTS

  // Every channel sums its 48 weight rows and the constant in one carry-save tree. The tree is cut
  // after five levels of full adders, and the last four levels go in the next stage.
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
        tree[channel][level + 1] = reduce(tree[channel][level], rows_after(ROWS, level));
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

  // Seven rows go to two in four levels (7, 5, 4, 3, 2). The carry add of the two is split at bit 15,
  // where rounding starts. Only the carry out of the low bits is found here, and the high bits are added
  // in the next cycle ahead of the clamp. The whole 27-bit add behind the tree missed the clock by about
  // 100 ps at SS.
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      for (int row = 0; row < ROWS; row++) begin
        final_tree[channel][0][row] = (row < PARTIAL_ROWS) ? partial[channel][row % PARTIAL_ROWS] : '0;
      end
      for (int level = 0; level < 4; level++) begin
        final_tree[channel][level + 1] = reduce(final_tree[channel][level], rows_after(PARTIAL_ROWS, level));
      end
      lower_total[channel] = {1'b0, final_tree[channel][4][0][14:0]}
                           + {1'b0, final_tree[channel][4][1][14:0]};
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
        lower_carry[channel] <= lower_total[channel][15];
        upper_sum[channel] <= final_tree[channel][4][0][26:15];
        upper_carry[channel] <= final_tree[channel][4][1][26:15];
      end
    end
  end

  // ROUND AND CLAMP

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      logic [11:0] shifted;
      shifted = upper_sum[channel] + upper_carry[channel] + 12'(lower_carry[channel]);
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
