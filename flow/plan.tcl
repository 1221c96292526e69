# Floorplan geometry shared by the hook scripts (um)

namespace eval ::plan {
  # SRAM macros by master
  variable bank_master fakeram_256x128
  variable logq_master fakeregfile_64x64
  variable evtq_master fakeregfile_32x46

  # Bank groups
  # Each pair of banks faces its pin edges into one channel. The 20 um hold both banks' logic
  # (about 270 pins each) and about five hold buffers on each SRAM input.
  variable bank_channel 20.0

  # Queue SRAMs in the south spine
  # Room in front of the queues for the log and event output registers and their port buffers. The
  # channel between the two log-queue halves leaves rows of 14 um, the shortest that get taps.
  variable spine_front 16.0
  variable queue_channel 18.0

  # Depth of the soft blockage at the mouth of each bank channel
  variable mouth_depth 6.0

  # Keep-out between macros and standard-cell rows
  variable macro_halo 2.0

  # Cell density of a placement region, at synthesis
  # Slightly over the 52% of the outline, so that the band keeps room for the request crossbar; the
  # tree and repair add about 8% to a unit's area.
  variable region_density 0.55
}

proc ::plan::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::plan::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Core box as {lx ly ux uy} in um
proc ::plan::core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc ::plan::instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [string map {\\ ""} [$inst getName]] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc ::plan::master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Banks in each of the four groups: 3 at 12 banks, 4 at 16
proc ::plan::banks_per_group {} {
  set count [llength [instances_of $::plan::bank_master]]
  if {$count % 4 != 0 || $count < 12} {
    utl::error FLW 901 "expected 12 or more banks in four equal groups, found $count $::plan::bank_master"
  }
  return [expr {$count / 4}]
}

# Bank slots of a west group as {x orientation}, from the group's west edge
# Banks alternate MY and R0, so each MY bank and the R0 bank after it face one channel. A last
# MY bank without a partner faces east, towards the spine, across a channel of its own outside
# the group.
proc ::plan::west_slots {} {
  variable bank_channel
  lassign [master_size $::plan::bank_master] width height
  set slots {}
  set x 0.0
  for {set index 0} {$index < [banks_per_group]} {incr index} {
    if {$index % 2 == 0} {
      lappend slots [list $x MY]
      set x [expr {$x + $width + $bank_channel}]
    } else {
      lappend slots [list $x R0]
      set x [expr {$x + $width}]
    }
  }
  return $slots
}

# The east groups are the mirror image of the west ones.
proc ::plan::east_slots {} {
  lassign [master_size $::plan::bank_master] width height
  set group [group_width]
  set slots {}
  foreach slot [west_slots] {
    lassign $slot x orientation
    lappend slots [list [expr {$group - $x - $width}] [expr {$orientation eq "MY" ? "R0" : "MY"}]]
  }
  return $slots
}

proc ::plan::group_width {} {
  lassign [master_size $::plan::bank_master] width height
  lassign [lindex [west_slots] end] x orientation
  return [expr {$x + $width}]
}

# Channels of a west group as {low high} from the group's west edge, the outer one included
proc ::plan::west_channels {} {
  variable bank_channel
  lassign [master_size $::plan::bank_master] width height
  set channels {}
  foreach slot [west_slots] {
    lassign $slot x orientation
    if {$orientation eq "MY"} {
      lappend channels [list [expr {$x + $width}] [expr {$x + $width + $bank_channel}]]
    }
  }
  return $channels
}

# x range of the north and south spines, between the bank groups
proc ::plan::spine {} {
  lassign [core] lx ly ux uy
  set width [group_width]
  return [list [expr {$lx + $width}] [expr {$ux - $width}]]
}

# y range of the central band, between the bank rows
proc ::plan::band {} {
  lassign [core] lx ly ux uy
  lassign [master_size $::plan::bank_master] width height
  return [list [expr {$ly + $height}] [expr {$uy - $height}]]
}
