# Sign-off configuration of the block as built; the limits come from the specification
# Each revision adds its own design and layout files: the base by default, the ECO with -D variant=eco.
include = ["signoff/dpb.limits.toml", "signoff/dpb-$variant.toml"]
patience = 3

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/dpb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpb_shift.sdc"]

# The layout uses a run-time copy of the kit's LEF that gives each input an antenna gate area,
# made by flow/sram_views.py, so the antenna check sees the macro's pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

# internal crossings, by scheme

# configuration loads
[[crossing]]
scheme = "synchroniser"
from = ["u_engine_regs.u_config_load.request", "u_packer.u_config_load.request", "u_parser.u_config_load.request",
        "u_read_sched.u_config_load.request", "u_training.u_config_load.request",
        "u_clock_steer.u_config_load.request"]
reason = "config_load flips its request when hclk takes a new stable word, and not again until the acknowledge has come back, and takes it into the destination through sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine_regs.u_config_load.seen", "u_packer.u_config_load.seen", "u_parser.u_config_load.seen",
        "u_read_sched.u_config_load.seen", "u_training.u_config_load.seen", "u_clock_steer.u_config_load.seen"]
reason = "the destination's last seen request, which changes only on the copy's own load, taken back into hclk through sync_bit as config_load's acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_engine_regs.u_config_load.stable", "u_packer.u_config_load.stable", "u_parser.u_config_load.stable",
        "u_read_sched.u_config_load.stable", "u_training.u_config_load.stable", "u_clock_steer.u_config_load.stable"]
reason = "stable configuration words, which hclk takes from the held registers only while its request equals the acknowledge and then leaves alone until the acknowledge has come back; the destination copies them on the load that the request's flip gives through u_request_sync"

# destination resets into the configuration loads
[[crossing]]
scheme = "other"
from = ["u_link_reset.stage[1]", "u_pix_reset.stage[1]"]
to = ["u_engine_regs.u_config_load.request", "u_packer.u_config_load.request", "u_parser.u_config_load.request",
      "u_read_sched.u_config_load.request", "u_training.u_config_load.request", "u_clock_steer.u_config_load.request",
      "u_engine_regs.u_config_load.u_acknowledge_sync.stage", "u_packer.u_config_load.u_acknowledge_sync.stage",
      "u_parser.u_config_load.u_acknowledge_sync.stage", "u_read_sched.u_config_load.u_acknowledge_sync.stage",
      "u_training.u_config_load.u_acknowledge_sync.stage", "u_clock_steer.u_config_load.u_acknowledge_sync.stage"]
reason = "each destination's synchronized reset clears its config_load request and sets the acknowledge's sync_bit in hclk at once, so hclk holds the stable word while the destination is in reset and until its reload has come back, and hresetn gives the destination no edge to copy on; neither flop changes on the hclk edge at which the reset lets go"

[[crossing]]
scheme = "reset"
from = ["u_link_reset.stage[1]"]
to = ["u_read_sched.u_link_catch.stage"]
reason = "the link domain's synchronized reset clears the pixel side's catch of it at once, and the catch, a reset_sync, lets it go on pix_clk"

# link state into the pixel domain
[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset.stage[1]"]
to = ["u_read_sched.u_link_sync.stage"]
reason = "the link domain's synchronized reset, taken as data by sync_bit; the pixel side counts the link as up three cycles after it rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_packer.frame_toggle", "u_parser.msa_toggle"]
reason = "one toggle per frame start with flips at least 128 link cycles apart and the last with the newest start, or per MSA packet with flips at least 48 link cycles apart and the last after the newest packet, taken through sync_bit and turned into a pulse by edge detection"

[[crossing]]
scheme = "qualified"
from = ["u_packer.frame_base_left", "u_packer.frame_base_right"]
to = ["u_read_sched.base_left", "u_read_sched.base_right"]
reason = "two copies of the frame base slots, each written by the flip of frame_toggle that sets it to the copy's index and left alone for the next flip, at least 128 link cycles; the pixel side loads the copy that its synchronized toggle names on the toggle edge from u_frame_sync while the link is up"

[[crossing]]
scheme = "synchroniser"
from = ["u_steer.row_reached_left", "u_steer.row_reached_right"]
reason = "per half, a level that the write row's Gray source count has reached the newest frame's first row, set once and cleared only by the next frame start or a link reset, taken through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_parser.sent_mvid", "u_parser.sent_nvid"]
to = ["u_clock_steer.mailbox_mvid", "u_clock_steer.mailbox_nvid"]
reason = "Mvid and Nvid of the newest packet, written at a flip of msa_toggle or by a packet that completes in the two link cycles after it, and then left alone to the next flip, at least 48 link cycles (444 ns) later; the clock steering loads them on the toggle edge from u_msa_sync while the link is up, three to five pixel cycles after the flip (37.5 ns at 80 MHz to 263 ns at 19 MHz)"

[[crossing]]
scheme = "qualified"
from = ["u_parser.msa_report"]
to = ["u_parser.msa_copy"]
reason = "MSA values, written only as msa_request rises and left alone until its acknowledge has fallen; the registers load them on the rise of msa_request through u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_perf_monitor.sent_pixels", "u_perf_monitor.sent_busy"]
to = ["u_perf_monitor.perf_pixels", "u_perf_monitor.perf_busy"]
reason = "frame counts, written only as frame_request rises and left alone until its acknowledge has fallen; the registers load them on the rise of frame_request through u_request_sync"

# event handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.link_request", "u_ahb_regs.pix_request", "u_ahb_regs.gen_link_event[*].u_request_sync.stage",
        "u_ahb_regs.gen_pix_event[*].u_request_sync.stage", "u_parser.msa_request", "u_parser.request_seen",
        "u_perf_monitor.frame_request", "u_perf_monitor.u_request_sync.stage"]
reason = "four-phase request and acknowledge levels, each through sync_bit; a request is held until its acknowledge returns"

# row counts
[[crossing]]
scheme = "synchroniser"
from = ["u_steer.u_fill_left.gray", "u_steer.u_fill_right.gray"]
reason = "gray_sync row counts, which step by one per link cycle, so one bit changes at a time"

# LINK_STATE
[[crossing]]
scheme = "synchroniser"
from = ["u_deskew.aligned", "u_training.state", "u_training.u_htpdn_sync.stage[1]", "u_training.u_lockn_sync.stage[1]"]
reason = "status levels for LINK_STATE, each bit through sync_bit; the specification lets the two-bit TRAINING field read a value in passing for one read"

# inputs that the specification leaves unread

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_size", "ahb_trans[0]"]
reason = "every access is a word access, so the byte address and HSIZE are ignored, and a transfer is taken on ahb_trans[1] alone (NONSEQ or SEQ)"

[[allow]]
what = "unread_input"
names = ["ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]",
         "ahb_wdata[31]"]
reason = "no register has a writable field above bit 24, where STEER_CTRL.TARGET_ROWS ends"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
mode = "func"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
