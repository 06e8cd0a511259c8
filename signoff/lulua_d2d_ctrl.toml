include = ["signoff/lulua_d2d.limits.toml", "signoff/lulua_d2d.sources.toml"]
name = "lulua_d2d_ctrl"
design = "designs/lulua_d2d_ctrl.json"

[files]
synth = "build/lulua_d2d_ctrl/synth/synth.v"
def = "build/lulua_d2d_ctrl/final.def"
gds = "build/lulua_d2d_ctrl/final.gds"

# the released top of release 1.2, routed and filled; only M1 to M7 may change
[frozen]
start = "build/lulua_d2d/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.3 is a metal-only ECO: it rewires spare cells of release 1.2 on M1 to M7 and keeps the power mesh on M8 and M9, with its vias from M7, which no signal net uses"

[[mode]]
name = "func"
sdc = ["constraints/lulua_d2d.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lulua_d2d.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "lulua_fec"
lef = "build/lulua_fec/views/lulua_fec.lef"
gds = "build/lulua_fec/final.gds"
lib = { slow = "build/lulua_fec/views/lulua_fec.slow.lib", typical = "build/lulua_fec/views/lulua_fec.typical.lib", fast = "build/lulua_fec/views/lulua_fec.fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow, and the ECO stitches its spare flop into a chain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["phy*_rx_rst_n"]
reason = "raw receive resets that go straight to the rx_rst_n pins of the partitions, whose own reset synchronizers the partition's sign-off checks"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
reason = "scan inputs: in operation scan_en holds every scan flop on its functional input, and in shift the receive domains run on core_clk"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection attributes; every register answers whatever the access type, as the interface document states"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set before a test starts and held for all of it"

# a metal-only ECO adds, removes, resizes and moves no cell: the spares that it uses were
# placed in release 1.2
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# release 1.2's goals
[[goal]]
figure = "power_mw"
max = 331

[[goal]]
figure = "cell_area_um2"
max = 8713
