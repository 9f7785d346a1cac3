source $::env(TOP_HOOKS)/layout.tcl

# DIE FROM THE SLICE OUTLINE
lassign [slice_size] slice_width slice_height
lassign [slice_pitch $slice_width $slice_height] pitch_x north_y
set die_width [format %.3f [snap_up [expr {2 * $pitch_x + $slice_width}] $::top::site_width]]
set margin $::top::edge_margin
set core_height [snap_up [expr {$north_y + $slice_height - $margin}] $::top::row_height]
set die_height [format %.3f [expr {$core_height + 2 * $margin}]]

# The slices sit flush with the west and east edges and a row pair inside the south and north
# edges. A rail on the die edge loses its vias, which cuts off the end rows of the channels. The
# core is rounded up to whole sites and rows, or the rows would end inside the slices.
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 $margin $die_width [format %.3f [expr {$die_height - $margin}]]]

set report [open $::env(REPORTS_DIR)/top_outline.rpt w]
puts $report [format "slice_um %.3f %.3f" $slice_width $slice_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "channel_um %.3f" [expr {$pitch_x - $slice_width}]]
puts $report [format "spine_um %.3f" [expr {$north_y - $margin - $slice_height}]]
puts $report [format "strap_pitch_um %.3f" [strap_pitch $pitch_x]]
close $report
puts "Top outline: die $die_width x $die_height um, slice pitch $pitch_x um"
