# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# In func the scan ports are timed on their chain's clock with half a period each side.
[[timing.port]]
name = "scan_in[14]"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[14]"
modes = ["func"]
output_ns = [0.0, 1.25]
load_ff = 10

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10

# In shift every data port keeps half a scan_clk period each side.
[[timing.port]]
name = ["afe_*", "fmt_*", "ring_in_*", "svc_ready", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ring_out_*", "svc_data", "svc_valid", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = ["clk_ch", "clk_svc", "clk_ring", "rst_ch_n", "rst_svc_n", "rst_ring_n", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"

# SRAMS
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after the floorplan, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_ch_n", "rst_svc_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset asserts at its own synchronizer's first stage and leaves it on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_results.u_fifo.write_gray*", "u_results.u_fifo.read_gray*"]
reason = "Gray pointers of the result FIFO, one bit moving a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.request_toggle*", "u_regs.response_toggle*"]
reason = "toggles of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_ch.rst_sync*", "u_reset_sync_svc.rst_sync*", "u_reset_sync_ring.rst_sync*", "u_regs.ch_reset_flag*", "u_ring_if.reset_ack*"]
reason = "each domain's reset state, the clk_ch reset flag and its acknowledge, seen from the other domains"

[[crossing]]
scheme = "qualified"
from = ["u_results.u_fifo.entry*"]
reason = "FIFO words, read on clk_svc only where the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.request_*", "u_regs.response_*"]
reason = "held request and response, read only after the toggle has passed its synchronizer"

# SPARE CELLS
# The spare cells of doc/plan.rst (Spare cells) need no entry. Their gates are tied low
# through routed nets with open outputs, and their flops are clocked, scanned and tied, and
# the structure, equivalence, rtl, gatesim and electrical checks raise nothing against them.
