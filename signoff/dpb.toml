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

# SRAM pins whose 0.04 ns slew limit no cell can meet; the SDC's max transition holds them
[[timing.macro_pin]]
name = ["u_line_buffer.gen_bank[*].u_bank.u_macro/addr0*", "u_line_buffer.gen_bank[*].u_bank.u_macro/addr1*",
        "u_line_buffer.gen_bank[*].u_bank.u_macro/wmask0*"]
reason = "the macro's Liberty sets 0.04 ns on its address and mask pins, below any cell's output slew"

# AHB reset and interrupt are timed like the AHB pins
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# scan data from and to the tester, on each chain's clock
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# shift mode keeps the functional port budgets at 25 MHz
[[timing.port]]
name = "dp_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "tx_lane_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "pll_*"
modes = ["shift"]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# the tester drives the link and pixel resets in shift mode
[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# clocks, the V-by-One pins, the functional resets and the test controls: driver only
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["vbo_lockn", "vbo_htpdn"]
reason = "V-by-One handshake pins from the panel, asynchronous to every clock"

[[crossing]]
scheme = "reset"
from = ["link_rst_n", "pix_rst_n"]
modes = ["func"]
reason = "asserted without a clock and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["link_rst_n", "pix_rst_n"]
modes = ["shift"]
reason = "test_mode hands the reset pins straight to the flops, so the tester controls every reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
mode = "func"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
