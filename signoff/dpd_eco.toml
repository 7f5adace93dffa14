include = "signoff/dpd.limits.toml"
design = "$eco/design.json"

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

# patched sources and the layout of the clipping ECO; -D flow=FOLDER and
# -D eco=FOLDER point at another build
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/flow/synth/dpd.v"
def = "$flow/orfs/results/asap7/dpd/eco/6_final.def"
gds = "$flow/orfs/results/asap7/dpd/eco/6_final.gds"

# The ECO starts from the routed layout of release 1.1. The logic changes
# (ten new registers and their gates), the clock tree gains those registers
# as sinks, and the base layers gain their cells, so netlist, logic,
# clock_tree and base_layers are not kept.
[frozen]
start = "$flow/orfs/results/asap7/dpd/base/6_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]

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
reason = "flops become scan flops after the floorplan and are stitched into 16 chains after global placement; the ECO's flops join those chains"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the reset unit's two-flop synchronizer"

# No start cell moves or goes. The plan estimates 60 cells and 130 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "nets_rerouted"
max = 260

# The framing fault of design review R15, in the patched copy
[[fault]]
patch = "tests/cases/framing_after_reset.patch"
build = "make eco-source"
fails = "bench"

# The ECO's netlist step joining each STICKY clip bit to the other branch's
# flag, which equivalence with the patched RTL's netlist must catch
[[fault]]
patch = "tests/cases/eco_wrong_branch.patch"
build = "make eco-gds THREADS=4"
fails = "equiv"
needs = ["build/flow/synth/dpd.v", "build/flow/synth/area.tsv", "build/eco/flow/synth/dpd.v",
  "build/eco/flow/synth/area.tsv", "build/flow/orfs/results/asap7/dpd/base/6_final.odb",
  "build/flow/orfs/results/asap7/dpd/base/6_final.v", "build/flow/orfs/results/asap7/dpd/base/6_final.def"]
