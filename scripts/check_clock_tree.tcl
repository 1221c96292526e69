# Clock insertion delay and skew over every sink of core_clk, by kind of sink and by branch
# OpenROAD's own latency report counts only register clock pins. Here the sinks are found by walking
# the clock net from its port through buffers, inverters and clock gates: flop clock pins, SRAM clock
# pins and clock-gate inputs. Parasitics come from CHECK_SPEF when given, else from placement.
# CHECK_CORNER is SS (latest arrivals, the default), TT (latest arrivals, for the slew limit) or FF
# (earliest arrivals, and hold between branches).

set kit $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
if {![dict exists {SS max TT max FF min} $corner]} {
  puts "CHECK clock_tree FAIL corner=$corner"
  exit 1
}
set arrival_property [dict get {SS arrival_max_rise TT arrival_max_rise FF arrival_min_rise} $corner]
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The cell libraries come first: the first Liberty read sets the units (ps, fF) that the SDC uses.
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    if {![string match *SRAM* $lib] && ![string match *250407* $lib]} {
      read_liberty $lib
    }
  }
}
set macros {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  # Clock wires as the clock tree plan estimates them, on M5
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock on M5"
}
# Arrivals are read from the timer, so time the design once before asking for them.
report_worst_slack -max
set block [ord::get_db_block]

# Sinks, from the clock port through the tree
set sinks [dict create flop {} sram {} gate {} other {}]
set tree_cells 0
set queue [list [[$block findBTerm core_clk] getNet]]
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
      dict lappend sinks sram $pin
    } elseif {[string match ICG* $name]} {
      dict lappend sinks gate $pin
      lappend queue [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      dict lappend sinks flop $pin
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      incr tree_cells
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend queue [$out getNet]
        }
      }
    } else {
      dict lappend sinks other $pin
    }
  }
}

# Insertion delay of the rising clock edge at each sink, in ps
proc pin_arrival {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    return ""
  }
  set arrival [get_property $pins $::arrival_property]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

set out [open $::env(CHECK_REPORT) w]
puts $out "layout $::env(CHECK_DEF), corner $corner ($arrival_property), parasitics $parasitics"
puts $out "tree buffers and inverters $tree_cells"
puts $out [format "%-6s %6s %9s %9s %9s %9s" kind sinks min_ps max_ps mean_ps skew_ps]
set unread 0
set all {}
set sink_total 0
foreach kind {flop sram gate other} {
  set delays {}
  foreach pin [dict get $sinks $kind] {
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} {
      incr unread
      if {$unread <= 10} {
        puts $out "no arrival at $pin"
      }
    } else {
      lappend delays $arrival
    }
  }
  incr sink_total [llength [dict get $sinks $kind]]
  if {[llength $delays] == 0} {
    puts $out [format "%-6s %6d" $kind 0]
    continue
  }
  lappend all {*}$delays
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  puts $out [format "%-6s %6d %9.1f %9.1f %9.1f %9.1f" $kind [llength $delays] $low $high $mean [expr {$high - $low}]]
}
if {[llength $all] > 0} {
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts $out [format "%-6s %6d %9.1f %9.1f %9.1f %9.1f" all [llength $all] $low $high $mean [expr {$high - $low}]]
}

# Largest clock slew at a flop clock pin
set slew_worst 0.0
set slew_pin -
foreach pin [dict get $sinks flop] {
  set slew [get_property [get_pins $pin] slew_max]
  if {[string is double -strict $slew] && $slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin $pin
  }
}
puts $out [format "largest clock slew at a flop %.1f ps (%s)" $slew_worst [string map {\\ ""} $slew_pin]]

