include = ["signoff/lulua_d2d.limits.toml", "signoff/lulua_d2d.sources.toml"]
name = "lulua_d2d_bytes"
design = "designs/lulua_d2d_bytes.json"

[files]
synth = "build/lulua_d2d_bytes/synth/synth.v"
def = "build/lulua_d2d_bytes/final.def"
gds = "build/lulua_d2d_bytes/final.gds"

# the released top's routed database before fill, so that fill counts as no change
[frozen]
start = "build/lulua_d2d/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds logic to the routed top of release 1.0 and moves or removes none of its cells"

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
reason = "scan flops are swapped in and the chains stitched by the layout flow"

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

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# 1.5 times the estimate of 390 cells in the ECO's run record
[[goal]]
figure = "cells_added"
max = 585

[[goal]]
figure = "bench_nak_to_replay"
max = 8
