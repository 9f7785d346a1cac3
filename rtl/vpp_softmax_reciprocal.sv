// Exact quotient 2^26 // S of the exponent sum, three quotient bits a stage.
module vpp_softmax_reciprocal #(
    parameter int PASSENGER_WIDTH = 96
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       advance,

    input  logic                       in_valid,
    input  logic [17:0]                in_sum,
    input  logic [PASSENGER_WIDTH-1:0] in_passenger,

    output logic                       out_valid,
    output logic [11:0]                out_reciprocal,
    output logic [PASSENGER_WIDTH-1:0] out_passenger
);

  // One radix-8 step: the largest digit whose multiple of S fits in eight times the remainder.
  function automatic logic [20:0] divide_step(
      input logic [17:0] remainder,
      input logic [17:0] single,
      input logic [19:0] triple,
      input logic [20:0] quintuple,
      input logic [20:0] septuple
  );
    logic [20:0] multiple [8];
    logic [21:0] difference [8];
    logic [7:0]  fits;
    logic [2:0]  digit;
    logic [17:0] next_remainder;

    multiple[0] = '0;
    multiple[1] = {3'd0, single};
    multiple[2] = {2'd0, single, 1'b0};
    multiple[3] = {1'b0, triple};
    multiple[4] = {1'b0, single, 2'b00};
    multiple[5] = quintuple;
    multiple[6] = {triple, 1'b0};
    multiple[7] = septuple;

    for (int m = 0; m < 8; m++) begin
      difference[m] = {1'b0, remainder, 3'b000} - {1'b0, multiple[m]};
      fits[m] = !difference[m][21];
    end

    // The multiples that fit always run up from 0. The remainder is selected by the one-hot edge of
    // that run rather than by the encoded digit, to keep the encoder out of the remainder path.
    digit = 3'd0;
    next_remainder = '0;
    for (int m = 0; m < 8; m++) begin
      if (fits[m] && (m == 7 || !fits[(m + 1) % 8])) begin
        digit = digit | 3'(m);
        next_remainder = next_remainder | difference[m][17:0];
      end
    end

    return {digit, next_remainder};
  endfunction

  logic        stage_valid [4];
  logic [17:0] single;
  logic [19:0] triple;
  logic [20:0] quintuple;
  logic [20:0] septuple;
  logic [17:0] remainder [3];
  logic [8:0]  quotient [3];
  logic [PASSENGER_WIDTH-1:0] passenger [3];

  logic [2:0]  leading_digit;
  logic [18:0] leading_remainder;
  logic [20:0] step [3];

  // VALID

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else if (advance) begin
      stage_valid[0] <= in_valid;
      for (int stage = 1; stage < 4; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  assign out_valid = stage_valid[3];

  // LEADING DIGIT

  // The dividend is a constant, so the first three quotient bits are found by comparing S with
  // 2^17 / k for k = 1 to 4. With no view S is 0, which gives a meaningless quotient that meets only
  // zero exponents.
  always_comb begin
    if (in_sum <= 18'd32768) begin
      leading_digit = 3'd4;
    end else if (in_sum <= 18'd43690) begin
      leading_digit = 3'd3;
    end else if (in_sum <= 18'd65536) begin
      leading_digit = 3'd2;
    end else if (in_sum <= 18'd131072) begin
      leading_digit = 3'd1;
    end else begin
      leading_digit = 3'd0;
    end
  end

  always_comb begin
    case (leading_digit)
      3'd4:    leading_remainder = 19'(20'h20000 - {in_sum, 2'b00});
      3'd3:    leading_remainder = 19'(20'h20000 - {2'b00, in_sum} - {1'b0, in_sum, 1'b0});
      3'd2:    leading_remainder = 19'(20'h20000 - {1'b0, in_sum, 1'b0});
      3'd1:    leading_remainder = 19'(20'h20000 - {2'b00, in_sum});
      default: leading_remainder = 19'h20000;
    endcase
  end

  // STAGE 1

  // Launches are at least four cycles apart, so the divider holds one sum at a time and its multiples
  // are kept once for all three steps.
  always_ff @(posedge clk) begin
    if (advance & in_valid) begin
      single <= in_sum;
      triple <= {2'b00, in_sum} + {1'b0, in_sum, 1'b0};
      quintuple <= {3'd0, in_sum} + {1'b0, in_sum, 2'b00};
      septuple <= {in_sum, 3'b000} - {3'd0, in_sum};
      remainder[0] <= leading_remainder[17:0];
      quotient[0] <= {6'd0, leading_digit};
      passenger[0] <= in_passenger;
    end
  end

  // STAGES 2 AND 3

  for (genvar stage = 0; stage < 3; stage++) begin : g_step
    assign step[stage] = divide_step(remainder[stage], single, triple, quintuple, septuple);
  end

  for (genvar stage = 1; stage < 3; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (advance & stage_valid[stage - 1]) begin
        remainder[stage] <= step[stage - 1][17:0];
        quotient[stage] <= {quotient[stage - 1][5:0], step[stage - 1][20:18]};
        passenger[stage] <= passenger[stage - 1];
      end
    end
  end

  // STAGE 4

  always_ff @(posedge clk) begin
    if (advance & stage_valid[2]) begin
      out_reciprocal <= {quotient[2], step[2][20:18]};
      out_passenger <= passenger[2];
    end
  end

endmodule
