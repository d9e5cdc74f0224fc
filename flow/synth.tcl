yosys -import
source flow/settings.tcl

set design $::env(DESIGN)
set out $::env(OUT)
set reports $out/reports
file mkdir $reports

# libraries, read as black boxes so that the RTL can instantiate cells
set libraries [liberty_files SS]
foreach lib $libraries {
  read_liberty -lib $lib
}
read_liberty -lib $sram_lib

# the top takes the tile as a hardened macro
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
if {$design ne $tile} {
  lappend slang_args --blackboxed-module $tile
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# generic synthesis, hierarchy kept, no adder cells
synth -top $design -noabc
opt -purge
chformal -remove

# flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*

set lib_dont_use {}
foreach cell $dont_use {
  lappend lib_dont_use -dont_use $cell
}
set lib_args {}
foreach lib $libraries {
  lappend lib_args -liberty $lib
}

# flops from the first threshold
set flop_lib [lsearch -inline [liberty_files SS] *SEQ_[lindex $vt_flavors 0]_*]
dfflibmap -liberty $flop_lib {*}$lib_dont_use
opt

setundef -zero

# ABC sees the thresholds at weighted areas, so that it takes the faster ones
# only where the delay target needs them
file mkdir $out/abc
set abc_libraries {}
foreach lib $libraries {
  regexp {_(L|R|SL)VT_} $lib -> tag
  if {![dict exists $vt_weights ${tag}VT]} {
    continue
  }
  set weight [dict get $vt_weights ${tag}VT]
  set library_file [open "|gzip -dcf $lib"]
  set lines [split [read $library_file] \n]
  close $library_file
  set copy $out/abc/[regsub {\.gz$} [file tail $lib] {}]
  set weighted_file [open $copy w]
  foreach line $lines {
    if {[regexp {^(\s*area\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head area tail]} {
      set line "$head[expr {$area * $weight}]$tail"
    }
    puts $weighted_file $line
  }
  close $weighted_file
  lappend abc_libraries -liberty $copy
}

set constraints $out/abc.constr
set constraint_file [open $constraints w]
puts $constraint_file "set_driving_cell $abc_driver"
puts $constraint_file "set_load $abc_load"
close $constraint_file
abc -script flow/abc.script {*}$abc_libraries {*}$lib_dont_use -D $clock_period -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$feedthrough_buffer

# reports
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat -top $design {*}$lib_args -liberty $sram_lib

proc count {pattern} {
  return [lindex [tee -q -s result.string select -count $pattern] 0]
}
set cells [count t:*_ASAP7_75t_*]
set slvt [count t:*_ASAP7_75t_SL]
set flops [count t:DFF*_ASAP7_75t_*]
set report_file [open $reports/synth_cells.txt w]
puts $report_file "cells $cells"
puts $report_file "flops $flops"
puts $report_file [format "slvt %d %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
close $report_file

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# The tile instances carry the tile's parameters at their defaults, which
# OpenROAD's Verilog reader refuses on a black box. The top overrides none.
if {$design ne $tile} {
  set netlist_file [open $out/1_synth.v]
  set netlist [read $netlist_file]
  close $netlist_file
  set pattern [string map [list TILE $tile] {(\n\s*)TILE #\((\n\s*\.\w+\([^()]*\),?)*\n\s*\)}]
  regsub -all $pattern $netlist "\\1$tile" netlist
  set netlist_file [open $out/1_synth.v w]
  puts -nonewline $netlist_file $netlist
  close $netlist_file
}
