# Power of the layout at the typical corner for each activity file, as OpenSTA's power reports
# Run from the project's root, since the constraints source their neighbours by path.

set kit $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}
set report_dir $::env(CHECK_REPORT_DIR)

# Cells and macros
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro $macros {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# Layout
# The parasitics come first and the clock is propagated, so that the internal power of the clock pins
# follows the built tree. Read before the parasitics without the tree, the constraints leave the
# clock ideal, which overstated idle power on r14 by 0.18 mW.
read_verilog $::env(CHECK_NETLIST)
link_design dte
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Clock sources of the registers
# A register counts as gated when a coarse clock gate lies between it and core_clk, through buffers
# and inverters of the tree, and as branch when only a branch gate (u_branch_*) does.
proc clock_source {net} {
  global source_of
  set name [get_full_name $net]
  if {[info exists source_of($name)]} {
    return $source_of($name)
  }
  set source free
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set source [expr {[string match u_branch_* [get_full_name $cell]] ? "branch" : "gated"}]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
      set source [clock_source [get_nets -of_objects $input]]
    }
  }
  set source_of($name) $source
  return $source
}

set registers [dict create gated {} branch {} free {}]
foreach register [all_registers -cells] {
  set clock_pin [get_pins -quiet -of_objects $register -filter "is_clock == 1"]
  if {[llength $clock_pin] != 1 || [string match fake* [get_property $register ref_name]]} {
    continue
  }
  dict lappend registers [clock_source [get_nets -of_objects $clock_pin]] $register
}

# Net activity of the window from SAIF
# The SAIF reader takes pins of cell scopes, but the simulation records the design's nets, so each net's
# toggles go onto all of its pins here. The simulator books the time before the recording starts as 0,
# so that time comes off T0 and DURATION.
proc read_window_saif {source start_ps scope} {
  set in [open $source]
  set nets [dict create]
  set path {}
  set blocks {}
  set in_nets 0
  set duration 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*\(INSTANCE (\S+)\s*$} $line -> name]} {
      lappend path $name
      lappend blocks INSTANCE
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
      lappend blocks NET
      set in_nets [expr {[join $path /] eq $scope}]
    } elseif {[regexp {^\s*\)\s*$} $line] && [llength $blocks] > 0} {
      if {[lindex $blocks end] eq "INSTANCE"} {
        set path [lrange $path 0 end-1]
      }
      set blocks [lrange $blocks 0 end-1]
      set in_nets 0
    } elseif {[regexp {^\s*\(TIMESCALE (.*)\)$} $line -> timescale] && $timescale ne "1ps"} {
      error "$source: time scale $timescale, not 1ps"
    } elseif {[regexp {^\s*\(DURATION ([0-9]+)\)$} $line -> total]} {
      set duration [expr {$total - $start_ps}]
    } elseif {$in_nets && [regexp {^\s*\((\S+) \(T0 [0-9]+\) \(T1 ([0-9]+)\).*\(TC ([0-9]+)\)\)$} $line -> name t1 tc]} {
      dict set nets [string map {\\ {}} $name] [list $t1 $tc]
    }
  }
  close $in
  if {$duration <= 0 || [dict size $nets] == 0} {
    error "$source: no nets under $scope in a window of $duration ps"
  }
  return [list $duration $nets]
}

# Power of each run
set period_ps [get_property [get_clocks core_clk] period]
set scene [sta::cmd_scene]
foreach {run activity from_ns} $::env(CHECK_ACTIVITY) {
  lassign [read_window_saif $activity [expr {round($from_ns * 1000)}] $::env(CHECK_SCOPE)] duration nets
  set missing 0
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![dict exists $nets $name]} {
      incr missing
      continue
    }
    lassign [dict get $nets $name] t1 toggles
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet $name]
    set settings [list -activity [expr {double($toggles) * $period_ps / $duration}] -duty [expr {double($t1) / $duration}]]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins {*}$settings
    }
    if {[llength $ports] > 0 && [get_property $ports direction] eq "input"} {
      set_power_activity -input_ports $ports {*}$settings
    }
  }
  if {$missing > 0} {
    error "$run: $missing nets of the netlist have no activity in $activity"
  }
  report_activity_annotation > $report_dir/$run.annotation
  set power [open $report_dir/$run.power w]
  foreach clock [all_clocks] {
    puts $power "clock [get_full_name $clock] [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]"
  }
  close $power
  report_power -digits 6 >> $report_dir/$run.power

  set split [open $report_dir/$run.registers w]
  puts $split [format "%-26s %8s %12s %12s %12s" "Registers" "Count" "Internal" "Switching" "Leakage"]
  foreach {source label} {gated "behind a coarse gate" branch "behind a branch gate only" free "on the free-running tree"} {
    set sums {0.0 0.0 0.0}
    foreach register [dict get $registers $source] {
      lassign [sta::instance_power $register $scene] internal switching leakage
      set sums [list [expr {[lindex $sums 0] + $internal}] [expr {[lindex $sums 1] + $switching}] \
                  [expr {[lindex $sums 2] + $leakage}]]
    }
    puts $split [format "%-26s %8d %12.6e %12.6e %12.6e" $label \
                   [llength [dict get $registers $source]] {*}$sums]
  }
  close $split
  puts "power_figure: $run"
  puts [exec cat $report_dir/$run.annotation $report_dir/$run.power $report_dir/$run.registers]
}
