# ----------------------------------------------------------------------------
# spare_loose.tcl : one spare gate untied, one spare left movable
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set gate [$block findInst spare_mapper_03_xor2x2_12]
set flop [$block findInst spare_even_05_sdfhx1_10]
if {$gate eq "NULL" || $flop eq "NULL"} {
  error "spare_loose: the hub's spares are not where this case expects them"
}
[$gate findITerm B] disconnect
$flop setPlacementStatus PLACED
puts "spare_loose: [$gate getName]/B left open, [$flop getName] placed but not fixed"
