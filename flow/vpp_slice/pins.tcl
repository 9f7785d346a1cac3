# PIN GROUPS
# West to east along the spine edge, in data-flow order. Clocks and resets sit
# at the centre of the edge.
set groups {
  {full_flag hit_valid hit_view}
  {bcast_valid bcast_apply bcast_x bcast_y bcast_z bcast_index bcast_query}
  {fwr_valid fwr_camera fwr_addr fwr_data}
  {clk_core rst_core_n clk_ring rst_ring_n}
  {res_valid res_ready res_view res_score res_data}
  {ring_in_valid ring_in_live ring_in_data ring_out_valid ring_out_live ring_out_data slice_id}
  {scan_en test_mode scan_in scan_out}
}
set centre_group 3

set block [ord::get_db_block]
set placed {}
set ordered {}
foreach group $groups {
  set members {}
  foreach base $group {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list 0 $name]
      } elseif {[regexp "^${base}\\\[(\\d+)\\\]$" $name -> index]} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "pin placement: no port matches $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend members [lindex $bit 1]
    }
  }
  lappend ordered $members
  lappend placed {*}$members
}
if {[llength $placed] != [llength [$block getBTerms]]} {
  error "pin placement: [llength $placed] of [llength [$block getBTerms]] ports are in a group"
}

# POSITIONS
# Pins stand on every fourth M5 track with ten free tracks between groups.
set track_offset 0.012
set track_pitch 0.048
set pin_step 4
set group_gap 10
set tracks {}
set track 0
foreach members $ordered {
  set first $track
  foreach name $members {
    lappend tracks $track
    incr track $pin_step
  }
  lappend group_spans [list $first [expr {$track - $pin_step}]]
  incr track $group_gap
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
lassign [lindex $group_spans $centre_group] centre_first centre_last
set centre_track [expr {int(round(($die_width / 2 - $track_offset) / $track_pitch))}]
set shift [expr {$centre_track - ($centre_first + $centre_last) / 2}]
set last_track [expr {int(floor(($die_width - 1.0 - $track_offset) / $track_pitch))}]
if {[lindex $tracks 0] + $shift < 20 || [lindex $tracks end] + $shift > $last_track} {
  error "pin placement: the pins do not fit along the spine edge"
}

foreach name $placed track $tracks {
  set x [expr {$track_offset + ($track + $shift) * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.4} \
    -force_to_die_boundary
}
