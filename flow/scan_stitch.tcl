# Scan chains, stitched by location after the first global placement
# The flops are cut into one region per chain (columns by x, then rows by y, equal counts), and
# each region is walked in rows of alternating direction from north to south.

set block [ord::get_db_block]
set max_chain_length 400
set row_height 4.0
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    incr chain_count
  }
}
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > $max_chain_length} {
  utl::error FLW 920 "$flop_count flops need chains of $chain_length, over $max_chain_length"
}

# Regions: columns by x, then one region a chain by y within each column
set columns [expr {int(ceil(sqrt($chain_count)))}]
set by_x [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set column 0} {$column < $columns} {incr column} {
  set chains_here [expr {($chain_count * ($column + 1)) / $columns - ($chain_count * $column) / $columns}]
  set size [expr {(($flop_count * ($column + 1)) / $columns) - $start}]
  set column_flops [lsort -integer -decreasing -index 2 [lrange $by_x $start [expr {$start + $size - 1}]]]
  incr start $size
  set taken 0
  for {set chain 0} {$chain < $chains_here} {incr chain} {
    set length [expr {($size * ($chain + 1)) / $chains_here - $taken}]
    lappend chains [lrange $column_flops $taken [expr {$taken + $length - 1}]]
    incr taken $length
  }
}

# Walk each region in rows, alternating direction
proc ::scan_order {region row_dbu} {
  set rows [dict create]
  foreach flop $region {
    dict lappend rows [expr {-[lindex $flop 2] / $row_dbu}] $flop
  }
  set ordered {}
  set direction -increasing
  foreach key [lsort -integer [dict keys $rows]] {
    lappend ordered {*}[lsort $direction -integer -index 1 [dict get $rows $key]]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $ordered
}

# Stitch
set row_dbu [expr {round($row_height * $dbu)}]
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered [::scan_order [lindex $chains $chain] $row_dbu]
  set input [$block findBTerm scan_in\[$chain\]]
  set output [$block findBTerm scan_out\[$chain\]]
  set previous [$input getNet]
  if {$previous eq "NULL" || $previous eq ""} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    $input connect $previous
  }
  foreach flop $ordered {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low; its tie cell goes with the old net.
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL" && $old ne ""} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $output connect $previous
  set longest [expr {max($longest, [llength $ordered])}]
}
utl::info FLW 921 "$flop_count scan flops stitched into $chain_count chains of at most $longest"

# Branch gate enables
# The clock tree stage moves each branch gate's enable register and its inverters against the gate, and
# needs every net between them to serve that chain alone. Repair during placement may buffer the
# register's output, which also feeds the next scan input, so the chain's nets are kept untouched until
# the clock tree stage has placed the chain and releases them.
set enable_nets 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *u_branch*u_icg [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm ENA] getNet]
  while {$net ne "NULL"} {
    $net setDoNotTouch 1
    incr enable_nets
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
utl::info FLW 922 "$enable_nets nets of the branch gates' enable chains kept from repair until the clock tree stage"
