# fc_partition functional ECO

# Patch the BIST engine's write-data and write-mask registers, whose next
# state takes the element's descending bit since release 1.2
set function_module {fc_mbist_engine$fc_partition.u_mbist}
set function_prefix u_mbist/
set function_registers {write_data* write_mask*}
