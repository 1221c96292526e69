# Placement regions for the ingress at each end of the band and the configuration at the centre
# The settings copies and the window comparators that they feed form one tightly wired cluster whose
# only ties to the pins are the line-address bits of each port. Wire length alone does not care which
# end of the band that cluster takes, and in r11 the east copy and a third of the mesh ingress went
# west with the configuration registers. The placer keeps every other cell out of a region, so a
# region takes all of its unit's cells, named or not, as the unit file of the synthesized netlist
# assigns them, and is sized to hold them.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
lassign [::plan::core] core_lx core_ly core_ux core_uy
lassign [::plan::spine] spine_lx spine_ux
lassign [::plan::band] band_ly band_uy
set halo $::plan::macro_halo

# Cells by unit
set units_file [open $::env(DTE_UNITS)]
set unit_of [dict create]
foreach line [split [read $units_file] "\n"] {
  lassign [split $line "\t"] name unit
  if {$name ne ""} {
    dict set unit_of $name $unit
  }
}
close $units_file

# A clock gate joins the unit of most of the registers that it clocks, so that it stays beside them.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set votes [dict create]
  foreach iterm [$net getITerms] {
    set load [string map {\\ ""} [[$iterm getInst] getName]]
    if {[dict exists $unit_of $load]} {
      dict incr votes [dict get $unit_of $load]
    }
  }
  if {[dict size $votes] > 0} {
    set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]]
    dict set unit_of [string map {\\ ""} [$inst getName]] [lindex $ranked 0]
  }
}

set members [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $unit_of $name]} continue
  set unit [dict get $unit_of $name]
  dict lappend members $unit $inst
  set master [$inst getMaster]
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
  }
  dict set area $unit [expr {[dict get $area $unit] + [::plan::um [$master getWidth]] * [::plan::um [$master getHeight]]}]
}

# Boxes as {lx ly ux uy} in um, each sized for its cells at the planned region density
# An ingress box takes the full height of the band and stands against the inner edge of its end. Its
# acknowledge buffer is written by the acknowledge crossbar's port arbiter, which also pops the
# crossbar's landing FIFOs in the same cycle, so that path goes to the ingress and back. Against the
# pin edge the box left it 206 ps short at placement; the ports reach the box over 15 um. The centre
# box holds the group detector and the configuration registers with the counter, full height and
# centred in the band. The crossbars take the band around it and the north spine.
proc width_for {units area height} {
  set total 0.0
  foreach unit $units {
    if {![dict exists $area $unit]} {
      utl::error FLW 930 "no cell of unit '$unit' in $::env(DTE_UNITS)"
    }
    set total [expr {$total + [dict get $area $unit]}]
  }
  return [expr {$total / $::plan::region_density / $height}]
}
set west_units {{ingress west}}
set east_units {{ingress east}}
set centre_units {{group detector} {configuration and counter}}
set middle [expr {($spine_lx + $spine_ux) / 2}]
set height [expr {$band_uy - $band_ly - 2 * $halo}]
set west_width [width_for $west_units $area $height]
set east_width [width_for $east_units $area $height]
set centre_width [width_for $centre_units $area $height]
set low [expr {$band_ly + $halo}]
set high [expr {$band_uy - $halo}]
set regions [list \
  band_west [list [expr {$spine_lx - $west_width}] $low $spine_lx $high] $west_units \
  band_east [list $spine_ux $low [expr {$spine_ux + $east_width}] $high] $east_units \
  band_centre [list [expr {$middle - $centre_width / 2}] $low [expr {$middle + $centre_width / 2}] $high] $centre_units]

foreach {name box units} $regions {
  lassign $box lx ly ux uy
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [::plan::dbu $lx] [::plan::dbu $ly] [::plan::dbu $ux] [::plan::dbu $uy]
  set count 0
  foreach unit $units {
    foreach inst [dict get $members $unit] {
      $region addInst $inst
      incr count
    }
  }
  utl::info FLW 931 [format "region %s at %.1f %.1f %.1f %.1f um holds %d cells of %s" $name {*}$box $count [join $units {, }]]
}
