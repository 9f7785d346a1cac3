# CLOCK DOMAIN OF EACH SCAN FLOP
# Chains 0 to 6 take the clk_core flops and chain 7 the clk_ring flops.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
        set source [[$iterm getInst] findITerm CLK]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

set block [ord::get_db_block]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch $port {
    clk_core { lappend core_flops [list $x $y $inst] }
    clk_ring { lappend ring_flops [list $x $y $inst] }
    default { error "scan stitch: [$inst getName] has no clock port" }
  }
}

# ORDER
# The core flops are cut into seven strips by x. Each chain runs up the west
# half of its strip and down the east half, so both ends lie near the pins.
proc strip_order {flops} {
  set sorted [lsort -integer -index 0 $flops]
  set half [expr {[llength $sorted] / 2}]
  set west [lsort -integer -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $sorted $half end]]
  set order {}
  foreach flop [concat $west $east] {
    lappend order [lindex $flop 2]
  }
  return $order
}

set chains {}
set sorted [lsort -integer -index 0 $core_flops]
set count [llength $sorted]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [strip_order [lrange $sorted $first $last]]
}
lappend chains [strip_order $ring_flops]

# STITCH
# SDFH has only QN, so every flop passes the inverted bit on. The tie and buffer
# that held a scan output low are removed once the chain drives it.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc remove_constant_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set next "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set report [open $::env(REPORTS_DIR)/slice_scan_chains.rpt w]
set chain 0
foreach order $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_constant_driver $old_net
  puts $report "chain $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  incr chain
}
close $report

# SCAN PORT BUFFERS
# The flow buffered the ports before this stitch, when the scan ports met no
# logic, so each chain would meet its ports with no buffer between: every scan
# input and output gets its port buffer here, in the core beside its pin, and
# the detailed placement legalizes it. The port keeps the net of its own name:
# an input's loads move to a new net behind the buffer, and an output moves to
# a new net after it. (An input moved off its own net left that name on the
# chain's side, where the netlist then read the buffer as a second driver of
# the port.)
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match "scan_in*" $name] && ![string match "scan_out*" $name]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  set stem [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master ${stem}_port_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    set port_net [$bterm getNet]
    set chain_net [odb::dbNet_create $block ${stem}_chain]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $chain_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_net
  } else {
    set port_net [odb::dbNet_create $block ${stem}_port]
    set chain_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
if {$port_buffers != 16} {
  error "scan stitch: $port_buffers scan port buffers, 16 expected"
}
global_connect
puts "Scan stitch: [llength $core_flops] core and [llength $ring_flops] ring flops on 8 chains"
