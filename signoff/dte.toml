include = "signoff/dte.limits.toml"
design = "design.json"

[vars]
layout = "final"

[files]
synth = "build/dte/synth/dte.v"
def = "build/dte/$layout/dte.def"
gds = "build/dte/$layout/dte.gds"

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
  ["M9", 32.052, 18.600],
  ["M9", 32.052, 25.000],
  ["M9", 32.052, 31.400],
  ["M9", 20.052, 18.600],
  ["M9", 20.052, 25.000],
  ["M9", 20.052, 31.400],
  ["M9", 80.052, 18.600],
  ["M9", 80.052, 25.000],
  ["M9", 80.052, 31.400],
  ["M9", 68.052, 18.600],
  ["M9", 68.052, 25.000],
  ["M9", 68.052, 31.400],
  ["M9", 128.052, 18.600],
  ["M9", 128.052, 25.000],
  ["M9", 128.052, 31.400],
  ["M9", 116.052, 18.600],
  ["M9", 116.052, 25.000],
  ["M9", 116.052, 31.400],
  ["M9", 176.052, 18.600],
  ["M9", 176.052, 25.000],
  ["M9", 176.052, 31.400],
  ["M9", 224.052, 18.600],
  ["M9", 224.052, 25.000],
  ["M9", 224.052, 31.400],
  ["M9", 32.052, 68.600],
  ["M9", 32.052, 75.000],
  ["M9", 32.052, 81.400],
  ["M9", 20.052, 68.600],
  ["M9", 20.052, 75.000],
  ["M9", 20.052, 81.400],
  ["M9", 80.052, 68.600],
  ["M9", 80.052, 75.000],
  ["M9", 80.052, 81.400],
  ["M9", 68.052, 68.600],
  ["M9", 68.052, 75.000],
  ["M9", 68.052, 81.400],
  ["M9", 128.052, 68.600],
  ["M9", 128.052, 75.000],
  ["M9", 128.052, 81.400],
  ["M9", 116.052, 68.600],
  ["M9", 116.052, 75.000],
  ["M9", 116.052, 81.400],
  ["M9", 176.052, 68.600],
  ["M9", 176.052, 75.000],
  ["M9", 176.052, 81.400],
  ["M9", 224.052, 68.600],
  ["M9", 224.052, 75.000],
  ["M9", 224.052, 81.400],
  ["M9", 32.052, 118.600],
  ["M9", 32.052, 125.000],
  ["M9", 32.052, 131.400],
  ["M9", 20.052, 118.600],
  ["M9", 20.052, 125.000],
  ["M9", 20.052, 131.400],
  ["M9", 80.052, 118.600],
  ["M9", 80.052, 125.000],
  ["M9", 80.052, 131.400],
  ["M9", 68.052, 118.600],
  ["M9", 68.052, 125.000],
  ["M9", 68.052, 131.400],
  ["M9", 128.052, 118.600],
  ["M9", 128.052, 125.000],
  ["M9", 128.052, 131.400],
  ["M9", 116.052, 118.600],
  ["M9", 116.052, 125.000],
  ["M9", 116.052, 131.400],
  ["M9", 176.052, 118.600],
  ["M9", 176.052, 125.000],
  ["M9", 176.052, 131.400],
  ["M9", 224.052, 118.600],
  ["M9", 224.052, 125.000],
  ["M9", 224.052, 131.400],
  ["M9", 32.052, 168.600],
  ["M9", 32.052, 175.000],
  ["M9", 32.052, 181.400],
  ["M9", 20.052, 168.600],
  ["M9", 20.052, 175.000],
  ["M9", 20.052, 181.400],
  ["M9", 80.052, 168.600],
  ["M9", 80.052, 175.000],
  ["M9", 80.052, 181.400],
  ["M9", 68.052, 168.600],
  ["M9", 68.052, 175.000],
  ["M9", 68.052, 181.400],
  ["M9", 128.052, 168.600],
  ["M9", 128.052, 175.000],
  ["M9", 128.052, 181.400],
  ["M9", 116.052, 168.600],
  ["M9", 116.052, 175.000],
  ["M9", 116.052, 181.400],
  ["M9", 176.052, 168.600],
  ["M9", 176.052, 175.000],
  ["M9", 176.052, 181.400],
  ["M9", 224.052, 168.600],
  ["M9", 224.052, 175.000],
  ["M9", 224.052, 181.400],
  ["M9", 32.052, 218.600],
  ["M9", 32.052, 225.000],
  ["M9", 32.052, 231.400],
  ["M9", 20.052, 218.600],
  ["M9", 20.052, 225.000],
  ["M9", 20.052, 231.400],
  ["M9", 80.052, 218.600],
  ["M9", 80.052, 225.000],
  ["M9", 80.052, 231.400],
  ["M9", 68.052, 218.600],
  ["M9", 68.052, 225.000],
  ["M9", 68.052, 231.400],
  ["M9", 128.052, 218.600],
  ["M9", 128.052, 225.000],
  ["M9", 128.052, 231.400],
  ["M9", 116.052, 218.600],
  ["M9", 116.052, 225.000],
  ["M9", 116.052, 231.400],
  ["M9", 176.052, 218.600],
  ["M9", 176.052, 225.000],
  ["M9", 176.052, 231.400],
  ["M9", 224.052, 218.600],
  ["M9", 224.052, 225.000],
  ["M9", 224.052, 231.400],
]
sources.VSS = [
  ["M9", 52.052, 43.600],
  ["M9", 52.052, 50.000],
  ["M9", 52.052, 56.400],
  ["M9", 100.052, 43.600],
  ["M9", 100.052, 50.000],
  ["M9", 100.052, 56.400],
  ["M9", 148.052, 43.600],
  ["M9", 148.052, 50.000],
  ["M9", 148.052, 56.400],
  ["M9", 208.052, 43.600],
  ["M9", 208.052, 50.000],
  ["M9", 208.052, 56.400],
  ["M9", 196.052, 43.600],
  ["M9", 196.052, 50.000],
  ["M9", 196.052, 56.400],
  ["M9", 52.052, 93.600],
  ["M9", 52.052, 100.000],
  ["M9", 52.052, 106.400],
  ["M9", 100.052, 93.600],
  ["M9", 100.052, 100.000],
  ["M9", 100.052, 106.400],
  ["M9", 148.052, 93.600],
  ["M9", 148.052, 100.000],
  ["M9", 148.052, 106.400],
  ["M9", 208.052, 93.600],
  ["M9", 208.052, 100.000],
  ["M9", 208.052, 106.400],
  ["M9", 196.052, 93.600],
  ["M9", 196.052, 100.000],
  ["M9", 196.052, 106.400],
  ["M9", 52.052, 143.600],
  ["M9", 52.052, 150.000],
  ["M9", 52.052, 156.400],
  ["M9", 100.052, 143.600],
  ["M9", 100.052, 150.000],
  ["M9", 100.052, 156.400],
  ["M9", 148.052, 143.600],
  ["M9", 148.052, 150.000],
  ["M9", 148.052, 156.400],
  ["M9", 208.052, 143.600],
  ["M9", 208.052, 150.000],
  ["M9", 208.052, 156.400],
  ["M9", 196.052, 143.600],
  ["M9", 196.052, 150.000],
  ["M9", 196.052, 156.400],
  ["M9", 52.052, 193.600],
  ["M9", 52.052, 200.000],
  ["M9", 52.052, 206.400],
  ["M9", 100.052, 193.600],
  ["M9", 100.052, 200.000],
  ["M9", 100.052, 206.400],
  ["M9", 148.052, 193.600],
  ["M9", 148.052, 200.000],
  ["M9", 148.052, 206.400],
  ["M9", 208.052, 193.600],
  ["M9", 208.052, 200.000],
  ["M9", 208.052, 206.400],
  ["M9", 196.052, 193.600],
  ["M9", 196.052, 200.000],
  ["M9", 196.052, 206.400],
]

[[allow]]
what = "constant_output"
names = ["*_ack_data[3]"]
reason = "bit 3 of the acknowledge status is reserved and always 0, as the interface specification defines it"
