source $::env(SLICE_HOOKS)/geometry.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# FEATURE BANKS AND HIT-LIST
# Bank b of the feature store is the pair u_feature_bank<b>_0 (west, mirrored)
# and u_feature_bank<b>_1 (east). The hit-list sits at the west end of the
# logic band with its pins facing east.
foreach box [macro_boxes $core_width $core_height] {
  lassign $box bank side orientation x0 y0 x1 y1
  if {$bank eq "hit"} {
    set pattern "*u_hit_list*"
    set master_name fakeram7_64x256
  } else {
    set pattern "*u_feature_bank${bank}_${side}*"
    set master_name fakeram_256x128
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] instances of $master_name match $pattern"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {$core_x + $x0}] [expr {$core_y + $y0}]]
  $inst setPlacementStatus FIRM
}

# Every macro must have been placed here, so the macro placer finds none left.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro placement: [$inst getName] was not placed"
  }
}
