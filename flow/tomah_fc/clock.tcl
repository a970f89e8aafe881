# tomah_fc clock tree

# Estimate clock wires on M5, as in the partition
set_wire_rc -clock -layer M5

# Take the partitions off the clock net while the spine's tree is built. The
# builder otherwise puts them on its macro tree with the spine's clock gates
# and balances the spine to their insertion delay, which left 131 ps of skew
# between neighbouring spine flops.
set design_block [ord::get_db_block]
set clock_net [$design_block findNet clk]
set partition_clocks {}
foreach inst [$design_block getInsts] {
  if {[[$inst getMaster] getName] ne "fc_partition"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $clock_net} {
    error "[$inst getName]/clk is not on the clk net"
  }
  $iterm disconnect
  lappend partition_clocks $iterm
}

# Build the spine's tree from the north pin
clock_tree_synthesis \
  -root_buf [primary_cell BUFx12] \
  -buf_list [list [primary_cell BUFx4] [primary_cell BUFx8] [primary_cell BUFx12]] \
  -sink_clustering_enable

# Drive the partitions from one buffer at the clock pin, ahead of the spine's
# tree, because their own trees are longer than the spine's
set port_location [[lindex [[$design_block findBTerm clk] getBPins] 0] getBBox]
set driver [odb::dbInst_create $design_block [[ord::get_db] findMaster [primary_cell BUFx16f]] clk_partition_driver]
set partition_net [odb::dbNet_create $design_block clk_partitions]
$partition_net setSigType CLOCK
[$driver findITerm A] connect $clock_net
[$driver findITerm Y] connect $partition_net
foreach iterm $partition_clocks {
  $iterm connect $partition_net
}
$driver setLocation [expr {[$port_location xMin] - [ord::microns_to_dbu 2.0]}] [expr {[$port_location yMin] - [ord::microns_to_dbu 4.0]}]
$driver setPlacementStatus PLACED
puts "clock: [llength $partition_clocks] partition clock pins on clk_partitions"

# Leave hold repair room beyond the resizer's default share of the cells
set cts_repair_options {-max_buffer_percent 60}
