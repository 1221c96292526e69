# Power at TT by kind of cell, clock branch and unit, on the idle-power check's activity, run from the project root

set kit $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}

# Cells, macros and the layout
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
read_verilog $::env(REPORT_NETLIST)
link_design dte

# The constraints measure the mean clock arrival on the built tree, so the parasitics come first.
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Clock network by kind, and the tree above the coarse gates by branch
source scripts/power_branches.tcl
if {[llength $branch_faults] > 0} {
  error "clock branches: [join $branch_faults {; }]"
}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![dict exists $kind_of $name]} {
    dict set kind_of $name [expr {[get_property $cell is_memory] ? "macros" : "registers"}]
  }
}

# Units from the unit map of the layout
set unit_of [dict create]
set units [open $::env(REPORT_UNITS)]
while {[gets $units line] >= 0} {
  lassign [split $line "\t"] name unit
  dict set unit_of $name $unit
}
close $units

# Net activity of a window from SAIF
# The simulation records the design's nets, so each net's toggles go onto all of its pins. Time before
# the recording starts is booked as 0, so it comes off the duration.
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
    } elseif {$in_nets && [regexp {^\s*\((\S+) \(T0 [0-9]+\) \(T1 ([0-9]+)\).*\(TC ([0-9]+)\)\)$} $line -> name high toggles]} {
      dict set nets [string map {\\ {}} $name] [list $high $toggles]
    }
  }
  close $in
  if {$duration <= 0 || [dict size $nets] == 0} {
    error "$source: no nets under $scope in a window of $duration ps"
  }
  return [list $duration $nets]
}

# Power of each run, summed by kind, branch and unit
proc add_power {sums_name key count internal switching leakage} {
  upvar $sums_name sums
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0 0.0}
  }
  lassign [dict get $sums $key] total_count total_internal total_switching total_leakage
  dict set sums $key [list [expr {$total_count + $count}] [expr {$total_internal + $internal}] \
    [expr {$total_switching + $switching}] [expr {$total_leakage + $leakage}]]
}

set period_ps [get_property [get_clocks core_clk] period]
set scene [sta::cmd_scene]
set table [open $::env(REPORT_OUT) w]
puts $table "run\tsplit\tname\tcells\tinternal_w\tswitching_w\tleakage_w"
foreach {run activity from_ns} $::env(REPORT_ACTIVITY) {
  lassign [read_window_saif $activity [expr {round($from_ns * 1000)}] $::env(REPORT_SCOPE)] duration nets
  set missing 0
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![dict exists $nets $name]} {
      incr missing
      continue
    }
    lassign [dict get $nets $name] high toggles
    set settings [list -activity [expr {double($toggles) * $period_ps / $duration}] -duty [expr {double($high) / $duration}]]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins {*}$settings
    }
    set ports [get_ports -quiet $name]
    if {[llength $ports] > 0 && [get_property $ports direction] eq "input"} {
      set_power_activity -input_ports $ports {*}$settings
    }
  }
  if {$missing > 0} {
    error "$run: $missing nets of the netlist have no activity in $activity"
  }

  set sums [dict create]
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    lassign [sta::instance_power $cell $scene] internal switching leakage
    set kind [expr {[dict exists $kind_of $name] ? [dict get $kind_of $name] : "logic"}]
    set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "other"}]
    add_power sums kind/$kind 1 $internal $switching $leakage
    add_power sums unit/$unit 1 $internal $switching $leakage
    if {[dict exists $branch_of $name]} {
      add_power sums branch/[dict get $branch_of $name] 1 $internal $switching $leakage
      foreach {branch weight} [dict get $share_of $name] {
        add_power sums share/$branch 0 [expr {$weight * $internal}] [expr {$weight * $switching}] \
          [expr {$weight * $leakage}]
      }
    }
  }
  dict for {key values} $sums {
    lassign [split $key /] split name
    puts $table [format "%s\t%s\t%s\t%d\t%.6e\t%.6e\t%.6e" $run $split $name {*}$values]
  }
  report_power -digits 6 > $::env(REPORT_OUT).$run.power
  puts "report_power: $run"
}
close $table
