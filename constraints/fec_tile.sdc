set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [expr {$mode eq "shift" ? 10000.0 : 1000.0}]

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test modes
# test_mode reaches nothing in the tile, so only scan_en is held
switch $mode {
  flow {
    # scan_en is constant in operation and changes only around shift at 10 ns, so the flow bounds its paths by ten clk periods and leaves their hold checks as they are
    set_max_delay [expr {10 * $period}] -from [get_ports scan_en]
  }
  func {
    # scan shift is off in operation
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # scan shift with the clock gates open
    set_case_analysis 1 [get_ports scan_en]
  }
}

# drivers and loads
# timing views are written without drivers, which write_timing_model would fold into every arc
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets against the top, as fractions of the period that the top takes
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

set from_top [get_ports {reset tile_index* pass_limit* word_* exchange_in_* exchange_grant flip_request_* scan_in*}]
set_input_delay {*}$reference -max [expr {0.60 * $period}] $from_top
set_input_delay {*}$reference -min 0 $from_top

set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$reference -max [expr {0.70 * $period}] $test_controls
set_input_delay {*}$reference -min 0 $test_controls

set to_top [get_ports {flip_bits* failed_* scan_out*}]
set_output_delay {*}$reference -max [expr {0.60 * $period}] $to_top
set_output_delay {*}$reference -min 0 $to_top

set to_arbiter [get_ports exchange_out_*]
set_output_delay {*}$reference -max [expr {0.75 * $period}] $to_arbiter
set_output_delay {*}$reference -min 0 $to_arbiter
