# Queue macro half an M4 track off its grid

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_queue* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [ord::microns_to_dbu 0.024]}]
    $inst setPlacementStatus FIRM
  }
}
