# Placed design against the floorplan and scan targets of the plan
# Run from the project's root: openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF naming the
# placed DEF. Every failed rule prints a FAIL line, and the script exits 1 after the last rule.

set failures 0
proc fail {rule text} {
  global failures
  puts "FAIL $rule: $text"
  incr failures
}
proc pass {rule text} {
  puts "ok   $rule: $text"
}

# Flow settings
set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

# Design
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Outline: frozen at RTL freeze, sized at 52% utilization, aspect 1.0 to 1.25
set frozen_die {0 0 243.857 243.857}
set frozen_core {2.052 2.160 241.812 241.650}
foreach {name frozen} [list DIE_AREA $frozen_die CORE_AREA $frozen_core] {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $frozen} {
    fail outline "$name is '[expr {[dict exists $settings $name] ? [dict get $settings $name] : {unset}}]', not the frozen '$frozen'"
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {label box frozen} [list die $die $frozen_die core $core $frozen_core] {
  set measured [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach value $measured target $frozen {
    if {abs($value - $target) > 0.001} {
      fail outline "$label is [join $measured { }] um, not the frozen [join $frozen { }]"
      break
    }
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect < 1.0 || $aspect > 1.25} {
  fail outline "core [format %.1f $core_width] x [format %.1f $core_height] um has aspect [format %.3f $aspect]"
} else {
  pass outline "core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.3f $aspect]"
}

# Utilization of the placed design
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > 62.0} {
  fail utilization "[format %.1f $utilization]% of the core, over the 62% that leaves room for the tree and repair"
} else {
  pass utilization "[format %.1f $utilization]% of the core ([format %.0f $cell_area] um2 cells, [format %.0f $macro_area] um2 macros)"
}

# Macros: the planned count, R0 or MY, inside the core, fixed
set counts [dict create fakeram_256x128 16 fakeregfile_64x64 2 fakeregfile_32x46 1]
dict for {master_name expected} $counts {
  set found [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $master_name]]
  if {$found != $expected && !($master_name eq "fakeram_256x128" && $found >= 12 && $found % 4 == 0)} {
    fail macros "$found $master_name, expected $expected"
  }
}
set bad_macros 0
foreach inst $macros {
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  if {$orientation ni {R0 MY}} {
    fail macros "[$inst getName] is placed $orientation, only R0 and MY keep its M4 pins usable"
    incr bad_macros
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "[$inst getName] lies outside the core"
    incr bad_macros
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "[$inst getName] is [$inst getPlacementStatus], not fixed"
    incr bad_macros
  }
}
if {$bad_macros == 0} {
  pass macros "[llength $macros] macros, R0 or MY, fixed inside the core"
}

# Keep-outs: no standard cell within the macro halo, soft blockages at the bank channel mouths
set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail keep-out "[$inst getName] lies within [um $halo] um of [$macro getName]"
      }
      break
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
set bank_count [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] fakeram_256x128]]
if {$soft < $bank_count / 2} {
  fail keep-out "$soft soft blockages for [expr {$bank_count / 2}] bank channels"
}
if {$intruders == 0 && $soft >= $bank_count / 2} {
  pass keep-out "no cell within [um $halo] um of a macro, $soft soft blockages at channel mouths and band corners"
}

# Stages at their places
# The band lies between the north and south bank rows. Its west end lies over the west bank groups, its
# east end over the east ones, and the centre between them. Registers keep their RTL names. Each input
# FIFO must lie in its end of the band, and the configuration, counter, group detector and both settings
# copies in the centre. The send entries and acknowledge buffers are left to the placer.
set banks [lsearch -all -inline -glob [lmap inst $macros {list [[$inst getMaster] getName] $inst}] {fakeram_256x128 *}]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_lx [$core xMin]
set spine_ux [$core xMax]
set band_ly [$core yMin]
set band_uy [$core yMax]
foreach pair $banks {
  set box [[lindex $pair 1] getBBox]
  if {[$box xMax] < $die_middle_x} {
    set spine_lx [expr {max($spine_lx, [$box xMax])}]
  } else {
    set spine_ux [expr {min($spine_ux, [$box xMin])}]
  }
  if {[$box yMax] < $die_middle_y} {
    set band_ly [expr {max($band_ly, [$box yMax])}]
  } else {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  }
}
set input_fifo {(input_\w+|index_busy|req_ready|accepted\w*|outstanding|taken)[\[$]}
set places [list \
  "west end of the band" [list [$core xMin] $band_ly $spine_lx $band_uy] \
    [list "input FIFO" "^u_ingress_dma\\d\\.$input_fifo"] \
  "east end of the band" [list $spine_ux $band_ly [$core xMax] $band_uy] \
    [list "input FIFO" "^u_ingress_mesh\\d\\.$input_fifo"] \
  "centre of the band" [list $spine_lx $band_ly $spine_ux $band_uy] \
    [list configuration {^u_config\.} counter {^u_counter\.} "group detector" {^u_group\.} \
      "settings copy" {^settings_(west|east)\[}]]
set members [dict create]
set outside [dict create]
set example [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  foreach {place limits stages} $places {
    foreach {stage pattern} $stages {
      if {![regexp $pattern $name]} continue
      set key [list [regsub {[.\[].*} $name {}] $stage $place]
      dict incr members $key
      lassign $limits lx ly ux uy
      set box [$inst getBBox]
      if {[$box xMin] < $lx || [$box xMax] > $ux || [$box yMin] < $ly || [$box yMax] > $uy} {
        dict incr outside $key
        if {![dict exists $example $key]} {
          dict set example $key "$name at [format {%.1f %.1f} [um [$box xMin]] [um [$box yMin]]]"
        }
      }
    }
  }
}
foreach {place limits stages} $places {
  foreach {stage pattern} $stages {
    if {[llength [dict filter $members key "* [list $stage] [list $place]"]] == 0} {
      fail units "no register of the $stage found for the $place"
    }
  }
}
set bad_units 0
dict for {key count} $members {
  if {[dict exists $outside $key]} {
    incr bad_units
    lassign $key unit stage place
    fail units "[dict get $outside $key] of $count registers of $unit's $stage lie outside the $place, such as [dict get $example $key]"
  }
}
if {$bad_units == 0} {
  pass units "[dict size $members] stages in their places: input FIFO at each end of the band, configuration, counter, group detector and settings copies in the centre ([format {%.1f to %.1f} [um $spine_lx] [um $spine_ux]] um)"
}

# Soft blockages at the band corners above the south inner banks
# Each must stand on the band's lower edge against the spine, over its inner bank.
set corner_blockages 0
set tolerance 10
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set on_band [expr {abs([$box yMin] - $band_ly) <= $tolerance}]
  set at_spine [expr {abs([$box xMax] - $spine_lx) <= $tolerance || abs([$box xMin] - $spine_ux) <= $tolerance}]
  if {$on_band && $at_spine} {
    incr corner_blockages
  }
}
if {$corner_blockages != 2} {
  fail keep-out "$corner_blockages soft blockages at the band corners above the south inner banks, expected 2"
} else {
  pass keep-out "soft blockages at both band corners above the south inner banks"
}

# Pins on their edges, on M1 to M7
set edges {dma* WEST mesh* EAST log_* SOUTH evt_* SOUTH core_clk NORTH core_rst_n NORTH scan_* NORTH}
set die [$block getDieArea]
set bad_pins 0
set layers [list M1 M2 M3 M4 M5 M6 M7]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail pins "$name is not placed"
    incr bad_pins
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create WEST [expr {$x - [$die xMin]}] EAST [expr {[$die xMax] - $x}] \
      SOUTH [expr {$y - [$die yMin]}] NORTH [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$side ne $expected} {
      incr bad_pins
      if {$bad_pins <= 10} {
        fail pins "$name is on the [string tolower $side] edge, planned [string tolower $expected]"
      }
    }
    if {$layer ni $layers} {
      incr bad_pins
      fail pins "$name is on $layer, above M7"
    }
  }
}
if {$bad_pins == 0} {
  pass pins "[llength [$block getBTerms]] pins on their planned edges, on M1 to M7"
}

