# SLVT share of the standard cells in a netlist or DEF, against the specification's 35%
# Macros are left out, and so are taps, fillers and decaps, which carry no logic and would only
# dilute the share. Every other instance must be a kit cell of the R, L or SL flavour.

set limit_pct 35.0
set source $::env(CHECK_NETLIST)
set report $::env(CHECK_REPORT)

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $lef_dir/$macro.lef
}
if {[string match *.def $source]} {
  read_def $source
} else {
  read_verilog $source
  link_design dte
}

# Count by kind and flavour
set count [dict create R 0 L 0 SL 0 macro 0 physical 0 unknown 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr count macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr count physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr count $vt
  } else {
    dict incr count unknown
    lappend unknown $name
  }
}

set cells [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
set out [open $report w]
puts $out "source $source"
puts $out "counted: every standard-cell instance with logic (R, L and SL flavours)"
puts $out "left out: macros, taps, fillers and decaps"
foreach key {R L SL macro physical unknown} {
  puts $out [format "%-9s %7d" $key [dict get $count $key]]
}
if {$cells == 0} {
  set verdict "FAIL no_cells"
} elseif {[dict get $count unknown] > 0} {
  puts $out "cells of no known flavour: [lsort -unique $unknown]"
  set verdict "FAIL unknown_cells=[dict get $count unknown]"
} else {
  set share [expr {100.0 * [dict get $count SL] / $cells}]
  puts $out [format "SLVT share %.2f%% of %d cells, limit %.0f%%" $share $cells $limit_pct]
  set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
  append verdict [format " %.2f%%" $share]
}
close $out
puts [exec cat $report]
puts "CHECK slvt $verdict"
