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
  variable banks_per_group 4

  # Queue SRAMs in the south spine
  # Room in front of the queues for the log and event output registers and their port buffers. The
  # channel between the two log-queue halves leaves rows of 14 um, the shortest that get taps.
  variable spine_front 16.0
  variable queue_channel 18.0

  # Depth of the soft blockage at the mouth of each bank channel
  variable mouth_depth 6.0

  # Keep-out between macros and standard-cell rows
  variable macro_halo 2.0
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

# Width of one bank group: pairs of banks, one channel in each pair
proc ::plan::group_width {} {
  variable bank_channel
  variable banks_per_group
  lassign [master_size $::plan::bank_master] width height
  return [expr {$banks_per_group * $width + ($banks_per_group / 2) * $bank_channel}]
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
