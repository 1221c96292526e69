# Verdict of the scan shift: every chain traced to its own scan_out, at most 400 flops, and every
# shifted bit seen at its output with the traced polarity
# Usage: tclsh scripts/check_scan.tcl CHAIN_TABLE SIM_LOG SIM_STATUS REPORT

lassign $argv table_file log_file status report_file
set limit 400
set failures {}

set chains 0
set longest 0
set table [open $table_file]
foreach line [split [read $table] "\n"] {
  if {[regexp {^chain +(\d+) length +(\d+) inverted (\d) ends (\S+)$} $line -> index length inverted ended]} {
    incr chains
    set longest [expr {max($longest, $length)}]
    if {$length > $limit} {
      lappend failures "chain $index holds $length flops, over $limit"
    }
  } elseif {[regexp {^broken (.*)$} $line -> text]} {
    lappend failures $text
  } elseif {![regexp {^(scan flops|on chains) \d+$} $line] && $line ne ""} {
    lappend failures "unread line in the chain table: $line"
  }
}
close $table
if {$chains == 0} {
  lappend failures "no scan_in ports"
}

set compared -1
set mismatches -1
set ended 0
set log [open $log_file]
foreach line [split [read $log] "\n"] {
  regexp {^SCAN compared (\d+) mismatches (\d+)$} $line -> compared mismatches
  if {$line eq "SCAN END"} {
    set ended 1
  }
}
close $log
if {$status != 0} {
  lappend failures "the simulator exited with $status"
}
if {!$ended || $compared < 0} {
  lappend failures "the shift run did not reach its end"
} elseif {$mismatches > 0} {
  lappend failures "$mismatches of $compared shifted bits differ"
} elseif {$compared == 0} {
  lappend failures "no bit was compared"
}

set out [open $report_file w]
puts $out "chains $chains, longest $longest flops, limit $limit"
puts $out "shifted bits compared $compared, mismatches $mismatches"
foreach failure $failures {
  puts $out "FAIL $failure"
}
close $out
puts [exec cat $report_file]
if {[llength $failures] == 0} {
  puts "CHECK scan PASS longest=$longest"
} else {
  set figure [expr {$mismatches > 0 ? "mismatches=$mismatches" : "longest=$longest"}]
  puts "CHECK scan FAIL $figure"
  exit 1
}
