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

# patched sources and the layout of the WRO change; -D flow=FOLDER and
# -D eco=FOLDER point at another build
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/flow/synth/dpd.v"
def = "$flow/orfs/results/asap7/dpd/eco/6_final.def"
gds = "$flow/orfs/results/asap7/dpd/eco/6_final.gds"

# A metal-only change on release 2.0's routed layout: every cell keeps its
# master, place and orientation, fill included, and the masks from V4 up are
# release 2.0's. The logic and the clock tree's sinks change, since spare
# gates and flops take part, so netlist, logic and clock_tree are not kept.
[frozen]
start = "$flow/orfs/results/asap7/dpd/base/6_final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.1 changes only M1 to M4 and V1 to V3, through spare cells"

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
reason = "flops become scan flops after the floorplan and are stitched into 16 chains after global placement; the spare flops that the change takes keep their places in those chains"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the reset unit's two-flop synchronizer"

# No cell is added, removed, moved or resized. The plan routes about 60 nets
# again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

# The framing fault of design review R15, in the patched copy
[[fault]]
patch = "tests/cases/framing_after_reset.patch"
build = "make eco-source"
fails = "bench"

# The WRO decode also taking STICKY's own address, in the patched copy, which
# the bench must catch
[[fault]]
name = "wro_counts_sticky"
build = "make eco-source && patch -d build/eco/src -p1 < tests/cases/wro_counts_sticky.patch"
fails = "bench"

# A spare gate of the change moved by one site, which the frozen table must
# catch
[[fault]]
name = "spare_moved"
build = "python3 tests/cases/spare_moved.py build/flow/orfs/results/asap7/dpd/eco/6_final.def spare_29_nor2_0 54"
fails = "frozen"
