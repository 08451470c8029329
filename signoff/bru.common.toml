# Gozo-BRU sign-off settings that both speed grades share

# Port drivers and loads, in every mode (the reasons are in the SDC)
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Functional mode holds scan_en low, and the scan pins carry no data then.
# They keep the budgets that the SDC gives them, those of the neighbouring
# ports of their clock: the APB chain's pins pclk's, the rest the core's.
[[timing.port]]
name = "scan_in[16]"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_out[16]"
modes = ["func"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Shift mode: every pin on the tester gets a fifth of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Macros, with our own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the clock tree is built"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released by u_rst_core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released by u_rst_apb"

# APB four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "request level, pclk to clk, through u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "acknowledge level, clk to pclk, through u_apb.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.u_stage2"]
reason = "core reset state, clk to pclk, through u_apb.u_core_rst_sync, so that the APB side answers alone while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr_hold", "u_apb.write_hold", "u_apb.wdata_hold"]
reason = "address and write data held by the APB side from before req rises until ack has fallen, used only while the synchronized req is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_core", "u_regs.slverr_core"]
reason = "answer held by the core side from before ack rises until the next access, taken only while the synchronized ack is high"

# Structure
[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "an access takes several pclk cycles through the handshake, so apb_ready can never rise in the setup phase and the slave needs no apb_enable; only an assertion reads it"
