include = "signoff/dpd.limits.toml"
design = "design.json"

# SRAM simulation models, written for this project
[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# activity of the sustained workload, between its load markers
[power]
workload = "test=sustained"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
