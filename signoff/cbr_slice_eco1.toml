include = "signoff/cbr_slice.limits.toml"
name = "cbr_slice-eco1"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/cbr_slice.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# release 1.0's routed layout, which the ECO may only add to
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
# The new registers join the clock tree as sinks of the leaf nets of their neighbours, four
# at most on a leaf: each bank's pass stages, pending sets, pass address, correction flags
# and injection state under the bank's gate, and the register block's position fields on
# the core clock. No tree cell is added, moved or resized.
except = [
    "u_dir.g_bank*.u_bank.s3_fixable*",
    "u_dir.g_bank*.u_bank.fix_*",
    "u_dir.g_bank*.u_bank.pass_set*",
    "u_dir.g_bank*.u_bank.pass_ways*",
    "u_dir.g_bank*.u_bank.inject_*",
    "u_csr.err_inject_first*",
    "u_csr.err_inject_second*",
]
reason = "the functional ECO of release 1.1 adds the correction write-back and the injection positions to release 1.0's routed database, and its new registers are clock-tree sinks"

[[mode]]
name = "func"
sdc = ["constraints/cbr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbr_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/src/tb/models/fakeregfile_128x64.v"]

# ports that the locked limits leave out, and every port in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "a_*"
modes = ["shift"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "b_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_toggle", "u_csr.ack_toggle"]
reason = "request and acknowledgment toggles of the register port, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.request_write", "u_csr.request_index", "u_csr.request_wdata", "u_csr.read_hold"]
reason = "register request fields and read data, held stable until the toggle that qualifies them has crossed"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_csr_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage synchronizer in every clock domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_csr_n"]
modes = ["shift"]
reason = "in test mode the reset pins reach the registers directly, so scan controls them; they are held during shift"

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after the first global placement; in RTL the scan outputs are tied low"

# structure
[[allow]]
what = "constant_output"
names = ["a_rx_credit[0]"]
reason = "A's home sends no request to the slice, so port A's REQ channel returns no credit"

[[allow]]
what = "unread_input"
names = ["b_tx_credit[0]", "csr_addr[0]", "csr_addr[1]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the slice sends no request to B, register addresses are word-aligned, and no register field lies above bit 19"

# the ECO's own targets, from its plan (record r24): the patch cells with their tap and
# pin buffers (about 5,300), repair and hold buffers for at most 4,700 more, no cell of
# release 1.0 resized or moved, and the 14,000 nets that the ECO routes again with about
# as many neighbours that the router redraws
[[goal]]
figure = "cells_added"
max = 10000

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30000
