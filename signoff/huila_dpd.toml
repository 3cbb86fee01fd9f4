include = "signoff/huila_dpd.limits.toml"
design = "designs/huila_dpd.json"

[files]
synth = "build/huila_dpd/synth.v"
def = "build/huila_dpd/final.def"
gds = "build/huila_dpd/final.gds"

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 3]
output_pct = [0, 3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/huila_dpd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huila_dpd.shift.sdc"]

[[macro]]
name = "dpd_chain"
lef = "build/dpd_chain/abstract/dpd_chain.lef"
gds = "build/dpd_chain/final.gds"
lib = { slow = "build/dpd_chain/abstract/dpd_chain_SS.lib", typical = "build/dpd_chain/abstract/dpd_chain_TT.lib", fast = "build/dpd_chain/abstract/dpd_chain_FF.lib" }

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched by location after global placement"
