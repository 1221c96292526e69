# Scan flops: each DFFHQN becomes the SDFH of its size and threshold, and clock gates open in shift
# SDFH stores what DFFHQN stores while SE is low (QN is the inverse of D), so D, CLK and QN keep
# their nets. SE goes to scan_en, and SI holds the flop's own QN until the chains are stitched
# after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> size vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    utl::error FLW 910 "no scan flop for $master_name"
  }
  set name [$inst getName]
  foreach pin {D CLK QN} {
    set net($pin) [[$inst findITerm $pin] getNet]
  }
  if {$net(QN) eq "NULL" || $net(QN) eq ""} {
    set net(QN) [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect $net($pin)
  }
  [$scan_flop findITerm SE] connect $scan_en
  [$scan_flop findITerm SI] connect $net(QN)
  incr swapped
}

# Clock gates: synthesis ties the test enable of the gates that it infers low, which would stop the
# shift clock of their registers. Every gate's SE goes to scan_en, and tie cells left without a load
# are removed.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if {$tie_net eq $scan_en} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  incr gates
  if {$tie_net ne "NULL" && $tie_net ne ""} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
}
utl::info FLW 913 "$gates clock gates take their test enable from scan_en"

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 911 "$left flops have no scan twin"
}
utl::info FLW 912 "$swapped flops swapped to scan flops"
