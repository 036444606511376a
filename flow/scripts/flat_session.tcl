# Flat session of acu_top with its eight slices: netlists, parasitics and constraints of one mode and corner

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok:   $message"
}

# An input that can't be used stops the run, since nothing after it would be timed right.
proc stop {message} {
  puts "FAIL: $message"
  puts "flat_timing: stopped, [expr {$::failures + 1}] failures"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc readable {name} {
  set path [setting $name]
  if {$path eq ""} { stop "$name is not set" }
  if {![file readable $path]} { stop "$name: cannot read $path" }
  return $path
}

# Runs a command and stops on anything it prints, such as a name that matched nothing.
proc quiet {what args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set text [string trim [sta::redirect_string_end]]
  if {$status} { stop "$what: $result" }
  if {$text ne ""} {
    foreach line [lrange [split $text \n] 0 9] { puts "  $line" }
    stop "$what printed [llength [split $text \n]] unexpected lines"
  }
}

proc ps {seconds} {
  return [format %+.1f [sta::time_sta_ui $seconds]]
}

# run settings
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$mode ni {func shift}} { stop "FLAT_MODE is '$mode', not func or shift" }
if {$corner ni {slow fast}} { stop "FLAT_CORNER is '$corner', not slow or fast" }
set trial [expr {[setting FLAT_TRIAL 0] eq "1"}]
set ideal [expr {[setting FLAT_IDEAL_CLOCKS 0] eq "1"}]
if {$ideal && !$trial} { stop "FLAT_IDEAL_CLOCKS is for trial runs only (FLAT_TRIAL=1)" }
set with_parasitics [expr {[setting FLAT_TOP_SPEF] ne "" || [setting FLAT_SLICE_SPEF] ne ""}]
puts "flat timing of acu_top, mode $mode, corner $corner"
if {$trial} {
  puts "TRIAL RUN: [expr {$with_parasitics ? "parasitics as given" : "no parasitics"}],\
    [expr {$ideal ? "ideal clocks" : "propagated clocks"}]; not a sign-off result"
}

# netlists and constraints
set top_netlist [readable FLAT_TOP_NETLIST]
set slice_netlist [readable FLAT_SLICE_NETLIST]
set script_dir [file dirname [file normalize [info script]]]
set sdc [file join $script_dir .. acu_top $mode.sdc]
if {![file readable $sdc]} { stop "cannot read $sdc" }
if {!$with_parasitics && !$trial} {
  stop "no parasitics given (FLAT_TOP_SPEF, FLAT_SLICE_SPEF); without them the run can only be a trial (FLAT_TRIAL=1)"
}
if {$with_parasitics} {
  set top_spef [readable FLAT_TOP_SPEF]
  set slice_spef [readable FLAT_SLICE_SPEF]
}

# kit Liberty of the corner, as the platform lists it, and the SRAMs
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set pvt [dict get {slow SS fast FF} $corner]
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${pvt}_nldm_211120.lib.gz INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
                  OA_${vt}_${pvt}_nldm_211120.lib.gz SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
                  SEQ_${vt}_${pvt}_nldm_220123.lib] {
    lappend libs $lib_dir/asap7sc7p5t_$name
  }
}
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x34.lib
foreach lib $libs {
  if {![file readable $lib]} { stop "cannot read Liberty $lib" }
}

# The kit's own Liberty files give this warning on many cells.
suppress_msg 1212
foreach lib $libs { read_liberty $lib }
quiet "reading $top_netlist" read_verilog $top_netlist
quiet "reading $slice_netlist" read_verilog $slice_netlist
sta::redirect_string_begin
link_design acu_top
set link_text [string trim [sta::redirect_string_end]]

