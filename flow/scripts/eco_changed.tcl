# CHANGED NETS
# The nets whose pins changed since the routed database: new nets, nets that
# gained or lost a pin, and every net of a cell that is new, resized or moved.
# With keep_swaps set, a cell that only changed its master to another with the
# same footprint (a Vt swap) counts as unchanged, since its wires still fit.
proc ::eco_changed_nets {routed_file {keep_swaps 0}} {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $routed_file
  set routed [[$routed_db getChip] getBlock]
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set before [$routed findInst [$inst getName]]
    if {$before ne "NULL" && [$before getLocation] eq [$inst getLocation]
        && [$before getOrient] eq [$inst getOrient]
        && ([[$before getMaster] getName] eq [[$inst getMaster] getName]
            || ($keep_swaps && [::eco_same_footprint [$before getMaster] [$inst getMaster]]))} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set before [$routed findNet [$net getName]]
    if {$before eq "NULL" || [::eco_net_pins $before] ne [::eco_net_pins $net]} {
      dict set changed [$net getName] $net
    }
  }
  odb::dbDatabase_destroy $routed_db
  return [dict values $changed]
}

proc ::eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Two masters with the same size and the same pin shapes.
proc ::eco_same_footprint {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL" || [::eco_box [$mterm getBBox]] ne [::eco_box [$other getBBox]]} {
      return 0
    }
  }
  return 1
}

proc ::eco_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
