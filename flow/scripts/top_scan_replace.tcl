# Scan flops in place of the top's plain ones, by odb

namespace eval top_scan_replace {
  variable block [ord::get_db_block]
  variable db [ord::get_db]

  set scan_en_port [$block findBTerm scan_en]
  if {$scan_en_port eq "NULL"} {
    utl::error FLW 870 "the design has no scan_en port"
  }
  set scan_en [$scan_en_port getNet]
  if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
  }

  # OpenROAD's scan_replace crashes on this kit, so each flop is rebuilt here as
  # the SDFH (SDFL on a falling edge) of its drive and Vt. SI takes the flop's
  # own output until the chains are stitched after global placement.
  set replaced 0
  set inverted 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]

    # Only the reset synchronizers have an asynchronous clear, and they stay
    # off the chains. Their register is acu_reset_sync's "stage".
    if {[string match DFFASR* $master]} {
      if {![regexp {^(.*)[./]stage\[\d+\]} [string map {\\ {}} $name] -> synchronizer]} {
        utl::error FLW 871 "$name ($master) has an asynchronous clear but is no reset synchronizer stage"
      }
      dict lappend kept $synchronizer $name
      continue
    }
    if {[regexp {^(DHL|DLL)} $master]} {
      utl::error FLW 872 "$name ($master) is a latch, which has no scan equivalent"
    }
    if {![regexp {^DFF([HL])(QN?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge output drive vt]} {
      continue
    }

    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 873 "no SDF${edge}x${drive} for $name ($master)"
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

    # SDFH has only QN, so a Q flop gets an inverter ahead of D.
    if {$output eq "Q"} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] "${name}_scan_inv"]
      set inverted_d [odb::dbNet_create $block "${name}_scan_d"]
      [$inverter findITerm A] connect [dict get $nets D]
      [$inverter findITerm Y] connect $inverted_d
      [$flop findITerm D] connect $inverted_d
      set output_pin Q
      incr inverted
    } else {
      [$flop findITerm D] connect [dict get $nets D]
      set output_pin QN
    }
    if {[dict exists $nets $output_pin]} {
      set q [dict get $nets $output_pin]
    } else {
      set q [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$flop findITerm QN] connect $q
    [$flop findITerm SI] connect $q
    incr replaced
  }

  # clock gates: test enable on scan_en
  set gates 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_en} {
      utl::warn FLW 874 "[$inst getName] SE was on [expr {[$se getNet] eq "NULL" ? "nothing" : [[$se getNet] getName]}], now on scan_en"
      $se disconnect
      $se connect $scan_en
      incr moved
    }
    incr gates
  }

  puts "scan: $replaced flops replaced ($inverted with an inverter on D), $gates clock gates on scan_en ($moved moved there)"
  foreach synchronizer [lsort -dictionary [dict keys $kept]] {
    puts "scan: reset synchronizer $synchronizer left off the chains ([llength [dict get $kept $synchronizer]] flops)"
  }
}
