include = ["signoff/lulua_d2d.limits.toml", "signoff/lulua_d2d.sources.toml"]
design = "designs/lulua_d2d.json"

[files]
synth = "build/lulua_d2d/synth/synth.v"
def = "build/lulua_d2d/final.def"
gds = "build/lulua_d2d/final.gds"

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

# release 1.2: at least 10% under release 1.1's 367.9 mW, each partition at its own run's power
[[goal]]
figure = "power_mw"
max = 331

# release 1.2: at most 5% over release 1.1's standard-cell area, spare cells included
[[goal]]
figure = "cell_area_um2"
max = 8713
