# Macro placement: bank groups in the corners, queue SRAMs in the south spine

source [file join [file dirname [info script]] plan.tcl]

lassign [::plan::core] core_lx core_ly core_ux core_uy
lassign [::plan::master_size $::plan::bank_master] bank_width bank_height
set channel $::plan::bank_channel

set banks [::plan::instances_of $::plan::bank_master]
set per_group [::plan::banks_per_group]
set group_width [::plan::group_width]
lassign [::plan::master_size $::plan::logq_master] logq_width logq_height
lassign [::plan::master_size $::plan::evtq_master] evtq_width evtq_height
set spine_needed [expr {2 * $logq_width + $evtq_width + $::plan::queue_channel + 4 * $::plan::macro_halo}]
if {$per_group % 2 == 1} {
  set spine_needed [expr {$spine_needed + 2 * $channel}]
}
if {2 * $group_width + $spine_needed > $core_ux - $core_lx} {
  utl::error FLW 902 "core width [expr {$core_ux - $core_lx}] um leaves no spine of $spine_needed um between two bank groups of $group_width um"
}

# Bank groups
# Groups are north-west, north-east, south-west, south-east, flush with the north or south core edge
# and with the west or east one.
set group_origins [list \
  [list $core_lx [expr {$core_uy - $bank_height}] west] \
  [list [expr {$core_ux - $group_width}] [expr {$core_uy - $bank_height}] east] \
  [list $core_lx $core_ly west] \
  [list [expr {$core_ux - $group_width}] $core_ly east]]

set index 0
foreach bank $banks {
  lassign [lindex $group_origins [expr {$index / $per_group}]] group_x group_y side
  lassign [lindex [::plan::${side}_slots] [expr {$index % $per_group}]] offset orientation
  set x [expr {$group_x + $offset}]
  place_macro -macro_name [$bank getName] -location [list $x $group_y] -orientation $orientation

  # place_macro puts the pins on tracks, which can lift a north bank past the core edge.
  set top [::plan::um [[$bank getBBox] yMax]]
  if {$top > $core_uy} {
    $bank setPlacementStatus PLACED
    place_macro -macro_name [$bank getName] -location [list $x [expr {$group_y - ($top - $core_uy) - 0.048}]] \
      -orientation $orientation
  }
  incr index
}

# Queue SRAMs
# The two log-queue halves stand as a mirrored pair around a channel at the middle of the
# south spine. The event queue stands in the same row east of them, mirrored so that its pins face
# east towards the event port. Above the right half it blocked M2 to M4 across the spine's middle,
# where the east banks' records cross to the flush unit, and left them M6 alone (r18).
lassign [::plan::spine] spine_lx spine_ux
set log_queues [::plan::instances_of $::plan::logq_master]
set event_queues [::plan::instances_of $::plan::evtq_master]
if {[llength $log_queues] != 2 || [llength $event_queues] != 1} {
  utl::error FLW 903 "expected two $::plan::logq_master and one $::plan::evtq_master"
}
set middle [expr {($spine_lx + $spine_ux) / 2}]
set queue_y [expr {$core_ly + $::plan::spine_front}]
set left_x [expr {$middle - $::plan::queue_channel / 2 - $logq_width}]
set right_x [expr {$middle + $::plan::queue_channel / 2}]
place_macro -macro_name [[lindex $log_queues 0] getName] -location [list $left_x $queue_y] -orientation MY
place_macro -macro_name [[lindex $log_queues 1] getName] -location [list $right_x $queue_y] -orientation R0
place_macro -macro_name [[lindex $event_queues 0] getName] \
  -location [list [expr {$right_x + $logq_width + 2 * $::plan::macro_halo}] $queue_y] -orientation MY

foreach inst [concat $banks $log_queues $event_queues] {
  $inst setPlacementStatus FIRM
}

# Soft blockages at the bank channel mouths
# They keep band logic out of the strip where each channel's wires leave for the centre; buffers may
# still be legalized there.
lassign [::plan::band] band_ly band_uy
foreach group_origin $group_origins {
  lassign $group_origin group_x group_y side
  foreach span [::plan::west_channels] {
    lassign $span low high
    if {$side eq "east"} {
      lassign [list [expr {$group_width - $high}] [expr {$group_width - $low}]] low high
    }
    set channel_lx [expr {$group_x + $low}]
    set channel_ux [expr {$group_x + $high}]
    if {$group_y > $core_ly} {
      set mouth [list $channel_lx [expr {$band_uy - $::plan::mouth_depth}] $channel_ux $band_uy]
    } else {
      set mouth [list $channel_lx $band_ly $channel_ux [expr {$band_ly + $::plan::mouth_depth}]]
    }
    create_blockage -region $mouth -soft
  }
}
