include = "signoff/brx.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/brx/1_synth.v"
odb = "build/brx/final.odb"
gds = "build/brx/final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/brx_func.sdc"]

# scan shift, every clock port on the 100 MHz test clock
[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]

# release 1.2: power and area below release 1.1's (124.34 mW, 23,516.8 um2)
# without buying them with timing margin
[[goal]]
figure = "power_mw"
max = 118.1

[[goal]]
figure = "cell_area_um2"
max = 22575

[[goal]]
figure = "setup_slack_ns"
min = 0.003

[[goal]]
figure = "hold_slack_ns"
min = 0.003

# SRAM macros
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/fakeram7_64x28.v"]

# ports the function leaves fixed or unread
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every register access completes, so both responses are always OKAY"

[[allow]]
what = "unread_input"
names = ["gr_desc[59]", "gr_desc[60]", "gr_desc[61]", "gr_desc[62]", "gr_desc[63]"]
reason = "the grant descriptor's top five bits are reserved"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

# lane clocks into the core
[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_lane.u_pointer_sync.d*"]
reason = "the Gray write pointer register ahead of its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_lane.u_rx_reset.*"]
reason = "the lane reset state through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_port*.u_lane.fifo_memory*"]
reason = "FIFO words are read only below the synchronized write pointer"

# raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
modes = ["func"]
reason = "each reset is synchronized on both edges in its own domain"

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after synthesis; scan_out is tied low in the RTL"

# lane reset faults; the other two patches in tests/faults change no pin in RTL simulation
[[fault]]
patch = "tests/faults/lane_reset_unseen.patch"
fails = "bench:run/test=truncate+reset_lane,seed=1"

# burst state faults, each caught by the STATUS reads of the status_bits run
[[fault]]
patch = "tests/cases/status_bits_tied_low.patch"
fails = "bench:run/test=regs+grants+status_bits+grant_window+codec_change+grant_timing,seed=1"

[[fault]]
patch = "tests/cases/status_bits_no_lane_reset.patch"
fails = "bench:run/test=regs+grants+status_bits+grant_window+codec_change+grant_timing,seed=1"
