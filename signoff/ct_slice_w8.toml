include = ["signoff/ct_slice_w8.limits.toml", "flow/ct_slice_w8.feeds.toml"]
design = "$build/design.json"

# BUILD
# Release 1.4, the 8-way derivative of the second base. Trial layouts are judged from a copy of the
# build folder with -D build=FOLDER.
[vars]
build = "build/w8"

[files]
synth = "$build/synth/ct_slice.v"
def = "$build/layout/ct_slice.def"
gds = "$build/layout/ct_slice.gds"

# PIN ORDER
# The derivative keeps the second base's pins in the same edges and order, on an outline of its own.
[frozen]
start = "build/1g2lp/layout/ct_slice.def"
keep = ["pin_order"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ct_slice_1g2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ct_slice_1g2.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# NETLIST
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB side takes an access from its setup phase, and registers are word addressed"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_apb_core_reset_sync.stage1_q"]
modes = ["func"]
reason = "the core reset is synchronized for assertion and release in each receiving domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1_q"]
modes = ["func"]
reason = "the APB reset is synchronized for assertion and release in the pclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_side.request_q", "u_regs.acknowledge_q"]
reason = "four-phase request and acknowledge between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_side.request_write_q", "u_apb_side.request_address_q", "u_apb_side.request_wdata_q"]
to = ["u_regs.access_write_q", "u_regs.access_word_q", "u_regs.access_wdata_q"]
reason = "held while the request is high, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata_q", "u_regs.response_error_q"]
to = ["u_apb_side.prdata_q", "u_apb_side.pslverr_q"]
reason = "held while the acknowledge is high, captured on the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

[power]
mode = "func"
workload = "test=workload"
