# After the tree: scan order, SRAM clocks, constraints against the built tree, timing repair, clock wire rule

set block [ord::get_db_block]
source [file join [file dirname $::env(POST_CTS_TCL)] scan_order.tcl]

# Clock nets below a net, through the tree's buffers and inverters
proc ::clock_subtree {net} {
  set found [dict create [$net getName] $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $found [$next getName]]} {
          dict set found [$next getName] $next
          lappend queue $next
        }
      }
    }
  }
  return [dict values $found]
}

# A net that reaches a register's or a gate's clock pin
proc ::clock_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Register clock pins below a net, through the tree's buffers and the fine clock gates
proc ::clock_registers {net} {
  set pins {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $pins
}

proc ::rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# SRAM clock pins
# Each SRAM gets a clock buffer of its own beside its pins, since a pin loads like 50 register
# clock pins. The buffer takes its clock from the net of the bank's gated tree at which the SRAM
# is clocked about 25 ps before the mean of the bank's registers: that gives the read data time,
# and the SRAM inputs the hold margin that the macro asks for. Each net of the gated tree is
# tried as the tap and timed.
set sram_lead 25.0
set dbu [$block getDbUnitsPerMicron]

proc ::mean_register_arrival {gate} {
  set registers [::clock_registers [[$gate findITerm GCLK] getNet]]
  return [expr {[tcl::mathop::+ {*}[lmap register $registers {::rise_arrival $register}]] / [llength $registers]}]
}

# Nets of a gated tree that can feed an SRAM's clock buffer
proc ::tap_nets {gate_net} {
  set nets {}
  foreach net [::clock_subtree $gate_net] {
    if {![string match sram_clock* [[[$net getFirstOutput] getInst] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Every tap is timed, and the nearest to the aim is kept.
proc ::choose_tap {buffer pin taps aim} {
  set input [$buffer findITerm A]
  set best ""
  foreach tap $taps {
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
    set error [expr {abs([::rise_arrival $pin] - $aim)}]
    if {$best eq "" || $error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
}

estimate_parasitics -placement
set sram_buffers [dict create]
set srams [dict create]
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name gate
  dict lappend srams $inst_name [list $pin_name $gate]
}
dict for {inst_name pins} $srams {
  set inst [$block findInst $inst_name]
  set gate [lindex $pins 0 1]

  # Buffer place, beside the macro's pin edge
  set pin_box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + 3 * $dbu}]
  }

  set aim [expr {[::mean_register_arrival $gate] - $sram_lead}]
  set taps [::tap_nets [[$gate findITerm GCLK] getNet]]
  set load_pins {}
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect [lindex $taps 0]
    lappend load_pins "$inst_name/[lindex $pin 0]"
  }
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins $load_pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name sram_clock -net_name sram_clock]

  ::choose_tap $buffer "$inst_name/[lindex $pins 0 0]" $taps $aim
  dict set sram_buffers $inst_name $buffer
}
detailed_placement
estimate_parasitics -placement

# Legalizing moves the buffers a little: those that ended over 15 ps off the aim choose again.
dict for {inst_name pins} $srams {
  set gate [lindex $pins 0 1]
  set aim [expr {[::mean_register_arrival $gate] - $sram_lead}]
  set pin "$inst_name/[lindex $pins 0 0]"
  if {abs([::rise_arrival $pin] - $aim) > 15.0} {
    set buffer [dict get $sram_buffers $inst_name]
    ::choose_tap $buffer $pin [::tap_nets [[$gate findITerm GCLK] getNet]] $aim
  }
}

dict for {inst_name pins} $srams {
  set gate [lindex $pins 0 1]
  set registers [::clock_registers [[$gate findITerm GCLK] getNet]]
  set mean [::mean_register_arrival $gate]
  set arrival [::rise_arrival "$inst_name/[lindex $pins 0 0]"]
  utl::info FLW 931 [format "%s clocked at %.1f ps, %.1f ps before the mean of its %d registers" \
    $inst_name $arrival [expr {$mean - $arrival}] [llength $registers]]
}

# Constraints against the built tree
# The port delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(DTE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers within 20 ps of the mean clock arrival, before the repair below sees their paths
# In r16d the ECO round moved seven mesh port registers that were left late here, after hold repair had
# padded their input paths against the late clock, and one such path then missed setup by 6.8 ps.
source [file join [file dirname $::env(POST_CTS_TCL)] port_clocks.tcl]
set skew_bound 20
lassign [::late_port_registers $skew_bound] mean_arrival late_registers
foreach register $late_registers {
  ::move_up_clock $register [expr {$mean_arrival + $skew_bound}] $mean_arrival
}
estimate_parasitics -placement

# Timing repair, setup at the slow corner and hold at both
# Setup keeps 10 ps for the routes to come, and hold 5 ps for the extracted wires.
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock wire rule
# Trunk nets, which reach no register, get double width and spacing against crosstalk and for
# less resistance. Leaf nets keep the default rule so they can reach the dense register rows.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![::clock_leaf $net]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
utl::info FLW 932 "$trunks clock trunk nets on the clock_trunk rule"

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns
