# a dict from port name to edge, layer, index and offset, with the die under the key "die"
proc read_pin_file {path} {
  set pins {}
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    set name [lindex $fields 0]
    if {$name eq "die" && [llength $fields] == 3
        && [string is double -strict [lindex $fields 1]] && [string is double -strict [lindex $fields 2]]} {
      dict set pins die [lrange $fields 1 2]
    } elseif {[llength $fields] == 5 && [lindex $fields 1] in {north east south west}
        && [string is integer -strict [lindex $fields 3]] && [string is double -strict [lindex $fields 4]]
        && ![dict exists $pins $name]} {
      dict set pins $name [lrange $fields 1 end]
    } else {
      close $channel
      error "$path:$number: cannot read \"$line\""
    }
  }
  close $channel
  if {![dict exists $pins die] || [dict size $pins] < 2} {
    error "$path: no die line or no ports"
  }
  return $pins
}

# the file must be written for the block's own outline
proc check_pin_file_die {path pins} {
  set block [ord::get_db_block]
  set box [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get $pins die] width height
  if {round($width * $dbu) != [$box dx] || round($height * $dbu) != [$box dy]} {
    error [format "%s is written for a die of %.3f x %.3f um, not %.3f x %.3f um, so rerun flow/pin_order.tcl" \
      $path $width $height [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
  }
}

# in the file's order, which is the order of the edges and along each edge
proc place_pins_from_file {path} {
  global pin_depth
  set pins [read_pin_file $path]
  check_pin_file_die $path $pins
  lassign [dict get $pins die] width height
  set block [ord::get_db_block]
  dict for {name pin} [dict remove $pins die] {
    if {[$block findBTerm $name] eq "NULL"} {
      error "$path: the block has no port $name"
    }
    lassign $pin side layer index offset
    switch $side {
      north { set location [list $offset $height]; set size [list 0.024 $pin_depth] }
      south { set location [list $offset 0]; set size [list 0.024 $pin_depth] }
      east { set location [list $width $offset]; set size [list $pin_depth 0.024] }
      west { set location [list 0 $offset]; set size [list $pin_depth 0.024] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}
