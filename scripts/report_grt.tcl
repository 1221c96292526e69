# Figures of a layout at global route: wire, added cells, overflow and worst setup slack by class of path
# Run by make grt-figures: GRT_RESULTS names the flow's results folder and GRT_LOG the log of its global
# route step.

set results $::env(GRT_RESULTS)
set kit $::env(FLOW_HOME)/platforms/asap7

# Slow corner, as the flow's setup repair
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    if {![string match *SRAM* $lib] && ![string match *250407* $lib]} {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $results/5_1_grt.odb
read_sdc $results/5_1_grt.sdc
source $kit/setRC.tcl
estimate_parasitics -global_routing

# Overflow of the first route and at the end of the stage
# The first route's figure is the total of the final congestion report. Each later incremental route
# that ends over the adjusted capacity prints GRT-9010, and one that ends within it prints nothing, so
# the stage's figure is that of the last route, and zero only once the stage's report was written.
set log [open $::env(GRT_LOG)]
set first ""
set last ""
set finished 0
set wirelength ""
foreach line [split [read $log] "\n"] {
  if {[regexp {^global_route (-congestion_report_file|-end_incremental)} $line]} {
    set last {0 0}
    set finished 0
  }
  if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> edges tracks]} {
    set last [list $tracks $edges]
  }
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $line -> total]} {
    set first [list $total [lindex $last 1]]
  }
  if {[regexp {5_global_route\.rpt} $line]} {
    set finished 1
  }
  regexp {GRT-0018\] Total wirelength: (\d+) um} $line -> wirelength
}
close $log
if {$first eq "" || $last eq "" || !$finished || $wirelength eq ""} {
  puts "FAIL report_grt: no final congestion report, stage report or wirelength line in $::env(GRT_LOG)"
  exit 1
}

# Signal wire: the router's total less the clock nets
set block [ord::get_db_block]
# The tree's nets are those driven by the clock port, a clock buffer or a clock gate.
set clock_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    set clocked [expr {"core_clk" in [lmap bterm [$net getBTerms] {$bterm getName}]}]
  } else {
    set inst [$driver getInst]
    set clocked [expr {[regexp {^(clkbuf|clock_root|sram_clock)} [$inst getName]] ||
                       [string match ICG* [[$inst getMaster] getName]]}]
  }
  if {$clocked} {
    lappend clock_nets [$net getName]
  }
}
if {[llength $clock_nets] == 0} {
  puts "FAIL report_grt: no clock net in $results/5_1_grt.odb"
  exit 1
}
set clock_file [file join [pwd] build/report_grt_clock.txt]
file mkdir [file dirname $clock_file]
report_wire_length -net [get_nets $clock_nets] -global_route -file $clock_file
set clock_length 0.0
set file [open $clock_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^grt: \S+ ([0-9.]+) } $line -> length]} {
    set clock_length [expr {$clock_length + $length}]
  }
}
close $file
puts [format "GRT wire all %.3f m, clock %.3f m, signal %.3f m" [expr {$wirelength / 1e6}] \
  [expr {$clock_length / 1e6}] [expr {($wirelength - $clock_length) / 1e6}]]
puts "GRT overflow of the first route [lindex $first 0] tracks on [lindex $first 1] gcell edges"
puts "GRT overflow after repair [lindex $last 0] tracks on [lindex $last 1] gcell edges"

# Cells that the flow added, by the prefix of their names
set added [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(rebuffer|load_slew|split|wire|max_length|max_cap|hold|remap|clkbuf|clkload|input|output)\d} \
         [$inst getName] -> kind]} {
    dict incr added $kind
  }
}
foreach kind [lsort [dict keys $added]] {
  puts "GRT added $kind [dict get $added $kind]"
}

# Worst setup slack by class: each port edge in and out, and everything else
set classes [list "DMA in" [list -from [get_ports dma*]] "mesh in" [list -from [get_ports mesh*]] \
  "south in" [list -from [get_ports {log_ready evt_ready}]] "north in" [list -from [get_ports core_rst_n]] \
  "DMA out" [list -to [get_ports dma*]] "mesh out" [list -to [get_ports mesh*]] \
  "south out" [list -to [get_ports {log_valid log_record* evt_valid evt_record*}]]]
foreach {name options} $classes {
  set path [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
  if {[llength $path] == 0} {
    puts "FAIL report_grt: no path for $name"
    exit 1
  }
  puts [format "GRT slack %-18s %8.1f ps  %s" $name [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# Register paths: the worst among the 1,000 worst endpoints that neither starts nor ends at a port
set worst ""
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    continue
  }
  set worst $path
  break
}
if {$worst eq ""} {
  puts "FAIL report_grt: no register path among the 1,000 worst"
  exit 1
}
puts [format "GRT slack %-18s %8.1f ps  %s to %s" "register to register" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
report_tns
