# SPINE CORNER DENSITY
# The registers and logic behind the broadcast pins fill the south-west corner,
# and the hold and clock buffers of the clock tree stage then took it past 90%,
# where the detailed route spent half its time. A partial blockage holds global
# placement there to a share of the sites, and is removed again before the
# cells are legalized, since it only has to leave room for the later buffers.
set block [ord::get_db_block]
set corner [lmap um $::env(SLICE_CORNER_BOX) {ord::microns_to_dbu $um}]
set blockage [odb::dbBlockage_create $block {*}$corner]
$blockage setMaxDensity $::env(SLICE_CORNER_DENSITY)
puts "Spine corner: sites in $::env(SLICE_CORNER_BOX) um held to $::env(SLICE_CORNER_DENSITY)% in global placement"
