# Clock insertion delay and skew over every sink of core_clk, by kind of sink, at the slow corner
# OpenROAD's own latency report counts only register clock pins. Here the sinks are found by walking
# the clock net from its port through buffers, inverters and clock gates: flop clock pins, SRAM clock
# pins and clock-gate inputs. Parasitics come from CHECK_SPEF when given, else from placement.

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The cell libraries come first: the first Liberty read sets the units (ps, fF) that the SDC uses.
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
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
  source $kit/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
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
  set arrival [get_property $pins arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

set out [open $::env(CHECK_REPORT) w]
puts $out "layout $::env(CHECK_DEF), slow corner, parasitics $parasitics"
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
close $out
puts [exec cat $::env(CHECK_REPORT)]

# The check reports; it fails only when it could not measure every sink.
if {$sink_total == 0 || [llength [dict get $sinks flop]] == 0} {
  puts "CHECK clock_tree FAIL no_sinks"
} elseif {$unread > 0} {
  puts "CHECK clock_tree FAIL unread_sinks=$unread"
} elseif {$tree_cells == 0} {
  puts "CHECK clock_tree FAIL no_tree"
} else {
  puts [format "CHECK clock_tree PASS skew=%.1fps" [expr {$high - $low}]]
}
