source $::env(PROJECT_ROOT)/flow/settings.tcl
read_db $build/5_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
# the east partial-sum bank moves into the keep-out
set macro [$block findInst u_psum_bank1/u_macro]
set height [[$macro getMaster] getHeight]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[$core xMax] - round($keepout_size * [$block getDbUnitsPerMicron])}] [expr {[$core yMax] - $height}]
$macro setPlacementStatus FIRM

# and an unrouted net gets an M3 wire across the keep-out
set x0 [expr {[$core xMax] - round($keepout_size * [$block getDbUnitsPerMicron]) - 1000}]
set y0 [expr {[$core yMax] - 2000}]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    break
  }
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint [$core xMax] $y0
$encoder end
puts "wire on [$net getName] from $x0 $y0"
write_db $build/broken_place.odb
