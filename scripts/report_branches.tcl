# Cells of the clock tree above the coarse gates by branch, without activity, run from the project root

set kit $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}

# Cells, macros and the netlist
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

source scripts/power_branches.tcl

# Table of branches
set out [open $::env(REPORT_OUT) w]
set counts [dict create]
dict for {name branch} $branch_of {
  dict incr counts "$branch [dict get $kind_of $name]"
}
foreach branch {group0 group1 group2 group3 crossbar south rest shared} {
  foreach kind {branch_gates clock_above} {
    set count [expr {[dict exists $counts "$branch $kind"] ? [dict get $counts "$branch $kind"] : 0}]
    puts $out [format "%-9s %-13s %6d" $branch $kind $count]
  }
}
foreach fault $branch_faults {
  puts $out "FAIL $fault"
}
puts $out [expr {[llength $branch_faults] == 0 ? "BRANCHES PASS" : "BRANCHES FAIL [llength $branch_faults] faults"}]
close $out
puts [exec cat $::env(REPORT_OUT)]
exit [expr {[llength $branch_faults] == 0 ? 0 : 1}]
