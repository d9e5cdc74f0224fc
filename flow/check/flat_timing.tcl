source flow/settings.tcl

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set netlist $::env(FLAT_NETLIST)
set parasitics $::env(FLAT_SPEF)
set sdc $::env(SDC)
set result $::env(RESULT)
set run "$mode $corner"
file mkdir [file dirname $result]

set failures {}
set notes {}
set rows {}

proc finish {} {
  global failures notes rows result run
  set table [open $result.txt w]
  puts $table [format "%-34s %14s %10s %s" figure value bar status]
  foreach row $rows {
    puts $table [format "%-34s %14s %10s %s" {*}$row]
  }
  foreach note $notes {
    puts $table "note: $note"
  }
  foreach failure $failures {
    puts $table "FAIL: $failure"
  }
  close $table
  foreach note $notes {
    puts "check: $run, $note"
  }
  foreach failure $failures {
    puts "check: FAIL $run, $failure"
  }
  if {[llength $failures]} {
    puts "check: flat timing fails, $run"
    exit 1
  }
  puts "check: pass flat timing, $run"
  exit 0
}

proc stop {message} {
  global failures
  lappend failures $message
  finish
}

proc row {figure value {bar ""} {status ""}} {
  global rows
  lappend rows [list $figure $value $bar $status]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# inputs
if {$mode ni {func shift}} {
  stop "mode '$mode' is neither func nor shift"
}
if {$corner ni {SS FF}} {
  stop "corner '$corner' is neither SS nor FF"
}
# the kit's newer FF file of the RVT simple cells is left out, as in the flow
set libraries [lsearch -all -inline -not [liberty_files $corner] *_250407.lib.gz]
lappend libraries $sram_lib
foreach file [concat $libraries [list $netlist $parasitics $sdc]] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# libraries and netlist
# the platform's message suppressions need OpenROAD
if {[info commands suppress_message] ne ""} {
  source $platform/liberty_suppressions.tcl
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop "read_liberty $library: $message"
  }
}
if {[catch {read_verilog $netlist} message] || [catch {link_design baddeck_fec} message]} {
  stop "netlist $netlist: $message"
}
set tiles [get_cells -quiet -filter "ref_name == $tile" *]
if {[llength $tiles]} {
  stop "[llength $tiles] instances of $tile are still blocks, so the netlist is not flat"
}
set srams [get_cells -quiet -filter "ref_name == $sram" *]
puts "flat: [llength [get_cells *]] instances, [llength $srams] SRAMs"

# parasitics
# The reader drops a line whose node it cannot resolve with only a warning, so
# its output is kept and any warning or error fails the check.
sta::redirect_string_begin
set status [catch {read_spef $parasitics} message]
set reader [sta::redirect_string_end]
puts -nonewline $reader
if {$status} {
  stop "read_spef $parasitics: $message"
}
if {![string is true -strict $message]} {
  stop "read_spef $parasitics: the reader returned '$message'"
}
set reader_messages [regexp -all -inline -line {^(?:Warning|Error).*$} $reader]
if {[llength $reader_messages]} {
  stop "read_spef $parasitics: [llength $reader_messages] warnings or errors, the first: [lindex $reader_messages 0]"
}
row "SPEF reader warnings and errors" 0 0 pass

# annotation
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set counts {}
set unannotated {}
set missing_loads {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
    set section $kind
  } elseif {[regexp {^ (\S+)$} $line -> pin] && $section ne ""} {
    lappend unannotated [list $section $pin]
  } elseif {[regexp {^  (\S+)$} $line -> pin] && $section eq "partially unannotated"} {
    lappend missing_loads [lindex $unannotated end 1] $pin
  } elseif {[string trim $line] ne ""} {
    stop "unparsed line of the parasitic annotation report: $line"
  }
}
if {[dict size $counts] != 2} {
  stop "the parasitic annotation report has no counts"
}

# A driver whose net has no load has no wire to extract (the SRAMs' unused
# rd_out bits), so only drivers with a load count against the bar.
set loaded 0
set loadless 0
foreach item $unannotated {
  lassign $item kind name
  set pin [sta::find_pin $name]
  set loads 1
  if {$pin ne "NULL" && $pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      set loads 0
    } else {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
  }
  if {$loads} {
    incr loaded
    if {$loaded <= 10} {
      puts "flat: not annotated, $kind: $name"
      foreach {driver load} $missing_loads {
        if {$driver eq $name} {
          puts "flat:   load without parasitics: $load"
        }
      }
    }
  } else {
    incr loadless
  }
}
row "drivers not annotated, with load" $loaded 0 [expr {$loaded ? "FAIL" : "pass"}]
if {$loaded} {
  lappend failures "$loaded drivers with a load have no or partial parasitics"
}
if {$loadless} {
  lappend notes "$loadless drivers without any load have no parasitics and are not counted"
}

