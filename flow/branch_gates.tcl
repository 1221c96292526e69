# Branch clock gates beside the clock root, each with its enable register

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc ::place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Registers and macros below a gate, through buffers, inverters and the coarse and fine gates
proc ::gated_sinks {gate} {
  set sinks {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# The enable register and the inverters or buffers between it and the gate, from the register on
proc ::enable_chain {gate} {
  set chain {}
  set net [[$gate findITerm ENA] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 952 "[$gate getName]: enable has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [linsert $chain 0 $inst]
    }
    if {![regexp {^(BUF|INV)} $master] || [llength [$net getITerms]] != 2} {
      utl::error FLW 953 "[$gate getName]: enable comes from [$inst getName] ($master), not from a register"
    }
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
}

# Clock root
# insert_buffer appends a number to the root's name.
set roots [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clock_root*]
if {[llength $roots] != 1} {
  utl::error FLW 950 "[llength $roots] clock_root buffers to place the branch gates by, not one"
}
set root [$block findInst [lindex $roots 0]]

# The root is legalized first, since the rows at the die centre are full and it can move a few um.
detailed_placement
lassign [::inst_centre $root] root_x root_y

# Gates
# Each gate stands 8 um from the root towards the centre of its registers, so that the six trunks
# leave the root in their own directions.
set gate_distance [expr {8.0 * $dbu}]
set directions [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *u_branch*u_icg [$inst getName]]} {
    continue
  }
  set sinks [::gated_sinks $inst]
  if {[llength $sinks] == 0} {
    utl::error FLW 951 "branch gate [$inst getName] clocks nothing"
  }
  set x_sum 0.0
  set y_sum 0.0
  foreach sink $sinks {
    lassign [::inst_centre $sink] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set dx [expr {$x_sum / [llength $sinks] - $root_x}]
  set dy [expr {$y_sum / [llength $sinks] - $root_y}]
  set length [expr {hypot($dx, $dy)}]
  if {$length < $dbu} {
    set dx 0.0
    set dy 1.0
    set length 1.0
  }
  dict set directions $inst [list [expr {$dx / $length}] [expr {$dy / $length}]]

  # The tree builder moves and sizes clock gates towards their loads (it took the south gate 90 um
  # away), so the branch gate is held where it stands.
  ::place_centred $inst [expr {$root_x + $dx / $length * $gate_distance}] [expr {$root_y + $dy / $length * $gate_distance}]
  $inst setDoNotTouch 1
  utl::info FLW 954 [format "%s placed %.1f um from the root towards its %d sinks (%.0f um away)" \
    [$inst getName] [expr {$gate_distance / $dbu}] [llength $sinks] [expr {$length / $dbu}]]
}
detailed_placement

# Enable registers
# The legalizer keeps these cells out of the centre's placement region, at whose edge the root
# stands, so a gate can end up a few um from its aim. Its enable register and inverter are placed
# against the gate as it was legalized, one and two rows further from the root, and fixed there,
# since in r16c the legalizing after the tree pushed the south enable register 10 um away.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {inst direction} $directions {
  lassign [::inst_centre $inst] gate_x gate_y
  set side [expr {[lindex $direction 1] < 0 ? -1 : 1}]
  set step 0
  foreach cell [lreverse [::enable_chain $inst]] {
    incr step
    ::place_centred $cell $gate_x [expr {$gate_y + $side * $step * $row_height}]
  }
}
detailed_placement
dict for {inst direction} $directions {
  foreach cell [::enable_chain $inst] {
    $cell setPlacementStatus FIRM
  }
}
dict for {inst direction} $directions {
  set register [lindex [::enable_chain $inst] 0]
  lassign [::inst_centre $inst] gate_x gate_y
  lassign [::inst_centre $register] register_x register_y
  utl::info FLW 955 [format "%s %.1f um from the root, enable register %s %.1f um from the gate" [$inst getName] \
    [expr {hypot($gate_x - $root_x, $gate_y - $root_y) / $dbu}] [$register getName] \
    [expr {hypot($register_x - $gate_x, $register_y - $gate_y) / $dbu}]]
}

# The enable chains' nets were kept from repair since scan stitching, and repair may now buffer them.
dict for {inst direction} $directions {
  foreach cell [::enable_chain $inst] {
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}
