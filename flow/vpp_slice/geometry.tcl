namespace eval ::slice {
  variable sram_width 16.72
  variable sram_height 84.0
  variable hit_width 33.25
  variable hit_height 46.8
  variable channel_minimum 8.0
  variable channel_maximum 10.0
  variable margin 1.08
  variable site_width 0.054
  variable row_height 0.27
  variable pin_track 0.048    ;# M4 pitch, for macro pin access
  variable tap_area 0.02916
  variable tap_distance 25.0
}

proc scan_twin {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core width and height from a die of the given size, on the site grid.
proc core_size {die_width die_height} {
  set width [expr {$die_width - 2 * $::slice::margin}]
  set height [expr {$die_height - 2 * $::slice::margin}]
  set width [expr {ceil($width / $::slice::site_width - 1e-6) * $::slice::site_width}]
  set height [expr {ceil($height / $::slice::row_height - 1e-6) * $::slice::row_height}]
  return [list [format %.3f $width] [format %.3f $height]]
}

proc channel_width {core_width} {
  set channel [expr {($core_width - 8 * $::slice::sram_width) / 4}]
  return [expr {min($::slice::channel_maximum, max($::slice::channel_minimum, $channel))}]
}

proc snap_down {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

# Macro boxes in core coordinates: {bank side orientation x0 y0 x1 y1}. Side 0 of
# each bank is mirrored about y so that both pin edges face the channel. The
# hit-list is bank "hit".
proc macro_boxes {core_width core_height} {
  set margin $::slice::margin
  set width $::slice::sram_width
  set channel [channel_width $core_width]
  set row_bottom [expr {[snap_down [expr {$margin + $core_height - $::slice::sram_height}] \
    $::slice::pin_track] - $margin}]
  set row_top [expr {$row_bottom + $::slice::sram_height}]
  set boxes {}
  for {set bank 0} {$bank < 4} {incr bank} {
    set left [expr {$bank * (2 * $width + $channel)}]
    set right [expr {$left + $width + $channel}]
    lappend boxes [list $bank 0 MY $left $row_bottom [expr {$left + $width}] $row_top]
    lappend boxes [list $bank 1 R0 $right $row_bottom [expr {$right + $width}] $row_top]
  }
  set hit_top [expr {$row_bottom - 2 * $::env(MACRO_ROWS_HALO_Y)}]
  set hit_bottom [expr {[snap_down [expr {$margin + $hit_top - $::slice::hit_height}] \
    $::slice::pin_track] - $margin}]
  lappend boxes [list hit 0 MY 0.0 $hit_bottom $::slice::hit_width [expr {$hit_bottom + $::slice::hit_height}]]
  return $boxes
}

# Macro boxes grown by the row halo and clipped to the core.
proc keepout_boxes {core_width core_height} {
  set halo_x $::env(MACRO_ROWS_HALO_X)
  set halo_y $::env(MACRO_ROWS_HALO_Y)
  set boxes {}
  foreach box [macro_boxes $core_width $core_height] {
    lassign $box bank side orientation x0 y0 x1 y1
    lappend boxes [list [expr {max(0, $x0 - $halo_x)}] [expr {max(0, $y0 - $halo_y)}] \
      [expr {min($core_width, $x1 + $halo_x)}] [expr {min($core_height, $y1 + $halo_y)}]]
  }
  return $boxes
}

# Merged x intervals of the keep-outs that overlap the band y0..y1.
proc blocked_intervals {boxes y0 y1} {
  set intervals {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by1 > $y0 && $by0 < $y1} {
      lappend intervals [list $bx0 $bx1]
    }
  }
  set merged {}
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}

# Core area left to rows, counted row by row as the tap cell step cuts them.
proc placeable_area {core_width core_height} {
  set boxes [keepout_boxes $core_width $core_height]
  set rows [expr {int(round($core_height / $::slice::row_height))}]
  set area 0.0
  for {set row 0} {$row < $rows} {incr row} {
    set y0 [expr {$row * $::slice::row_height}]
    set free $core_width
    foreach interval [blocked_intervals $boxes $y0 [expr {$y0 + $::slice::row_height}]] {
      set free [expr {$free - ([lindex $interval 1] - [lindex $interval 0])}]
    }
    set area [expr {$area + $free * $::slice::row_height}]
  }
  return $area
}

# Tap and end cap area: two end caps on every row segment and a tap every 25 um.
proc tap_area {core_width core_height} {
  set boxes [keepout_boxes $core_width $core_height]
  set rows [expr {int(round($core_height / $::slice::row_height))}]
  set count 0
  for {set row 0} {$row < $rows} {incr row} {
    set y0 [expr {$row * $::slice::row_height}]
    set start 0.0
    set segments {}
    foreach interval [blocked_intervals $boxes $y0 [expr {$y0 + $::slice::row_height}]] {
      lappend segments [expr {[lindex $interval 0] - $start}]
      set start [lindex $interval 1]
    }
    lappend segments [expr {$core_width - $start}]
    foreach length $segments {
      if {$length > 1.0} {
        incr count [expr {2 + int($length / $::slice::tap_distance)}]
      }
    }
  }
  return [expr {$count * $::slice::tap_area}]
}
