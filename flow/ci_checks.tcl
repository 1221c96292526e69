# Placed design against its constraints and supplies, for CI
# LAYOUT_DB names the database and CHECK_SDC the mode's constraints. Exits 1 on a query in the
# constraints that matches nothing, an unconstrained endpoint or clock problem, an illegal macro,
# or a supply net that is not one connected grid.

read_db $::env(LAYOUT_DB)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $library
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}

# Queries in the constraints must each find something.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)

set failures 0
foreach query $::empty_queries {
  puts "FAIL constraints: '$query' matches nothing"
  incr failures
}
foreach flag {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} {
  if {![check_setup -verbose $flag]} {
    puts "FAIL constraints: check_setup $flag"
    incr failures
  }
}
# Macros: placed, fixed, R0 or MY, inside the core, no two overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$inst getOrient] ni {R0 MY} ||
      [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macros: [$inst getName] is [$inst getPlacementStatus] [$inst getOrient] at ([$box xMin] [$box yMin])"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macros: [$inst getName] overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL supply: $net, $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "ci_checks: $failures failures in [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "ci_checks: [file tail $::env(CHECK_SDC)] clean"
