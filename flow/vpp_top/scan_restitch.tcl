# SCAN CHAINS BY CLOCK LEAF
# Stitched by location alone, neighbours on a chain hang on different branches of the tree, and the
# derates of two unshared branches broke hold on 8,600 shift paths, more than repair could buffer.
# After the tree the chains are stitched again, leaf net by leaf net, so that most shift paths
# share their clock up to the last buffer. Chains keep their ports and their clock domain.
proc ::top_leaf_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          set input [$driver findITerm CLK]
        }
      }
    }
    if {$input eq "NULL"} {
      error "scan restitch: no clock port behind [$inst getName]"
    }
    set net [$input getNet]
  }
}

# The net that a port reaches through its port buffers.
proc ::top_port_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && ![$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The load that carries a chain's last bit to its output port: the port or its port buffer.
proc ::top_port_load {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [list iterm [[$iterm getInst] findITerm A]]
    }
  }
  return [list bterm $bterm]
}

set block [ord::get_db_block]
set flops {clk_core {} clk_ring {}}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [::top_leaf_clock $inst] $inst
  }
}

# ORDER
# Leaf nets follow the placement's chain order by their centres, and each leaf's flops follow in x.
source $::env(TOP_HOOKS)/scan_order.tcl
source $::env(TOP_HOOKS)/../vpp_slice/scan_leaves.tcl

proc ::top_leaf_order {insts port_x} {
  lassign [::scan_leaves $insts] leaves centres
  set order {}
  foreach leaf [::top_snake_order $centres $port_x] {
    set members [lmap inst [dict get $leaves $leaf] {list [lindex [$inst getLocation] 0] $inst}]
    lappend order {*}[lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
  }
  return [::top_chain_end $order]
}

# Core flops go to chains 0 to 2 in strips by the x of their leaf, ring flops to chain 3.
set port_x [[[$block findBTerm scan_top_in\[0\]] getBBox] xMin]
set by_x {}
foreach inst [dict get $flops clk_core] {
  lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
  set members [lmap entry [lrange $by_x [expr {$chain * $count / 3}] [expr {($chain + 1) * $count / 3 - 1}]] {lindex $entry 1}]
  lappend chains [::top_leaf_order $members $port_x]
}
lappend chains [::top_leaf_order [dict get $flops clk_ring] $port_x]

# STITCH
# The ports' own nets and loads are found first, while the old chains still stand.
set heads {}
set tails {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend heads [::top_port_net [$block findBTerm "scan_top_in\[$chain\]"]]
  lappend tails [::top_port_load [$block findBTerm "scan_top_out\[$chain\]"]]
}
set old_nets {}
foreach chain $chains {
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
  }
}

set report [open $::env(REPORTS_DIR)/top_scan_chains.rpt w]
puts $report [format "%-6s %-7s %-7s %-9s %s" chain length leaves clock "first / last"]
set chain 0
foreach order $chains {
  set previous [lindex $heads $chain]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set load [lindex $tails $chain 1]
  $load disconnect
  $load connect $previous
  set leaves [llength [lsort -unique [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]]]
  set clock [expr {$chain < 3 ? "clk_core" : "clk_ring"}]
  puts $report [format "%-6d %-7d %-7d %-9s %s / %s" $chain [llength $order] $leaves $clock \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
close $report

set removed [::scan_remove_unloaded_buffers $old_nets]
puts "Scan restitch: [llength [dict get $flops clk_core]] core and [llength [dict get $flops clk_ring]] ring flops, $removed buffers removed"
