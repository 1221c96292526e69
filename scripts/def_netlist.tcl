# Netlist of a placed or routed DEF, for the simulations of the checks
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
