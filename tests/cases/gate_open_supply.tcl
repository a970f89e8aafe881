# Register file with its VDD pin left open

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_queue* [$inst getName]]} {
    [$inst findITerm VDD] disconnect
  }
}
