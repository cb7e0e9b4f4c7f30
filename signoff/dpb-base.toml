# First revision: the routed base
design = "design.json"

[files]
synth = "build/synth/dpb_top.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
