source $::env(TOP_HOOKS)/layout.tcl

lassign [slice_size] slice_width slice_height
lassign [slice_pitch $slice_width $slice_height] pitch_x north_y

# SLICES
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "vpp_slice"} {
    continue
  }
  if {![regexp {^u_slice_([0-5])$} [$inst getName] -> index]} {
    error "unexpected slice instance [$inst getName]"
  }
  lassign [slice_place $index $pitch_x $north_y] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 6} {
  error "placed $placed slices, expected 6"
}
