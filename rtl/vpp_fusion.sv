// Return registers, launch of each voxel into the softmax, and the weighted sum to the fused output.
module vpp_fusion (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [5:0]   res_valid,
    output logic [5:0]   res_ready,
    input  logic [127:0] res_data [6],
    input  logic [19:0]  res_score [6],
    input  logic [5:0]   res_view,

    input  logic         head_valid,
    input  logic [5:0]   head_mask,
    input  logic [15:0]  head_index,
    output logic         launch,

    output logic         fused_valid,
    input  logic         fused_ready,
    output logic [15:0]  fused_index,
    output logic [2:0]   fused_views,
    output logic [127:0] fused_data,
    output logic         fused_taken
);

  localparam int GROUPS = 4;
  localparam int ENTRIES = 3;

  logic [5:0]   return_valid;
  logic [127:0] return_data [6];
  logic [19:0]  return_score [6];
  logic [5:0]   return_view;

  logic         advance;
  logic         results_present;
  logic [1:0]   launch_wait;
  logic [1:0]   write_entry;
  logic [5:0]   launch_view;
  logic [2:0]   launch_views;

  logic         softmax_valid;
  logic [15:0]  exponent [6];
  logic [11:0]  reciprocal;

  logic         sum_valid;
  logic [146:0] sum_word;

  // RETURN REGISTERS

  assign res_ready = ~return_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= (return_valid & ~({6{launch}} & head_mask)) | (res_valid & res_ready);
    end
  end

  // An empty return register samples its slice in every cycle, so res_valid reaches only the valid bit.
  always_ff @(posedge clk) begin
    for (int view = 0; view < 6; view++) begin
      if (res_ready[view]) begin
        return_data[view] <= res_data[view];
        return_score[view] <= res_score[view];
        return_view[view] <= res_view[view];
      end
    end
  end

  // LAUNCH

  // Launches are GROUPS cycles apart, the time the weighted sum spends on one voxel.
  assign results_present = &(return_valid | ~head_mask);
  assign launch = head_valid & results_present & advance & (launch_wait == '0);
  assign launch_view = head_mask & return_view;
  assign launch_views = 3'(launch_view[0]) + 3'(launch_view[1]) + 3'(launch_view[2])
                      + 3'(launch_view[3]) + 3'(launch_view[4]) + 3'(launch_view[5]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_wait <= '0;
      write_entry <= '0;
    end else begin
      if (launch) begin
        launch_wait <= 2'(GROUPS - 1);
      end else if (advance & (launch_wait != '0)) begin
        launch_wait <= launch_wait - 1'b1;
      end

      if (launch) begin
        write_entry <= (write_entry == 2'(ENTRIES - 1)) ? '0 : write_entry + 1'b1;
      end
    end
  end

  // SOFTMAX

  vpp_softmax u_softmax (
      .clk           (clk),
      .rst_n         (rst_n),
      .advance       (advance),
      .in_valid      (launch),
      .in_view       (launch_view),
      .in_score      (return_score),
      .out_valid     (softmax_valid),
      .out_exponent  (exponent),
      .out_reciprocal(reciprocal)
  );

  // WEIGHTED SUM

  vpp_fusion_weighted_sum #(
      .ENTRIES(ENTRIES)
  ) u_weighted_sum (
      .clk          (clk),
      .rst_n        (rst_n),
      .advance      (advance),
      .write_enable (launch),
      .write_entry  (write_entry),
      .write_sample (return_data),
      .write_view   (launch_view),
      .write_index  (head_index),
      .write_views  (launch_views),
      .softmax_valid(softmax_valid),
      .exponent     (exponent),
      .reciprocal   (reciprocal),
      .out_valid    (sum_valid),
      .out_word     (sum_word)
  );

  // OUTPUT

  vpp_fusion_output u_output (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (sum_valid),
      .in_word    (sum_word),
      .advance    (advance),
      .fused_valid(fused_valid),
      .fused_ready(fused_ready),
      .fused_word ({fused_index, fused_views, fused_data}),
      .fused_taken(fused_taken)
  );

endmodule
