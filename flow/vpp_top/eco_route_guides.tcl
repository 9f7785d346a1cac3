# ECO ROUTE ON THE ROUTED GUIDES
# The top's ECO route. Every signal wire is taken out, the nets that the ECO
# steps changed get new guides from a global route of the whole top, every
# other net gets back the guides that it had in the routed database, and the
# detailed router routes the whole top again on those guides. The route of only the changed
# nets beside the kept wires (flow/vpp_slice/eco_route.tcl with
# ECO_ROUTE_CHANGED) stopped on DRT-1231 at a new register pin in each of four
# attempts on the mended base top (7825b22), after a fresh global route of
# every net had replaced the guides of the nets that kept their wires.
#
# Inputs: ECO_INPUT (the last ECO step's database), ECO_ROUTE_CHANGED (the
# routed database before the ECO, whose guides the unchanged nets keep),
# ECO_OUTPUT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
source [file dirname [info script]]/../scripts/eco_changed.tcl

# A guide as dbGuide_create takes it, with its two flags.
proc ::eco_guide_record {guide} {
  return [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [::eco_box [$guide getBox]] \
    [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
}

proc ::eco_guide_signature {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [::eco_guide_record $guide]
  }
  return [lsort $guides]
}

proc ::eco_routable {net} {
  return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]
                && [$net getITermCount] + [$net getBTermCount] > 1}]
}

remove_fillers

# A Vt swap keeps its cell's footprint and pins, so its nets keep their guides.
set changed {}
foreach net [::eco_changed_nets $::env(ECO_ROUTE_CHANGED) 1] {
  if {[::eco_routable $net]} {
    lappend changed $net
  }
}
set changed_names [dict create]
foreach net $changed {
  dict set changed_names [$net getName] 1
}

# The guides of the unchanged nets, to be compared after the global route.
set kept [dict create]
set unguided {}
foreach net [$block getNets] {
  if {![::eco_routable $net] || [dict exists $changed_names [$net getName]]} {
    continue
  }
  set signature [::eco_guide_signature $net]
  if {![llength $signature]} {
    lappend unguided [$net getName]
  }
  dict set kept [$net getName] $signature
}
if {[llength $unguided]} {
  error "eco route: [llength $unguided] unchanged nets have no guides, such as [lrange $unguided 0 4]"
}

set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco route: wires of $destroyed nets taken out; [llength $changed] changed nets get new guides,\
  [dict size $kept] keep theirs"

# GLOBAL ROUTE OF THE CHANGED NETS
# A global route of every net, with the flow's layer adjustments (the top's
# PRE_GLOBAL_ROUTE_TCL), gives the changed nets guides that see the others'
# demand; every unchanged net then gets its own guides back. (An incremental
# global route, global_route -start_incremental and -end_incremental, rerouted
# no net here, whether the changed nets' pins were connected again or their
# cells moved.)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_route_congestion.rpt

set tech [ord::get_db_tech]
dict for {name signature} $kept {
  set net [$block findNet $name]
  $net clearGuides
  foreach record $signature {
    lassign $record layer via_layer box congested to_term jumper
    set rect [odb::new_Rect {*}$box]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect $congested]
    odb::delete_Rect $rect
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

# Every changed net has guides, and every other net has the ones it had.
set missing {}
foreach net $changed {
  if {![llength [$net getGuides]]} {
    lappend missing [$net getName]
  }
}
set moved {}
dict for {name signature} $kept {
  if {[::eco_guide_signature [$block findNet $name]] ne $signature} {
    lappend moved $name
  }
}
if {[llength $missing] || [llength $moved]} {
  error "eco route: [llength $missing] changed nets without guides ([lrange $missing 0 4]),\
    [llength $moved] unchanged nets without their guides ([lrange $moved 0 4])"
}
puts "eco route: guides checked: [llength $changed] changed nets with new guides, [dict size $kept] with their own"

# DETAILED ROUTE
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
