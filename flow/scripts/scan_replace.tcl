# Scan flops in place of plain ones, by odb
#
# OpenROAD's scan_replace crashes on ASAP7, so every flop but the reset
# synchronizers' is rebuilt here as the kit's SDFH (SDFL for falling edges) of
# the same drive and Vt, with SE on scan_en. SI takes the flop's own output until
# the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 10 "the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

set replaced 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]

  # The reset synchronizers keep their asynchronous clear and stay off the chains.
  if {[string match *u_reset_sync* $name]} {
    if {[string match DFF* $master]} { lappend kept $name }
    continue
  }
  if {[regexp {^(DFFASR|DHL|DLL)} $master]} {
    utl::error FLW 11 "$name ($master) has no scan equivalent and is not in a reset synchronizer"
  }
  if {![regexp {^DFF([HL])(QN?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge output drive vt]} {
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 12 "no SDF${edge}x${drive} for $name ($master)"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setLocation $x $y
  $flop setOrient $orient
  $flop setPlacementStatus $status
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm SE] connect $scan_en

  # SDFH has only QN: a Q flop gets an inverter ahead of D.
  if {$output eq "Q"} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] "${name}_scan_inv"]
    set inverted_d [odb::dbNet_create $block "${name}_scan_d"]
    [$inverter findITerm A] connect [dict get $nets D]
    [$inverter findITerm Y] connect $inverted_d
    [$flop findITerm D] connect $inverted_d
    if {[dict exists $nets Q]} {
      set q [dict get $nets Q]
    } else {
      set q [odb::dbNet_create $block "${name}_scan_q"]
    }
    incr inverted
  } else {
    [$flop findITerm D] connect [dict get $nets D]
    if {[dict exists $nets QN]} {
      set q [dict get $nets QN]
    } else {
      set q [odb::dbNet_create $block "${name}_scan_q"]
    }
  }
  [$flop findITerm QN] connect $q
  [$flop findITerm SI] connect $q
  incr replaced
}

# clock gates: test enable on scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  if {[$se getNet] ne $scan_en} {
    utl::warn FLW 13 "[$inst getName] SE was on [expr {[$se getNet] eq "NULL" ? "nothing" : [[$se getNet] getName]}], now on scan_en"
    $se disconnect
    $se connect $scan_en
  }
  incr gates
}

puts "scan: $replaced flops replaced ($inverted with an inverter on D), $gates clock gates on scan_en"
puts "scan: [llength $kept] flops left off the chains: [join $kept {, }]"
