// Spine of the projection and view-fusion unit with its six camera slices.
module vpp_top (
    input  logic         clk_core,
    input  logic         clk_ring,
    input  logic         rst_core_n,
    input  logic         rst_ring_n,

    input  logic         voxel_valid,
    output logic         voxel_ready,
    input  logic [11:0]  voxel_x,
    input  logic [11:0]  voxel_y,
    input  logic [11:0]  voxel_z,
    input  logic [15:0]  voxel_index,
    input  logic [127:0] voxel_query,

    input  logic         feat_valid,
    output logic         feat_ready,
    input  logic [2:0]   feat_camera,
    input  logic [10:0]  feat_addr,
    input  logic [127:0] feat_data,

    output logic         fused_valid,
    input  logic         fused_ready,
    output logic [15:0]  fused_index,
    output logic [2:0]   fused_views,
    output logic [127:0] fused_data,

    input  logic         ring_in_valid,
    output logic         ring_in_ready,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [31:0]  ring_out_data,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out_0,
    output logic [7:0]   scan_out_1,
    output logic [7:0]   scan_out_2,
    output logic [7:0]   scan_out_3,
    output logic [7:0]   scan_out_4,
    output logic [7:0]   scan_out_5,
    input  logic [3:0]   scan_top_in,
    output logic [3:0]   scan_top_out
);

  localparam int SLICES = 6;
  localparam int COLUMNS = 3;

  logic         core_rst_n;
  logic         ring_rst_n;

  logic         map_load_ring;
  logic         apply_request;
  logic         map_load_core;
  logic         apply_busy;
  logic         apply_ack;
  logic         apply_idle;

  logic         issue_valid;
  logic         issue_apply;
  logic [179:0] issue_voxel;
  logic         write_valid;
  logic [141:0] write_word;

  logic         column_valid [COLUMNS];
  logic         column_apply [COLUMNS];
  logic         column_write_valid [COLUMNS];
  logic [179:0] column_word [COLUMNS];

  logic         bcast_valid [SLICES];
  logic         bcast_apply [SLICES];
  logic         fwr_valid [SLICES];
  logic [179:0] bcast_word [SLICES];          // {query, index, z, y, x} or {camera, addr, data}

  logic [5:0]   hit_valid;
  logic [5:0]   hit_view;
  logic [5:0]   full_flag;
  logic [5:0]   res_valid;
  logic [5:0]   res_ready;
  logic [127:0] res_data [SLICES];
  logic [19:0]  res_score [SLICES];
  logic [5:0]   res_view;

  logic         ring_valid [SLICES + 1];   // entry n feeds slice n, entry 6 the tail
  logic [31:0]  ring_data [SLICES + 1];
  logic         ring_live [SLICES + 1];

  logic         view_nearly_full;
  logic         view_head_valid;
  logic [5:0]   view_head_mask;
  logic [15:0]  view_head_index;
  logic         launch;
  logic         fused_taken;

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

  vpp_top_ring_stop u_ring_stop (
      .clk            (clk_ring),
      .rst_n          (ring_rst_n),
      .ring_in_valid  (ring_in_valid),
      .ring_in_ready  (ring_in_ready),
      .ring_in_data   (ring_in_data),
      .head_valid     (ring_valid[0]),
      .head_data      (ring_data[0]),
      .head_live      (ring_live[0]),
      .tail_valid     (ring_valid[SLICES]),
      .tail_data      (ring_data[SLICES]),
      .tail_live      (ring_live[SLICES]),
      .ring_out_valid (ring_out_valid),
      .ring_out_data  (ring_out_data),
      .map_load       (map_load_ring),
      .apply_request  (apply_request),
      .core_map_load  (map_load_core),
      .core_apply_busy(apply_busy),
      .core_apply_ack (apply_ack),
      .core_apply_idle(apply_idle)
  );

  // INGRESS AND ISSUE

  vpp_top_ingress u_ingress (
      .clk               (clk_core),
      .rst_n             (core_rst_n),
      .voxel_valid       (voxel_valid),
      .voxel_ready       (voxel_ready),
      .voxel_word        ({voxel_query, voxel_index, voxel_z, voxel_y, voxel_x}),
      .feat_valid        (feat_valid),
      .feat_ready        (feat_ready),
      .feat_word         ({feat_camera, feat_addr, feat_data}),
      .full_flag         (full_flag),
      .view_nearly_full  (view_nearly_full),
      .fused_taken       (fused_taken),
      .ring_reset_n      (rst_ring_n),
      .ring_map_load     (map_load_ring),
      .ring_apply_request(apply_request),
      .map_load          (map_load_core),
      .apply_busy        (apply_busy),
      .apply_ack         (apply_ack),
      .apply_idle        (apply_idle),
      .issue_valid       (issue_valid),
      .issue_apply       (issue_apply),
      .issue_voxel       (issue_voxel),
      .write_valid       (write_valid),
      .write_word        (write_word)
  );

  // BROADCAST

  vpp_top_broadcast #(
      .COLUMNS(COLUMNS)
  ) u_broadcast (
      .clk               (clk_core),
      .rst_n             (core_rst_n),
      .issue_valid       (issue_valid),
      .issue_apply       (issue_apply),
      .issue_voxel       (issue_voxel),
      .write_valid       (write_valid),
      .write_word        (write_word),
      .column_valid      (column_valid),
      .column_apply      (column_apply),
      .column_write_valid(column_write_valid),
      .column_word       (column_word)
  );

  // Slices 0 to 2 sit west to east in the north row and 3 to 5 east to west in the south row, so the
  // ring runs round the die and slices n and 5 - n share a column.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_column_select
    localparam int COLUMN = (slice < COLUMNS) ? slice : SLICES - 1 - slice;

    assign bcast_valid[slice] = column_valid[COLUMN];
    assign bcast_apply[slice] = column_apply[COLUMN];
    assign fwr_valid[slice] = column_write_valid[COLUMN];
    assign bcast_word[slice] = column_word[COLUMN];
  end

  // SLICES

  vpp_slice u_slice_0 (
      .clk_core      (clk_core),
      .clk_ring      (clk_ring),
      .rst_core_n    (rst_core_n),
      .rst_ring_n    (rst_ring_n),
      .slice_id      (3'd0),
      .bcast_valid   (bcast_valid[0]),
      .bcast_apply   (bcast_apply[0]),
      .bcast_x       (bcast_word[0][11:0]),
      .bcast_y       (bcast_word[0][23:12]),
      .bcast_z       (bcast_word[0][35:24]),
      .bcast_index   (bcast_word[0][51:36]),
      .bcast_query   (bcast_word[0][179:52]),
      .fwr_valid     (fwr_valid[0]),
      .fwr_camera    (bcast_word[0][141:139]),
      .fwr_addr      (bcast_word[0][138:128]),
      .fwr_data      (bcast_word[0][127:0]),
      .hit_valid     (hit_valid[0]),
      .hit_view      (hit_view[0]),
      .full_flag     (full_flag[0]),
      .res_valid     (res_valid[0]),
      .res_ready     (res_ready[0]),
      .res_data      (res_data[0]),
      .res_score     (res_score[0]),
      .res_view      (res_view[0]),
      .ring_in_valid (ring_valid[0]),
      .ring_in_data  (ring_data[0]),
      .ring_in_live  (ring_live[0]),
      .ring_out_valid(ring_valid[1]),
      .ring_out_data (ring_data[1]),
      .ring_out_live (ring_live[1]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out_0)
  );

  vpp_slice u_slice_1 (
      .clk_core      (clk_core),
      .clk_ring      (clk_ring),
      .rst_core_n    (rst_core_n),
      .rst_ring_n    (rst_ring_n),
      .slice_id      (3'd1),
      .bcast_valid   (bcast_valid[1]),
      .bcast_apply   (bcast_apply[1]),
      .bcast_x       (bcast_word[1][11:0]),
      .bcast_y       (bcast_word[1][23:12]),
      .bcast_z       (bcast_word[1][35:24]),
      .bcast_index   (bcast_word[1][51:36]),
      .bcast_query   (bcast_word[1][179:52]),
      .fwr_valid     (fwr_valid[1]),
      .fwr_camera    (bcast_word[1][141:139]),
      .fwr_addr      (bcast_word[1][138:128]),
      .fwr_data      (bcast_word[1][127:0]),
      .hit_valid     (hit_valid[1]),
      .hit_view      (hit_view[1]),
      .full_flag     (full_flag[1]),
      .res_valid     (res_valid[1]),
      .res_ready     (res_ready[1]),
      .res_data      (res_data[1]),
      .res_score     (res_score[1]),
      .res_view      (res_view[1]),
      .ring_in_valid (ring_valid[1]),
      .ring_in_data  (ring_data[1]),
      .ring_in_live  (ring_live[1]),
      .ring_out_valid(ring_valid[2]),
      .ring_out_data (ring_data[2]),
      .ring_out_live (ring_live[2]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out_1)
  );

  vpp_slice u_slice_2 (
      .clk_core      (clk_core),
      .clk_ring      (clk_ring),
      .rst_core_n    (rst_core_n),
      .rst_ring_n    (rst_ring_n),
      .slice_id      (3'd2),
      .bcast_valid   (bcast_valid[2]),
      .bcast_apply   (bcast_apply[2]),
      .bcast_x       (bcast_word[2][11:0]),
      .bcast_y       (bcast_word[2][23:12]),
      .bcast_z       (bcast_word[2][35:24]),
      .bcast_index   (bcast_word[2][51:36]),
      .bcast_query   (bcast_word[2][179:52]),
      .fwr_valid     (fwr_valid[2]),
      .fwr_camera    (bcast_word[2][141:139]),
      .fwr_addr      (bcast_word[2][138:128]),
      .fwr_data      (bcast_word[2][127:0]),
      .hit_valid     (hit_valid[2]),
      .hit_view      (hit_view[2]),
      .full_flag     (full_flag[2]),
      .res_valid     (res_valid[2]),
      .res_ready     (res_ready[2]),
      .res_data      (res_data[2]),
      .res_score     (res_score[2]),
      .res_view      (res_view[2]),
      .ring_in_valid (ring_valid[2]),
      .ring_in_data  (ring_data[2]),
      .ring_in_live  (ring_live[2]),
      .ring_out_valid(ring_valid[3]),
      .ring_out_data (ring_data[3]),
      .ring_out_live (ring_live[3]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out_2)
  );

  vpp_slice u_slice_3 (
      .clk_core      (clk_core),
      .clk_ring      (clk_ring),
      .rst_core_n    (rst_core_n),
      .rst_ring_n    (rst_ring_n),
      .slice_id      (3'd3),
      .bcast_valid   (bcast_valid[3]),
      .bcast_apply   (bcast_apply[3]),
      .bcast_x       (bcast_word[3][11:0]),
      .bcast_y       (bcast_word[3][23:12]),
      .bcast_z       (bcast_word[3][35:24]),
      .bcast_index   (bcast_word[3][51:36]),
      .bcast_query   (bcast_word[3][179:52]),
      .fwr_valid     (fwr_valid[3]),
      .fwr_camera    (bcast_word[3][141:139]),
      .fwr_addr      (bcast_word[3][138:128]),
      .fwr_data      (bcast_word[3][127:0]),
      .hit_valid     (hit_valid[3]),
      .hit_view      (hit_view[3]),
      .full_flag     (full_flag[3]),
      .res_valid     (res_valid[3]),
      .res_ready     (res_ready[3]),
      .res_data      (res_data[3]),
      .res_score     (res_score[3]),
      .res_view      (res_view[3]),
      .ring_in_valid (ring_valid[3]),
      .ring_in_data  (ring_data[3]),
      .ring_in_live  (ring_live[3]),
      .ring_out_valid(ring_valid[4]),
      .ring_out_data (ring_data[4]),
      .ring_out_live (ring_live[4]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out_3)
  );

  vpp_slice u_slice_4 (
      .clk_core      (clk_core),
      .clk_ring      (clk_ring),
      .rst_core_n    (rst_core_n),
      .rst_ring_n    (rst_ring_n),
      .slice_id      (3'd4),
      .bcast_valid   (bcast_valid[4]),
      .bcast_apply   (bcast_apply[4]),
      .bcast_x       (bcast_word[4][11:0]),
      .bcast_y       (bcast_word[4][23:12]),
      .bcast_z       (bcast_word[4][35:24]),
      .bcast_index   (bcast_word[4][51:36]),
      .bcast_query   (bcast_word[4][179:52]),
      .fwr_valid     (fwr_valid[4]),
      .fwr_camera    (bcast_word[4][141:139]),
      .fwr_addr      (bcast_word[4][138:128]),
      .fwr_data      (bcast_word[4][127:0]),
      .hit_valid     (hit_valid[4]),
      .hit_view      (hit_view[4]),
      .full_flag     (full_flag[4]),
      .res_valid     (res_valid[4]),
      .res_ready     (res_ready[4]),
      .res_data      (res_data[4]),
      .res_score     (res_score[4]),
      .res_view      (res_view[4]),
      .ring_in_valid (ring_valid[4]),
      .ring_in_data  (ring_data[4]),
      .ring_in_live  (ring_live[4]),
      .ring_out_valid(ring_valid[5]),
      .ring_out_data (ring_data[5]),
      .ring_out_live (ring_live[5]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out_4)
  );

  vpp_slice u_slice_5 (
      .clk_core      (clk_core),
      .clk_ring      (clk_ring),
      .rst_core_n    (rst_core_n),
      .rst_ring_n    (rst_ring_n),
      .slice_id      (3'd5),
      .bcast_valid   (bcast_valid[5]),
      .bcast_apply   (bcast_apply[5]),
      .bcast_x       (bcast_word[5][11:0]),
      .bcast_y       (bcast_word[5][23:12]),
      .bcast_z       (bcast_word[5][35:24]),
      .bcast_index   (bcast_word[5][51:36]),
      .bcast_query   (bcast_word[5][179:52]),
      .fwr_valid     (fwr_valid[5]),
      .fwr_camera    (bcast_word[5][141:139]),
      .fwr_addr      (bcast_word[5][138:128]),
      .fwr_data      (bcast_word[5][127:0]),
      .hit_valid     (hit_valid[5]),
      .hit_view      (hit_view[5]),
      .full_flag     (full_flag[5]),
      .res_valid     (res_valid[5]),
      .res_ready     (res_ready[5]),
      .res_data      (res_data[5]),
      .res_score     (res_score[5]),
      .res_view      (res_view[5]),
      .ring_in_valid (ring_valid[5]),
      .ring_in_data  (ring_data[5]),
      .ring_in_live  (ring_live[5]),
      .ring_out_valid(ring_valid[6]),
      .ring_out_data (ring_data[6]),
      .ring_out_live (ring_live[6]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out_5)
  );

  // VIEW QUEUE

  vpp_top_view_queue u_view_queue (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .issue_valid(issue_valid),
      .issue_index(issue_voxel[51:36]),
      .hit_valid  (hit_valid),
      .hit_view   (hit_view),
      .pop        (launch),
      .head_valid (view_head_valid),
      .head_mask  (view_head_mask),
      .head_index (view_head_index),
      .nearly_full(view_nearly_full)
  );

  // FUSION

  vpp_fusion u_fusion (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .res_valid  (res_valid),
      .res_ready  (res_ready),
      .res_data   (res_data),
      .res_score  (res_score),
      .res_view   (res_view),
      .head_valid (view_head_valid),
      .head_mask  (view_head_mask),
      .head_index (view_head_index),
      .launch     (launch),
      .fused_valid(fused_valid),
      .fused_ready(fused_ready),
      .fused_index(fused_index),
      .fused_views(fused_views),
      .fused_data (fused_data),
      .fused_taken(fused_taken)
  );

  // SCAN

  // The chains are stitched in the layout, so the top chains are driven low until then. The slice
  // outputs pass straight through and are low for the same reason.
  assign scan_top_out = '0;

endmodule
