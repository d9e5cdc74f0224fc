source flow/load.tcl

# hold buffers of a database by the pin that their chain ends on
read_technology
read_db $::env(DATABASE)
set block [ord::get_db_block]
set kinds [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr total
  set net [[$inst findITerm Y] getNet]
  set load ""
  for {set depth 0} {$depth < 64 && $load eq ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[regexp {(^|/)hold[0-9]+$} [$sink getName]]} {
        set next [[$sink findITerm Y] getNet]
      } else {
        set load $iterm
      }
    }
    if {$load eq ""} {
      if {$next eq ""} {
        break
      }
      set net $next
    }
  }
  if {$load eq ""} {
    set kind "output ports"
  } else {
    set sink [$load getInst]
    set pin [[$load getMTerm] getName]
    set master [[$sink getMaster] getName]
    set module [expr {[string first / [$sink getName]] < 0 ? "the top level" : [lindex [split [$sink getName] /] 0]}]
    if {[[$sink getMaster] isBlock]} {
      set kind [expr {$master eq $tile ? "tile inputs" : "SRAM inputs"}]
    } elseif {$pin eq "SI"} {
      set kind "scan inputs (SI)"
    } elseif {[regexp {^input[0-9]+$} [$sink getName]]} {
      set kind "port input buffers"
    } elseif {[[$sink getMaster] isSequential]} {
      set kind "D pins in $module"
    } else {
      set kind "logic in $module"
    }
  }
  dict incr kinds $kind
}
puts "hold buffers $total"
foreach kind [lsort [dict keys $kinds]] {
  puts [format "%6d %s" [dict get $kinds $kind] $kind]
}