# macro sinks
# Port delays count from the mean clk arrival that at_mean_arrival takes while
# the SDC is read. Sign-off takes it over the top's own registers, with the
# tiles and SRAMs as macros, and that is the mean the chip is given. Flat, the
# tiles' registers would outnumber the top's 25 to 1 and move the reference,
# so clk is stopped where it enters each tile and each SRAM's clock buffer for
# the read. A positive sense then lets it through again, as these buffers do.
proc clock_inputs {driver} {
  set inputs {}
  foreach edge [join [get_timing_edges -of_objects [get_cells -of_objects $driver]]] {
    if {[$edge role] eq "combinational" && [get_full_name [$edge to_pin]] eq [get_full_name $driver]} {
      lappend inputs [$edge from_pin]
    }
  }
  return $inputs
}

proc net_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    stop "clock net [get_full_name $net] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

set tile_registers {}
foreach pin [all_registers -clock_pins] {
  if {[string match {tile\[*} [get_full_name $pin]]} {
    lappend tile_registers $pin
  }
}
set stops {}
set seen {}
set nets [get_nets -of_objects $tile_registers]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lreplace $nets end end]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set driver [net_driver $net]
  if {[string match {tile\[*} [get_full_name $driver]]} {
    foreach pin [clock_inputs $driver] {
      lappend nets [get_nets -of_objects $pin]
    }
    continue
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match {tile\[*} [get_full_name $pin]]} {
      lappend stops $pin
    }
  }
}
set tile_entries [llength $stops]
set sram_clock_pins [get_pins -quiet -of_objects $srams -filter "lib_pin_name == clk"]
set sram_clock_names {}
foreach pin $sram_clock_pins {
  lappend sram_clock_names [get_full_name $pin]
}
foreach pin $sram_clock_pins {
  set net [get_nets -of_objects $pin]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_full_name $load] ni $sram_clock_names} {
      stop "the SRAM clock net [get_full_name $net] also reaches [get_full_name $load]"
    }
  }
  lappend stops {*}[clock_inputs [net_driver $net]]
}
if {$tile_entries < 16 || [llength $sram_clock_pins] != [llength $srams]} {
  stop "clk enters the tiles at $tile_entries pins and reaches [llength $sram_clock_pins] SRAMs"
}
foreach pin $stops {
  foreach edge [join [get_timing_edges -from $pin]] {
    if {[$edge role] eq "combinational" && [$edge sense] ne "positive_unate"} {
      stop "clk enters [get_full_name $pin], which is not a buffer"
    }
  }
}
set_sense -type clock -stop_propagation $stops

# constraints
set ::clock_tree_built 1
set sdc_misses {}
rename ::sta::sta_warn ::sta::sta_warn_logged
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::sdc_misses $message
  }
  ::sta::sta_warn_logged $id $message
}
set files [list $sdc]
if {[info exists ::env(SDC_OVERLAY)] && $::env(SDC_OVERLAY) ne ""} {
  lappend files $::env(SDC_OVERLAY)
  lappend notes "constraints overlaid by $::env(SDC_OVERLAY)"
}
foreach file $files {
  if {![file readable $file]} {
    stop "missing input $file"
  }
  if {[catch {read_sdc $file} message]} {
    stop "mode $mode: $file: $message"
  }
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_logged ::sta::sta_warn
if {[llength $sdc_misses]} {
  stop "mode $mode: [llength $sdc_misses] SDC queries match nothing: [lrange $sdc_misses 0 4]"
}
if {![llength [get_clocks -quiet clk]]} {
  stop "mode $mode: no clock clk"
}

# port reference, then the macro sinks clocked again
set reference_mean [mean_clock_arrival clk]
set references [array names ::clock_arrival::chosen clk,*]
if {[llength $references] != 1} {
  stop "mode $mode: [llength $references] reference pins chosen for clk"
}
set reference_pin [string range [lindex $references 0] 4 end]
set_sense -type clock -positive $stops
row "clk reference, mean of top registers (ps)" [format %.1f $reference_mean]
lappend notes "clk port delays count from $reference_pin, with [llength $tile_registers] tile registers and [llength $sram_clock_pins] SRAMs left out of the mean"

# setup and hold
proc through_sram {path_end} {
  global sram
  foreach point [get_property $path_end points] {
    if {[get_property [get_cells -of_objects [get_property $point pin]] ref_name] eq $sram} {
      return 1
    }
  }
  return 0
}

set endpoints [sta::endpoint_count]
if {$endpoints == 0} {
  stop "no timing endpoints"
}
row "endpoints" $endpoints
foreach check {max min} name {setup hold} {
  set worst [sta::worst_slack_cmd $check]
  if {abs($worst) > 1e-6} {
    stop "$name: no constrained path"
  }
  set total [sta::total_negative_slack_cmd $check]
  set violating [sta::endpoint_violation_count $check]
  set status [expr {$worst >= 0 ? "pass" : "FAIL"}]
  set path_end [lindex [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  if {[through_sram $path_end]} {
    set status "$status, estimate"
    lappend notes "$name worst path runs through an SRAM, whose only view is typical, so its slack is an estimate"
  }
  row "$name worst slack (ps)" [ps $worst] ">= 0" $status
  row "$name total negative slack (ps)" [ps $total]
  row "$name violating endpoints" $violating
  puts "flat: $name worst path from $start to $end"
  lappend notes "$name worst path from $start to $end"
  if {$worst < 0} {
    lappend failures "$name worst slack [ps $worst] ps, $violating endpoints below 0"
  }
  report_checks -path_delay $check -group_path_count 5 -fields {cap slew input_pins} -digits 1 > $result.$name.paths

  # paths into and out of the SRAMs, for which every figure is an estimate
  set sram_worst ""
  foreach direction {-from -to} {
    foreach path_end [find_timing_paths -path_delay $check $direction $srams -sort_by_slack -group_path_count 1] {
      set slack [get_property $path_end slack]
      if {$sram_worst eq "" || $slack < $sram_worst} {
        set sram_worst $slack
      }
    }
  }
  if {$sram_worst ne ""} {
    row "$name worst slack at SRAMs (ps)" [format %.1f $sram_worst] ">= 0" "estimate"
  }
}

# With scan_en held at 1, OpenSTA passes no clock edge through an ICG, so the
# gated banks have no arrival in shift. The tree is the same in both modes and
# is measured in func only.
if {$mode eq "shift"} {
  lappend notes "clk tree not measured in shift, where no clock passes the ICGs; see the func runs"
  finish
}

# clock tree of clk, at every register clock pin and SRAM clock pin
set sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  if {[regexp {^S?DFFL|^DLL} $cell]} {
    stop "falling-edge sink [get_full_name $pin] ($cell) is not measured"
  }
  lappend sinks $pin
}
foreach instance $srams {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend sinks $pin
    }
  }
}
# The exchange centre is clocked centre_lead after the other registers and
# the SRAMs sram_lag before them, by design, so skew is taken on arrivals
# less those offsets, as the clock tree script sets them.
set clock_script [open flow/clock_top.tcl]
set clock_text [read $clock_script]
close $clock_script
foreach name {centre_lead sram_lag} {
  if {![regexp "\nset $name (\[0-9.\]+)" $clock_text -> intended($name)]} {
    stop "flow/clock_top.tcl sets no $name"
  }
}

