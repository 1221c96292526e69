# Synthesis of dte at the slow corner
# Arguments: output folder, then the RTL files in order.

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count 8

# Libraries: SS cells of the three thresholds, macros last
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs {}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
  lappend macro_libs $lib_dir/$macro.lib
}
read_liberty {*}$cell_libs {*}$macro_libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}

# Barred cells
# The platform's thin cells, DFFHQx4 (no scan twin), flops with asynchronous controls, scan flops
# (they come by the swap after the floorplan), and every sequential cell outside RVT, so that flops
# and clock gates stay RVT.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_* DFFASRHQN* SDF*
  *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL *DHL*_ASAP7_75t_L *DHL*_ASAP7_75t_SL
  *DLL*_ASAP7_75t_L *DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
}

# Sources
read_rtl -top dte {*}$sources

# Registers and clock gates
# Registers pair by name with the RTL and keep their polarity, so that the equivalence check and the
# register check of sign-off can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff constraints/dte_func.sdc

# Port budgets count from the mean clock arrival at the registers, so the tree's latency must not
# count against port paths. A latency of 1 ps stops the estimate of the tree outside clock gates.
set_clock_latency 1 [get_clocks core_clk]

file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/dte.v
write_hints $out_dir/hints

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/worst_paths.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
