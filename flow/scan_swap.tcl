# Every flop becomes its scan twin, with SE on scan_en and SI left open until
# the chains are stitched after global placement. Flops with an asynchronous
# reset are the reset synchronizers, which have no twin and stay off the chains.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF[HL]QN)(x\d)(_ASAP7_75t_\w+)$} [$master getName] -> kind drive suffix]} {
    continue
  }
  set twin [$db findMaster "[dict get $scan_twin $kind]$drive$suffix"]
  if {$twin eq "NULL"} {
    error "scan: no twin for [$master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# what is left must be a reset synchronizer
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match SDF* [$master getName]]} {
    continue
  }
  if {[string match ICG* [$master getName]]} {
    continue
  }
  if {[$inst findITerm RESETN] eq "NULL" && [$inst findITerm SETN] eq "NULL"} {
    error "scan: [$inst getName] ([$master getName]) is neither a scan flop nor a reset synchronizer"
  }
  lappend kept [$inst getName]
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept: $kept"
