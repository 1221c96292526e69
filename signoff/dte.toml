include = "signoff/dte.limits.toml"
design = "design.json"

[files]
synth = "build/dte/synth/dte.v"
def = "build/dte/final/dte.def"
gds = "build/dte/final/dte.gds"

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
