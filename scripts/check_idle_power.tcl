# Idle standard-cell power as a share of full load, from two OpenSTA power reports made with the
# clock propagated, against the specification's 15%. Standard cells are the Sequential, Combinational
# and Clock groups; the Macro and Pad groups are left out.
# Usage: tclsh scripts/check_idle_power.tcl IDLE_REPORT WORKLOAD_REPORT REPORT

lassign $argv idle_file load_file report_file
set limit_pct 15.0
set failures {}

proc read_groups {file} {
  set groups [dict create]
  if {![file readable $file]} {
    return $groups
  }
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^clock (\S+) (propagated|ideal)$} $line -> clock mode]} {
      dict lappend groups clocks "$clock $mode"
      continue
    }
    set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
    if {[regexp "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+($number)\\s+($number)\\s+($number)\\s+($number)" \
           $line -> group internal switching leakage total]} {
      dict set groups $group $total
      dict set groups $group.leakage $leakage
    }
  }
  close $in
  return $groups
}

set standard [dict create]
foreach {run file} [list idle $idle_file workload $load_file] {
  set groups [read_groups $file]
  set missing {}
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
      lappend missing $group
    }
  }
  if {[llength $missing] > 0} {
    lappend failures "$run: no [join $missing {, }] in $file"
    continue
  }

  # The clock pins' internal power is only right with the clock propagated through the tree.
  if {![dict exists $groups clocks]} {
    lappend failures "$run: no clock line in $file"
  }
  foreach clock [expr {[dict exists $groups clocks] ? [dict get $groups clocks] : {}}] {
    lassign $clock name mode
    if {$mode ne "propagated"} {
      lappend failures "$run: clock $name is $mode in $file"
    }
  }
  set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  set sum [expr {$cells + [dict get $groups Macro] + ([dict exists $groups Pad] ? [dict get $groups Pad] : 0.0)}]
  if {abs($sum - [dict get $groups Total]) > 0.01 * [dict get $groups Total]} {
    lappend failures "$run: the groups add up to $sum W, the total is [dict get $groups Total] W"
  }
  dict set standard $run $cells
  dict set standard ${run}_macro [dict get $groups Macro]
  dict set standard ${run}_groups $groups
}

set out [open $report_file w]
set figure "unread"
if {[dict exists $standard idle] && [dict exists $standard workload]} {
  set idle [dict get $standard idle]
  set load [dict get $standard workload]
  puts $out [format "idle standard cells     %.4f mW (macros %.4f mW left out)" [expr {$idle * 1e3}] \
               [expr {[dict get $standard idle_macro] * 1e3}]]
  puts $out [format "workload standard cells %.4f mW (macros %.4f mW left out)" [expr {$load * 1e3}] \
               [expr {[dict get $standard workload_macro] * 1e3}]]

  # Where the idle power goes
  set groups [dict get $standard idle_groups]
  set leakage [expr {[dict get $groups Sequential.leakage] + [dict get $groups Combinational.leakage] + \
                       [dict get $groups Clock.leakage]}]
  puts $out [format "idle clock network %.4f mW, registers %.4f mW, logic %.4f mW, of which leakage %.4f mW" \
               [expr {[dict get $groups Clock] * 1e3}] [expr {[dict get $groups Sequential] * 1e3}] \
               [expr {[dict get $groups Combinational] * 1e3}] [expr {$leakage * 1e3}]]
  if {$load <= 0} {
    lappend failures "no workload power"
  } else {
    set share [expr {100.0 * $idle / $load}]
    set figure [format "%.1f%%" $share]
    puts $out [format "idle share %.2f%%, limit %.0f%%" $share $limit_pct]
    if {$share > $limit_pct} {
      lappend failures "idle power is $figure of full load"
    }
  }
}
foreach failure $failures {
  puts $out "FAIL $failure"
}
puts $out [expr {[llength $failures] == 0 ? "CHECK idle_power PASS $figure" : "CHECK idle_power FAIL $figure"}]
close $out
puts [exec cat $report_file]
exit [expr {[llength $failures] == 0 ? 0 : 1}]
