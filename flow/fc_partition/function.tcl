# fc_partition functional ECO

# Patch the BIST engine's write-data and write-mask registers, whose next
# state takes the element's descending bit since release 1.2
set function_module {fc_mbist_engine$fc_partition.u_mbist}
set function_prefix u_mbist/
set function_registers {write_data* write_mask*}

# The clock wires are not held here. Held as obstructions or special wires,
# they met 294 and 226 markers in the router's first pass on P15 against 37
# with them free, and the free route ended clean in 41 min (run P16). The
# partition's port registers have 12.6 ps to spare.
set function_hold_clocks 0
