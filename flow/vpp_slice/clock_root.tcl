# CLOCK ROOT BUFFER
# The constraints drive the clock port from the same BUFx2 as every other
# input, and the tree's first buffer, 72 um away, switched 108 ps after the
# port at SS. A large buffer beside the port becomes the port's only load. It
# also gives the clock gates one more level to move up to.
proc ::clock_root {clock cell} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set net [$port getNet]
  set name ${clock}_root
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output

  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}
