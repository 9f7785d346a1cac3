// Softmax exponents over the scores of up to six views and the reciprocal of their sum.
module vpp_softmax (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,         // low while the fused output is held

    input  logic        in_valid,
    input  logic [5:0]  in_view,
    input  logic [19:0] in_score [6],

    output logic        out_valid,
    output logic [15:0] out_exponent [6],
    output logic [11:0] out_reciprocal   // 2^26 // S
);

  // round(32768 * 2^(-fraction / 16))
  function automatic logic [15:0] exp_table(input logic [3:0] fraction);
    case (fraction)
      4'd0:    return 16'd32768;
      4'd1:    return 16'd31379;
      4'd2:    return 16'd30048;
      4'd3:    return 16'd28774;
      4'd4:    return 16'd27554;
      4'd5:    return 16'd26386;
      4'd6:    return 16'd25268;
      4'd7:    return 16'd24196;
      4'd8:    return 16'd23170;
      4'd9:    return 16'd22188;
      4'd10:   return 16'd21247;
      4'd11:   return 16'd20347;
      4'd12:   return 16'd19484;
      4'd13:   return 16'd18658;
      4'd14:   return 16'd17867;
      default: return 16'd17109;
    endcase
  endfunction

  // Three rows in, their sum and carry out
  function automatic logic [35:0] compress(input logic [17:0] first, input logic [17:0] second, input logic [17:0] third);
    logic [17:0] sum;
    logic [17:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  logic        beats [6][6];
  logic [5:0]  winner_next;

  logic        winner_valid;
  logic [5:0]  winner_view;
  logic [5:0]  winner;
  logic [19:0] winner_score [6];

  logic [19:0] peak;
  logic [20:0] distance_next [6];

  logic        distance_valid;
  logic [5:0]  distance_view;
  logic [16:0] distance [6];         // bits 20 to 4 of the distance

  logic        exponent_valid;
  logic [15:0] exponent [6];
  logic [15:0] exponent_next [6];

  logic [17:0] sum_rows [4][6];
  logic        sum_valid;
  logic [17:0] sum;
  logic        store_entry;
  logic        sum_entry;
  logic [15:0] exponent_store [2][6];

  logic        reciprocal_entry;

  // LARGEST SCORE

  // All fifteen pairs are compared at once, and the lower view wins a tie, so exactly one view wins
  // whenever any view takes part.
  always_comb begin
    for (int view = 0; view < 6; view++) begin
      for (int other = 0; other < 6; other++) begin
        if (other > view) begin
          beats[view][other] = $signed(in_score[view]) >= $signed(in_score[other]);
        end else if (other < view) begin
          beats[view][other] = $signed(in_score[view]) > $signed(in_score[other]);
        end else begin
          beats[view][other] = 1'b1;
        end
      end
    end

    for (int view = 0; view < 6; view++) begin
      winner_next[view] = in_view[view];
      for (int other = 0; other < 6; other++) begin
        winner_next[view] = winner_next[view] & (beats[view][other] | !in_view[other]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
    end else if (advance) begin
      winner_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & in_valid) begin
      winner_view <= in_view;
      winner <= winner_next;
      for (int view = 0; view < 6; view++) begin
        winner_score[view] <= in_score[view];
      end
    end
  end

  // DISTANCE FROM THE LARGEST

  always_comb begin
    peak = '0;
    for (int view = 0; view < 6; view++) begin
      peak = peak | (winner[view] ? winner_score[view] : 20'd0);
    end

    for (int view = 0; view < 6; view++) begin
      distance_next[view] = {peak[19], peak} - {winner_score[view][19], winner_score[view]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
    end else if (advance) begin
      distance_valid <= winner_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & winner_valid) begin
      distance_view <= winner_view;
      for (int view = 0; view < 6; view++) begin
        distance[view] <= distance_next[view][20:4];
      end
    end
  end

  // EXPONENT

  always_comb begin
    for (int view = 0; view < 6; view++) begin
      if (distance_view[view] && distance[view][16:8] == '0) begin
        exponent_next[view] = exp_table(distance[view][3:0]) >> distance[view][7:4];
      end else begin
        exponent_next[view] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
    end else if (advance) begin
      exponent_valid <= distance_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & distance_valid) begin
      for (int view = 0; view < 6; view++) begin
        exponent[view] <= exponent_next[view];
      end
    end
  end

  // SUM

  always_comb begin
    for (int view = 0; view < 6; view++) begin
      sum_rows[0][view] = 18'(exponent[view]);
    end
    {sum_rows[1][1], sum_rows[1][0]} = compress(sum_rows[0][0], sum_rows[0][1], sum_rows[0][2]);
    {sum_rows[1][3], sum_rows[1][2]} = compress(sum_rows[0][3], sum_rows[0][4], sum_rows[0][5]);
    {sum_rows[2][1], sum_rows[2][0]} = compress(sum_rows[1][0], sum_rows[1][1], sum_rows[1][2]);
    {sum_rows[3][1], sum_rows[3][0]} = compress(sum_rows[2][0], sum_rows[2][1], sum_rows[1][3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= exponent_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & exponent_valid) begin
      sum <= sum_rows[3][0] + sum_rows[3][1];
      sum_entry <= store_entry;
    end
  end

  // The exponents wait in one of two entries while the reciprocal is formed. Launches are at least four
  // cycles apart, so an entry is written again only after it has been read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_entry <= 1'b0;
    end else if (advance & exponent_valid) begin
      store_entry <= !store_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & exponent_valid) begin
      for (int view = 0; view < 6; view++) begin
        exponent_store[store_entry][view] <= exponent[view];
      end
    end
  end

  // RECIPROCAL

  vpp_softmax_reciprocal #(
      .PASSENGER_WIDTH(1)
  ) u_reciprocal (
      .clk           (clk),
      .rst_n         (rst_n),
      .advance       (advance),
      .in_valid      (sum_valid),
      .in_sum        (sum),
      .in_passenger  (sum_entry),
      .out_valid     (out_valid),
      .out_reciprocal(out_reciprocal),
      .out_passenger (reciprocal_entry)
  );

  always_comb begin
    for (int view = 0; view < 6; view++) begin
      out_exponent[view] = exponent_store[reciprocal_entry][view];
    end
  end

endmodule
