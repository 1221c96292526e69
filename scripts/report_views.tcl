# Hand-off views read back as the chip reads them, one corner a session

set kind $::env(REPORT_VIEW_KIND)
set corner $::env(REPORT_CORNER)
set views $::env(REPORT_VIEWS)
set out [open $::env(REPORT_OUT) w]
set kit $::env(FLOW_HOME)/platforms/asap7

# Ports of the block, bit by bit, from the netlist's declarations
proc netlist_ports {netlist} {
  set bits [dict create]
  set in [open $netlist]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);} $line -> direction range high low names]} {
      foreach name [split [string map {, " "} $names]] {
        if {$name eq ""} {
          continue
        }
        if {$range eq ""} {
          dict set bits $name $direction
        } else {
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set bits "$name\[$bit\]" $direction
          }
        }
      }
    } elseif {[dict size $bits] > 0 && [regexp {^\s*[A-Za-z]} $line]} {
      break
    }
  }
  close $in
  return $bits
}

# Outputs that a tie cell drives, directly, through buffers or inverters that repair put in, or through
# an assignment, have no arc to check.
proc constant_nets {netlist} {
  set in [open $netlist]
  set text [read $in]
  close $in
  set nets [dict create]
  foreach {match net} [regexp -all -inline {TIE(?:LO|HI)\S*\s+\S+\s*\(\.[LH]\(\s*\\?(\S+?)\s*\)\)} $text] {
    dict set nets $net 1
  }
  set stages [regexp -all -inline {(?:BUF|INV)\S*_ASAP7_75t_\S+\s+\\?\S+\s*\(\.A\(\s*\\?(\S+?)\s*\),\s*\.Y\(\s*\\?(\S+?)\s*\)\)} $text]
  set grown 1
  while {$grown} {
    set grown 0
    foreach {match input output} $stages {
      if {[dict exists $nets $input] && ![dict exists $nets $output]} {
        dict set nets $output 1
        set grown 1
      }
    }
  }
  foreach {match left right} [regexp -all -inline {assign\s+\\?(\S+)\s*=\s*\\?(\S+?)\s*;} $text] {
    if {[dict exists $nets $right]} {
      dict set nets $left 1
    }
  }
  return $nets
}

# Drivers without parasitics that drive a load, or that the timer cannot find again; drivers of nets
# without loads have nothing to extract.
proc unannotated_with_loads {annotation} {
  set count 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> instance port]} {
      continue
    }
    # Bus pins of macros do not match as patterns, so the pin is looked up among its cell's pins.
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $instance]]]
    set pin {}
    foreach candidate [get_pins -quiet -of_objects $cell] {
      if {[get_property $candidate lib_pin_name] eq $port} {
        set pin $candidate
        break
      }
    }
    if {[llength $pin] != 1} {
      incr count
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
                               || [llength [get_ports -quiet -of_objects $net]] > 0)} {
      incr count
    }
  }
  return $count
}

