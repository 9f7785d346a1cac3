// Four-cycle 3x4 fixed-point multiply-add of the voxel centre.
module vpp_matrix_mac (
    input  logic               clk,
    input  logic        [11:0] x,
    input  logic        [11:0] y,
    input  logic        [11:0] z,
    input  logic       [239:0] matrix,       // coefficient 4i+j at [20*(4i+j) +: 20]
    output logic signed [27:0] position_u,   // acc >>> 7, four cycles later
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
  // Each centre is cut into chunks of five, four and four bits to keep the product trees short.
  logic signed [24:0] product_0 [3][3];   // times centre[4:0]
  logic signed [23:0] product_1 [3][3];   // times centre[8:5]
  logic signed [23:0] product_2 [3][3];   // times centre[12:9]
  logic signed [19:0] offset_1 [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        product_0[i][j] <= 25'(coefficient[i][j]) * signed'(25'(centre[j][4:0]));
        product_1[i][j] <= 24'(coefficient[i][j]) * signed'(24'(centre[j][8:5]));
        product_2[i][j] <= 24'(coefficient[i][j]) * signed'(24'(centre[j][12:9]));
      end
      offset_1[i] <= coefficient[i][3];
    end
  end

  // STAGE 2: CHUNK SUMS
  logic signed [26:0] sum_0 [3];
  logic signed [25:0] sum_1 [3];
  logic signed [25:0] sum_2 [3];
  logic signed [19:0] offset_2 [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      sum_0[i]    <= 27'(product_0[i][0]) + 27'(product_0[i][1]) + 27'(product_0[i][2]);
      sum_1[i]    <= 26'(product_1[i][0]) + 26'(product_1[i][1]) + 26'(product_1[i][2]);
      sum_2[i]    <= 26'(product_2[i][0]) + 26'(product_2[i][1]) + 26'(product_2[i][2]);
      offset_2[i] <= offset_1[i];
    end
  end

  // STAGE 3: LOW AND HIGH HALVES
  logic signed [32:0] part_low [3];    // sum_0 + sum_1 * 32
  logic signed [26:0] part_high [3];   // sum_2 + offset, weight 512

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      part_low[i]  <= 33'(sum_0[i]) + 33'(signed'({sum_1[i], 5'b0}));
      part_high[i] <= 27'(sum_2[i]) + 27'(offset_2[i]);
    end
  end

  // STAGE 4: ACCUMULATE AND SCALE
  logic signed [34:0] total [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      total[i] = 35'(part_low[i]) + 35'(signed'({part_high[i], 9'b0}));
    end
  end

  always_ff @(posedge clk) begin
    position_u <= total[0][34:7];
    position_v <= total[1][34:7];
    depth      <= total[2][34:7];
  end

endmodule
