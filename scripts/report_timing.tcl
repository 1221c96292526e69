# Worst paths by class and clock insertion by sink kind, one mode and corner, run from the project root

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set out_prefix $::env(REPORT_OUT)
set group_pattern $::env(REPORT_GROUP_PATTERN)
# Setup at the slow corner, hold at the fast one
set check [dict get {SS max FF min} $corner]
set kit $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}

# Cells, macros and the layout's netlist
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
# The cell libraries come first: the first Liberty read sets the units (ps, fF) that the SDC uses.
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    if {![string match *SRAM* $lib] && ![string match *250407* $lib]} {
      read_liberty $lib
    }
  }
}
foreach macro $macros {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_verilog $::env(REPORT_NETLIST)
link_design dte

# The constraints count port budgets from the mean clock arrival at the registers, which their helper
# measures only on a built tree with its parasitics, so the parasitics come first and the flag is set.
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set unannotated unread
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

# Drivers without parasitics that drive a load, or that the timer cannot find again; drivers of nets
# without loads have nothing to extract.
proc unannotated_with_loads {annotation} {
  set count 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> instance port]} {
      continue
    }
    # Bus pins of macros do not match as patterns, so the pin is looked up among its cell's pins.
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $instance]]]
    set pin {}
    foreach candidate [get_pins -quiet -of_objects $cell] {
      if {[get_property $candidate lib_pin_name] eq $port} {
        set pin $candidate
        break
      }
    }
    if {[llength $pin] != 1} {
      incr count
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
                               || [llength [get_ports -quiet -of_objects $net]] > 0)} {
      incr count
    }
  }
  return $count
}
set loaded [unannotated_with_loads $annotation]

# Path classes
# Each class is a name and the options that select its paths, as queries. A query that matches nothing
# leaves the class empty, which the summary reports.
set flops {}
set flop_names [dict create]
set memories {}
foreach cell [all_registers -cells] {
  if {[get_property $cell is_memory]} {
    lappend memories $cell
  } else {
    lappend flops $cell
    dict set flop_names [get_full_name $cell] 1
  }
}

# Selecting register paths by all clock and data pins of the flops takes the timer many minutes, so
# the worst path that starts and ends at a flop is found among the 1,000 worst endpoints. In the shift
# mode the paths from scan_en to its 29,000 SE pins come first, so the search widens once to 60,000.
proc worst_register_path {} {
  global check flop_names
  foreach count {1000 60000} {
    foreach path [find_timing_paths -path_delay $check -group_path_count $count] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $start is_port] || [get_property $end is_port]} {
        continue
      }
      if {[dict exists $flop_names [get_full_name [get_cells -of_objects $start]]] &&
          [dict exists $flop_names [get_full_name [get_cells -of_objects $end]]]} {
        return $end
      }
    }
  }
  return {}
}

proc register_data_pins {pattern} {
  set pins {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    }
  }
  return $pins
}

