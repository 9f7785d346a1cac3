# Scan flops grouped by the clock leaf net at their CLK pin, as a dict of
# leaf name to flops, and each leaf's centre as {x y leaf}.
proc ::scan_leaves {insts} {
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
  }
  return [list $leaves $centres]
}

# Buffers that only fed a scan input before a restitch are left without loads.
# Each is removed with its net, and so is every buffer behind it that then has
# no load either. Returns the number removed.
proc ::scan_remove_unloaded_buffers {nets} {
  set removed 0
  foreach net [lsort -unique $nets] {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver "NULL"
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $next
    }
  }
  return $removed
}
