# Angrboda-DTE limits from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# full-load SRAM power for IR analysis
[power.macro_mw]
fakeram_256x128 = 1.8
fakeregfile_64x64 = 0.6
fakeregfile_32x46 = 0.6

# functional clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge, root-complex DMA ports
[[timing.port]]
name = "dma*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# east edge, mesh ports
[[timing.port]]
name = "mesh*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# south edge, log-record port
[[timing.port]]
name = "log_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# south edge, event port
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# uniform hits with 20% newly dirty, at 16 banks
[[goal]]
figure = "bench_lookups_per_cycle"
min = 6.0

# worst uncontended acknowledge latency over all ports and banks
[[goal]]
figure = "bench_ack_latency_cycles"
max = 9

# outline fixed at RTL freeze: the 52% starting utilization of the 12-bank synthesis, square
[[goal]]
figure = "die_area_um2"
max = 59500
