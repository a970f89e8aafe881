# Final stage


# Fill every row that the cells leave free, in every threshold flavour, since
# a gap next to a cell of one flavour takes filler of the same implant
set fill_cells {}
foreach vt $vt_flavours {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Check the supplies and the routing once more
check_supplies
if {![grt::have_detailed_routes]} {
  error "the routing stage left no detailed routes"
}
