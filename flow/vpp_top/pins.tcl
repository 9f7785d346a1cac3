source $::env(TOP_HOOKS)/layout.tcl

lassign [slice_size] slice_width slice_height
lassign [slice_pitch $slice_width $slice_height] pitch_x north_y
set block [ord::get_db_block]

# Port names for a list of patterns, in the order given and by bit within each bus.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch $names $name] < 0} {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spreads the pins evenly over the tracks of one layer between low and high, centred on the span.
proc place_row {names side low high} {
  set layer [expr {$side in {west east} ? "M4" : "M5"}]
  set offset 0.012
  set track 0.048
  set tracks [expr {int(floor(($high - $low) / $track))}]
  set step [expr {min(4, $tracks / [llength $names])}]
  if {$step < 1} {
    error "[llength $names] pins do not fit on the $side edge between $low and $high"
  }
  set first [expr {ceil(($low - $offset) / $track) + int(($tracks - $step * ([llength $names] - 1)) / 2)}]
  set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  foreach name $names {
    set along [format %.3f [expr {$offset + $first * $track}]]
    switch $side {
      west  { set location [list 0 $along];           set size {0.3 0.024} }
      east  { set location [list $die_width $along];  set size {0.3 0.024} }
      south { set location [list $along 0];           set size {0.024 0.3} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set first [expr {$first + $step}]
  }
}

# WEST: VOXEL AND FEATURE INPUTS
# The spine band between the rows is the only free stretch of the west and east edges.
set spine_low [expr {$::top::edge_margin + $slice_height + 1.0}]
set spine_high [expr {$north_y - 1.0}]
set voxel [port_names {voxel_valid voxel_ready voxel_x* voxel_y* voxel_z* voxel_index* voxel_query*}]
set feature [port_names {feat_valid feat_ready feat_camera* feat_addr* feat_data*}]
place_row [concat $voxel $feature] west $spine_low $spine_high

# EAST: FUSED OUTPUT
place_row [port_names {fused_valid fused_ready fused_index* fused_views* fused_data*}] east $spine_low $spine_high

# SOUTH: RING AT THE WEST CHANNEL
# The ring enters and leaves beside slices 0 and 5, which share the west column, and their scan
# outputs leave here too.
set ring [port_names {ring_in_valid ring_in_ready ring_in_data* ring_out_valid ring_out_data*}]
set half [expr {[llength $ring] / 2}]
set west_ports [concat [port_names {scan_out_0* scan_out_5*}] [lrange $ring 0 $half-1] \
  clk_ring rst_ring_n [lrange $ring $half end]]
place_row $west_ports south [expr {$slice_width + 1.0}] [expr {$pitch_x - 1.0}]

# SOUTH: CORE CLOCK AND TEST AT THE EAST CHANNEL
set test [port_names {scan_en test_mode scan_in* scan_top_in* scan_top_out* scan_out_1* scan_out_4*}]
set half [expr {[llength $test] / 2}]
set east_ports [concat [lrange $test 0 $half-1] clk_core rst_core_n [lrange $test $half end] \
  [port_names {scan_out_3* scan_out_2*}]]
place_row $east_ports south [expr {$pitch_x + $slice_width + 1.0}] [expr {2 * $pitch_x - 1.0}]

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
