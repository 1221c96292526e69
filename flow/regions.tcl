# Placement regions of the band, from the cuts between the ingress stages and the units
# Each region takes every cell of its stages, named or not, as scripts/cut_table.py assigns them on the
# floorplan's netlist, and is sized from their area. The placer keeps every other cell out of a region.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
lassign [::plan::core] core_lx core_ly core_ux core_uy
lassign [::plan::spine] spine_lx spine_ux
lassign [::plan::band] band_ly band_uy
set halo $::plan::macro_halo

# Cells by stage
set stages_file [open $::env(DTE_STAGES)]
set stage_of [dict create]
foreach line [split [read $stages_file] "\n"] {
  lassign [split $line "\t"] name unit stage
  if {$name ne ""} {
    dict set stage_of $name [string trim "$unit $stage"]
  }
}
close $stages_file

set members [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $stage_of $name]} continue
  set stage [dict get $stage_of $name]
  dict lappend members $stage $inst
  set master [$inst getMaster]
  if {![dict exists $area $stage]} {
    dict set area $stage 0.0
  }
  dict set area $stage [expr {[dict get $area $stage] + [::plan::um [$master getWidth]] * [::plan::um [$master getHeight]]}]
}

proc width_for {stages area height} {
  set total 0.0
  foreach stage $stages {
    if {![dict exists $area $stage]} {
      utl::error FLW 930 "no cell of stage '$stage' in $::env(DTE_STAGES)"
    }
    set total [expr {$total + [dict get $area $stage]}]
  }
  return [expr {$total / $::plan::region_density / $height}]
}

# What stays at each end
# The input FIFO takes the descriptor and drives the ready register at the pins, so it stays at its end.
# The address map reads 46 nets a port from the FIFO and sends 147 into the send entries, the send
# entries have 88 a port to the request crossbar, and the acknowledge buffers 65 a port to the
# acknowledge crossbar against 17 to the pins. All three are left to the placer.
set west_stages {{DMA ingress input FIFO}}
set east_stages {{mesh ingress input FIFO}}

# What stays at the centre
# The group detector compares the lines of all eight ports, and the configuration feeds both settings
# copies and the counter. Each copy takes the 328 settings bits from the configuration and feeds its
# four ports' window comparators with 324 nets, while the comparators read 40 nets a port from the FIFO
# and send three on, so copies and comparators go to the centre too.
set centre_stages {{group detector} configuration counter {DMA ingress settings copy} {DMA ingress window comparators}
  {mesh ingress settings copy} {mesh ingress window comparators}}

# Span of an edge's ports along the edge, in um
proc pin_span {block pattern} {
  set low Inf
  set high -Inf
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set low [expr {min($low, [::plan::um [$box yMin]])}]
      set high [expr {max($high, [::plan::um [$box yMax]])}]
    }
  }
  if {$low == Inf} {
    utl::error FLW 932 "no placed pin matches '$pattern'"
  }
  return [list $low $high]
}

# Boxes as {lx ly ux uy} in um
# Each input FIFO spans its ports along the edge and stands against the inner edge of its end. It has
# about 190 nets a port towards the centre (group detector, comparators, address map, send entries and
# acknowledge buffers) against 67 to its pins, and its path through the comparators at the centre back to
# the send entries must fit in one cycle. The centre box takes the full height of the band.
lassign [pin_span $block dma*] west_low west_high
lassign [pin_span $block mesh*] east_low east_high
set west_width [width_for $west_stages $area [expr {$west_high - $west_low}]]
set east_width [width_for $east_stages $area [expr {$east_high - $east_low}]]
set low [expr {$band_ly + $halo}]
set high [expr {$band_uy - $halo}]
set centre_width [width_for $centre_stages $area [expr {$high - $low}]]
set middle [expr {($spine_lx + $spine_ux) / 2}]
set regions [list \
  band_west [list [expr {$spine_lx - $west_width}] $west_low $spine_lx $west_high] $west_stages \
  band_east [list $spine_ux $east_low [expr {$spine_ux + $east_width}] $east_high] $east_stages \
  band_centre [list [expr {$middle - $centre_width / 2}] $low [expr {$middle + $centre_width / 2}] $high] $centre_stages]

foreach {name box stages} $regions {
  lassign $box lx ly ux uy
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [::plan::dbu $lx] [::plan::dbu $ly] [::plan::dbu $ux] [::plan::dbu $uy]
  set count 0
  foreach stage $stages {
    foreach inst [dict get $members $stage] {
      $region addInst $inst
      incr count
    }
  }
  utl::info FLW 931 [format "region %s at %.1f %.1f %.1f %.1f um holds %d cells of %s" $name {*}$box $count [join $stages {, }]]
}

# Soft blockages at the band corners above the south inner banks
# The outer bank pair's wires to the flush and event queues in the south spine, and to the crossbars,
# turn around the inner bank's top corner, under the input FIFO region and over the bank, where only M6
# runs horizontally. The router ran out of horizontal tracks there (r15), so we keep logic out of the
# strip between the bank row and the FIFO region and leave its tracks to those wires. A partial blockage
# would be cleaner, but the detailed placer rejects the fixed tap cells under one.
lassign [::plan::master_size $::plan::bank_master] bank_width bank_height
set corners [list \
  [list [expr {$spine_lx - $bank_width}] $band_ly $spine_lx $west_low] \
  [list $spine_ux $band_ly [expr {$spine_ux + $bank_width}] $east_low]]
foreach corner $corners {
  create_blockage -region $corner -soft
  utl::info FLW 933 [format "soft blockage at the band corner %.1f %.1f %.1f %.1f um" {*}$corner]
}
