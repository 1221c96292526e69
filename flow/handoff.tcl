# Hand-off views of the final layout for one corner and mode. The func session writes the Liberty timing
# model, and at the slow corner also the abstract LEF. Each corner runs in a session of its own, since
# with several corners loaded the fast model takes the slow corner's clock-to-output delays, and so does
# each mode, since the two modes' clocks cannot share one session.

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
  typical "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"]

read_db $::env(RESULTS_DIR)/6_final.odb
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}

if {$mode eq "func"} {
  # The views' SDC has no driving cell on the inputs, which would be counted into every arc
  read_sdc $work/views.sdc
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]

  write_timing_model -library_name dte_$corner $out/dte_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/dte.lef
  }
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# The mode's own constraints with the port budgets worked out for this corner's clock tree, as plain
# numbers, so that the chip can read them without the scripts that compute them
set ::clock_tree_built 1
read_sdc $work/resolved_$mode.sdc
write_sdc -no_timestamp $out/dte_${mode}_$corner.sdc
