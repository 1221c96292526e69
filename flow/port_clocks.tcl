# Port registers near the mean clock arrival
# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival at
# the registers, and a deep gated branch of a DMA ingress left one of them 59.8 ps after it at SS
# (s10). A late port register's clock gate, or the register itself where no gate drives it, moves up
# the tree to the net one clock buffer nearer the root, which carries the same gated clock.

proc ::clock_arrival {register} {
  return [get_property [get_pins -of_objects $register -filter "name == CLK"] arrival_max_rise]
}

proc ::clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Mean clock arrival at the registers, and the port registers over bound ps after it
proc ::late_port_registers {bound} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set port_registers [dict create]
  foreach pin [concat [get_fanin -to [all_outputs] -startpoints_only -flat] \
      [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} {
      dict set port_registers [get_full_name $cell] $cell
    }
  }
  set late {}
  foreach register [dict values $port_registers] {
    if {[::clock_arrival $register] > $mean + $bound} {
      lappend late $register
    }
  }
  utl::info FLW 946 [format "mean clock arrival %.1f ps at %d registers, %d of %d port registers over %d ps after it" \
    $mean $count [llength $late] [dict size $port_registers] $bound]
  return [list $mean $late]
}

# Moves a late register's clock up by one buffer at a time, at most two, and returns the nets changed.
# A hop is kept only where it brings the register nearer the mean. Below the branch gates one buffer
# is about 75 ps, and in r16b a hop took six mesh input registers from over 25 ps late to 50 ps early,
# and 55 ps early once routed.
proc ::move_up_clock {register limit {mean ""}} {
  set changed {}
  for {set hop 0} {$hop < 2 && [::clock_arrival $register] > $limit} {incr hop} {
    set before [::clock_arrival $register]
    set sink [[sta::sta_to_db_inst $register] findITerm CLK]
    set gate [::clock_driver [$sink getNet]]
    if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
      set sink [$gate findITerm CLK]
    }
    set buffer [::clock_driver [$sink getNet]]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set lower [$sink getNet]
    set upper [[$buffer findITerm A] getNet]
    $sink disconnect
    $sink connect $upper
    if {$mean ne "" && abs([::clock_arrival $register] - $mean) >= abs($before - $mean)} {
      $sink disconnect
      $sink connect $lower
      break
    }
    lappend changed $lower $upper
  }
  utl::info FLW 947 [format "%s clocked at %.1f ps after %d moves" [get_full_name $register] \
    [::clock_arrival $register] $hop]
  return $changed
}

# Port skew: the port registers' latest and earliest clock arrival against the mean of the registers
proc ::port_skew {} {
  lassign [::late_port_registers 0] mean late
  set latest -1e9
  set earliest 1e9
  foreach pin [concat [get_fanin -to [all_outputs] -startpoints_only -flat] \
      [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} continue
    set arrival [::clock_arrival $cell]
    set latest [expr {max($latest, $arrival - $mean)}]
    set earliest [expr {min($earliest, $arrival - $mean)}]
  }
  return [list $mean $latest $earliest]
}
