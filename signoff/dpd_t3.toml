include = "signoff/dpd_t3.limits.toml"
design = "$t3/design.json"

# The derivative's gate-level pivot run takes longer than the default time-out
# of its simulator runs on a machine of this kind (no verdict after 20 minutes
# in the release run at 206927d, against 740 s for dpd's), so every tool's
# time-out is doubled.
patience = 2

# SRAM simulation models, written for this project
[[macro]]
name = "fakeram7_64x28"
model = ["sim/sram_single_port.v", "sim/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/sram_single_port.v", "sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/sram_single_port.v", "sim/fakeram_256x128.v"]

# activity of the sustained workload, between its load markers
[power]
workload = "test=sustained"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# sources of the derivative and its own layout; -D t3=FOLDER points at
# another build
[vars]
t3 = "build/t3"

[files]
synth = "$t3/flow/synth/dpd_t3.v"
def = "$t3/flow/orfs/results/asap7/dpd_t3/base/6_final.def"
gds = "$t3/flow/orfs/results/asap7/dpd_t3/base/6_final.gds"

# outline fixed before the first placement, from the derivative's own first
# synthesis: 191.808 x 138.240 um die, 52.4% at the floorplan
[[goal]]
figure = "die_area_um2"
min = 26515.4
max = 26515.7

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into 16 chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the reset unit's two-flop synchronizer"

# The framing fault of design review R15, in the derivative's copy
[[fault]]
patch = "tests/cases/framing_after_reset.patch"
build = "make t3-source"
fails = "bench"

# The leading term reading its table one sample late, in the derivative's
# copy, which the bench must catch
[[fault]]
name = "t3_leading_lag"
build = "make t3-source && patch -d build/t3/src -p1 < tests/cases/t3_lag_fault.patch"
fails = "bench"
