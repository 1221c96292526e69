# Scan chains in clock order, once the tree is built
# The chains were stitched by place before the tree existed, so neighbours in a chain often hang on
# different branches, and each such shift path needs hold buffers. Each chain keeps its flops and
# its two ends. Its inner flops are walked again leaf net by leaf net, nearest first, so that
# most shift paths start and end on one leaf. Flops behind the fine gates of one leaf count as
# that leaf's, since the gates add about the same delay.

set block [ord::get_db_block]

# The scan input fed by a net, through the buffers and inverter pairs that repair put in
proc ::scan_load {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

# The tree's leaf net above a flop: behind a fine clock gate, the gate's own clock net
proc ::leaf_net {flop} {
  set net [[$flop findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return $net
}

proc ::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest-first walk over a list of flops from a point; returns the flops in order
proc ::nearest_walk {flops from} {
  set ordered {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [::distance $from [::centre $flop]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend ordered $flop
    set flops [lreplace $flops $best $best]
    set from [::centre $flop]
  }
  return $ordered
}

set hops_before 0
set hops_after 0
set chain 0
while {[set input [$block findBTerm scan_in\[$chain\]]] ne "NULL"} {
  # Flops of the chain, from its scan input
  set flops {}
  set net [$input getNet]
  while {[set scan_input [::scan_load $net]] ne ""} {
    set flop [$scan_input getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  incr chain
  if {[llength $flops] < 3} {
    continue
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set inner [lrange $flops 1 end-1]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[::leaf_net [lindex $flops $index]] ne [::leaf_net [lindex $flops $index-1]]} {
      incr hops_before
    }
  }

  # Leaf nets, nearest first, and each leaf's flops nearest first
  set leaves [dict create]
  foreach flop $inner {
    dict lappend leaves [[::leaf_net $flop] getName] $flop
  }
  set ordered {}
  set from [::centre $first]
  while {[dict size $leaves] > 0} {
    set best ""
    set best_distance -1
    dict for {leaf members} $leaves {
      foreach flop $members {
        set distance [::distance $from [::centre $flop]]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set walk [::nearest_walk [dict get $leaves $best] $from]
    lappend ordered {*}$walk
    set from [::centre [lindex $walk end]]
    dict unset leaves $best
  }

  # Stitch again between the two ends
  set previous [[$first findITerm QN] getNet]
  foreach flop [concat $ordered [list $last]] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set flops [concat [list $first] $ordered [list $last]]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[::leaf_net [lindex $flops $index]] ne [::leaf_net [lindex $flops $index-1]]} {
      incr hops_after
    }
  }
}

# Buffers and inverters that fed only scan inputs are left without loads, and go. Every new shift
# path is a plain wire from QN, which the scan check follows with its inversions.
set removed 0
set found 1
while {$found > 0} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr found
    }
  }
  incr removed $found
}
utl::info FLW 933 "$chain chains in clock order: shift paths between leaf nets $hops_before before, $hops_after after; $removed idle buffers removed"
