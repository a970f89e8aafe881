# tomah_fc clock tree

# Estimate clock wires on M5, as in the partition
set_wire_rc -clock -layer M5

# Build the spine's tree from the north pin
clock_tree_synthesis \
  -root_buf [primary_cell BUFx12] \
  -buf_list [list [primary_cell BUFx4] [primary_cell BUFx8] [primary_cell BUFx12]] \
  -sink_clustering_enable
