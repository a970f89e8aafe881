# Scan inputs in the functional and BIST modes

# Check that scan_en is held at 0 by case analysis
set scan_enable_pin [sta::get_port_pin [get_ports scan_en]]
if {[sta::pin_case_logic_value $scan_enable_pin] ne "0"} {
  error "scan inputs: scan_en is not held at 0 by case analysis"
}

# Walk every pin that a scan input reaches, through disabled and constant arcs too
set scan_inputs [get_ports scan_in*]
set scan_fanout [get_fanout -from $scan_inputs -flat -trace_arcs all]
set scan_buffers 0
set scan_flops 0
set scan_partitions 0
foreach pin $scan_fanout {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    if {[get_property $pin direction] ne "input"} {
      error "scan inputs: a scan input reaches the port $name"
    }
    continue
  }
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_lib_cells -of_objects $cell]
  set lib_pin [get_property $pin lib_pin_name]
  set lib_name [get_property $lib_cell name]

  # Pass buffers and inverters
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    if {[get_property $pin direction] eq "input"} {
      incr scan_buffers
    }
    continue
  }

  # Accept SI of a scan flop whose SE is at 0
  if {[string match SDFH* $lib_name] && $lib_pin eq "SI"} {
    set enable_pin [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable_pin] ne "0"} {
      error "scan inputs: [get_full_name $enable_pin] is not at 0"
    }
    incr scan_flops
    continue
  }

  # Accept a hardened partition's own scan input, which its constraints check in the same way
  if {$lib_name eq "fc_partition" && [string match scan_in* $lib_pin]} {
    set enable_pin [get_pins -of_objects $cell -filter "lib_pin_name == scan_en"]
    if {[sta::pin_sim_logic_value $enable_pin] ne "0"} {
      error "scan inputs: [get_full_name $enable_pin] is not at 0"
    }
    incr scan_partitions
    continue
  }
  error "scan inputs: a scan input reaches $name ($lib_name), not only SI pins"
}
puts "scan inputs: [llength $scan_inputs] ports reach $scan_flops SI pins and $scan_partitions partition scan inputs\
  through $scan_buffers buffers and inverters, with scan_en at 0"

# SI is unselected while scan_en is 0, since the scan flop then loads D alone (SDFHx1's next_state). Its SI setup and
# hold arcs include entries without a when condition, so case analysis on scan_en leaves them timed. The check above
# stops the read unless every scan input reaches only such SI pins.
set_false_path -from [get_ports scan_in*]