set classes {}
foreach {edge ports} {
  west {dma*}
  east {mesh*}
  south_log {log_*}
  south_evt {evt_*}
  north {core_rst_n scan_en scan_in* scan_out*}
} {
  lappend classes ${edge}_in [list -from [list get_ports -quiet $ports -filter "direction == input"]]
  lappend classes ${edge}_out [list -to [list get_ports -quiet $ports -filter "direction == output"]]
}
lappend classes register {-to {worst_register_path}}
set banks {}
foreach cell [get_cells -quiet -filter "ref_name == fakeram_256x128"] {
  lappend banks [get_full_name $cell]
}
foreach bank [lsort -dictionary $banks] {
  regexp {u_bank\[([0-9]+)\]} $bank -> number
  set clock_pin "[string map {[ \\[ ] \\]} $bank]/clk"
  lappend classes sram_read_$number [list -from [list get_pins -quiet $clock_pin]]
}
lappend classes clock_gate_enable \
  {-to {get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == ENA"}}
lappend classes group_compare [list -to [list register_data_pins $group_pattern]]

# Worst path of each class
set summary [open $out_prefix.tsv w]
set excerpts [open $out_prefix.txt w]
puts $summary "class\tslack_ps\tstartpoint\tendpoint\tin_block_ps"
puts $summary "unannotated_drivers\t$unannotated\t$loaded\t-\t-"
foreach {name selection} $classes {
  set options {}
  set empty 0
  foreach {option query} $selection {
    set objects [eval $query]
    if {[llength $objects] == 0} {
      set empty 1
    }
    lappend options $option $objects
  }
  if {$empty} {
    puts $summary "$name\t-\t-\t-\t-"
    continue
  }
  set paths [find_timing_paths -path_delay $check -group_path_count 1 {*}$options]
  if {[llength $paths] == 0} {
    puts $summary "$name\tunconstrained\t-\t-\t-"
    continue
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  # Port paths: port to register for inputs, clock edge to port for outputs
  set in_block -
  if {[string match *_in $name]} {
    set in_block [format %.1f [expr {$last - $first}]]
  } elseif {[string match *_out $name]} {
    set in_block [format %.1f $last]
  }
  puts $summary [format "%s\t%.1f\t%s\t%s\t%s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $in_block]
  puts $excerpts "== $name"
  set command "report_checks -path_delay $check -digits 1"
  foreach {option query} $selection {
    append command " $option \[$query\]"
  }
  puts $excerpts "% $command"
  sta::redirect_string_begin
  report_checks -path_delay $check -digits 1 {*}$options -format full
  puts $excerpts [string trim [sta::redirect_string_end]]
  puts $excerpts ""
}

# Hold between branches
# Paths between registers of two branches of the tree, one of them behind a branch gate, share only
# the root, so they form a class of their own at the fast corner.
if {$check eq "min"} {
  source [file join [file dirname [info script]] clock_branches.tcl]
  set register_cells [all_registers -cells]
  set banks [::branch::bank_count [lmap cell $register_cells {get_full_name $cell}]]
  set cells_by_branch [dict create]
  foreach cell $register_cells {
    dict lappend cells_by_branch [::branch::of_name [get_full_name $cell] $banks] $cell
  }
  set hold_threshold 20
  lassign [::branch::crossing_hold $cells_by_branch $hold_threshold 150] worst ends holds
  if {$worst eq ""} {
    puts $summary "branch_hold\tnone\t-\t-\t$ends\t$holds\t-"
  } else {
    lassign $worst slack start end direction
    puts $summary [format "branch_hold\t%.1f\t%s\t%s\t%d\t%d\t%s" $slack $start $end $ends $holds $direction]
    puts $excerpts "== branch_hold ($direction)"
    puts $excerpts "% report_checks -path_delay min -digits 1 -from $start -to $end"
    sta::redirect_string_begin
    report_checks -path_delay min -digits 1 -from [get_pins [string map {[ \\[ ] \\]} $start]] \
      -to [get_pins [string map {[ \\[ ] \\]} $end]] -format full
    puts $excerpts [string trim [sta::redirect_string_end]]
    puts $excerpts ""
  }
}
close $excerpts

# Clock insertion delay by sink kind
# Flops are the clock pins of registers other than the macros, SRAM pins the macros' clock pins, and
# gates the clock inputs of the integrated clock gates.
set arrival [dict get {max arrival_max_rise min arrival_min_rise} $check]
set sinks [dict create \
  flop [get_pins -quiet -of_objects $flops -filter "is_clock"] \
  sram [get_pins -quiet -of_objects $memories -filter "is_clock"] \
  gate [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == CLK"]]
puts $summary "kind\tsinks\tunread\tmin_ps\tmax_ps\tmean_ps\tskew_ps"
foreach kind {flop sram gate} {
  set delays {}
  foreach pin [dict get $sinks $kind] {
    set value [get_property $pin $arrival]
    if {[string is double -strict $value] && abs($value) < 1e9} {
      lappend delays $value
    }
  }
  set unread [expr {[llength [dict get $sinks $kind]] - [llength $delays]}]
  if {[llength $delays] == 0} {
    puts $summary "clock_$kind\t[llength [dict get $sinks $kind]]\t$unread\t-\t-\t-\t-"
    continue
  }
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  puts $summary [format "clock_%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $kind [llength [dict get $sinks $kind]] $unread \
    $low $high $mean [expr {$high - $low}]]
}
close $summary
puts "report_timing: $mode $corner done"
