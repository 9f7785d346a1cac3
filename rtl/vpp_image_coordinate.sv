// Three-cycle image coordinate of one axis from a position and the depth reciprocal.
module vpp_image_coordinate #(
    parameter int WIDTH = 12               // coordinate bits, 12 for u and 11 for v
) (
    input  logic             clk,
    input  logic [26:0]      position,     // U or V, meaningful when not negative
    input  logic [13:0]      reciprocal,
    input  logic [4:0]       exponent,     // n - 6
    output logic [WIDTH-1:0] coordinate,   // (position * reciprocal) >> (n + 7), three cycles later
    output logic             overflow      // the coordinate reaches 2^WIDTH
);

  // STAGE 1: PARTIAL PRODUCTS
  logic [33:0] product_low;
  logic [33:0] product_high;
  logic [4:0]  exponent_1;

  always_ff @(posedge clk) begin
    product_low  <= 34'(position) * 34'(reciprocal[6:0]);
    product_high <= 34'(position) * 34'(reciprocal[13:7]);
    exponent_1   <= exponent;
  end

  // STAGE 2: PRODUCT
  logic [40:0] product;
  logic [27:0] product_scaled;   // product >> 13
  logic [4:0]  exponent_2;

  assign product = 41'(product_low) + {product_high, 7'b0};

  always_ff @(posedge clk) begin
    product_scaled <= product[40:13];
    exponent_2     <= exponent_1;
  end

  // STAGE 3: SCALE AND RANGE CHECK
  logic [27:0] shifted;

  assign shifted = product_scaled >> exponent_2;

  always_ff @(posedge clk) begin
    coordinate <= shifted[WIDTH-1:0];
    overflow   <= |shifted[27:WIDTH];
  end

endmodule
