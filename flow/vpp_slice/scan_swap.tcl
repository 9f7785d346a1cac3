source $::env(SLICE_HOOKS)/geometry.tcl

# SCAN FLOPS
# The kit's scan_replace crashes, and odb cannot swap to a master with more
# pins, so each DFFHQN is rebuilt under its own name as the SDFH of the same
# drive and flavour. Its scan enable goes to scan_en, and its scan input
# is left for the stitch after global placement. The first stage of each reset
# synchronizer stays a plain flop, off the chains.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set scan_master [scan_twin [$inst getMaster]]
  if {$scan_master eq "" || [string match *reset_sync.stage_1* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"
