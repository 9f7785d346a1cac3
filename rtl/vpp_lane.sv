// Bilinear sample and query product of one channel a cycle.
module vpp_lane (
    input  logic        clk,

    input  logic [12:0] weight_00,
    input  logic [12:0] weight_10,
    input  logic [12:0] weight_01,
    input  logic [12:0] weight_11,
    input  logic [7:0]  feature_00,
    input  logic [7:0]  feature_10,
    input  logic [7:0]  feature_01,
    input  logic [7:0]  feature_11,
    input  logic [7:0]  query,

    output logic [7:0]  sample,
    output logic [15:0] product
);

  // Weights add up to 4096, so every partial sum of weighted taps fits in 20 signed bits.
  logic signed [19:0] tap_product [4];
  logic signed [19:0] pair_sum [2];
  logic signed [19:0] total;
  logic signed [7:0]  rounded;
  logic [7:0]         query_delay [3];

  // TAP PRODUCTS
  always_ff @(posedge clk) begin
    tap_product[0] <= $signed({1'b0, weight_00}) * $signed(feature_00);
    tap_product[1] <= $signed({1'b0, weight_10}) * $signed(feature_10);
    tap_product[2] <= $signed({1'b0, weight_01}) * $signed(feature_01);
    tap_product[3] <= $signed({1'b0, weight_11}) * $signed(feature_11);
  end

  // PAIR SUMS
  always_ff @(posedge clk) begin
    pair_sum[0] <= tap_product[0] + tap_product[1] + 20'sd2048;
    pair_sum[1] <= tap_product[2] + tap_product[3];
  end

  // ROUNDED SAMPLE
  assign total = pair_sum[0] + pair_sum[1];

  always_ff @(posedge clk) begin
    rounded <= total[19:12];
  end

  // QUERY PRODUCT
  always_ff @(posedge clk) begin
    query_delay[0] <= query;
    query_delay[1] <= query_delay[0];
    query_delay[2] <= query_delay[1];
  end

  always_ff @(posedge clk) begin
    product <= rounded * $signed(query_delay[2]);
    sample <= rounded;
  end

endmodule
