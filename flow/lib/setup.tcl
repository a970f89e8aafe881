# Platform, libraries and corners

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set platform_lib_dir [file join $platform_dir lib NLDM]
set build_dir [file join $flow_root build]
if {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne ""} {
  set build_dir [file join $flow_root $::env(FLOW_BUILD)]
}

# Corners as the kit names them
set corners {ss tt ff}
set corner_tag [dict create ss SS tt TT ff FF]
set corner_voltage [dict create ss 0.63 tt 0.70 ff 0.77]
set corner_temperature [dict create ss 100 tt 25 ff 0]

# Threshold flavours, the first one gives flops, tie cells and clock buffers
set vt_flavours {L R SL}
if {[info exists ::env(FLOW_VT)] && $::env(FLOW_VT) ne ""} {
  set vt_flavours $::env(FLOW_VT)
}
set primary_vt [lindex $vt_flavours 0]

# Physical views
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set macro_names {fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs [file join $platform_dir lef $macro.lef]
  lappend macro_libs [file join $platform_lib_dir $macro.lib]
}

# Cells that no step may use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Unpack one Liberty file into the build area, once
proc runtime_liberty {source} {
  set target_dir [file join $::flow_root build asap7 lib]
  set name [file tail $source]
  if {[file extension $name] ne ".gz"} {
    return $source
  }
  set target [file join $target_dir [file rootname $name]]
  if {![file exists $target]} {
    file mkdir $target_dir
    set partial $target.[pid]
    exec gzip -dc $source > $partial
    file rename -force $partial $target
  }
  return $target
}

# List the standard-cell Liberty files of one corner
proc corner_liberty {corner} {
  set tag [dict get $::corner_tag $corner]
  set files {}
  foreach vt $::vt_flavours {
    set flavour ${vt}VT
    foreach group {INVBUF SIMPLE AO OA} date {220122 211120 211120 211120} {
      lappend files [runtime_liberty [file join $::platform_lib_dir asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib.gz]]
    }
    lappend files [file join $::platform_lib_dir asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib]
  }
  return $files
}

# Name a library cell of the primary flavour
proc primary_cell {name} {
  return ${name}_ASAP7_75t_$::primary_vt
}

# Read the block's file list from its design description
proc design_sources {block} {
  if {[info exists ::env(FLOW_SOURCES)] && $::env(FLOW_SOURCES) ne ""} {
    return $::env(FLOW_SOURCES)
  }
  package require json
  set description [file join $::flow_root designs $block.json]
  if {![file exists $description]} {
    set description [file join $::flow_root design.json]
  }
  set handle [open $description]
  set design [json::json2dict [read $handle]]
  close $handle
  set sources {}
  foreach file [dict get $design files] {
    if {[string match rtl/models/* $file]} {
      continue
    }
    lappend sources [file join $::flow_root $file]
  }
  return $sources
}
