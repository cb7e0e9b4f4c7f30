# Sign-off configuration of the block as built; the limits come from the specification
include = "signoff/dpb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dpb_top.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpb_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[crossing]]
scheme = "synchroniser"
from = ["vbo_lockn", "vbo_htpdn"]
reason = "V-by-One handshake pins from the panel, asynchronous to every clock"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
