source flow/settings.tcl

set corner $::env(CORNER)
set result $::env(RESULT)
file mkdir [file dirname $result]

# libraries, flat netlist and parasitics, as the flat check reads them
if {[info commands suppress_message] ne ""} {
  source $platform/liberty_suppressions.tcl
}
foreach library [lsearch -all -inline -not [liberty_files $corner] *_250407.lib.gz] {
  read_liberty $library
}
read_liberty $sram_lib
# the tile's view, to time the top's own netlist in the same way
if {[info exists ::env(TILE_LIBERTY)]} {
  read_liberty $::env(TILE_LIBERTY)
}
read_verilog $::env(FLAT_NETLIST)
link_design baddeck_fec
if {![read_spef $::env(FLAT_SPEF)]} {
  error "read_spef $::env(FLAT_SPEF) failed"
}

# The conditions under which the views' write_timing_model makes its arcs:
# the SDC's clocks, derates and loads, with no driving cell, no uncertainty and
# every port delay 0 from the edge at the clock port.
set periods {clk 1000.0 pclk 10000.0}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
# DERATES=0 leaves them out, which shows what the arcs hold
if {![info exists ::env(DERATES)] || $::env(DERATES)} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}
set_load 10 [all_outputs]
set_load 5 [get_ports m_axis_*]

set ports {
  clk {inputs {s_axis_*} outputs {m_axis_*}}
  pclk {inputs {psel penable pwrite paddr* pwdata*} outputs {prdata* pready pslverr}}
}
dict for {clock groups} $ports {
  set_input_delay 0 -clock $clock [get_ports [dict get $groups inputs]]
  set_output_delay 0 -clock $clock [get_ports [dict get $groups outputs]]
}

# worst slack of one port and check. A path end dies at the next
# find_timing_paths, so only its slack is kept.
proc worst_slack {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# With every port delay 0 and the edge at the clock port, setup at an input is
# the period less the slack and hold the negated slack, as in the arcs. An
# output gives its latest and earliest clock-to-output.
set table [open $result.tsv w]
puts $table "port\tcheck\tps"
dict for {clock groups} $ports {
  set period [dict get $periods $clock]
  foreach port [get_ports [dict get $groups inputs]] {
    set name [get_full_name $port]
    set setup [worst_slack -from $port -path_delay max]
    set hold [worst_slack -from $port -path_delay min]
    if {$setup eq "" || $hold eq ""} {
      error "$name reaches no register"
    }
    puts $table [format "%s\tsetup\t%.2f" $name [expr {$period - $setup}]]
    puts $table [format "%s\thold\t%.2f" $name [expr {-$hold}]]
  }
  foreach port [get_ports [dict get $groups outputs]] {
    set name [get_full_name $port]
    set late [worst_slack -to $port -path_delay max]
    set early [worst_slack -to $port -path_delay min]
    if {$late eq "" || $early eq ""} {
      error "$name is driven by no register"
    }
    puts $table [format "%s\tmax\t%.2f" $name [expr {$period - $late}]]
    puts $table [format "%s\tmin\t%.2f" $name $early]
  }
}
close $table
puts "port_arcs: $corner written to $result.tsv"