# The script sets both offsets in delay stages on late arrivals at SS. At FF
# the tree's delays are 0.65 of those at SS (run r17, over every sink), so the
# offsets are taken off at that fraction.
set corner_scale [dict get {SS 1.0 FF 0.65} $corner]
foreach name {centre_lead sram_lag} {
  set intended($name) [expr {$corner_scale * $intended($name)}]
}
set arrivals {}
set raw_arrivals {}
set unclocked 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  lappend raw_arrivals $arrival
  if {[string match exchange_centre/* $name]} {
    set arrival [expr {$arrival - $intended(centre_lead)}]
  } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} {
    set arrival [expr {$arrival + $intended(sram_lag)}]
  }
  lappend arrivals [list $name $arrival]
}
if {![llength $arrivals]} {
  stop "clk reaches no sink"
}
if {$unclocked} {
  lappend failures "$unclocked clk sinks have no clock arrival"
}
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0 1]
set latest [lindex $arrivals end 1]
set skew [expr {$latest - $earliest}]
set tile_sinks [llength [lsearch -all -index 0 $arrivals "tile\\\[*"]]

# Skew is held to a tenth of the period at both corners. Insertion is only
# reported, because every port budget counts from the mean arrival and so
# takes no part of it.
set skew_bar 100.0
set raw_arrivals [lsort -real $raw_arrivals]
row "clk sinks" [llength $arrivals]
row "clk sinks inside tiles" $tile_sinks
row "clk insertion min (ps)" [format %.1f [lindex $raw_arrivals 0]]
row "clk insertion max (ps)" [format %.1f [lindex $raw_arrivals end]]
row "clk spread with the centre's and SRAMs' offsets (ps)" [format %.1f [expr {[lindex $raw_arrivals end] - [lindex $raw_arrivals 0]}]]
row "centre lead, SRAM lag (ps)" [format "%.1f, %.1f" $intended(centre_lead) $intended(sram_lag)]
row "clk skew (ps)" [format %.1f $skew] "<= $skew_bar" [expr {$skew <= $skew_bar ? "pass" : "FAIL"}]
if {$skew > $skew_bar} {
  lappend failures [format "clk skew %.1f ps above %.0f ps at %s" $skew $skew_bar $corner]
}

set sink_file [open $result.sinks w]
puts $sink_file "earliest"
foreach item [lrange $arrivals 0 9] {
  puts $sink_file [format "%8.1f %s" [lindex $item 1] [lindex $item 0]]
}
puts $sink_file "latest"
foreach item [lreverse [lrange $arrivals end-9 end]] {
  puts $sink_file [format "%8.1f %s" [lindex $item 1] [lindex $item 0]]
}
close $sink_file

finish
