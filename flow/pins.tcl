# Pin placement by interface

source [file join [file dirname [info script]] plan.tcl]

lassign [::plan::core] core_lx core_ly core_ux core_uy
lassign [::plan::band] band_ly band_uy
lassign [::plan::spine] spine_lx spine_ux

proc ::plan::port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Each request port keeps its pins together and in order: request, then acknowledge.
proc ::plan::port_group {prefix} {
  set names {}
  foreach field {req_valid req_ready req_desc* ack_valid ack_ready ack_data*} {
    lappend names {*}[port_names ${prefix}_$field]
  }
  return $names
}

proc ::plan::edge_range {edge low high} {
  return "$edge:[format %.3f $low]-[format %.3f $high]"
}

# West and east edges, in the central band: DMA ports west, mesh ports east
# Port 0 stands nearest the north.
foreach {side prefix} {left dma right mesh} {
  set ports [lsort -decreasing -dictionary [::plan::port_names ${prefix}*_req_valid]]
  set count [llength $ports]
  set step [expr {($band_uy - $band_ly) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set port_prefix [string map {_req_valid ""} [lindex $ports $index]]
    set low [expr {$band_ly + $index * $step}]
    set_io_pin_constraint -group -order -pin_names [::plan::port_group $port_prefix] \
      -region [::plan::edge_range $side $low [expr {$low + $step}]]
  }
}

# South edge, in front of the queue SRAMs: log records west of the middle, events east
set middle [expr {($spine_lx + $spine_ux) / 2}]
set_io_pin_constraint -group -order -pin_names [concat log_valid log_ready [::plan::port_names log_record*]] \
  -region [::plan::edge_range bottom $spine_lx $middle]
set_io_pin_constraint -group -order -pin_names [concat evt_valid evt_ready [::plan::port_names evt_record*]] \
  -region [::plan::edge_range bottom $middle $spine_ux]

# North edge, in the north spine: clock and reset at the middle, scan inputs west, outputs east
set quarter [expr {($spine_ux - $spine_lx) / 4}]
set_io_pin_constraint -group -order -pin_names [::plan::port_names scan_in*] \
  -region [::plan::edge_range top $spine_lx [expr {$middle - $quarter / 2}]]
set_io_pin_constraint -group -order -pin_names {scan_en core_rst_n core_clk} \
  -region [::plan::edge_range top [expr {$middle - $quarter / 2}] [expr {$middle + $quarter / 2}]]
set_io_pin_constraint -group -order -pin_names [::plan::port_names scan_out*] \
  -region [::plan::edge_range top [expr {$middle + $quarter / 2}] $spine_ux]
