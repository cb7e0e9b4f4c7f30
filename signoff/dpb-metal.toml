# Third revision: the LOCKN loss filter, wired from the base's spare cells in metal alone
name = "dpb-metal"
design = "eco/metal.json"

[files]
synth = "build/metal/synth/dpb_top.v"
def = "build/metal/flow/final.def"
gds = "build/metal/flow/final.gds"

# A metal-only change: every cell of the base, fill included, stays as it was, and only wires and vias change.
# The spare flops that the filter uses were on the clock tree's leaves from the base on.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the third revision rewires spare cells of the routed base in metal alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# recorded for the change's masks
[[goal]]
figure = "nets_rerouted"
