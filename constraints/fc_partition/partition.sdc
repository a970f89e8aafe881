# fc_partition constraints

set period [dict get {func 909 shift 10000 bist 909 flow 909} $sdc_mode]
set scan_enable [dict get {func 0 shift 1 bist 0 flow free} $sdc_mode]
set test_enable [dict get {func 0 shift 1 bist 0 flow free} $sdc_mode]
set bist_enable [dict get {func 0 shift 0 bist 1 flow free} $sdc_mode]

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode pins
# Hold scan_en at this mode's value, so that shift paths are timed only in the shift mode.
# Hold test_mode and mbist_mode at this mode's value, because they are static pins that change only in reset.
# The flow's mode leaves all three free, so that repair buffers their nets and hold repair covers the shift paths.
foreach {port value} [list scan_en $scan_enable test_mode $test_enable mbist_mode $bist_enable] {
  if {$value ne "free"} {
    set_case_analysis $value [get_ports $port]
  }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10%, because their Liberty has only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival, 60% of the period each way
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
