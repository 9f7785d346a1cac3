// Three-cycle 3x4 fixed-point multiply-add of the voxel centre.
module vpp_matrix_mac (
    input  logic               clk,
    input  logic        [11:0] x,
    input  logic        [11:0] y,
    input  logic        [11:0] z,
    input  logic       [239:0] matrix,       // coefficient 4i+j at [20*(4i+j) +: 20]
    output logic signed [27:0] position_u,   // acc >>> 7, three cycles later
    output logic signed [27:0] position_v,
    output logic signed [27:0] depth
);

  // OPERANDS
  logic signed [19:0] coefficient [3][4];
  logic        [12:0] centre [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 4; j++) begin
        coefficient[i][j] = matrix[20 * (4 * i + j) +: 20];
      end
    end
  end

  assign centre[0] = {x, 1'b1};
  assign centre[1] = {y, 1'b1};
  assign centre[2] = {z, 1'b1};

  // STAGE 1: PARTIAL PRODUCTS
  // Each centre is split at bit 7 so that a product has at most seven partial rows.
  logic signed [26:0] product_low  [3][3];
  logic signed [25:0] product_high [3][3];
  logic signed [19:0] offset [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        product_low[i][j]  <= 27'(coefficient[i][j]) * signed'(27'(centre[j][6:0]));
        product_high[i][j] <= 26'(coefficient[i][j]) * signed'(26'(centre[j][12:7]));
      end
      offset[i] <= coefficient[i][3];
    end
  end

  // STAGE 2: ROW SUMS
  logic signed [29:0] sum_low  [3];   // low products and offset << 9
  logic signed [27:0] sum_high [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      sum_low[i]  <= 30'(product_low[i][0]) + 30'(product_low[i][1]) + 30'(product_low[i][2])
                   + 30'(signed'({offset[i], 9'b0}));
      sum_high[i] <= 28'(product_high[i][0]) + 28'(product_high[i][1]) + 28'(product_high[i][2]);
    end
  end

  // STAGE 3: ACCUMULATE AND SCALE
  logic signed [34:0] total [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      total[i] = 35'(sum_low[i]) + 35'(signed'({sum_high[i], 7'b0}));
    end
  end

  always_ff @(posedge clk) begin
    position_u <= total[0][34:7];
    position_v <= total[1][34:7];
    depth      <= total[2][34:7];
  end

endmodule
