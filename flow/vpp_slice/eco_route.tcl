source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The nets whose pins changed since the routed database: new nets, nets that
# gained or lost a pin, and every net of a cell that is new, resized or moved.
proc ::eco_changed_nets {routed_file} {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $routed_file
  set routed [[$routed_db getChip] getBlock]
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set before [$routed findInst [$inst getName]]
    if {$before ne "NULL" && [[$before getMaster] getName] eq [[$inst getMaster] getName]
        && [$before getLocation] eq [$inst getLocation] && [$before getOrient] eq [$inst getOrient]} {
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

# WIRES
# On the slice every signal net is routed again from a new global route.
# Routing only the changed nets and their neighbours left thousands of shorts
# against the kept wires, and a wider set of neighbours came back with some nets
# at twice their length (slice runs of 0979b75). With ECO_ROUTE_CHANGED naming
# the routed database, only the nets changed since then lose their wires (the
# top, whose full route takes over an hour on 12 threads); the router keeps
# the other wires unless a violation makes it rip them up. Fillers come out
# first and go back at the end.
remove_fillers
if {[info exists ::env(ECO_ROUTE_CHANGED)]} {
  set nets [::eco_changed_nets $::env(ECO_ROUTE_CHANGED)]
} else {
  set nets [$block getNets]
}
set routed 0
foreach net $nets {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr routed
  }
}
puts "eco route: $routed nets to route again"

# ROUTING
# A level whose flow sets its own layer adjustments before global routing (the
# top's PRE_GLOBAL_ROUTE_TCL) routes its ECO with the same ones.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion

detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
