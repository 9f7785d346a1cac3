source $::env(TOP_HOOKS)/layout.tcl
source $::env(TOP_HOOKS)/summary.tcl

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean clock arrival, which exists only once the tree is built, so the
# constraints are read again before the tree is balanced and timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# CLOCK PIN SLEW
# The root's leaves reach gate clones spread along the spine, and their clock pins saw up to
# 209 ps at SS. Each such net is split by place behind buffers halfway to its far pins, as the
# slice's ECO does, before the balance step measures the arrivals.
source $::env(TOP_HOOKS)/../vpp_slice/clock_slew.tcl
source $::env(TOP_HOOKS)/../vpp_slice/clock_split.tcl
::clock_split 60 BUFx12f_ASAP7_75t_L
estimate_parasitics -placement

# CLOCK ROOT BUFFERS
# The constraints drive each clock port from the BUFx2 that drives every input, and the port's net
# fed the tree's first buffer and the six slice chains: 88 ps at a 256 ps edge at SS before any
# buffer. A large buffer beside the port becomes the port's only load, as in the slice, and the
# chains start from its output.
source $::env(TOP_HOOKS)/../vpp_slice/clock_root.tcl
foreach clock {clk_core clk_ring} {
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set port_name [$port_net getName]
  set root_net [::clock_root $clock BUFx24_ASAP7_75t_L]
  dict for {pin net_name} $::top_slice_clock_nets {
    if {$net_name eq $port_name} {
      dict set ::top_slice_clock_nets $pin [$root_net getName]
    }
  }
}
estimate_parasitics -placement

# SLICES AGAINST THE TOP REGISTERS
source $::env(TOP_HOOKS)/../vpp_slice/clock_gates.tcl
source $::env(TOP_HOOKS)/balance.tcl
detailed_placement

# SCAN CHAINS BY CLOCK LEAF
source $::env(TOP_HOOKS)/scan_restitch.tcl
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)

set report [open $::env(REPORTS_DIR)/top_clock.rpt w]
puts $report "balance_buffers $::top_balance_added"
::top_clock_summary $report
close $report

# REPAIR
repair_timing_helper
detailed_placement
global_connect
