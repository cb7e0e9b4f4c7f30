# Second revision: SPLIT_ANY as a logic patch on the routed base
name = "dpb-eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/dpb_top.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# The patch may change the packer's own cells, which lie in the packer region, and the three new flops join a
# leaf net of their clock's tree. Ports, pins, the outline, the tree's buffers and every other cell's place stay.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_packer.*", "u_packer.held_split_any*", "u_packer.split_mode_any*", "rebuffer22291",
          "rebuffer25350", "rebuffer50817", "rebuffer7466", "rebuffer7471", "rebuffer7486",
          "remap38654", "remap53287", "remap53288", "remap58722", "remap58723", "remap59951", "remap59952",
          "remap59953", "remap73928", "remap73929", "remap73930", "remap74006", "remap74007", "remap74008",
          "remap74009"]
reason = "u_packer.* are the packer's own cells, which the patch adds, rewires, reuses, moves within the packer region and removes; the named cells are base gates and repair buffers of the packer's old cones that repair had renamed, which the patch reuses in the packer region or removes once dead (run 172's base); held_split_any, the word's bit in u_packer.u_config_load.stable and split_mode_any are the new SPLIT_ANY flops, whose clock pins join an existing leaf net of hclk and link_clk"

# the SPLIT_ANY enable, copied into the link domain like the rest of PACKER_CTRL
[[crossing]]
scheme = "qualified"
from = ["u_packer.u_config_load.stable"]
to = ["u_packer.split_mode_any"]
reason = "PACKER_CTRL.SPLIT_ANY in the packer's stable configuration word, copied into the link domain only on the load of config_load, like the other packer registers"

[[goal]]
figure = "cells_added"
max = 150
