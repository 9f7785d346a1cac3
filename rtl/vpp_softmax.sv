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

  localparam logic [19:0] SCORE_FLOOR = 20'h80000;

  localparam logic [15:0] EXP [16] = '{
      16'd32768, 16'd31379, 16'd30048, 16'd28774, 16'd27554, 16'd26386, 16'd25268, 16'd24196,
      16'd23170, 16'd22188, 16'd21247, 16'd20347, 16'd19484, 16'd18658, 16'd17867, 16'd17109
  };

  logic        score_valid;
  logic [5:0]  score_view;
  logic [19:0] score [6];

  logic        pair_valid;
  logic [5:0]  pair_view;
  logic [19:0] pair_score [6];
  logic [19:0] pair_max [3];
  logic [19:0] pair_max_next [3];

  logic        peak_valid;
  logic [5:0]  peak_view;
  logic [19:0] peak_score [6];
  logic [19:0] peak;
  logic [19:0] peak_next;

  logic        exponent_valid;
  logic [15:0] exponent [6];
  logic [15:0] exponent_next [6];

  logic        sum_valid;
  logic [17:0] sum;
  logic [95:0] sum_exponent;

  logic        reciprocal_valid;
  logic [11:0] reciprocal;
  logic [95:0] reciprocal_exponent;

  // SCORE REGISTERS

  // A score outside the softmax is set to the most negative value, so it never wins the maximum.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else if (advance) begin
      score_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & in_valid) begin
      score_view <= in_view;
      for (int view = 0; view < 6; view++) begin
        score[view] <= in_view[view] ? in_score[view] : SCORE_FLOOR;
      end
    end
  end

  // MAXIMUM OF PAIRS

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      pair_max_next[pair] = ($signed(score[2 * pair]) >= $signed(score[2 * pair + 1])) ? score[2 * pair] : score[2 * pair + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (advance) begin
      pair_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & score_valid) begin
      pair_view <= score_view;
      pair_score <= score;
      pair_max <= pair_max_next;
    end
  end

  // MAXIMUM OF ALL

  always_comb begin
    peak_next = pair_max[0];
    if ($signed(pair_max[1]) > $signed(peak_next)) begin
      peak_next = pair_max[1];
    end
    if ($signed(pair_max[2]) > $signed(peak_next)) begin
      peak_next = pair_max[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else if (advance) begin
      peak_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & pair_valid) begin
      peak_view <= pair_view;
      peak_score <= pair_score;
      peak <= peak_next;
    end
  end

  // EXPONENT

  always_comb begin
    for (int view = 0; view < 6; view++) begin
      logic [20:0] distance;
      distance = {peak[19], peak} - {peak_score[view][19], peak_score[view]};
      if (peak_view[view] && distance[20:12] == '0) begin
        exponent_next[view] = EXP[distance[7:4]] >> distance[11:8];
      end else begin
        exponent_next[view] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
    end else if (advance) begin
      exponent_valid <= peak_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & peak_valid) begin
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

  assign early_valid = reciprocal_valid;

  // WEIGHTS

  // The weights stay in place until the next voxel, because the weighted sum reads them for four cycles.
  always_ff @(posedge clk) begin
    if (advance & reciprocal_valid) begin
      for (int view = 0; view < 6; view++) begin
        out_weight[view] <= 16'((28'(reciprocal_exponent[16 * view +: 16]) * 28'(reciprocal)) >> 11);
      end
    end
  end

endmodule
