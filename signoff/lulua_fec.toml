include = "signoff/lulua_fec.limits.toml"
design = "designs/lulua_fec.json"

[files]
synth = "build/lulua_fec/synth/synth.v"
def = "build/lulua_fec/final.def"
gds = "build/lulua_fec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lulua_fec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lulua_fec.shift.sdc"]

# port budgets, derived from the top's in the Lulua-D2D port budgets
[[timing.port]]
name = ["phy_rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = ["phy_tx_data*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["lk_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_capture.pointer_gray_q*", "u_rx_capture.active_q*"]
reason = "receive write pointer as a Gray code and receive reset state, one sync_bit for each bit"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "raw receive reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set before a test starts and held for all of it"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the receive domain to the core domain, added by the stitch step; they are transparent on the low clock phase and hold the shifted bit for half a cycle"

# release 1.2: at most 5% over release 1.1's standard-cell area, spare cells included
[[goal]]
figure = "cell_area_um2"
max = 6459