# Branches
# Registers are counted to the branch that the RTL puts their unit on, which also serves a layout
# from before the branch gates. Where the gates stand, the walk of the tree must agree.
source [file join [file dirname [info script]] clock_branches.tcl]
lassign [::branch::of_tree $block core_clk] tree_branch gates_found
set expected_gates [expr {[info exists ::env(CHECK_BRANCH_GATES)] ? $::env(CHECK_BRANCH_GATES) : 6}]
set register_names [lmap pin [concat [dict get $sinks flop] [dict get $sinks sram]] {regsub {/[^/]*$} $pin ""}]
set banks [::branch::bank_count $register_names]
set mismatched 0
set branch_delays [dict create]
foreach kind {flop sram} {
  foreach pin [dict get $sinks $kind] {
    set name_branch [::branch::of_name [regsub {/[^/]*$} $pin ""] $banks]
    set plain_pin [::branch::plain $pin]
    if {[dict size $gates_found] > 0 && [dict get $tree_branch $plain_pin] ne $name_branch} {
      incr mismatched
      if {$mismatched <= 10} {
        puts $out "$plain_pin is clocked by branch [dict get $tree_branch $plain_pin], its unit by $name_branch"
      }
    }
    set arrival [pin_arrival $pin]
    if {$kind eq "flop" && $arrival ne ""} {
      dict lappend branch_delays $name_branch $arrival
    }
  }
}
puts $out ""
if {[dict size $gates_found] == 0} {
  puts $out "branches by unit name, no branch gate in this layout"
} else {
  puts $out "branches by unit name, [dict size $gates_found] branch gates, $mismatched registers on another branch than their unit"
}
set flop_delays [concat {*}[dict values $branch_delays]]
set flop_mean [expr {[tcl::mathop::+ {*}$flop_delays] / max(1, [llength $flop_delays])}]
puts $out [format "offsets from the mean of all flops, %.1f ps" $flop_mean]
set roots [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clock_root*]
set root [expr {[llength $roots] == 1 ? [$block findInst [lindex $roots 0]] : "NULL"}]
puts $out [format "%-8s %8s %8s %8s %7s %9s %9s %9s %9s %9s" branch root_um enable_um gate_ps flops min_ps max_ps \
  mean_ps spread_ps offset_ps]
foreach branch $::branch::names {
  set gate_arrival -
  set root_distance -
  set enable_distance -
  if {[dict exists $gates_found $branch]} {
    set gate_name [string map {[ \\[ ] \\]} [dict get $gates_found $branch]]
    set value [pin_arrival $gate_name/CLK]
    set gate_arrival [expr {$value eq "" ? "unread" : [format %.1f $value]}]
    set gate [$block findInst $gate_name]
    if {$root ne "NULL"} {
      set root_distance [format %.1f [::branch::distance $gate $root]]
    }
    set enable [::branch::enable_register $gate]
    set enable_distance [expr {$enable eq "NULL" ? "none" : [format %.1f [::branch::distance $gate $enable]]}]
  }
  if {![dict exists $branch_delays $branch]} {
    puts $out [format "%-8s %8s %8s %8s %7d" $branch $root_distance $enable_distance $gate_arrival 0]
    continue
  }
  set delays [dict get $branch_delays $branch]
  set branch_low [tcl::mathfunc::min {*}$delays]
  set branch_high [tcl::mathfunc::max {*}$delays]
  set branch_mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  puts $out [format "%-8s %8s %8s %8s %7d %9.1f %9.1f %9.1f %9.1f %+9.1f" $branch $root_distance $enable_distance \
    $gate_arrival [llength $delays] \
    $branch_low $branch_high $branch_mean [expr {$branch_high - $branch_low}] [expr {$branch_mean - $flop_mean}]]
}

# Hold between branches, at the fast corner
# Paths that leave one branch for another, one of them gated, lose the common tree at the root.
set hold_threshold 20
if {$corner eq "FF"} {
  set cells_by_branch [dict create]
  foreach cell [all_registers -cells] {
    dict lappend cells_by_branch [::branch::of_name [get_full_name $cell] $banks] $cell
  }
  lassign [::branch::crossing_hold $cells_by_branch $hold_threshold 150] worst ends holds
  puts $out ""
  if {$worst eq ""} {
    puts $out "hold between branches: no path under 150 ps"
  } else {
    lassign $worst slack start end direction
    puts $out [format "hold between branches: worst %.1f ps (%s, %s to %s)" $slack $direction $start $end]
  }
  puts $out "hold between branches: $ends ends under $hold_threshold ps, $holds hold buffers on their paths"
  puts $out "hold buffers in the layout: [llength [get_cells -quiet hold*]]"
}
close $out
puts [exec cat $::env(CHECK_REPORT)]

# The check reports; it fails when it could not measure every sink, when the branch gates are not the
# ones expected (CHECK_BRANCH_GATES, 6 unless given), or when a register hangs on another branch than
# its unit's.
if {$sink_total == 0 || [llength [dict get $sinks flop]] == 0} {
  puts "CHECK clock_tree FAIL no_sinks"
} elseif {$unread > 0} {
  puts "CHECK clock_tree FAIL unread_sinks=$unread"
} elseif {$tree_cells == 0} {
  puts "CHECK clock_tree FAIL no_tree"
} elseif {[dict size $gates_found] != $expected_gates} {
  puts "CHECK clock_tree FAIL branch_gates=[dict size $gates_found]"
} elseif {$mismatched > 0} {
  puts "CHECK clock_tree FAIL branch_mismatch=$mismatched"
} else {
  puts [format "CHECK clock_tree PASS skew=%.1fps" [expr {$high - $low}]]
}
