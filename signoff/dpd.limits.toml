# Luganville-DPD sign-off limits, from the statement of work
kind = "block"
kit = "asap7"

# planned size about 50,000 cells; sign-off's size check allows 1.5 times that
cells = 50000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro currents for static drop
[power]
macro_mw = { fakeram7_64x28 = 4.0, fakeram_256x64 = 6.0, fakeram_256x128 = 6.0 }

# 1228.8 MHz in functional mode, 200 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# samples and packets from the crest-factor block
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.330]

# observation receiver
[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.370]

# DAC interface blocks
[[timing.port]]
name = ["main_*", "peak_*", "tx_en"]
modes = ["func"]
output_ns = [0.0, 0.410]

# status
[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# scan data, in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# functional ports while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# forward latency from the sample input to both branch outputs
[[goal]]
figure = "bench_fwd_latency_cycles"
max = 20

# one complex sample in and two out per cycle, sustained
[[goal]]
figure = "bench_samples_in_per_cycle"
min = 1.0

[[goal]]
figure = "bench_samples_out_per_cycle"
min = 2.0

# adapter rate at plan size
[[goal]]
figure = "bench_adapt_cycles_per_pair"
max = 2000

# outline fixed at RTL freeze: 176.688 x 127.440 um die, 53% at the floorplan
[[goal]]
figure = "die_area_um2"
min = 22517.0
max = 22517.2
