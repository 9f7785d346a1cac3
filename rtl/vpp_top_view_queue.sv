// Hit collection from the six slices and the queue of view masks in voxel order.
module vpp_top_view_queue (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        issue_valid,
    input  logic [15:0] issue_index,

    input  logic [5:0]  hit_valid,
    input  logic [5:0]  hit_view,

    input  logic        pop,
    output logic        head_valid,
    output logic [5:0]  head_mask,
    output logic [15:0] head_index,

    output logic        nearly_full
);

  localparam int VIEW_DEPTH = 80;
  localparam int NEARLY_FULL_LEVEL = 72;
  localparam int INDEX_DEPTH = 8;

  logic [5:0]  hit_valid_held;
  logic [5:0]  hit_view_held;
  logic        hit_any;
  logic        index_valid;
  logic [15:0] index_head;
  logic [3:0]  index_count;
  logic [6:0]  view_count;

  // HIT REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid_held <= '0;
    end else begin
      hit_valid_held <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_view_held <= hit_view;
  end

  assign hit_any = |hit_valid_held;

  // INDEX QUEUE

  // Written at issue and read when the hit decisions come back, at most five voxels apart.
  vpp_top_fifo #(
      .WIDTH(16),
      .DEPTH(INDEX_DEPTH)
  ) u_index_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (issue_valid),
      .push_data (issue_index),
      .pop       (hit_any),
      .head_valid(index_valid),
      .head_data (index_head),
      .count     (index_count)
  );

  // VIEW QUEUE

  vpp_top_fifo #(
      .WIDTH(22),
      .DEPTH(VIEW_DEPTH)
  ) u_view_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (hit_any & index_valid),
      .push_data ({hit_view_held & hit_valid_held, index_head}),
      .pop       (pop),
      .head_valid(head_valid),
      .head_data ({head_mask, head_index}),
      .count     (view_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nearly_full <= 1'b0;
    end else begin
      nearly_full <= view_count >= 7'(NEARLY_FULL_LEVEL);
    end
  end

endmodule
