# Third revision: the LOCKN loss filter, wired from the base's spare cells in metal alone
name = "dpb-metal"
design = "eco/metal.json"

[files]
synth = "build/metal/synth/dpb_top.v"
def = "build/metal/flow/final.def"
gds = "build/metal/flow/final.gds"
