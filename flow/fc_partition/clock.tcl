# fc_partition clock tree

# Estimate clock wires on M5, whose resistance is about a third of the platform's clock figure
set_wire_rc -clock -layer M5

# Build one tree from the pin band, with the macros' clock gates as its sinks' parents
clock_tree_synthesis \
  -root_buf [primary_cell BUFx12] \
  -buf_list [list [primary_cell BUFx4] [primary_cell BUFx8] [primary_cell BUFx12]] \
  -sink_clustering_enable
