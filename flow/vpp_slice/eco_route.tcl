source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# WIRES OF CHANGED NETS
# A net whose pins changed, moved or were resized loses its wires and is
# routed again. Fillers come out first and go back at the end.
set channel [open $::env(ECO_SIGNATURES)]
set before [read $channel]
close $channel
remove_fillers
set changed 0
set moved [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]"
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} {
    set old_pins [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    foreach pin $pins {
      if {[lsearch -exact $old_pins $pin] < 0} {
        dict set moved [lindex $pin 0] 1
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco route: $changed nets to route again"

# NEIGHBOURS OF NEW AND MOVED CELLS
# Wires of the nets around a new or moved cell can cover every access point of
# a neighbour's pin, which stops the router (DRT-1231), so those nets are
# routed again too.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set boxes {}
foreach inst [$block getInsts] {
  if {[dict exists $moved [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr neighbours
    }
  }
}
puts "eco route: [llength $boxes] new or moved cells, $neighbours more nets around them"

# ROUTING
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion

detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
