# Clock tree plan, before the tree is built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
# Trunks run on M5 and M6 (see the global route settings), so the estimate takes M5. The
# platform's default of 51 ohm/um is that of the lowest layers and would make the tree slow.
set_wire_rc -clock -layer M5

# Clock root
# The port's wire ends in one buffer at the centre of the die, and the tree is built below it,
# so that every branch starts from the middle. The builder keeps the buffer as it stands.
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
set root [insert_buffer -net core_clk -buffer_cell BUFx16f_ASAP7_75t_R -location $centre \
  -buffer_name clock_root -net_name clock_root]
set_dont_touch $root

# Coarse gates
# Each unit's gate goes to the centre of the clock pins it drives, so that it stands at the
# branch point of its unit and the gated subtree stays short. Legalization follows the tree.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *u_gate.u_icg [$inst getName]]} {
    continue
  }
  set x_sum 0
  set y_sum 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  set master [$inst getMaster]
  set x [expr {$x_sum / $loads - [$master getWidth] / 2}]
  set y [expr {$y_sum / $loads - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Branch gates
source [file join [file dirname [info script]] branch_gates.tcl]

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, balanced apart from the
# registers. They leave the clock for now and are hung on their bank's register tree afterwards.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$net getFirstOutput] getInst]]
      $iterm disconnect
    }
  }
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM clock pins are off the clock until the tree is built"
