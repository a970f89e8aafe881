# Synthesis with Yosys

yosys -import
source [file join [file dirname [info script]] setup.tcl]
set block $::env(FLOW_BLOCK)
source [file join $flow_root flow $block setup.tcl]
set output_dir [file join $build_dir $block]
file mkdir $output_dir

# Read the cells and macros as black boxes
set slow_libs [corner_liberty ss]
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -ignore_miss_func -setattr liberty_cell $lib
}

# Elaborate the RTL
set slang_args [list --top $top_module --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach macro $macro_names {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}[design_sources $block]
setattr -unset init
hierarchy -check -top $top_module

# Map the register arrays to flip-flops word by word. Merging words into wide
# rows renamed the dirty_mask words of fc_frontier, and sign-off's registers
# check then paired them with the wrong RTL words (runs/signoff-correlation.rst).
yosys proc
yosys memory -nowiden

# Decide which modules keep their boundary
synth -top $top_module -run :fine
setattr -mod -set keep_hierarchy 1 {*}$kept_modules
synth -top $top_module -flatten -run coarse:fine

# Map generic logic down to gates and flip-flops
synth -top $top_module -run fine: -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Name each register after the signal that it drives
yosys rename -wire

# Take the enable off registers with a synchronous reset first, so that only
# registers without reset get a clock gate and a reset is never held behind one.
dfflegalize -cell {$_SDFF_PP0_} x -cell {$_SDFF_PP1_} x {t:$_SDFFE_*} {t:$_SDFFCE_*}
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Map flip-flops to the primary flavour
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set flop_lib [lindex [lsearch -all -inline $slow_libs *SEQ_${primary_vt}VT*] 0]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic over every flavour for delay at the slow corner
setundef -zero
set abc_constraints [file join $output_dir abc.constr]
set handle [open $abc_constraints w]
puts $handle "set_driving_cell [primary_cell BUFx2]"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay_target_ps -constr $abc_constraints {*}$liberty_args {*}$dont_use_args

# Tidy the netlist for the placer
splitnets
opt_clean -purge
hilomap -singleton -hicell [primary_cell TIEHIx1] H -locell [primary_cell TIELOx1] L
insbuf -buf [primary_cell BUFx2] A Y
check -assert -mapped

# Report cells and area
set stat_args [list -top $top_module {*}$liberty_args]
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -q -o [file join $output_dir synth_stat.txt] stat {*}$stat_args
tee -q -o [file join $output_dir synth_stat.json] stat -json {*}$stat_args
package require json
set handle [open [file join $output_dir synth_stat.json]]
set stat [json::json2dict [read $handle]]
close $handle
set totals [dict get $stat design]
set cells 0
set flops 0
set slvt 0
set macros 0
dict for {cell count} [dict get $totals num_cells_by_type] {
  if {$cell in $macro_names} {
    incr macros $count
    continue
  }
  if {![string match *_ASAP7_75t_* $cell]} {
    continue
  }
  incr cells $count
  if {[string match DFF* $cell]} {
    incr flops $count
  }
  if {[string match *_ASAP7_75t_SL $cell]} {
    incr slvt $count
  }
}
puts [format "synth: %d cells, %d flops, %d macros, %.0f um2 with macros, SLVT %.1f%%" \
  $cells $flops $macros [dict get $totals area] [expr {100.0 * $slvt / $cells}]]

write_verilog -noattr -noexpr -nohex -nodec [file join $output_dir synth.v]
