# Clock network of core_clk by kind of cell, and the tree above the coarse gates by branch
# Sourced into a session with the design linked. Sets kind_of, branch_of and share_of by cell name,
# and branch_faults.

set branch_faults {}

# Branch of a register or macro by its unit
# Banks go to their corner group in index order, three to a group at 12 banks and four at 16.
set bank_count 0
foreach register [all_registers -cells] {
  if {[regexp {^u_bank\[([0-9]+)\]\.} [get_full_name $register] -> bank]} {
    set bank_count [expr {max($bank_count, $bank + 1)}]
  }
}
set banks_per_group [expr {max(1, $bank_count / 4)}]

proc unit_branch {name} {
  global banks_per_group
  if {[regexp {^u_bank\[([0-9]+)\]\.} $name -> bank]} {
    return group[expr {$bank / $banks_per_group}]
  }
  if {[regexp {^u_(req|ack)_xbar\.} $name]} {
    return crossbar
  }
  if {[regexp {^u_(flush|events)\.} $name]} {
    return south
  }
  return rest
}

# Walk from the clock port
# A branch gate is an ICG cell of a u_branch_* wrapper. It and the buffers below it, down to the
# coarse gates, belong to its branch. Any other ICG cell is a coarse gate.
set kind_of [dict create]
set branch_of [dict create]
set parent_of [dict create]
set order {}
set above [dict create]
set queue [list [get_nets core_clk] above {} {}]
while {[llength $queue] > 0} {
  set queue [lassign $queue net level branch parent]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $parent_of $name]} {
      continue
    }
    dict set parent_of $name $parent
    set master [get_property $cell ref_name]
    set output [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
    if {[string match ICG* $master] && $level eq "above" &&
        [regexp {^u_branch_(?:group\[([0-9]+)\]\.gate|(crossbar)|(south))\.u_icg$} $name -> group crossbar south]} {
      set gate_branch [expr {$group ne "" ? "group$group" : "$crossbar$south"}]
      dict set kind_of $name branch_gates
      dict set branch_of $name $gate_branch
      lappend order $name
      dict set above $name 1
      lappend queue $output above $gate_branch $name
    } elseif {[string match ICG* $master]} {
      dict set kind_of $name clock_gates
      lappend queue $output below $branch $name
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      dict set kind_of $name clock_$level
      if {$level eq "above"} {
        lappend order $name
        dict set above $name 1
        if {$branch ne ""} {
          dict set branch_of $name $branch
        }
      }
      lappend queue $output $level $branch $name
    } elseif {$branch ne "" && [unit_branch $name] ne $branch} {
      lappend branch_faults "$name is behind the gate of $branch"
    }
  }
}

# Registers and macros of each branch behind each cell of the tree
array set registers_behind {}
set found [dict create]
set clocked [dict create]
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {![dict exists $parent_of $name]} {
    continue
  }
  set branch [unit_branch $name]
  dict incr found $branch
  dict set clocked $name $branch
  for {set cell [dict get $parent_of $name]} {$cell ne ""} {set cell [dict get $parent_of $cell]} {
    if {![info exists registers_behind($cell)]} {
      set registers_behind($cell) [dict create]
    }
    dict incr registers_behind($cell) $branch
  }
}

# Loads of the tree above the coarse gates by branch: the coarse gates, free-running registers and
# macros that it drives. A coarse gate whose registers lie in several branches is split between them.
array set leads {}
dict for {name parent} $parent_of {
  if {[dict exists $above $name] || ($parent ne "" && ![dict exists $above $parent])} {
    continue
  }
  if {[info exists registers_behind($name)]} {
    set counts $registers_behind($name)
  } elseif {[dict exists $clocked $name]} {
    set counts [dict create [dict get $clocked $name] 1]
  } else {
    continue
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  for {set cell $parent} {$cell ne ""} {set cell [dict get $parent_of $cell]} {
    if {![info exists leads($cell)]} {
      set leads($cell) [dict create]
    }
    dict for {branch count} $counts {
      set share [expr {double($count) / $total}]
      if {[dict exists $leads($cell) $branch]} {
        set share [expr {$share + [dict get $leads($cell) $branch]}]
      }
      dict set leads($cell) $branch $share
    }
  }
}

# Without a branch gate above it, a cell belongs to the one branch that it leads to, or is shared.
# share_of splits a shared cell between its branches by their loads, as an estimate of where its
# power goes. A cell that leads to no register (a dummy load of the tree) goes with its parent.
set share_of [dict create]
foreach name $order {
  set parent [dict get $parent_of $name]
  if {[dict exists $branch_of $name]} {
    dict set share_of $name [list [dict get $branch_of $name] 1.0]
    continue
  }
  if {![info exists leads($name)]} {
    if {$parent ne "" && [dict exists $branch_of $parent]} {
      dict set branch_of $name [dict get $branch_of $parent]
      dict set share_of $name [dict get $share_of $parent]
    } else {
      dict set branch_of $name shared
      dict set share_of $name {shared 1.0}
    }
    continue
  }
  set counts $leads($name)
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set shares {}
  dict for {branch count} $counts {
    lappend shares $branch [expr {double($count) / $total}]
  }
  dict set share_of $name $shares
  dict set branch_of $name [expr {[dict size $counts] == 1 ? [lindex $shares 0] : "shared"}]
}

# Every branch must have registers, and a layout has all six branch gates or none.
set branches {group0 group1 group2 group3 crossbar south}
foreach branch [concat $branches rest] {
  if {![dict exists $found $branch]} {
    lappend branch_faults "no register of the clock tree belongs to $branch"
  }
}
set gated {}
dict for {name kind} $kind_of {
  if {$kind eq "branch_gates"} {
    lappend gated [dict get $branch_of $name]
  }
}
if {[llength $gated] > 0} {
  foreach branch $branches {
    set count [llength [lsearch -all -exact $gated $branch]]
    if {$count != 1} {
      lappend branch_faults "$count branch gates for $branch"
    }
  }
}
