SLICE_RTL_FILES = sram_256x128.sv sram_64x256.sv vpp_reset_sync.sv \
  vpp_slice_ring_stop.sv vpp_matrix_mac.sv vpp_depth_reciprocal.sv \
  vpp_image_coordinate.sv vpp_project.sv vpp_hit_list.sv \
  vpp_feature_store.sv vpp_lane.sv vpp_sampler.sv vpp_slice_egress.sv \
  vpp_slice.sv
