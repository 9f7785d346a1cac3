// Camera slice: projection, hit-list, feature map, sampler and result egress.
module vpp_slice #(
    parameter int LANES = 4
) (
    input  logic         clk_core,
    input  logic         clk_ring,
    input  logic         rst_core_n,
    input  logic         rst_ring_n,
    input  logic [2:0]   slice_id,

    input  logic         bcast_valid,
    input  logic         bcast_apply,
    input  logic [11:0]  bcast_x,
    input  logic [11:0]  bcast_y,
    input  logic [11:0]  bcast_z,
    input  logic [15:0]  bcast_index,
    input  logic [127:0] bcast_query,

    input  logic         fwr_valid,
    input  logic [2:0]   fwr_camera,
    input  logic [10:0]  fwr_addr,
    input  logic [127:0] fwr_data,

    output logic         hit_valid,
    output logic         hit_view,
    output logic         full_flag,

    output logic         res_valid,
    input  logic         res_ready,
    output logic [127:0] res_data,
    output logic [19:0]  res_score,
    output logic         res_view,

    input  logic         ring_in_valid,
    input  logic [31:0]  ring_in_data,
    input  logic         ring_in_live,
    output logic         ring_out_valid,
    output logic [31:0]  ring_out_data,
    output logic         ring_out_live,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

  logic                 core_rst_n;
  logic                 ring_rst_n;

  logic [239:0]         shadow_matrix;
  logic                 shadow_enable;
  logic [255:0]         shadow_bias;

  logic                 record_valid;
  logic [255:0]         record;

  logic                 head_valid;
  logic [255:0]         head_record;
  logic                 head_take;
  logic                 result_space;

  logic                 read_enable;
  logic [31:0]          read_address;
  logic [3:0]           read_macro;
  logic [511:0]         bank_data;

  logic                 group_valid;
  logic                 group_first;
  logic                 group_last;
  logic                 group_view;
  logic [8*LANES-1:0]   group_samples;
  logic [16*LANES-1:0]  group_products;

  // RESETS
  vpp_reset_sync u_core_reset_sync (
      .clk      (clk_core),
      .rst_in_n (rst_core_n),
      .test_mode(test_mode),
      .rst_out_n(core_rst_n)
  );

  vpp_reset_sync u_ring_reset_sync (
      .clk      (clk_ring),
      .rst_in_n (rst_ring_n),
      .test_mode(test_mode),
      .rst_out_n(ring_rst_n)
  );

  // RING STOP
  vpp_slice_ring_stop u_ring_stop (
      .clk           (clk_ring),
      .rst_n         (ring_rst_n),
      .slice_id      (slice_id),
      .ring_in_valid (ring_in_valid),
      .ring_in_data  (ring_in_data),
      .ring_in_live  (ring_in_live),
      .ring_out_valid(ring_out_valid),
      .ring_out_data (ring_out_data),
      .ring_out_live (ring_out_live),
      .shadow_matrix (shadow_matrix),
      .shadow_enable (shadow_enable),
      .shadow_bias   (shadow_bias)
  );

  // PROJECTION
  vpp_project u_project (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .bcast_valid  (bcast_valid),
      .bcast_apply  (bcast_apply),
      .bcast_x      (bcast_x),
      .bcast_y      (bcast_y),
      .bcast_z      (bcast_z),
      .bcast_index  (bcast_index),
      .bcast_query  (bcast_query),
      .shadow_matrix(shadow_matrix),
      .shadow_enable(shadow_enable),
      .shadow_bias  (shadow_bias),
      .hit_valid    (hit_valid),
      .hit_view     (hit_view),
      .record_valid (record_valid),
      .record       (record)
  );

  // HIT-LIST
  vpp_hit_list u_hit_queue (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .record_valid(record_valid),
      .record      (record),
      .head_valid  (head_valid),
      .head_record (head_record),
      .head_take   (head_take),
      .full_flag   (full_flag)
  );

  // FEATURE MAP
  vpp_feature_store u_feature_store (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .slice_id    (slice_id),
      .fwr_valid   (fwr_valid),
      .fwr_camera  (fwr_camera),
      .fwr_addr    (fwr_addr),
      .fwr_data    (fwr_data),
      .read_enable (read_enable),
      .read_address(read_address),
      .read_macro  (read_macro),
      .bank_data   (bank_data)
  );

  // SAMPLER AND LANES
  vpp_sampler #(
      .LANES(LANES)
  ) u_sampler (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .head_valid    (head_valid),
      .head_record   (head_record),
      .head_take     (head_take),
      .result_space  (result_space),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_macro    (read_macro),
      .bank_data     (bank_data),
      .group_valid   (group_valid),
      .group_first   (group_first),
      .group_last    (group_last),
      .group_view    (group_view),
      .group_samples (group_samples),
      .group_products(group_products)
  );

  // EGRESS
  vpp_slice_egress #(
      .LANES(LANES)
  ) u_egress (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .hit_start     (head_take),
      .result_space  (result_space),
      .group_valid   (group_valid),
      .group_first   (group_first),
      .group_last    (group_last),
      .group_view    (group_view),
      .group_samples (group_samples),
      .group_products(group_products),
      .res_valid     (res_valid),
      .res_ready     (res_ready),
      .res_data      (res_data),
      .res_score     (res_score),
      .res_view      (res_view)
  );

  // SCAN
  // Chains are stitched in the layout, so the outputs stay low until then.
  assign scan_out = '0;

endmodule
