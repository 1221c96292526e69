# Verdict of the four-state runs: each reached its end, sampled the control outputs and found none unknown
# Usage: tclsh scripts/check_xprop.tcl REPORT LOG STATUS [LOG STATUS ...]

set report_file [lindex $argv 0]
set failures {}
set unknown_total 0
set out [open $report_file w]
foreach {log_file status} [lrange $argv 1 end] {
  set samples -1
  set unknown -1
  set ended 0
  set errors 0
  set log [open $log_file]
  foreach line [split [read $log] "\n"] {
    regexp {^XCHECK samples (\d+) unknown (\d+)} $line -> samples unknown
    if {$line eq "XCHECK END"} {
      set ended 1
    }
    if {[regexp {^(ERROR|error)} $line] || [regexp {: error: } $line]} {
      incr errors
    }
  }
  close $log
  puts $out "$log_file: samples $samples unknown $unknown, simulator exit $status, $errors error lines"
  if {$status != 0 || $errors > 0} {
    lappend failures "$log_file: the simulator exited with $status and $errors error lines"
  }
  if {!$ended || $samples < 0} {
    lappend failures "$log_file: the run did not reach its end"
  } elseif {$samples == 0} {
    lappend failures "$log_file: no edge was sampled"
  } elseif {$unknown > 0} {
    incr unknown_total $unknown
    lappend failures "$log_file: $unknown unknown control outputs"
  }
}
if {[llength $argv] < 3} {
  lappend failures "no run given"
}
foreach failure $failures {
  puts $out "FAIL $failure"
}
close $out
puts [exec cat $report_file]
if {[llength $failures] == 0} {
  puts "CHECK xprop PASS"
} else {
  puts "CHECK xprop FAIL unknown=$unknown_total"
  exit 1
}