set ports [netlist_ports $views/dte.v]
puts $out "FIGURE ports [dict size $ports]"
if {[dict size $ports] == 0} {
  puts $out "FAIL no ports in $views/dte.v"
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Findings are written as lines "FAIL ..." and figures as "FIGURE name value".
if {$kind eq "abstract"} {
  read_lef $views/dte.lef
  read_liberty $views/dte_$corner.lib

  # The block as a macro in a wrapper
  set buses [dict create]
  dict for {bit direction} $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $bit -> name index]} {
      if {[dict exists $buses $name]} {
        set index [expr {max($index, [lindex [dict get $buses $name] 1])}]
      }
      dict set buses $name [list $direction $index]
    } else {
      dict set buses $bit [list $direction -1]
    }
  }
  set wrapper $::env(REPORT_WORK)/views_wrapper_$corner.v
  set verilog [open $wrapper w]
  puts $verilog "module dte_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name entry} $buses {
    lassign $entry direction high
    puts $verilog "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$name;"
  }
  puts $verilog "  dte u_dte ([join [lmap name [dict keys $buses] {string cat ".$name\($name\)"}] {, }]);"
  puts $verilog "endmodule"
  close $verilog
  read_verilog $wrapper
  if {[catch {link_design dte_wrapper} message]} {
    puts $out "FAIL the wrapper does not link: $message"
  }

  # Pins in the abstract
  set master [[ord::get_db] findMaster dte]
  if {$master eq "NULL"} {
    puts $out "FAIL no macro dte in $views/dte.lef"
  } else {
    set shapes 0
    dict for {bit direction} $ports {
      set mterm [$master findMTerm $bit]
      if {$mterm eq "NULL"} {
        puts $out "FAIL pin $bit is not in dte.lef"
      } elseif {[llength [$mterm getMPins]] == 0} {
        puts $out "FAIL pin $bit has no shape in dte.lef"
      } else {
        incr shapes
      }
    }
    puts $out "FIGURE lef_pins $shapes"
    puts $out "FIGURE lef_size [format %.3fx%.3f [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]"
  }

  # Pins and arcs in the Liberty
  set cell [get_lib_cells -quiet dte_$corner/dte]
  if {[llength $cell] != 1} {
    puts $out "FAIL no cell dte in dte_$corner.lib"
  } else {
    set arcs [dict create]
    foreach set [$cell timing_arc_sets] {
      if {[$set from] ne "NULL" && [$set to] ne "NULL"} {
        dict set arcs "[[$set from] name] [[$set to] name] [$set role]" 1
      }
    }
    set lib_pins [dict create]
    foreach pin [get_lib_pins dte_$corner/dte/*] {
      dict set lib_pins [get_full_name $pin] 1
    }
    set constants [constant_nets $views/dte.v]
    set counts [dict create inputs 0 outputs 0]
    dict for {bit direction} $ports {
      if {![dict exists $lib_pins $bit]} {
        puts $out "FAIL pin $bit is not in dte_$corner.lib"
        continue
      }
      if {$bit in {core_clk scan_en}} {
        continue
      }
      if {$direction eq "input"} {
        foreach role {setup hold} {
          if {![dict exists $arcs "core_clk $bit $role"]} {
            puts $out "FAIL input $bit has no $role check in dte_$corner.lib"
          }
        }
        dict incr counts inputs
      } elseif {[dict exists $constants $bit]} {
        puts $out "FIGURE constant_output $bit"
      } else {
        if {![dict exists $arcs "core_clk $bit Reg Clk to Q"]} {
          puts $out "FAIL output $bit has no clock-to-output arc in dte_$corner.lib"
        }
        dict incr counts outputs
      }
    }
    puts $out "FIGURE lib_inputs [dict get $counts inputs]"
    puts $out "FIGURE lib_outputs [dict get $counts outputs]"
  }
} else {
  # The netlist, its parasitics and one mode's resolved constraints at one corner. They must read without
  # the sign-off command's script, so any 'source' or clock-arrival helper in them is a fault, and
  # 'source' fails while they are read.
  set sdc dte_${kind}_[dict get {SS slow FF fast TT typical} $corner].sdc
  foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $kit/lef/$macro.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
      if {![string match *SRAM* $lib] && ![string match *250407* $lib]} {
        read_liberty $lib
      }
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $kit/lib/NLDM/$macro.lib
  }
  read_verilog $views/dte.v
  link_design dte

  set readable 0
  if {![file exists $views/$sdc]} {
    puts $out "FAIL $sdc is missing"
  } else {
    set in [open $views/$sdc]
    set text [read $in]
    close $in
    set readable 1
    foreach {line file} [regexp -all -line -inline {^\s*source\s+(\S+)} $text] {
      puts $out "FAIL $sdc sources $file"
      set readable 0
    }
    foreach helper [lsort -unique [regexp -all -inline {\m(?:at_mean_arrival|mean_clock_arrival)\M} $text]] {
      puts $out "FAIL $sdc calls $helper"
      set readable 0
    }
  }

  # The parasitics are read after the constraints, since a load set after them is timed wrongly.
  if {$readable} {
    rename ::source ::source_outside
    proc ::source {args} {
      error "source [lindex $args end] while reading the hand-off constraints"
    }
    if {[catch {read_sdc $views/$sdc} message]} {
      puts $out "FAIL $sdc does not read: $message"
      set readable 0
    }
    rename ::source {}
    rename ::source_outside ::source
  }
  read_spef $views/dte.spef
  set_propagated_clock [all_clocks]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts $out "FIGURE unannotated_drivers $unannotated"
  }
  set loaded [unannotated_with_loads $annotation]
  if {$loaded > 0} {
    puts $out "FAIL $loaded drivers with loads have no parasitics in dte.spef"
  }
  if {$readable} {
    puts $out "FIGURE setup_slack_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
    puts $out "FIGURE hold_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
  }
}
close $out
puts "report_views: $kind $corner done"