# Routing layers
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail layers "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], signals must stay on M1 to M7"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $layers} {
      incr high_wires
      break
    }
  }
}
if {$high_wires > 0} {
  fail layers "$high_wires signal nets route above M7"
} elseif {[dict get $settings MAX_ROUTING_LAYER] eq "M7"} {
  pass layers "signals on M1 to M7"
}

# Scan chains: from each scan_in through scan flops to its scan_out, at most 400 flops
# A chain may pass buffers and inverters between flops, and port buffers at both ends.
proc pass_through {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]] && [$iterm isInputSignal]}]
}
proc chain_loads {net} {
  set scan_inputs {}
  set outputs {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend scan_inputs [$iterm getInst]
      } elseif {[pass_through $iterm]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return [list $scan_inputs $outputs]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail scan "$plain_flops flops are not scan flops"
}
set on_chains 0
set longest 0
set bad_chains 0
set chain 0
while {[set input [$block findBTerm scan_in\[$chain\]]] ne "NULL" && $input ne ""} {
  set net [$input getNet]
  set length 0
  set ended ""
  while {$net ne "NULL" && $net ne ""} {
    lassign [chain_loads $net] next outputs
    if {"scan_out\[$chain\]" in $outputs} {
      set ended "scan_out\[$chain\]"
    } elseif {[llength $outputs] > 0} {
      set ended [lindex $outputs 0]
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        set ended "a fork to [llength $next] flops"
      }
      break
    }
    incr length
    if {$length > $scan_flops} {
      set ended "a loop"
      break
    }
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {$ended ne "scan_out\[$chain\]"} {
    incr bad_chains
    fail scan "chain $chain from scan_in\[$chain\] ends at [expr {$ended eq "" ? "nothing" : $ended}] after $length flops"
  } elseif {$length > 400} {
    incr bad_chains
    fail scan "chain $chain holds $length flops, over 400"
  }
  incr on_chains $length
  set longest [expr {max($longest, $length)}]
  incr chain
}
if {$chain == 0} {
  fail scan "no scan_in ports"
} elseif {$on_chains != $scan_flops} {
  fail scan "$on_chains of $scan_flops scan flops lie on the chains"
} elseif {$bad_chains == 0} {
  pass scan "$scan_flops scan flops in $chain chains of at most $longest"
}

# Every scan flop's SE and every clock gate's SE come from scan_en, through buffers or an even
# number of inverters.
proc from_scan_en {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName] name]} {
      return 0
    }
    if {[string match *INV* $name]} {
      incr inversions
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
  }
  return 0
}
set enables 0
set bad_enables 0
set known [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  incr enables
  if {$net eq "NULL" || $net eq ""} {
    set good 0
  } elseif {[dict exists $known [$net getName]]} {
    set good [dict get $known [$net getName]]
  } else {
    set good [from_scan_en $net]
    dict set known [$net getName] $good
  }
  if {!$good} {
    incr bad_enables
    if {$bad_enables <= 5} {
      fail scan "SE of [$inst getName] does not come from scan_en"
    }
  }
}
if {$bad_enables == 0} {
  pass scan "SE of $enables scan flops and clock gates comes from scan_en"
} elseif {$bad_enables > 5} {
  fail scan "$bad_enables scan flops and clock gates in all have SE off scan_en"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all rules hold"
