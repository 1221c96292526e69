# Branches of the clock tree: the six branch gates near the root and the free-running rest

namespace eval ::branch {
  variable names {group0 group1 group2 group3 crossbar south free}
  variable gates {
    {u_branch_group\[0\].gate.u_icg} group0
    {u_branch_group\[1\].gate.u_icg} group1
    {u_branch_group\[2\].gate.u_icg} group2
    {u_branch_group\[3\].gate.u_icg} group3
    u_branch_crossbar.u_icg crossbar
    u_branch_south.u_icg south
  }
}

proc ::branch::plain {name} {
  return [string map {\\ ""} $name]
}

# Branch of a register by its unit, as the RTL clocks it. Banks go to groups of a quarter of the
# banks each, rounded up, in bank order.
proc ::branch::of_name {name banks} {
  set name [plain $name]
  if {[regexp {^u_bank\[([0-9]+)\]\.} $name -> bank]} {
    return group[expr {$bank / (($banks + 3) / 4)}]
  }
  if {[regexp {^u_(req|ack)_xbar\.} $name]} {
    return crossbar
  }
  if {[regexp {^u_(flush|events)\.} $name]} {
    return south
  }
  return free
}

# Bank count, from the highest bank index among register names
proc ::branch::bank_count {names} {
  set banks 0
  foreach name $names {
    if {[regexp {^u_bank\[([0-9]+)\]\.} [plain $name] -> bank]} {
      set banks [expr {max($banks, $bank + 1)}]
    }
  }
  return $banks
}

# Branch gate of each register and macro clock pin, by a walk of the tree from the clock port
# through buffers, inverters and clock gates; returns a dict of sink pin name to branch, and the
# branch gates found.
proc ::branch::of_tree {block port} {
  variable gates
  set sinks [dict create]
  set found [dict create]
  set queue [list [list [[$block findBTerm $port] getNet] free]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net branch
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [plain [$inst getName]]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        dict set sinks "$name/[[$iterm getMTerm] getName]" $branch
      } elseif {[string match ICG* [$master getName]]} {
        set next $branch
        foreach {pattern gate_branch} $gates {
          if {[string match $pattern $name]} {
            set next $gate_branch
            dict set found $gate_branch $name
          }
        }
        lappend queue [list [[$inst findITerm GCLK] getNet] $next]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [list [$out getNet] $branch]
          }
        }
      }
    }
  }
  return [list $sinks $found]
}

# Distance in um between the centres of two instances
proc ::branch::distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  set dx [expr {([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2.0}]
  set dy [expr {([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2.0}]
  return [expr {hypot($dx, $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The register behind a gate's enable, through buffers and inverters, or NULL
proc ::branch::enable_register {gate} {
  set net [[$gate findITerm ENA] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Hold between branches, one of them gated, from the timer: the worst path that leaves each branch
# for a register of another, and every such end with less than threshold ps of slack. A path is
# kept at its end, so an end reached from several branches counts once, at its worst.
proc ::branch::crossing_hold {cells_by_branch threshold search} {
  set branch_of [dict create]
  dict for {branch cells} $cells_by_branch {
    foreach cell $cells {
      dict set branch_of [get_full_name $cell] $branch
    }
  }
  set worst ""
  set ends [dict create]
  dict for {branch cells} $cells_by_branch {
    if {[llength $cells] == 0} continue
    set clock_pins [get_pins -of_objects $cells -filter "is_clock"]
    foreach path [find_timing_paths -path_delay min -from $clock_pins -slack_max $search \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {[get_property $end is_port]} continue
      set end_cell [get_full_name [get_cells -of_objects $end]]
      if {![dict exists $branch_of $end_cell]} continue
      set end_branch [dict get $branch_of $end_cell]
      if {$end_branch eq $branch} continue
      set slack [get_property $path slack]
      set key [get_full_name $end]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] $key "$branch to $end_branch"]
      }
      if {$slack >= $threshold || ([dict exists $ends $key] && $slack >= [lindex [dict get $ends $key] 0])} {
        continue
      }
      # Hold buffers that the repair put on the path, read now: the timer drops the path at its next search.
      set path_holds {}
      foreach point [get_property $path points] {
        set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {[regexp {^hold[0-9]+$} $cell]} {
          lappend path_holds $cell
        }
      }
      dict set ends $key [list $slack $path_holds]
    }
  }

  set holds [dict create]
  dict for {key entry} $ends {
    foreach cell [lindex $entry 1] {
      dict set holds $cell 1
    }
  }
  return [list $worst [dict size $ends] [dict size $holds]]
}
