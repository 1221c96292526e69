# Power of one activity dump at the typical corner, written as OpenSTA's power report
# Run from the project's root, since the constraints source their neighbours by path.

set kit $::env(FLOW_HOME)/platforms/asap7
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*] {
      if {![string match *250407* $lib]} {
        read_liberty $lib
      }
    }
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $kit/lib/NLDM/$macro.lib
}

read_verilog $::env(CHECK_NETLIST)
link_design dte
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}

read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)
report_activity_annotation > $::env(CHECK_REPORT).annotation
report_power -digits 6 > $::env(CHECK_REPORT)
puts "power_figure: [exec cat $::env(CHECK_REPORT)]"
