# CLOCK DOMAIN OF EACH SCAN FLOP
# Chains 0 to 2 take the clk_core flops and chain 3 the clk_ring flops. A clock is traced back to
# its port through the clock gates.
proc ::top_clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set gate_input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
        set gate_input [[$iterm getInst] findITerm CLK]
      }
    }
    if {$gate_input eq "NULL"} {
      return ""
    }
    set net [$gate_input getNet]
  }
  return ""
}

set block [ord::get_db_block]
set port_x [lindex [[[$block findBTerm scan_top_in\[0\]] getBBox] ll] 0]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  switch [::top_clock_port [[$inst findITerm CLK] getNet]] {
    clk_core { lappend core_flops [list $x $y $inst] }
    clk_ring { lappend ring_flops [list $x $y $inst] }
    default { error "scan stitch: [$inst getName] has no clock port" }
  }
}

# ORDER
source $::env(TOP_HOOKS)/scan_order.tcl

set chains {}
set sorted [lsort -integer -index 0 $core_flops]
set count [llength $sorted]
for {set chain 0} {$chain < 3} {incr chain} {
  set strip [lrange $sorted [expr {$chain * $count / 3}] [expr {($chain + 1) * $count / 3 - 1}]]
  lappend chains [::top_chain_end [::top_snake_order $strip $port_x]]
}
lappend chains [::top_chain_end [::top_snake_order $ring_flops $port_x]]

# STITCH
# SDFH has only QN, so each flop passes the inverted bit on. The tie cell and buffers that held a
# scan output low go once the chain drives it.
proc ::top_scan_output {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc ::top_remove_tie {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq ""} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set report [open $::env(REPORTS_DIR)/top_scan_chains.rpt w]
puts $report [format "%-6s %-7s %-9s %s" chain length clock "first / last"]
set chain 0
foreach order $chains {
  set previous [[$block findBTerm "scan_top_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [::top_scan_output $inst]
  }
  set scan_out [$block findBTerm "scan_top_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  ::top_remove_tie $tie_net
  set clock [expr {$chain < 3 ? "clk_core" : "clk_ring"}]
  puts $report [format "%-6d %-7d %-9s %s / %s" $chain [llength $order] $clock \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
close $report
puts "Scan stitch: [llength $core_flops] core and [llength $ring_flops] ring flops on 4 chains"