# every instance linked, the slices as netlists
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} { lappend unlinked "[get_full_name $inst] ([[$inst cell] name])" }
}
if {[llength $unlinked]} {
  puts "  [join [lrange $unlinked 0 9] "\n  "]"
  stop "[llength $unlinked] instances have no Liberty cell or netlist"
}
set slice_count 8
set slice_insts [get_cells -quiet -hierarchical -filter "ref_name == acu_slice" *]
set found [lsort -dictionary [lmap inst $slice_insts { get_full_name $inst }]]
set expected {}
for {set c 0} {$c < $slice_count} {incr c} { lappend expected "g_slice\[$c\].u_slice" }
if {$found ne $expected} { stop "acu_slice instances are {$found}, expected {$expected}" }
if {$link_text ne ""} {
  foreach line [lrange [split $link_text \n] 0 9] { puts "  $line" }
  stop "linking acu_top printed [llength [split $link_text \n]] unexpected lines"
}
pass "[llength [sta::network_leaf_instances]] instances linked, slices $found"

# parasitics
if {$with_parasitics} {
  quiet "reading $top_spef" read_spef $top_spef
  for {set c 0} {$c < $slice_count} {incr c} {
    quiet "reading $slice_spef into slice $c" read_spef -path "g_slice\[$c\].u_slice" $slice_spef
  }

  # A driver with no load needs no parasitics, as for an unused input port. Under a partly annotated
  # driver the report lists the loads that lack them, one space further in.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set counts {}
  set loaded {}
  set partial {}
  set list ""
  foreach line [split [string trimright $text] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      dict set counts unannotated $count
      set list unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      dict set counts partial $count
      set list partial
    } elseif {$list eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } elseif {$list ne "" && [regexp {^ (\S+)$} $line -> name]} {
      if {$list eq "partial"} {
        lappend partial $name
        continue
      }
      set pin [sta::find_pin $name]
      set loads 0
      if {$pin ne "NULL" && [$pin net] ne "NULL"} {
        set others [$pin connected_pin_iterator]
        while {[$others has_next]} {
          set other [$others next]
          if {[$other is_load] && [$other is_leaf]} { incr loads }
        }
        $others finish
      }
      if {$loads || $pin eq "NULL"} { lappend loaded $name }
    } else {
      stop "report_parasitic_annotation line not understood: '$line'"
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
    stop "report_parasitic_annotation gave no counts"
  }
  if {[llength $loaded] || [llength $partial]} {
    puts "  [join [lrange [concat $loaded $partial] 0 9] "\n  "]"
    stop "[llength $loaded] loaded drivers without parasitics, [llength $partial] partly annotated"
  }
  pass "parasitics on every loaded net ([dict get $counts unannotated] drivers without a load are left out)"
} else {
  puts "NOTE: no parasitics were read"
}

# constraints
set ::clock_tree_built [expr {!$ideal}]
# The top's port delays count from its own registers' mean, as in its sign-off, where the slices are macros.
# Read flat, the mean would take in the slices' registers too, which lay about 25 ps earlier at FF, so the
# register list that the SDC's at_mean_arrival walks leaves them out while the SDC is read.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found {}
  foreach object [::sta::all_registers_flat {*}$args] {
    if {![string match {g_slice\[*\].u_slice/*} [get_full_name $object]]} { lappend found $object }
  }
  return $found
}
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode the
# registers behind the gates would go untimed and drop out of that mean. The shift session therefore leaves
# scan_en free. The functional paths into the scan flops are then timed as well, which only adds checks.
set ::held_free {}
if {$mode eq "shift"} {
  rename ::set_case_analysis ::set_case_analysis_flat
  proc ::set_case_analysis {value pins} {
    if {[lmap pin $pins { get_full_name $pin }] eq {scan_en}} {
      lappend ::held_free scan_en
      return
    }
    ::set_case_analysis_flat $value $pins
  }
}
set sdc_status [catch {quiet "reading $sdc" read_sdc $sdc} sdc_result]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$mode eq "shift"} {
  rename ::set_case_analysis {}
  rename ::set_case_analysis_flat ::set_case_analysis
  if {$::held_free ne {scan_en}} { stop "the shift constraints set no case on scan_en, or set it more than once" }
  puts "NOTE: scan_en left free in the shift session, so that the gated registers keep their clocks"
}
if {$sdc_status} { return -code error $sdc_result }
if {!$ideal} { set_propagated_clock [all_clocks] }
# The SRAMs inside the slices have a typical view only, so they take twice the cells' derate, as in the
# slice's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
if {[setting FLAT_CASE] ne ""} {
  puts "case: [setting FLAT_CASE]"
  source [readable FLAT_CASE]
}

