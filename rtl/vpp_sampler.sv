// Bilinear sampler from the hit-list head to the channel lanes.
module vpp_sampler #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                head_valid,
    input  logic [255:0]        head_record,
    output logic                head_take,
    input  logic                result_space,

    output logic                read_enable,
    output logic [31:0]         read_address,
    output logic [3:0]          read_macro,
    input  logic [511:0]        bank_data,

    output logic                group_valid,
    output logic                group_first,
    output logic                group_last,
    output logic                group_view,
    output logic [8*LANES-1:0]  group_samples,
    output logic [16*LANES-1:0] group_products
);

  localparam int GROUPS = (16 + LANES - 1) / LANES;
  localparam int LANE_DEPTH = 4;

  logic [2:0]   busy_count;        // cycles until the channel registers can take the next hit
  logic [5:0]   col;
  logic [4:0]   row;
  logic [4:0]   even_col_half;
  logic [3:0]   even_row_half;

  logic         address_valid;
  logic         address_col_odd;
  logic         address_row_odd;
  logic [5:0]   address_fu;
  logic [5:0]   address_fv;
  logic [127:0] address_query;
  logic         address_view;

  logic [12:0]  fu;
  logic [12:0]  fv;
  logic [12:0]  fu_rest;
  logic [12:0]  fv_rest;
  logic         weight_valid;
  logic         weight_col_odd;
  logic         weight_row_odd;
  logic [12:0]  weight_next [4];
  logic [127:0] weight_query;
  logic         weight_view;

  logic [127:0] tap_word [4];
  logic [127:0] tap_shift [4];
  logic [127:0] query_shift;
  logic [12:0]  weight [4];
  logic         view;
  logic         group_active;
  logic [2:0]   group_index;
  logic         group_final;

  logic         stage_valid [LANE_DEPTH];
  logic         stage_first [LANE_DEPTH];
  logic         stage_last [LANE_DEPTH];
  logic         stage_view [LANE_DEPTH];

  // START
  assign head_take = head_valid && result_space && (busy_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy_count <= '0;
    else if (head_take)
      busy_count <= 3'(GROUPS - 1);
    else if (busy_count != 3'd0)
      busy_count <= busy_count - 3'd1;
  end

  // TAP ADDRESSES
  assign col = head_record[149:144];
  assign row = head_record[154:150];

  // Bank b = {row parity, col parity} holds exactly one of the four taps. An even bank holds
  // column c, or c1 when c is odd, and c1 wraps to column 0 at c = 63. Rows follow the same rule.
  assign even_col_half = col[5:1] + {4'd0, col[0]};
  assign even_row_half = row[4:1] + {3'd0, row[0]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_tap_address
    logic [4:0] tap_col_half;
    logic [3:0] tap_row_half;

    assign tap_col_half = (bank % 2 == 0) ? even_col_half : col[5:1];
    assign tap_row_half = (bank / 2 == 0) ? even_row_half : row[4:1];
    assign read_address[8*bank +: 8] = {tap_row_half[2:0], tap_col_half};
    assign read_macro[bank] = tap_row_half[3];
  end

  assign read_enable = head_take;

  // ADDRESS STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      address_valid <= 1'b0;
    else
      address_valid <= head_take;
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      address_col_odd <= col[0];
      address_row_odd <= row[0];
      address_fu <= head_record[160:155];
      address_fv <= head_record[166:161];
      address_query <= head_record[127:0];
      address_view <= head_record[167];
    end
  end

  // WEIGHTS
  assign fu = {7'd0, address_fu};
  assign fv = {7'd0, address_fv};
  assign fu_rest = 13'd64 - fu;
  assign fv_rest = 13'd64 - fv;

  always_ff @(posedge clk) begin
    if (!rst_n)
      weight_valid <= 1'b0;
    else
      weight_valid <= address_valid;
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      weight_col_odd <= address_col_odd;
      weight_row_odd <= address_row_odd;
      weight_next[0] <= fu_rest * fv_rest;
      weight_next[1] <= fu * fv_rest;
      weight_next[2] <= fu_rest * fv;
      weight_next[3] <= fu * fv;
      weight_query <= address_query;
      weight_view <= address_view;
    end
  end

  // PARITY SWAP
  // Tap order is (c, r), (c1, r), (c, r1), (c1, r1).
  for (genvar tap = 0; tap < 4; tap++) begin : g_parity_swap
    logic [1:0] source_bank;

    assign source_bank = {weight_row_odd ^ 1'(tap / 2), weight_col_odd ^ 1'(tap % 2)};
    assign tap_word[tap] = bank_data[128*source_bank +: 128];
  end

  // CHANNEL GROUPS
  assign group_final = (group_index == 3'(GROUPS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      group_active <= 1'b0;
    else if (weight_valid)
      group_active <= 1'b1;
    else if (group_final)
      group_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (weight_valid)
      group_index <= '0;
    else if (group_active && !group_final)
      group_index <= group_index + 3'd1;
  end

  // Channel k of the hit reaches lane k mod LANES in group k / LANES. Zeros shift in behind,
  // so the unused lanes of the last group at three lanes give a zero sample and product.
  always_ff @(posedge clk) begin
    if (weight_valid) begin
      for (int tap = 0; tap < 4; tap++) begin
        tap_shift[tap] <= tap_word[tap];
        weight[tap] <= weight_next[tap];
      end
      query_shift <= weight_query;
      view <= weight_view;
    end else if (group_active) begin
      for (int tap = 0; tap < 4; tap++)
        tap_shift[tap] <= tap_shift[tap] >> (8*LANES);
      query_shift <= query_shift >> (8*LANES);
    end
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vpp_lane u_lane (
        .clk       (clk),
        .weight_00 (weight[0]),
        .weight_10 (weight[1]),
        .weight_01 (weight[2]),
        .weight_11 (weight[3]),
        .feature_00(tap_shift[0][8*lane +: 8]),
        .feature_10(tap_shift[1][8*lane +: 8]),
        .feature_01(tap_shift[2][8*lane +: 8]),
        .feature_11(tap_shift[3][8*lane +: 8]),
        .query     (query_shift[8*lane +: 8]),
        .sample    (group_samples[8*lane +: 8]),
        .product   (group_products[16*lane +: 16])
    );
  end

  // LANE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LANE_DEPTH; stage++)
        stage_valid[stage] <= 1'b0;
    end else begin
      stage_valid[0] <= group_active;
      for (int stage = 1; stage < LANE_DEPTH; stage++)
        stage_valid[stage] <= stage_valid[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    stage_first[0] <= (group_index == 3'd0);
    stage_last[0] <= group_final;
    stage_view[0] <= view;
    for (int stage = 1; stage < LANE_DEPTH; stage++) begin
      stage_first[stage] <= stage_first[stage - 1];
      stage_last[stage] <= stage_last[stage - 1];
      stage_view[stage] <= stage_view[stage - 1];
    end
  end

  assign group_valid = stage_valid[LANE_DEPTH - 1];
  assign group_first = stage_first[LANE_DEPTH - 1];
  assign group_last = stage_last[LANE_DEPTH - 1];
  assign group_view = stage_view[LANE_DEPTH - 1];

endmodule
