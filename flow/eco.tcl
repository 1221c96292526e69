# ECO round on the routed layout: repair on extracted parasitics at both corners, route the changes

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of each corner, extracted in a session of their own, since extraction drops the
# router's patches from the database that is written here
set spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

foreach corner {slow fast} {
  utl::info FLW 940 [format "before the ECO, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# The round runs where setup fails or hold comes within its margin at either corner. Sign-off
# read fast-corner hold up to 6.4 ps worse than this extraction (s10), and the clock moves below
# change hold after their nets are routed again, so hold keeps 12 ps in hand.
set setup_margin 2
set hold_margin 12
set failing 0
foreach corner {slow fast} {
  if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < $hold_margin} {
    set failing 1
  }
}
# Slew at the slow corner with 5% in hand. Each mode holds scan_en constant, and the timer then gives
# the scan enable tree no slew, but sign-off judges it: on the r10 layout a rebuffered branch reached
# 336 ps against the slow cells' 320 ps unseen here. So the check and the design repair below see
# scan_en free, and the tighter limit stays set for that repair.
# Port registers left late by the tree, within 30 ps of the mean here, where arrivals read about a
# tenth later than in sign-off
source [file join [file dirname [info script]] port_clocks.tcl]
set skew_bound 30
lassign [::late_port_registers $skew_bound] mean_arrival late_registers
if {[llength $late_registers] > 0} {
  set failing 1
}

# Registers over the clock slew limit
# Sign-off holds the clock slew at register pins to 60 ps at TT, which reads 1.28 times higher here at
# the slow corner (r20: 79.4 ps at TT in sign-off, 101.4 ps at SS), so 77 ps. A register over it moves
# to the output of a clock buffer on its own clock net, which carries the same gated clock over a
# shorter wire.
set clock_slew_bound 77
set slow_clock_registers {}
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $clock_slew_bound} {
    lappend slow_clock_registers [get_cells -of_objects $pin]
  }
}
utl::info FLW 957 "before the ECO, slow: [llength $slow_clock_registers] register clock pins over $clock_slew_bound ps of slew"
if {[llength $slow_clock_registers] > 0} {
  set failing 1
}

unset_case_analysis [get_ports scan_en]
set_max_transition 304 [current_design]

# Hold of scan_en, which the shift mode times with the north edge's budget of 0 from the mean clock
# arrival. The scan enable tree is shallow near the north edge, and before this check four SE pins
# there were clocked by late gated branches after scan_en had reached them, 10.5 ps short at FF.
# Hold does not depend on the period, so the func clock serves here with scan_en free.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
proc ::scan_enable_hold {corner} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $corner] 0]
  return [get_property $path slack]
}
foreach corner {slow fast} {
  set slack [::scan_enable_hold $corner]
  utl::info FLW 948 [format "before the ECO, %s: scan_en hold %.1f ps" $corner $slack]
  if {$slack < $hold_margin} {
    set failing 1
  }
}

# Buffer at the scan_en pin
# The flow buffers no input under case analysis, and the func mode holds scan_en, so its pin can still
# drive clock gates directly. It switches in the shift mode, where a switching port must meet a buffer
# first, so the round puts one at the pin.
set scan_enable_loads [[[$block findBTerm scan_en] getNet] getITerms]
set scan_enable_buffered [expr {[llength $scan_enable_loads] == 1 &&
  [string match BUF* [[[[lindex $scan_enable_loads 0] getInst] getMaster] getName]]}]
utl::info FLW 956 "before the ECO, the scan_en pin drives [llength $scan_enable_loads] pins"
if {!$scan_enable_buffered} {
  set failing 1
}

with_output_to_variable slew_report {
  report_check_types -max_slew -corner slow -violators
}
set slew_failing [regexp -all {VIOLATED} $slew_report]
utl::info FLW 944 "before the ECO, slow: $slew_failing pins over 304 ps of slew"
if {$slew_failing} {
  set failing 1
}

if {!$failing} {
  utl::info FLW 941 "no violations, the routed layout stays as it is"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Cells as they stand, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
remove_fillers
global_route -start_incremental

# Late port registers up the clock tree
set moved_nets [dict create]
foreach register $late_registers {
  foreach net [::move_up_clock $register [expr {$mean_arrival + $skew_bound}] $mean_arrival] {
    dict set moved_nets [$net getName] $net
  }
}

if {!$scan_enable_buffered} {
  set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_pin -net_name scan_en_pin \
    -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
}

# Registers with slow clock edges onto the nearest clock buffer of their net
foreach register $slow_clock_registers {
  set sink [[sta::sta_to_db_inst $register] findITerm CLK]
  set net [$sink getNet]
  lassign [[$sink getInst] getLocation] x y
  set nearest ""
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::warn FLW 959 "[get_full_name $register]: no clock buffer on [$net getName] to take its clock from"
    continue
  }
  set lower [[$nearest findITerm Y] getNet]
  $sink disconnect
  $sink connect $lower
  dict set moved_nets [$net getName] $net
  dict set moved_nets [$lower getName] $lower
  utl::info FLW 958 [format "%s clocked from %s, %.1f um away" [get_full_name $register] [$nearest getName] \
    [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}

repair_design
set_case_analysis 0 [get_ports scan_en]
# Only the ends that fail get cells: the rest of the routed layout stays as it is.
repair_timing -setup -setup_margin $setup_margin -verbose
# Hold with scan_en free also covers its SE pins.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose
detailed_placement
foreach corner {slow fast} {
  utl::info FLW 949 [format "after the repair, %s: scan_en hold %.1f ps" $corner [::scan_enable_hold $corner]]
}
with_output_to_variable slew_report {
  report_check_types -max_slew -corner slow -violators
}
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
  utl::info FLW 943 [format "after the repair, %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
utl::info FLW 945 "after the repair, slow: [regexp -all {VIOLATED} $slew_report] pins over 304 ps of slew"
set slow_clock_pins 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {[regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]] &&
      [string is double -strict $slew] && $slew > $clock_slew_bound} {
    incr slow_clock_pins
  }
}
utl::info FLW 960 "after the repair, slow: $slow_clock_pins register clock pins over $clock_slew_bound ps of slew"

# Nets whose pins were added, resized or moved lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set touched [dict merge $touched $moved_nets]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 942 "[dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Fillers and supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
