// Score sum and result buffer of the slice.
module vpp_slice_egress #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                hit_start,
    output logic                result_space,

    input  logic                group_valid,
    input  logic                group_first,
    input  logic                group_last,
    input  logic                group_view,
    input  logic [8*LANES-1:0]  group_samples,
    input  logic [16*LANES-1:0] group_products,

    output logic                res_valid,
    input  logic                res_ready,
    output logic [127:0]        res_data,
    output logic [19:0]         res_score,
    output logic                res_view
);

  localparam int GROUPS = (16 + LANES - 1) / LANES;
  localparam int COLLECT_WIDTH = 8 * LANES * GROUPS;
  localparam int BUFFER_DEPTH = 3;
  localparam int RESULT_DEPTH = BUFFER_DEPTH + 1;
  localparam int ENTRY_WIDTH = 149;

  logic                     sum_valid;
  logic                     sum_first;
  logic                     sum_last;
  logic                     sum_view;
  logic [8*LANES-1:0]       sum_samples;
  logic signed [19:0]       group_sum_next;
  logic signed [19:0]       group_sum;

  logic                     result_valid;
  logic signed [19:0]       score;
  logic                     view;
  logic [COLLECT_WIDTH-1:0] collect;
  logic [ENTRY_WIDTH-1:0]   result_entry;

  logic [ENTRY_WIDTH-1:0]   buffer [BUFFER_DEPTH];
  logic [1:0]               buffer_read;
  logic [1:0]               buffer_write;
  logic [1:0]               buffer_count;
  logic                     output_free;
  logic                     load_buffer;
  logic                     load_result;
  logic                     buffer_push;
  logic [2:0]               credit_count;   // hits started and not yet taken on res_

  // GROUP SUM
  always_comb begin
    group_sum_next = '0;
    for (int lane = 0; lane < LANES; lane++)
      group_sum_next = group_sum_next + 20'($signed(group_products[16*lane +: 16]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= group_valid;
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      sum_first <= group_first;
      sum_last <= group_last;
      sum_view <= group_view;
      sum_samples <= group_samples;
      group_sum <= group_sum_next;
    end
  end

  // SCORE SUM
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_first)
        score <= group_sum;
      else
        score <= score + group_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      collect <= {sum_samples, collect[COLLECT_WIDTH-1:8*LANES]};
      view <= sum_view;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= sum_valid && sum_last;
  end

  assign result_entry = {view, score, collect[127:0]};

  // RESULT BUFFER
  // The result stage holds a hit for one cycle only, so it either loads the output register or is pushed.
  assign output_free = !res_valid || res_ready;
  assign load_buffer = output_free && (buffer_count != 2'd0);
  assign load_result = output_free && (buffer_count == 2'd0) && result_valid;
  assign buffer_push = result_valid && !load_result;

  always_ff @(posedge clk) begin
    if (buffer_push)
      buffer[buffer_write] <= result_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_write <= '0;
    else if (buffer_push)
      buffer_write <= (buffer_write == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_write + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_read <= '0;
    else if (load_buffer)
      buffer_read <= (buffer_read == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_read + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_count <= '0;
    else
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, load_buffer};
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else if (output_free)
      res_valid <= load_buffer || load_result;
  end

  always_ff @(posedge clk) begin
    if (load_buffer)
      {res_view, res_score, res_data} <= buffer[buffer_read];
    else if (load_result)
      {res_view, res_score, res_data} <= result_entry;
  end

  // CREDITS
  // A hit starts only with room for its result, so the sampler never stalls once a hit is started.
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_count <= '0;
    else
      credit_count <= credit_count + {2'd0, hit_start} - {2'd0, res_valid && res_ready};
  end

  assign result_space = (credit_count < 3'(RESULT_DEPTH));

endmodule
