set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set clk_period [expr {$mode eq "shift" ? 10000.0 : 1000.0}]
set pclk_period 10000.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# test modes
switch $mode {
  flow {
    # scan_en and test_mode are constant in operation and change only around shift at 10 ns, so the flow bounds their paths into both domains by ten clk periods and leaves their hold checks as they are
    set_max_delay [expr {10 * $clk_period}] -from [get_ports {scan_en test_mode}]
  }
  func {
    # scan shift and test mode are off in operation
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  shift {
    # scan shift with the clock gates open and the reset synchronizers bypassed
    set_case_analysis 1 [get_ports {scan_en test_mode}]
  }
}

# drivers and loads
# timing views are written without drivers, which write_timing_model would fold into every arc
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_load 5 [get_ports m_axis_*]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

# streams, which in shift count like every other port at half the period
set stream_input [expr {$mode eq "shift" ? 0.5 * $clk_period : 400}]
set stream_output [expr {$mode eq "shift" ? 0.5 * $clk_period : 450}]
set_input_delay {*}$clk_reference -max $stream_input [get_ports s_axis_*]
set_input_delay {*}$clk_reference -min 0 [get_ports s_axis_*]
set_output_delay {*}$clk_reference -max $stream_output [get_ports m_axis_*]
set_output_delay {*}$clk_reference -min 0 [get_ports m_axis_*]

# apb
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$pclk_reference -max 5000 $apb_inputs
set_input_delay {*}$pclk_reference -min 0 $apb_inputs
set_output_delay {*}$pclk_reference -max 5000 $apb_outputs
set_output_delay {*}$pclk_reference -min 0 $apb_outputs

# scan, chains 0 to 7 on clk and chain 8 on pclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_reference -max [expr {0.5 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_reference -min 0 $clk_scan_in
set_output_delay {*}$clk_reference -max [expr {0.5 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_reference -min 0 $clk_scan_out
set_input_delay {*}$pclk_reference -max [expr {0.5 * $pclk_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_reference -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_reference -max [expr {0.5 * $pclk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_reference -min 0 [get_ports {scan_out[8]}]

# scan_en and test_mode reach both domains but count from clk only, so their
# paths into pclk flops are crossings
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_reference -max [expr {0.5 * $clk_period}] $test_controls
set_input_delay {*}$clk_reference -min 0 $test_controls

# crossings
# clk and pclk are asynchronous. The APB handshake passes toggles through two-flop synchronizers and holds address and data from request to acknowledge, so one clk period bounds every crossing
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from pclk to clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn assert asynchronously at their synchronizers, which release them on a clock edge. One clk period bounds their wires
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]
