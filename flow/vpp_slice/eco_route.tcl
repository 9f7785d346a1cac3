source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

source [file dirname [info script]]/../scripts/eco_changed.tcl

# WIRES
# On the slice every signal net is routed again from a new global route.
# Routing only the changed nets and their neighbours left thousands of shorts
# against the kept wires, and a wider set of neighbours came back with some nets
# at twice their length (slice runs of 0979b75). With ECO_ROUTE_CHANGED naming
# the routed database, only the nets changed since then lose their wires (the
# top, whose full route takes over an hour on 12 threads); the router keeps
# the other wires unless a violation makes it rip them up. Fillers come out
# first and go back at the end.
#
# Such a route can stop with DRT-1231 (a pin without an access point) on a net
# that kept its wires, beside a cell that the ECO placed. With ECO_ROUTE_MORE
# naming a file, the nets of such pins are written to it and the session exits
# with an error; flow/scripts/eco_route_retry.sh then runs it again, and the nets
# in the file lose their wires too.
remove_fillers
if {[info exists ::env(ECO_ROUTE_CHANGED)]} {
  set nets [::eco_changed_nets $::env(ECO_ROUTE_CHANGED)]
  if {[info exists ::env(ECO_ROUTE_MORE)] && [file exists $::env(ECO_ROUTE_MORE)]} {
    set more [open $::env(ECO_ROUTE_MORE)]
    foreach name [split [string trim [read $more]] \n] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco route: net $name of $::env(ECO_ROUTE_MORE) is not in the database"
      }
      lappend nets $net
    }
    close $more
  }
} else {
  set nets [$block getNets]
}
set routed 0
foreach net [lsort -unique $nets] {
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

utl::teeStringBegin
set failed [catch {
  detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || ![info exists ::env(ECO_ROUTE_MORE)] || ![llength $pins]} {
    error "eco route: detailed_route failed: $message"
  }
  set more [open $::env(ECO_ROUTE_MORE) a]
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco route: DRT-1231 names $pin, which has no net"
    }
    puts $more [[$iterm getNet] getName]
    puts "eco route: DRT-1231 on $pin, net [[$iterm getNet] getName] to route again"
  }
  close $more
  error "eco route: stopped on DRT-1231; the nets of its pins are in $::env(ECO_ROUTE_MORE)"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
