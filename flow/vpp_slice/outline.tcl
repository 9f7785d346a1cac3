source $::env(SLICE_HOOKS)/geometry.tcl

# STANDARD CELL AREA
# Plain flops are counted as the scan flops that replace them after floorplan.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set scan_master [scan_twin $master]
  if {$scan_master ne ""} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# OUTLINE AT THE TARGET UTILIZATION
# Utilization is cell area with taps over the core less the macros and their
# halos. Bisect on the die height with the width held at the aspect ratio.
set target $::env(SLICE_UTILIZATION)
set aspect $::env(SLICE_ASPECT)
set low 60.0
set high 400.0
while {$high - $low > 0.01} {
  set height [expr {($low + $high) / 2}]
  set core [core_size [expr {$aspect * $height}] $height]
  set placeable [placeable_area {*}$core]
  set taps [tap_area {*}$core]
  if {($cell_area + $taps) / $placeable > $target} {
    set low $height
  } else {
    set high $height
  }
}
set core [core_size [expr {$aspect * $high}] $high]
set utilization_outline $core

# FROZEN OUTLINE
# The final revision keeps the base outline, read from the base run's report.
set frozen [expr {[info exists ::env(SLICE_OUTLINE_FROM)] && $::env(SLICE_OUTLINE_FROM) ne ""}]
if {$frozen} {
  set channel [open $::env(SLICE_OUTLINE_FROM)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "core_um"} {
      set core [lrange $line 1 2]
    }
  }
  close $channel
}

# MACRO ROW LIMIT
# The eight SRAMs and their four channels of at least 8 um set the narrowest core.
set row_minimum [expr {8 * $::slice::sram_width + 4 * $::slice::channel_minimum}]
set macros_set_outline [expr {[lindex $core 0] < $row_minimum}]
if {$macros_set_outline && !$frozen} {
  set core [core_size [expr {$row_minimum + 2 * $::slice::margin}] \
    [expr {($row_minimum + 2 * $::slice::margin) / $aspect}]]
}
lassign $core core_width core_height

# FLOORPLAN AREAS
set margin $::slice::margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# REPORT
set placeable [placeable_area $core_width $core_height]
set taps [tap_area $core_width $core_height]
set report [open $::env(REPORTS_DIR)/slice_outline.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $taps]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "channel_um %.3f" [channel_width $core_width]]
puts $report [format "placeable_um2 %.1f" $placeable]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $taps) / $placeable}]]
puts $report [format "utilization_outline_core_um %.3f %.3f" {*}$utilization_outline]
puts $report "macros_set_outline $macros_set_outline"
close $report
puts "Slice outline: die $die_width x $die_height um, core $core_width x $core_height um"
