include = "signoff/dte.limits.toml"
design = "design.json"

# The clock and constraint audit of the func mode runs single-threaded for over an hour at 95,000 cells,
# past the time-out of 60 minutes (s02).
patience = 6

# The build folder may be another one than build/ (-D build=...), so that a sign-off layout can be
# built clean beside earlier ones.
[vars]
layout = "final"
build = "build"

[files]
synth = "$build/dte/synth/dte.v"
def = "$build/dte/$layout/dte.def"
gds = "$build/dte/$layout/dte.gds"

[[mode]]
name = "func"
sdc = ["constraints/dte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dte_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement"

# clock, reset and scan ports on the north edge, and the drive and load of every port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Full-load power from the workload run's steady window. The supply is fed at the die's bumps on the
# M9 mesh; the points below are written by flow/power_sources.py from the final layout.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
# Feed points on the M9 straps under bumps 50 um apart for each rail, 16 um pads
sources.VDD = [
  ["M9", 39.428, 28.029],
  ["M9", 39.428, 34.428],
  ["M9", 39.428, 40.828],
  ["M9", 29.428, 28.029],
  ["M9", 29.428, 34.428],
  ["M9", 29.428, 40.828],
  ["M9", 89.428, 28.029],
  ["M9", 89.428, 34.428],
  ["M9", 89.428, 40.828],
  ["M9", 79.428, 28.029],
  ["M9", 79.428, 34.428],
  ["M9", 79.428, 40.828],
  ["M9", 139.428, 28.029],
  ["M9", 139.428, 34.428],
  ["M9", 139.428, 40.828],
  ["M9", 129.428, 28.029],
  ["M9", 129.428, 34.428],
  ["M9", 129.428, 40.828],
  ["M9", 189.428, 28.029],
  ["M9", 189.428, 34.428],
  ["M9", 189.428, 40.828],
  ["M9", 179.428, 28.029],
  ["M9", 179.428, 34.428],
  ["M9", 179.428, 40.828],
  ["M9", 239.428, 28.029],
  ["M9", 239.428, 34.428],
  ["M9", 239.428, 40.828],
  ["M9", 229.428, 28.029],
  ["M9", 229.428, 34.428],
  ["M9", 229.428, 40.828],
  ["M9", 39.428, 78.028],
  ["M9", 39.428, 84.428],
  ["M9", 39.428, 90.829],
  ["M9", 29.428, 78.028],
  ["M9", 29.428, 84.428],
  ["M9", 29.428, 90.829],
  ["M9", 89.428, 78.028],
  ["M9", 89.428, 84.428],
  ["M9", 89.428, 90.829],
  ["M9", 79.428, 78.028],
  ["M9", 79.428, 84.428],
  ["M9", 79.428, 90.829],
  ["M9", 139.428, 78.028],
  ["M9", 139.428, 84.428],
  ["M9", 139.428, 90.829],
  ["M9", 129.428, 78.028],
  ["M9", 129.428, 84.428],
  ["M9", 129.428, 90.829],
  ["M9", 189.428, 78.028],
  ["M9", 189.428, 84.428],
  ["M9", 189.428, 90.829],
  ["M9", 179.428, 78.028],
  ["M9", 179.428, 84.428],
  ["M9", 179.428, 90.829],
  ["M9", 239.428, 78.028],
  ["M9", 239.428, 84.428],
  ["M9", 239.428, 90.829],
  ["M9", 229.428, 78.028],
  ["M9", 229.428, 84.428],
  ["M9", 229.428, 90.829],
  ["M9", 39.428, 128.028],
  ["M9", 39.428, 134.428],
  ["M9", 39.428, 140.828],
  ["M9", 29.428, 128.028],
  ["M9", 29.428, 134.428],
  ["M9", 29.428, 140.828],
  ["M9", 89.428, 128.028],
  ["M9", 89.428, 134.428],
  ["M9", 89.428, 140.828],
  ["M9", 79.428, 128.028],
  ["M9", 79.428, 134.428],
  ["M9", 79.428, 140.828],
  ["M9", 139.428, 128.028],
  ["M9", 139.428, 134.428],
  ["M9", 139.428, 140.828],
  ["M9", 129.428, 128.028],
  ["M9", 129.428, 134.428],
  ["M9", 129.428, 140.828],
  ["M9", 189.428, 128.028],
  ["M9", 189.428, 134.428],
  ["M9", 189.428, 140.828],
  ["M9", 179.428, 128.028],
  ["M9", 179.428, 134.428],
  ["M9", 179.428, 140.828],
  ["M9", 239.428, 128.028],
  ["M9", 239.428, 134.428],
  ["M9", 239.428, 140.828],
  ["M9", 229.428, 128.028],
  ["M9", 229.428, 134.428],
  ["M9", 229.428, 140.828],
  ["M9", 39.428, 178.028],
  ["M9", 39.428, 184.428],
  ["M9", 39.428, 190.828],
  ["M9", 29.428, 178.028],
  ["M9", 29.428, 184.428],
  ["M9", 29.428, 190.828],
  ["M9", 89.428, 178.028],
  ["M9", 89.428, 184.428],
  ["M9", 89.428, 190.828],
  ["M9", 79.428, 178.028],
  ["M9", 79.428, 184.428],
  ["M9", 79.428, 190.828],
  ["M9", 139.428, 178.028],
  ["M9", 139.428, 184.428],
  ["M9", 139.428, 190.828],
  ["M9", 129.428, 178.028],
  ["M9", 129.428, 184.428],
  ["M9", 129.428, 190.828],
  ["M9", 189.428, 178.028],
  ["M9", 189.428, 184.428],
  ["M9", 189.428, 190.828],
  ["M9", 179.428, 178.028],
  ["M9", 179.428, 184.428],
  ["M9", 179.428, 190.828],
  ["M9", 239.428, 178.028],
  ["M9", 239.428, 184.428],
  ["M9", 239.428, 190.828],
  ["M9", 229.428, 178.028],
  ["M9", 229.428, 184.428],
  ["M9", 229.428, 190.828],
  ["M9", 39.428, 227.952],
  ["M9", 39.428, 234.044],
  ["M9", 39.428, 240.136],
  ["M9", 29.428, 227.952],
  ["M9", 29.428, 234.044],
  ["M9", 29.428, 240.136],
  ["M9", 89.428, 227.952],
  ["M9", 89.428, 234.044],
  ["M9", 89.428, 240.136],
  ["M9", 79.428, 227.952],
  ["M9", 79.428, 234.044],
  ["M9", 79.428, 240.136],
  ["M9", 139.428, 227.952],
  ["M9", 139.428, 234.044],
  ["M9", 139.428, 240.136],
  ["M9", 129.428, 227.952],
  ["M9", 129.428, 234.044],
  ["M9", 129.428, 240.136],
  ["M9", 189.428, 227.952],
  ["M9", 189.428, 234.044],
  ["M9", 189.428, 240.136],
  ["M9", 179.428, 227.952],
  ["M9", 179.428, 234.044],
  ["M9", 179.428, 240.136],
  ["M9", 239.428, 227.952],
  ["M9", 239.428, 234.044],
  ["M9", 239.428, 240.136],
  ["M9", 229.428, 227.952],
  ["M9", 229.428, 234.044],
  ["M9", 229.428, 240.136],
]
sources.VSS = [
  ["M9", 14.428, 3.679],
  ["M9", 14.428, 9.790],
  ["M9", 14.428, 15.901],
  ["M9", 4.428, 3.679],
  ["M9", 4.428, 9.790],
  ["M9", 4.428, 15.901],
  ["M9", 64.428, 3.679],
  ["M9", 64.428, 9.790],
  ["M9", 64.428, 15.901],
  ["M9", 54.428, 3.679],
  ["M9", 54.428, 9.790],
  ["M9", 54.428, 15.901],
  ["M9", 114.428, 3.679],
  ["M9", 114.428, 9.790],
  ["M9", 114.428, 15.901],
  ["M9", 104.428, 3.679],
  ["M9", 104.428, 9.790],
  ["M9", 104.428, 15.901],
  ["M9", 164.428, 3.679],
  ["M9", 164.428, 9.790],
  ["M9", 164.428, 15.901],
  ["M9", 154.428, 3.679],
  ["M9", 154.428, 9.790],
  ["M9", 154.428, 15.901],
  ["M9", 214.428, 3.679],
  ["M9", 214.428, 9.790],
  ["M9", 214.428, 15.901],
  ["M9", 204.428, 3.679],
  ["M9", 204.428, 9.790],
  ["M9", 204.428, 15.901],
  ["M9", 14.428, 53.029],
  ["M9", 14.428, 59.428],
  ["M9", 14.428, 65.829],
  ["M9", 4.428, 53.029],
  ["M9", 4.428, 59.428],
  ["M9", 4.428, 65.829],
  ["M9", 64.428, 53.029],
  ["M9", 64.428, 59.428],
  ["M9", 64.428, 65.829],
  ["M9", 54.428, 53.029],
  ["M9", 54.428, 59.428],
  ["M9", 54.428, 65.829],
  ["M9", 114.428, 53.029],
  ["M9", 114.428, 59.428],
  ["M9", 114.428, 65.829],
  ["M9", 104.428, 53.029],
  ["M9", 104.428, 59.428],
  ["M9", 104.428, 65.829],
  ["M9", 164.428, 53.029],
  ["M9", 164.428, 59.428],
  ["M9", 164.428, 65.829],
  ["M9", 154.428, 53.029],
  ["M9", 154.428, 59.428],
  ["M9", 154.428, 65.829],
  ["M9", 214.428, 53.029],
  ["M9", 214.428, 59.428],
  ["M9", 214.428, 65.829],
  ["M9", 204.428, 53.029],
  ["M9", 204.428, 59.428],
  ["M9", 204.428, 65.829],
  ["M9", 14.428, 103.028],
  ["M9", 14.428, 109.428],
  ["M9", 14.428, 115.829],
  ["M9", 4.428, 103.028],
  ["M9", 4.428, 109.428],
  ["M9", 4.428, 115.829],
  ["M9", 64.428, 103.028],
  ["M9", 64.428, 109.428],
  ["M9", 64.428, 115.829],
  ["M9", 54.428, 103.028],
  ["M9", 54.428, 109.428],
  ["M9", 54.428, 115.829],
  ["M9", 114.428, 103.028],
  ["M9", 114.428, 109.428],
  ["M9", 114.428, 115.829],
  ["M9", 104.428, 103.028],
  ["M9", 104.428, 109.428],
  ["M9", 104.428, 115.829],
  ["M9", 164.428, 103.028],
  ["M9", 164.428, 109.428],
  ["M9", 164.428, 115.829],
  ["M9", 154.428, 103.028],
  ["M9", 154.428, 109.428],
  ["M9", 154.428, 115.829],
  ["M9", 214.428, 103.028],
  ["M9", 214.428, 109.428],
  ["M9", 214.428, 115.829],
  ["M9", 204.428, 103.028],
  ["M9", 204.428, 109.428],
  ["M9", 204.428, 115.829],
  ["M9", 14.428, 153.028],
  ["M9", 14.428, 159.428],
  ["M9", 14.428, 165.828],
  ["M9", 4.428, 153.028],
  ["M9", 4.428, 159.428],
  ["M9", 4.428, 165.828],
  ["M9", 64.428, 153.028],
  ["M9", 64.428, 159.428],
  ["M9", 64.428, 165.828],
  ["M9", 54.428, 153.028],
  ["M9", 54.428, 159.428],
  ["M9", 54.428, 165.828],
  ["M9", 114.428, 153.028],
  ["M9", 114.428, 159.428],
  ["M9", 114.428, 165.828],
  ["M9", 104.428, 153.028],
  ["M9", 104.428, 159.428],
  ["M9", 104.428, 165.828],
  ["M9", 164.428, 153.028],
  ["M9", 164.428, 159.428],
  ["M9", 164.428, 165.828],
  ["M9", 154.428, 153.028],
  ["M9", 154.428, 159.428],
  ["M9", 154.428, 165.828],
  ["M9", 214.428, 153.028],
  ["M9", 214.428, 159.428],
  ["M9", 214.428, 165.828],
  ["M9", 204.428, 153.028],
  ["M9", 204.428, 159.428],
  ["M9", 204.428, 165.828],
  ["M9", 14.428, 203.028],
  ["M9", 14.428, 209.428],
  ["M9", 14.428, 215.828],
  ["M9", 4.428, 203.028],
  ["M9", 4.428, 209.428],
  ["M9", 4.428, 215.828],
  ["M9", 64.428, 203.028],
  ["M9", 64.428, 209.428],
  ["M9", 64.428, 215.828],
  ["M9", 54.428, 203.028],
  ["M9", 54.428, 209.428],
  ["M9", 54.428, 215.828],
  ["M9", 114.428, 203.028],
  ["M9", 114.428, 209.428],
  ["M9", 114.428, 215.828],
  ["M9", 104.428, 203.028],
  ["M9", 104.428, 209.428],
  ["M9", 104.428, 215.828],
  ["M9", 164.428, 203.028],
  ["M9", 164.428, 209.428],
  ["M9", 164.428, 215.828],
  ["M9", 154.428, 203.028],
  ["M9", 154.428, 209.428],
  ["M9", 154.428, 215.828],
  ["M9", 214.428, 203.028],
  ["M9", 214.428, 209.428],
  ["M9", 214.428, 215.828],
  ["M9", 204.428, 203.028],
  ["M9", 204.428, 209.428],
  ["M9", 204.428, 215.828],
]

[[allow]]
what = "constant_output"
names = ["*_ack_data[3]"]
reason = "bit 3 of the acknowledge status is reserved and always 0, as the interface specification defines it"
