// Five-cycle reciprocal of the projected depth after normalizing it by its leading one.
module vpp_depth_reciprocal (
    input  logic        clk,
    input  logic [26:0] depth,        // W, meaningful when at least 64
    output logic [13:0] reciprocal,   // 2^25 // M, five cycles later
    output logic [4:0]  exponent      // leading-one position minus 6, five cycles later
);

  // RADIX-4 DIGIT
  // The three trial differences are formed side by side, so a digit costs one subtraction.
  function automatic logic [14:0] digit_step(
      input logic [12:0] remainder,     // below the divisor
      input logic [12:0] divisor,
      input logic [14:0] divisor_3
  );
    logic [14:0] shifted;
    logic [15:0] minus_1;
    logic [15:0] minus_2;
    logic [15:0] minus_3;

    shifted = {remainder, 2'b00};
    minus_1 = {1'b0, shifted} - {3'b0, divisor};
    minus_2 = {1'b0, shifted} - {2'b0, divisor, 1'b0};
    minus_3 = {1'b0, shifted} - {1'b0, divisor_3};

    if (!minus_3[15])
      return {2'd3, minus_3[12:0]};
    else if (!minus_2[15])
      return {2'd2, minus_2[12:0]};
    else if (!minus_1[15])
      return {2'd1, minus_1[12:0]};
    else
      return {2'd0, shifted[12:0]};
  endfunction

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
  logic [4:0]  exponent_pipe [5];

  always_ff @(posedge clk) begin
    mantissa         <= normalized;
    exponent_pipe[0] <= leading;
  end

  // FIRST DIGIT
  // With M in 4096..8191 the top two quotient bits are 10 for M = 4096 and 01 otherwise, so the
  // division goes on from the remainder 8192 - M, or from 0 when M = 4096.
  logic        exact;
  logic [12:0] start_remainder;
  logic [14:0] start_triple;
  logic [14:0] first_step;

  assign exact           = (mantissa[11:0] == '0);
  assign start_remainder = exact ? '0 : 13'(14'd8192 - {1'b0, mantissa});
  assign start_triple    = {2'b0, mantissa} + {1'b0, mantissa, 1'b0};
  assign first_step      = digit_step(start_remainder, mantissa, start_triple);

  logic [12:0] remainder [3];
  logic [13:0] quotient  [3];
  logic [12:0] divisor   [3];
  logic [14:0] triple    [3];

  always_ff @(posedge clk) begin
    remainder[0]     <= first_step[12:0];
    quotient[0]      <= {exact, !exact, first_step[14:13], 10'd0};
    divisor[0]       <= mantissa;
    triple[0]        <= start_triple;
    exponent_pipe[1] <= exponent_pipe[0];
  end

  // TWO DIGITS A CYCLE
  for (genvar k = 0; k < 2; k++) begin : g_stage
    localparam int SHIFT = 6 - 4 * k;   // position of the second digit

    logic [14:0] upper;
    logic [14:0] lower;

    assign upper = digit_step(remainder[k], divisor[k], triple[k]);
    assign lower = digit_step(upper[12:0], divisor[k], triple[k]);

    always_ff @(posedge clk) begin
      remainder[k + 1]     <= lower[12:0];
      quotient[k + 1]      <= quotient[k] | (14'({upper[14:13], lower[14:13]}) << SHIFT);
      divisor[k + 1]       <= divisor[k];
      triple[k + 1]        <= triple[k];
      exponent_pipe[k + 2] <= exponent_pipe[k + 1];
    end
  end

  // LAST DIGIT
  logic [14:0] last_step;

  assign last_step = digit_step(remainder[2], divisor[2], triple[2]);

  always_ff @(posedge clk) begin
    reciprocal       <= quotient[2] | 14'(last_step[14:13]);
    exponent_pipe[4] <= exponent_pipe[3];
  end

  assign exponent = exponent_pipe[4];

endmodule
