# Verdict of the bench's latency run: FIGURE ack_latency_cycles at most 9, from a run that passed
# Usage: tclsh scripts/check_latency.tcl LOG REPORT

lassign $argv log_file report_file
set limit 9
set figure ""
set passed 0
set failed 0
set status ""
set log [open $log_file]
foreach line [split [read $log] "\n"] {
  regexp {^FIGURE ack_latency_cycles (\d+)$} $line -> figure
  regexp {^exit (\d+)$} $line -> status
  if {$line eq "BENCH PASS"} {
    set passed 1
  }
  if {[string match "BENCH FAIL*" $line]} {
    set failed 1
  }
}
close $log

set failures {}
if {$figure eq ""} {
  lappend failures "no line FIGURE ack_latency_cycles"
} elseif {$figure > $limit} {
  lappend failures "worst acknowledge latency $figure cycles, over $limit"
}
if {!$passed || $failed} {
  lappend failures "the run did not end with BENCH PASS"
}
if {$status ne "" && $status != 0} {
  lappend failures "the run exited with $status"
}

set out [open $report_file w]
puts $out "log $log_file"
puts $out "ack_latency_cycles [expr {$figure eq "" ? "missing" : $figure}], limit $limit"
foreach failure $failures {
  puts $out "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts $out "CHECK latency PASS $figure"
} else {
  puts $out "CHECK latency FAIL [expr {$figure eq "" ? "missing" : $figure}]"
}
close $out
puts [exec cat $report_file]
exit [expr {[llength $failures] == 0 ? 0 : 1}]
