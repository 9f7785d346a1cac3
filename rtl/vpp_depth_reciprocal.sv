// Six-cycle reciprocal of the projected depth after normalizing it by its leading one.
module vpp_depth_reciprocal (
    input  logic        clk,
    input  logic [26:0] depth,        // W, meaningful when at least 64
    output logic [13:0] reciprocal,   // 2^25 // M, six cycles later
    output logic [4:0]  exponent      // leading-one position minus 6, six cycles later
);

  // LEADING ONE AND MANTISSA
  logic [4:0]  leading;
  logic [12:0] normalized;

  always_comb begin
    leading = '0;
    for (int b = 0; b <= 20; b++) begin
      if (depth[b + 6]) begin
        leading = 5'(b);
      end
    end
  end

  assign normalized = 13'((depth << (5'd20 - leading)) >> 14);

  logic [12:0] mantissa;        // 4096 to 8191
  logic [4:0]  exponent_pipe [6];

  always_ff @(posedge clk) begin
    mantissa         <= normalized;
    exponent_pipe[0] <= leading;
  end

  // RESTORING DIVISION
  // Fourteen quotient bits in five stages of three, three, three, three and two. The partial
  // remainder starts at 2^25 >> 14, since the quotient has no bit above 13.
  logic [12:0] remainder [5];
  logic [13:0] quotient  [6];
  logic [12:0] divisor   [5];

  assign remainder[0] = 13'd2048;
  assign quotient[0]  = '0;
  assign divisor[0]   = mantissa;

  for (genvar k = 0; k < 5; k++) begin : g_stage
    localparam int STEPS = (k < 4) ? 3 : 2;

    logic [12:0] next_remainder;
    logic [13:0] next_quotient;
    logic [13:0] difference;   // 2 * remainder - M lies within +-8191

    always_comb begin
      next_remainder = remainder[k];
      next_quotient  = quotient[k];
      difference     = '0;
      for (int step = 0; step < STEPS; step++) begin
        difference    = {next_remainder, 1'b0} - {1'b0, divisor[k]};
        next_quotient = {next_quotient[12:0], !difference[13]};
        if (!difference[13]) begin
          next_remainder = difference[12:0];
        end else begin
          next_remainder = {next_remainder[11:0], 1'b0};
        end
      end
    end

    always_ff @(posedge clk) begin
      quotient[k + 1]      <= next_quotient;
      exponent_pipe[k + 1] <= exponent_pipe[k];
    end

    if (k < 4) begin : g_carry
      always_ff @(posedge clk) begin
        remainder[k + 1] <= next_remainder;
        divisor[k + 1]   <= divisor[k];
      end
    end
  end

  assign reciprocal = quotient[5];
  assign exponent   = exponent_pipe[5];

endmodule
