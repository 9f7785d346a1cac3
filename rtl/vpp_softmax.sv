// Softmax weights over the scores of up to six views.
module vpp_softmax (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,         // low while the fused output is held

    input  logic        in_valid,
    input  logic [5:0]  in_view,
    input  logic [19:0] in_score [6],

    output logic        early_valid,     // weights follow in the next cycle
    output logic [15:0] out_weight [6]
);

  localparam logic [15:0] EXP [16] = '{
      16'd32768, 16'd31379, 16'd30048, 16'd28774, 16'd27554, 16'd26386, 16'd25268, 16'd24196,
      16'd23170, 16'd22188, 16'd21247, 16'd20347, 16'd19484, 16'd18658, 16'd17867, 16'd17109
  };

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

  logic        sum_valid;
  logic [17:0] sum;
  logic [95:0] sum_exponent;

  logic        reciprocal_valid;
  logic [11:0] reciprocal;
  logic [95:0] reciprocal_exponent;

  logic        product_valid;
  logic [21:0] product_low [6];
  logic [21:0] product_high [6];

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
      winner_score <= in_score;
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
        exponent_next[view] = EXP[distance[view][3:0]] >> distance[view][7:4];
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
      exponent <= exponent_next;
    end
  end

  // SUM

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= exponent_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & exponent_valid) begin
      sum <= 18'(exponent[0]) + 18'(exponent[1]) + 18'(exponent[2]) + 18'(exponent[3]) + 18'(exponent[4]) + 18'(exponent[5]);
      sum_exponent <= {exponent[5], exponent[4], exponent[3], exponent[2], exponent[1], exponent[0]};
    end
  end

  // RECIPROCAL

  vpp_softmax_reciprocal #(
      .PASSENGER_WIDTH(96)
  ) u_reciprocal (
      .clk           (clk),
      .rst_n         (rst_n),
      .advance       (advance),
      .in_valid      (sum_valid),
      .in_sum        (sum),
      .in_passenger  (sum_exponent),
      .out_valid     (reciprocal_valid),
      .out_reciprocal(reciprocal),
      .out_passenger (reciprocal_exponent)
  );

  // WEIGHTS

  // The product e * RS is split on the six-bit halves of RS, so each stage holds a 16 x 6 multiply or
  // the add that joins the halves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= reciprocal_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & reciprocal_valid) begin
      for (int view = 0; view < 6; view++) begin
        product_low[view] <= 22'(reciprocal_exponent[16 * view +: 16]) * 22'(reciprocal[5:0]);
        product_high[view] <= 22'(reciprocal_exponent[16 * view +: 16]) * 22'(reciprocal[11:6]);
      end
    end
  end

  assign early_valid = product_valid;

  // The weights stay in place until the next voxel, because the weighted sum reads them for four cycles.
  always_ff @(posedge clk) begin
    if (advance & product_valid) begin
      for (int view = 0; view < 6; view++) begin
        out_weight[view] <= 16'(({product_high[view], 6'd0} + {6'd0, product_low[view]}) >> 11);
      end
    end
  end

endmodule
