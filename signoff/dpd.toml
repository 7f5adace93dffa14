include = "signoff/dpd.limits.toml"
design = "$src/design.json"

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

# sources with release 2.1's change and the routed layout of the flow;
# -D src=FOLDER and -D flow=FOLDER point at another build
[vars]
src = "build/dpd"
flow = "build/flow"

[files]
synth = "$flow/synth/dpd.v"
def = "$flow/orfs/results/asap7/dpd/base/6_final.def"
gds = "$flow/orfs/results/asap7/dpd/base/6_final.gds"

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

# The framing fault of design review R15, in the copy, which the bench must
# catch
[[fault]]
patch = "tests/cases/framing_after_reset.patch"
build = "make dpd-source"
fails = "bench"

# The WRO decode also taking STICKY's own address, in the copy
[[fault]]
name = "wro_counts_sticky"
build = "make dpd-source && patch -d build/dpd/src -p1 < tests/cases/wro_counts_sticky.patch"
fails = "bench"
