# tomah_fc placement settings

set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60

# Scan chains of the spine, on the scan ports that no partition uses. The
# last of them is the fabric chain on hclk, the others run on clk.
proc partition_scan_port {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "fc_partition"} {
        return 1
      }
      # Follow the port buffers that repair may have added
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}
set spine_chains {}
foreach port [lsort -dictionary [lmap port [get_ports {scan_in[*]}] {get_full_name $port}]] {
  if {![partition_scan_port $port]} {
    lappend spine_chains [string range $port 8 end-1]
  }
}
set fabric_chain [lindex $spine_chains end]
set scan_ins {}
set scan_outs {}
foreach index [lrange $spine_chains 0 end-1] {
  lappend scan_ins "scan_in\[$index\]"
  lappend scan_outs "scan_out\[$index\]"
}
set scan_chains [list clk $scan_ins $scan_outs hclk [list "scan_in\[$fabric_chain\]"] [list "scan_out\[$fabric_chain\]"]]

# Buffer every port after the chains are stitched, since a port that meets
# logic directly failed sign-off's port check at 63 ports (runs/first-signoff.rst)
set buffer_every_port 1
