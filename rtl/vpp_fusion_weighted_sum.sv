// Sample buffer and weighted sum of the view samples, four channels a cycle.
module vpp_fusion_weighted_sum (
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

  localparam int ENTRIES = 4;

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

  logic         product_valid;
  logic [1:0]   product_group;
  logic [1:0]   product_entry;
  logic [23:0]  product [6][4];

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
        read_entry <= read_entry + 1'b1;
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

  // MULTIPLY

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & chosen_valid) begin
      product_group <= chosen_group;
      product_entry <= chosen_entry;
      for (int view = 0; view < 6; view++) begin
        for (int channel = 0; channel < 4; channel++) begin
          product[view][channel] <= 24'($signed({1'b0, weight[view]}) * $signed(chosen[view][8 * channel +: 8]));
        end
      end
    end
  end

  // SUM OF VIEWS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else if (advance) begin
      total_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & product_valid) begin
      total_group <= product_group;
      total_entry <= product_entry;
      for (int channel = 0; channel < 4; channel++) begin
        total[channel] <= 27'($signed(product[0][channel])) + 27'($signed(product[1][channel]))
                        + 27'($signed(product[2][channel])) + 27'($signed(product[3][channel]))
                        + 27'($signed(product[4][channel])) + 27'($signed(product[5][channel]))
                        + 27'(16384);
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
