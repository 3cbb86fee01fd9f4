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

# bumps on a 40 um checkerboard, VDD and VSS alternating, each a 16 um pad
# that meets the M9 straps of its rail beneath it
[power]
sources.VDD = [
    ["M9", 8.68, 12], ["M9", 8.68, 16], ["M9", 8.68, 20], ["M9", 8.68, 24], ["M9", 8.68, 28],
    ["M9", 14.68, 12], ["M9", 14.68, 16], ["M9", 14.68, 20], ["M9", 14.68, 24], ["M9", 14.68, 28],
    ["M9", 8.68, 92], ["M9", 8.68, 96], ["M9", 8.68, 100], ["M9", 8.68, 104], ["M9", 8.68, 108],
    ["M9", 14.68, 92], ["M9", 14.68, 96], ["M9", 14.68, 100], ["M9", 14.68, 104], ["M9", 14.68, 108],
    ["M9", 8.68, 172], ["M9", 8.68, 176], ["M9", 8.68, 180], ["M9", 8.68, 184], ["M9", 8.68, 188],
    ["M9", 14.68, 172], ["M9", 14.68, 176], ["M9", 14.68, 180], ["M9", 14.68, 184], ["M9", 14.68, 188],
    ["M9", 8.68, 252], ["M9", 8.68, 256], ["M9", 8.68, 260], ["M9", 8.68, 264], ["M9", 8.68, 268],
    ["M9", 14.68, 252], ["M9", 14.68, 256], ["M9", 14.68, 260], ["M9", 14.68, 264], ["M9", 14.68, 268],
    ["M9", 44.68, 52], ["M9", 44.68, 56], ["M9", 44.68, 60], ["M9", 44.68, 64], ["M9", 44.68, 68],
    ["M9", 50.68, 52], ["M9", 50.68, 56], ["M9", 50.68, 60], ["M9", 50.68, 64], ["M9", 50.68, 68],
    ["M9", 44.68, 132], ["M9", 44.68, 136], ["M9", 44.68, 140], ["M9", 44.68, 144], ["M9", 44.68, 148],
    ["M9", 50.68, 132], ["M9", 50.68, 136], ["M9", 50.68, 140], ["M9", 50.68, 144], ["M9", 50.68, 148],
    ["M9", 44.68, 212], ["M9", 44.68, 216], ["M9", 44.68, 220], ["M9", 44.68, 224], ["M9", 44.68, 228],
    ["M9", 50.68, 212], ["M9", 50.68, 216], ["M9", 50.68, 220], ["M9", 50.68, 224], ["M9", 50.68, 228],
    ["M9", 44.68, 292], ["M9", 44.68, 296], ["M9", 44.68, 300], ["M9", 44.68, 304], ["M9", 44.68, 308],
    ["M9", 50.68, 292], ["M9", 50.68, 296], ["M9", 50.68, 300], ["M9", 50.68, 304], ["M9", 50.68, 308],
    ["M9", 80.68, 12], ["M9", 80.68, 16], ["M9", 80.68, 20], ["M9", 80.68, 24], ["M9", 80.68, 28],
    ["M9", 86.68, 12], ["M9", 86.68, 16], ["M9", 86.68, 20], ["M9", 86.68, 24], ["M9", 86.68, 28],
    ["M9", 92.68, 12], ["M9", 92.68, 16], ["M9", 92.68, 20], ["M9", 92.68, 24], ["M9", 92.68, 28],
    ["M9", 80.68, 92], ["M9", 80.68, 96], ["M9", 80.68, 100], ["M9", 80.68, 104], ["M9", 80.68, 108],
    ["M9", 86.68, 92], ["M9", 86.68, 96], ["M9", 86.68, 100], ["M9", 86.68, 104], ["M9", 86.68, 108],
    ["M9", 92.68, 92], ["M9", 92.68, 96], ["M9", 92.68, 100], ["M9", 92.68, 104], ["M9", 92.68, 108],
    ["M9", 80.68, 172], ["M9", 80.68, 176], ["M9", 80.68, 180], ["M9", 80.68, 184], ["M9", 80.68, 188],
    ["M9", 86.68, 172], ["M9", 86.68, 176], ["M9", 86.68, 180], ["M9", 86.68, 184], ["M9", 86.68, 188],
    ["M9", 92.68, 172], ["M9", 92.68, 176], ["M9", 92.68, 180], ["M9", 92.68, 184], ["M9", 92.68, 188],
    ["M9", 80.68, 252], ["M9", 80.68, 256], ["M9", 80.68, 260], ["M9", 80.68, 264], ["M9", 80.68, 268],
    ["M9", 86.68, 252], ["M9", 86.68, 256], ["M9", 86.68, 260], ["M9", 86.68, 264], ["M9", 86.68, 268],
    ["M9", 92.68, 252], ["M9", 92.68, 256], ["M9", 92.68, 260], ["M9", 92.68, 264], ["M9", 92.68, 268],
    ["M9", 122.68, 52], ["M9", 122.68, 56], ["M9", 122.68, 60], ["M9", 122.68, 64], ["M9", 122.68, 68],
    ["M9", 128.68, 52], ["M9", 128.68, 56], ["M9", 128.68, 60], ["M9", 128.68, 64], ["M9", 128.68, 68],
    ["M9", 134.68, 52], ["M9", 134.68, 56], ["M9", 134.68, 60], ["M9", 134.68, 64], ["M9", 134.68, 68],
    ["M9", 122.68, 132], ["M9", 122.68, 136], ["M9", 122.68, 140], ["M9", 122.68, 144], ["M9", 122.68, 148],
    ["M9", 128.68, 132], ["M9", 128.68, 136], ["M9", 128.68, 140], ["M9", 128.68, 144], ["M9", 128.68, 148],
    ["M9", 134.68, 132], ["M9", 134.68, 136], ["M9", 134.68, 140], ["M9", 134.68, 144], ["M9", 134.68, 148],
    ["M9", 122.68, 212], ["M9", 122.68, 216], ["M9", 122.68, 220], ["M9", 122.68, 224], ["M9", 122.68, 228],
    ["M9", 128.68, 212], ["M9", 128.68, 216], ["M9", 128.68, 220], ["M9", 128.68, 224], ["M9", 128.68, 228],
    ["M9", 134.68, 212], ["M9", 134.68, 216], ["M9", 134.68, 220], ["M9", 134.68, 224], ["M9", 134.68, 228],
    ["M9", 122.68, 292], ["M9", 122.68, 296], ["M9", 122.68, 300], ["M9", 122.68, 304], ["M9", 122.68, 308],
    ["M9", 128.68, 292], ["M9", 128.68, 296], ["M9", 128.68, 300], ["M9", 128.68, 304], ["M9", 128.68, 308],
    ["M9", 134.68, 292], ["M9", 134.68, 296], ["M9", 134.68, 300], ["M9", 134.68, 304], ["M9", 134.68, 308],
    ["M9", 164.68, 12], ["M9", 164.68, 16], ["M9", 164.68, 20], ["M9", 164.68, 24], ["M9", 164.68, 28],
    ["M9", 170.68, 12], ["M9", 170.68, 16], ["M9", 170.68, 20], ["M9", 170.68, 24], ["M9", 170.68, 28],
    ["M9", 164.68, 92], ["M9", 164.68, 96], ["M9", 164.68, 100], ["M9", 164.68, 104], ["M9", 164.68, 108],
    ["M9", 170.68, 92], ["M9", 170.68, 96], ["M9", 170.68, 100], ["M9", 170.68, 104], ["M9", 170.68, 108],
    ["M9", 164.68, 172], ["M9", 164.68, 176], ["M9", 164.68, 180], ["M9", 164.68, 184], ["M9", 164.68, 188],
    ["M9", 170.68, 172], ["M9", 170.68, 176], ["M9", 170.68, 180], ["M9", 170.68, 184], ["M9", 170.68, 188],
    ["M9", 164.68, 252], ["M9", 164.68, 256], ["M9", 164.68, 260], ["M9", 164.68, 264], ["M9", 164.68, 268],
    ["M9", 170.68, 252], ["M9", 170.68, 256], ["M9", 170.68, 260], ["M9", 170.68, 264], ["M9", 170.68, 268],
    ["M9", 200.68, 52], ["M9", 200.68, 56], ["M9", 200.68, 60], ["M9", 200.68, 64], ["M9", 200.68, 68],
    ["M9", 206.68, 52], ["M9", 206.68, 56], ["M9", 206.68, 60], ["M9", 206.68, 64], ["M9", 206.68, 68],
    ["M9", 212.68, 52], ["M9", 212.68, 56], ["M9", 212.68, 60], ["M9", 212.68, 64], ["M9", 212.68, 68],
    ["M9", 200.68, 132], ["M9", 200.68, 136], ["M9", 200.68, 140], ["M9", 200.68, 144], ["M9", 200.68, 148],
    ["M9", 206.68, 132], ["M9", 206.68, 136], ["M9", 206.68, 140], ["M9", 206.68, 144], ["M9", 206.68, 148],
    ["M9", 212.68, 132], ["M9", 212.68, 136], ["M9", 212.68, 140], ["M9", 212.68, 144], ["M9", 212.68, 148],
    ["M9", 200.68, 212], ["M9", 200.68, 216], ["M9", 200.68, 220], ["M9", 200.68, 224], ["M9", 200.68, 228],
    ["M9", 206.68, 212], ["M9", 206.68, 216], ["M9", 206.68, 220], ["M9", 206.68, 224], ["M9", 206.68, 228],
    ["M9", 212.68, 212], ["M9", 212.68, 216], ["M9", 212.68, 220], ["M9", 212.68, 224], ["M9", 212.68, 228],
    ["M9", 200.68, 292], ["M9", 200.68, 296], ["M9", 200.68, 300], ["M9", 200.68, 304], ["M9", 200.68, 308],
    ["M9", 206.68, 292], ["M9", 206.68, 296], ["M9", 206.68, 300], ["M9", 206.68, 304], ["M9", 206.68, 308],
    ["M9", 212.68, 292], ["M9", 212.68, 296], ["M9", 212.68, 300], ["M9", 212.68, 304], ["M9", 212.68, 308],
    ["M9", 242.68, 12], ["M9", 242.68, 16], ["M9", 242.68, 20], ["M9", 242.68, 24], ["M9", 242.68, 28],
    ["M9", 248.68, 12], ["M9", 248.68, 16], ["M9", 248.68, 20], ["M9", 248.68, 24], ["M9", 248.68, 28],
    ["M9", 254.68, 12], ["M9", 254.68, 16], ["M9", 254.68, 20], ["M9", 254.68, 24], ["M9", 254.68, 28],
    ["M9", 242.68, 92], ["M9", 242.68, 96], ["M9", 242.68, 100], ["M9", 242.68, 104], ["M9", 242.68, 108],
    ["M9", 248.68, 92], ["M9", 248.68, 96], ["M9", 248.68, 100], ["M9", 248.68, 104], ["M9", 248.68, 108],
    ["M9", 254.68, 92], ["M9", 254.68, 96], ["M9", 254.68, 100], ["M9", 254.68, 104], ["M9", 254.68, 108],
    ["M9", 242.68, 172], ["M9", 242.68, 176], ["M9", 242.68, 180], ["M9", 242.68, 184], ["M9", 242.68, 188],
    ["M9", 248.68, 172], ["M9", 248.68, 176], ["M9", 248.68, 180], ["M9", 248.68, 184], ["M9", 248.68, 188],
    ["M9", 254.68, 172], ["M9", 254.68, 176], ["M9", 254.68, 180], ["M9", 254.68, 184], ["M9", 254.68, 188],
    ["M9", 242.68, 252], ["M9", 242.68, 256], ["M9", 242.68, 260], ["M9", 242.68, 264], ["M9", 242.68, 268],
    ["M9", 248.68, 252], ["M9", 248.68, 256], ["M9", 248.68, 260], ["M9", 248.68, 264], ["M9", 248.68, 268],
    ["M9", 254.68, 252], ["M9", 254.68, 256], ["M9", 254.68, 260], ["M9", 254.68, 264], ["M9", 254.68, 268],
    ["M9", 284.68, 52], ["M9", 284.68, 56], ["M9", 284.68, 60], ["M9", 284.68, 64], ["M9", 284.68, 68],
    ["M9", 290.68, 52], ["M9", 290.68, 56], ["M9", 290.68, 60], ["M9", 290.68, 64], ["M9", 290.68, 68],
    ["M9", 284.68, 132], ["M9", 284.68, 136], ["M9", 284.68, 140], ["M9", 284.68, 144], ["M9", 284.68, 148],
    ["M9", 290.68, 132], ["M9", 290.68, 136], ["M9", 290.68, 140], ["M9", 290.68, 144], ["M9", 290.68, 148],
    ["M9", 284.68, 212], ["M9", 284.68, 216], ["M9", 284.68, 220], ["M9", 284.68, 224], ["M9", 284.68, 228],
    ["M9", 290.68, 212], ["M9", 290.68, 216], ["M9", 290.68, 220], ["M9", 290.68, 224], ["M9", 290.68, 228],
    ["M9", 284.68, 292], ["M9", 284.68, 296], ["M9", 284.68, 300], ["M9", 284.68, 304], ["M9", 284.68, 308],
    ["M9", 290.68, 292], ["M9", 290.68, 296], ["M9", 290.68, 300], ["M9", 290.68, 304], ["M9", 290.68, 308],
    ["M9", 320.68, 12], ["M9", 320.68, 16], ["M9", 320.68, 20], ["M9", 320.68, 24], ["M9", 320.68, 28],
    ["M9", 326.68, 12], ["M9", 326.68, 16], ["M9", 326.68, 20], ["M9", 326.68, 24], ["M9", 326.68, 28],
    ["M9", 332.68, 12], ["M9", 332.68, 16], ["M9", 332.68, 20], ["M9", 332.68, 24], ["M9", 332.68, 28],
    ["M9", 320.68, 92], ["M9", 320.68, 96], ["M9", 320.68, 100], ["M9", 320.68, 104], ["M9", 320.68, 108],
    ["M9", 326.68, 92], ["M9", 326.68, 96], ["M9", 326.68, 100], ["M9", 326.68, 104], ["M9", 326.68, 108],
    ["M9", 332.68, 92], ["M9", 332.68, 96], ["M9", 332.68, 100], ["M9", 332.68, 104], ["M9", 332.68, 108],
    ["M9", 320.68, 172], ["M9", 320.68, 176], ["M9", 320.68, 180], ["M9", 320.68, 184], ["M9", 320.68, 188],
    ["M9", 326.68, 172], ["M9", 326.68, 176], ["M9", 326.68, 180], ["M9", 326.68, 184], ["M9", 326.68, 188],
    ["M9", 332.68, 172], ["M9", 332.68, 176], ["M9", 332.68, 180], ["M9", 332.68, 184], ["M9", 332.68, 188],
    ["M9", 320.68, 252], ["M9", 320.68, 256], ["M9", 320.68, 260], ["M9", 320.68, 264], ["M9", 320.68, 268],
    ["M9", 326.68, 252], ["M9", 326.68, 256], ["M9", 326.68, 260], ["M9", 326.68, 264], ["M9", 326.68, 268],
    ["M9", 332.68, 252], ["M9", 332.68, 256], ["M9", 332.68, 260], ["M9", 332.68, 264], ["M9", 332.68, 268],
    ["M9", 362.68, 52], ["M9", 362.68, 56], ["M9", 362.68, 60], ["M9", 362.68, 64], ["M9", 362.68, 68],
    ["M9", 368.68, 52], ["M9", 368.68, 56], ["M9", 368.68, 60], ["M9", 368.68, 64], ["M9", 368.68, 68],
    ["M9", 374.68, 52], ["M9", 374.68, 56], ["M9", 374.68, 60], ["M9", 374.68, 64], ["M9", 374.68, 68],
    ["M9", 362.68, 132], ["M9", 362.68, 136], ["M9", 362.68, 140], ["M9", 362.68, 144], ["M9", 362.68, 148],
    ["M9", 368.68, 132], ["M9", 368.68, 136], ["M9", 368.68, 140], ["M9", 368.68, 144], ["M9", 368.68, 148],
    ["M9", 374.68, 132], ["M9", 374.68, 136], ["M9", 374.68, 140], ["M9", 374.68, 144], ["M9", 374.68, 148],
    ["M9", 362.68, 212], ["M9", 362.68, 216], ["M9", 362.68, 220], ["M9", 362.68, 224], ["M9", 362.68, 228],
    ["M9", 368.68, 212], ["M9", 368.68, 216], ["M9", 368.68, 220], ["M9", 368.68, 224], ["M9", 368.68, 228],
    ["M9", 374.68, 212], ["M9", 374.68, 216], ["M9", 374.68, 220], ["M9", 374.68, 224], ["M9", 374.68, 228],
    ["M9", 362.68, 292], ["M9", 362.68, 296], ["M9", 362.68, 300], ["M9", 362.68, 304], ["M9", 362.68, 308],
    ["M9", 368.68, 292], ["M9", 368.68, 296], ["M9", 368.68, 300], ["M9", 368.68, 304], ["M9", 368.68, 308],
    ["M9", 374.68, 292], ["M9", 374.68, 296], ["M9", 374.68, 300], ["M9", 374.68, 304], ["M9", 374.68, 308],
    ["M9", 404.68, 12], ["M9", 404.68, 16], ["M9", 404.68, 20], ["M9", 404.68, 24], ["M9", 404.68, 28],
    ["M9", 410.68, 12], ["M9", 410.68, 16], ["M9", 410.68, 20], ["M9", 410.68, 24], ["M9", 410.68, 28],
    ["M9", 404.68, 92], ["M9", 404.68, 96], ["M9", 404.68, 100], ["M9", 404.68, 104], ["M9", 404.68, 108],
    ["M9", 410.68, 92], ["M9", 410.68, 96], ["M9", 410.68, 100], ["M9", 410.68, 104], ["M9", 410.68, 108],
    ["M9", 404.68, 172], ["M9", 404.68, 176], ["M9", 404.68, 180], ["M9", 404.68, 184], ["M9", 404.68, 188],
    ["M9", 410.68, 172], ["M9", 410.68, 176], ["M9", 410.68, 180], ["M9", 410.68, 184], ["M9", 410.68, 188],
    ["M9", 404.68, 252], ["M9", 404.68, 256], ["M9", 404.68, 260], ["M9", 404.68, 264], ["M9", 404.68, 268],
    ["M9", 410.68, 252], ["M9", 410.68, 256], ["M9", 410.68, 260], ["M9", 410.68, 264], ["M9", 410.68, 268],
    ["M9", 440.68, 52], ["M9", 440.68, 56], ["M9", 440.68, 60], ["M9", 440.68, 64], ["M9", 440.68, 68],
    ["M9", 446.68, 52], ["M9", 446.68, 56], ["M9", 446.68, 60], ["M9", 446.68, 64], ["M9", 446.68, 68],
    ["M9", 452.68, 52], ["M9", 452.68, 56], ["M9", 452.68, 60], ["M9", 452.68, 64], ["M9", 452.68, 68],
    ["M9", 440.68, 132], ["M9", 440.68, 136], ["M9", 440.68, 140], ["M9", 440.68, 144], ["M9", 440.68, 148],
    ["M9", 446.68, 132], ["M9", 446.68, 136], ["M9", 446.68, 140], ["M9", 446.68, 144], ["M9", 446.68, 148],
    ["M9", 452.68, 132], ["M9", 452.68, 136], ["M9", 452.68, 140], ["M9", 452.68, 144], ["M9", 452.68, 148],
    ["M9", 440.68, 212], ["M9", 440.68, 216], ["M9", 440.68, 220], ["M9", 440.68, 224], ["M9", 440.68, 228],
    ["M9", 446.68, 212], ["M9", 446.68, 216], ["M9", 446.68, 220], ["M9", 446.68, 224], ["M9", 446.68, 228],
    ["M9", 452.68, 212], ["M9", 452.68, 216], ["M9", 452.68, 220], ["M9", 452.68, 224], ["M9", 452.68, 228],
    ["M9", 440.68, 292], ["M9", 440.68, 296], ["M9", 440.68, 300], ["M9", 440.68, 304], ["M9", 440.68, 308],
    ["M9", 446.68, 292], ["M9", 446.68, 296], ["M9", 446.68, 300], ["M9", 446.68, 304], ["M9", 446.68, 308],
    ["M9", 452.68, 292], ["M9", 452.68, 296], ["M9", 452.68, 300], ["M9", 452.68, 304], ["M9", 452.68, 308],
    ["M9", 482.68, 12], ["M9", 482.68, 16], ["M9", 482.68, 20], ["M9", 482.68, 24], ["M9", 482.68, 28],
    ["M9", 488.68, 12], ["M9", 488.68, 16], ["M9", 488.68, 20], ["M9", 488.68, 24], ["M9", 488.68, 28],
    ["M9", 494.68, 12], ["M9", 494.68, 16], ["M9", 494.68, 20], ["M9", 494.68, 24], ["M9", 494.68, 28],
    ["M9", 482.68, 92], ["M9", 482.68, 96], ["M9", 482.68, 100], ["M9", 482.68, 104], ["M9", 482.68, 108],
    ["M9", 488.68, 92], ["M9", 488.68, 96], ["M9", 488.68, 100], ["M9", 488.68, 104], ["M9", 488.68, 108],
    ["M9", 494.68, 92], ["M9", 494.68, 96], ["M9", 494.68, 100], ["M9", 494.68, 104], ["M9", 494.68, 108],
    ["M9", 482.68, 172], ["M9", 482.68, 176], ["M9", 482.68, 180], ["M9", 482.68, 184], ["M9", 482.68, 188],
    ["M9", 488.68, 172], ["M9", 488.68, 176], ["M9", 488.68, 180], ["M9", 488.68, 184], ["M9", 488.68, 188],
    ["M9", 494.68, 172], ["M9", 494.68, 176], ["M9", 494.68, 180], ["M9", 494.68, 184], ["M9", 494.68, 188],
    ["M9", 482.68, 252], ["M9", 482.68, 256], ["M9", 482.68, 260], ["M9", 482.68, 264], ["M9", 482.68, 268],
    ["M9", 488.68, 252], ["M9", 488.68, 256], ["M9", 488.68, 260], ["M9", 488.68, 264], ["M9", 488.68, 268],
    ["M9", 494.68, 252], ["M9", 494.68, 256], ["M9", 494.68, 260], ["M9", 494.68, 264], ["M9", 494.68, 268],
    ["M9", 524.68, 52], ["M9", 524.68, 56], ["M9", 524.68, 60], ["M9", 524.68, 64], ["M9", 524.68, 68],
    ["M9", 530.68, 52], ["M9", 530.68, 56], ["M9", 530.68, 60], ["M9", 530.68, 64], ["M9", 530.68, 68],
    ["M9", 524.68, 132], ["M9", 524.68, 136], ["M9", 524.68, 140], ["M9", 524.68, 144], ["M9", 524.68, 148],
    ["M9", 530.68, 132], ["M9", 530.68, 136], ["M9", 530.68, 140], ["M9", 530.68, 144], ["M9", 530.68, 148],
    ["M9", 524.68, 212], ["M9", 524.68, 216], ["M9", 524.68, 220], ["M9", 524.68, 224], ["M9", 524.68, 228],
    ["M9", 530.68, 212], ["M9", 530.68, 216], ["M9", 530.68, 220], ["M9", 530.68, 224], ["M9", 530.68, 228],
    ["M9", 524.68, 292], ["M9", 524.68, 296], ["M9", 524.68, 300], ["M9", 524.68, 304], ["M9", 524.68, 308],
    ["M9", 530.68, 292], ["M9", 530.68, 296], ["M9", 530.68, 300], ["M9", 530.68, 304], ["M9", 530.68, 308],
    ["M9", 560.68, 12], ["M9", 560.68, 16], ["M9", 560.68, 20], ["M9", 560.68, 24], ["M9", 560.68, 28],
    ["M9", 566.68, 12], ["M9", 566.68, 16], ["M9", 566.68, 20], ["M9", 566.68, 24], ["M9", 566.68, 28],
    ["M9", 572.68, 12], ["M9", 572.68, 16], ["M9", 572.68, 20], ["M9", 572.68, 24], ["M9", 572.68, 28],
    ["M9", 560.68, 92], ["M9", 560.68, 96], ["M9", 560.68, 100], ["M9", 560.68, 104], ["M9", 560.68, 108],
    ["M9", 566.68, 92], ["M9", 566.68, 96], ["M9", 566.68, 100], ["M9", 566.68, 104], ["M9", 566.68, 108],
    ["M9", 572.68, 92], ["M9", 572.68, 96], ["M9", 572.68, 100], ["M9", 572.68, 104], ["M9", 572.68, 108],
    ["M9", 560.68, 172], ["M9", 560.68, 176], ["M9", 560.68, 180], ["M9", 560.68, 184], ["M9", 560.68, 188],
    ["M9", 566.68, 172], ["M9", 566.68, 176], ["M9", 566.68, 180], ["M9", 566.68, 184], ["M9", 566.68, 188],
    ["M9", 572.68, 172], ["M9", 572.68, 176], ["M9", 572.68, 180], ["M9", 572.68, 184], ["M9", 572.68, 188],
    ["M9", 560.68, 252], ["M9", 560.68, 256], ["M9", 560.68, 260], ["M9", 560.68, 264], ["M9", 560.68, 268],
    ["M9", 566.68, 252], ["M9", 566.68, 256], ["M9", 566.68, 260], ["M9", 566.68, 264], ["M9", 566.68, 268],
    ["M9", 572.68, 252], ["M9", 572.68, 256], ["M9", 572.68, 260], ["M9", 572.68, 264], ["M9", 572.68, 268],
    ["M9", 602.68, 52], ["M9", 602.68, 56], ["M9", 602.68, 60], ["M9", 602.68, 64], ["M9", 602.68, 68],
    ["M9", 608.68, 52], ["M9", 608.68, 56], ["M9", 608.68, 60], ["M9", 608.68, 64], ["M9", 608.68, 68],
    ["M9", 614.68, 52], ["M9", 614.68, 56], ["M9", 614.68, 60], ["M9", 614.68, 64], ["M9", 614.68, 68],
    ["M9", 602.68, 132], ["M9", 602.68, 136], ["M9", 602.68, 140], ["M9", 602.68, 144], ["M9", 602.68, 148],
    ["M9", 608.68, 132], ["M9", 608.68, 136], ["M9", 608.68, 140], ["M9", 608.68, 144], ["M9", 608.68, 148],
    ["M9", 614.68, 132], ["M9", 614.68, 136], ["M9", 614.68, 140], ["M9", 614.68, 144], ["M9", 614.68, 148],
    ["M9", 602.68, 212], ["M9", 602.68, 216], ["M9", 602.68, 220], ["M9", 602.68, 224], ["M9", 602.68, 228],
    ["M9", 608.68, 212], ["M9", 608.68, 216], ["M9", 608.68, 220], ["M9", 608.68, 224], ["M9", 608.68, 228],
    ["M9", 614.68, 212], ["M9", 614.68, 216], ["M9", 614.68, 220], ["M9", 614.68, 224], ["M9", 614.68, 228],
    ["M9", 602.68, 292], ["M9", 602.68, 296], ["M9", 602.68, 300], ["M9", 602.68, 304], ["M9", 602.68, 308],
    ["M9", 608.68, 292], ["M9", 608.68, 296], ["M9", 608.68, 300], ["M9", 608.68, 304], ["M9", 608.68, 308],
    ["M9", 614.68, 292], ["M9", 614.68, 296], ["M9", 614.68, 300], ["M9", 614.68, 304], ["M9", 614.68, 308],
]
sources.VSS = [
    ["M9", 6.08, 52], ["M9", 6.08, 56], ["M9", 6.08, 60], ["M9", 6.08, 64], ["M9", 6.08, 68],
    ["M9", 12.08, 52], ["M9", 12.08, 56], ["M9", 12.08, 60], ["M9", 12.08, 64], ["M9", 12.08, 68],
    ["M9", 6.08, 132], ["M9", 6.08, 136], ["M9", 6.08, 140], ["M9", 6.08, 144], ["M9", 6.08, 148],
    ["M9", 12.08, 132], ["M9", 12.08, 136], ["M9", 12.08, 140], ["M9", 12.08, 144], ["M9", 12.08, 148],
    ["M9", 6.08, 212], ["M9", 6.08, 216], ["M9", 6.08, 220], ["M9", 6.08, 224], ["M9", 6.08, 228],
    ["M9", 12.08, 212], ["M9", 12.08, 216], ["M9", 12.08, 220], ["M9", 12.08, 224], ["M9", 12.08, 228],
    ["M9", 6.08, 292], ["M9", 6.08, 296], ["M9", 6.08, 300], ["M9", 6.08, 304], ["M9", 6.08, 308],
    ["M9", 12.08, 292], ["M9", 12.08, 296], ["M9", 12.08, 300], ["M9", 12.08, 304], ["M9", 12.08, 308],
    ["M9", 42.08, 12], ["M9", 42.08, 16], ["M9", 42.08, 20], ["M9", 42.08, 24], ["M9", 42.08, 28],
    ["M9", 48.08, 12], ["M9", 48.08, 16], ["M9", 48.08, 20], ["M9", 48.08, 24], ["M9", 48.08, 28],
    ["M9", 54.08, 12], ["M9", 54.08, 16], ["M9", 54.08, 20], ["M9", 54.08, 24], ["M9", 54.08, 28],
    ["M9", 42.08, 92], ["M9", 42.08, 96], ["M9", 42.08, 100], ["M9", 42.08, 104], ["M9", 42.08, 108],
    ["M9", 48.08, 92], ["M9", 48.08, 96], ["M9", 48.08, 100], ["M9", 48.08, 104], ["M9", 48.08, 108],
    ["M9", 54.08, 92], ["M9", 54.08, 96], ["M9", 54.08, 100], ["M9", 54.08, 104], ["M9", 54.08, 108],
    ["M9", 42.08, 172], ["M9", 42.08, 176], ["M9", 42.08, 180], ["M9", 42.08, 184], ["M9", 42.08, 188],
    ["M9", 48.08, 172], ["M9", 48.08, 176], ["M9", 48.08, 180], ["M9", 48.08, 184], ["M9", 48.08, 188],
    ["M9", 54.08, 172], ["M9", 54.08, 176], ["M9", 54.08, 180], ["M9", 54.08, 184], ["M9", 54.08, 188],
    ["M9", 42.08, 252], ["M9", 42.08, 256], ["M9", 42.08, 260], ["M9", 42.08, 264], ["M9", 42.08, 268],
    ["M9", 48.08, 252], ["M9", 48.08, 256], ["M9", 48.08, 260], ["M9", 48.08, 264], ["M9", 48.08, 268],
    ["M9", 54.08, 252], ["M9", 54.08, 256], ["M9", 54.08, 260], ["M9", 54.08, 264], ["M9", 54.08, 268],
    ["M9", 84.08, 52], ["M9", 84.08, 56], ["M9", 84.08, 60], ["M9", 84.08, 64], ["M9", 84.08, 68],
    ["M9", 90.08, 52], ["M9", 90.08, 56], ["M9", 90.08, 60], ["M9", 90.08, 64], ["M9", 90.08, 68],
    ["M9", 84.08, 132], ["M9", 84.08, 136], ["M9", 84.08, 140], ["M9", 84.08, 144], ["M9", 84.08, 148],
    ["M9", 90.08, 132], ["M9", 90.08, 136], ["M9", 90.08, 140], ["M9", 90.08, 144], ["M9", 90.08, 148],
    ["M9", 84.08, 212], ["M9", 84.08, 216], ["M9", 84.08, 220], ["M9", 84.08, 224], ["M9", 84.08, 228],
    ["M9", 90.08, 212], ["M9", 90.08, 216], ["M9", 90.08, 220], ["M9", 90.08, 224], ["M9", 90.08, 228],
    ["M9", 84.08, 292], ["M9", 84.08, 296], ["M9", 84.08, 300], ["M9", 84.08, 304], ["M9", 84.08, 308],
    ["M9", 90.08, 292], ["M9", 90.08, 296], ["M9", 90.08, 300], ["M9", 90.08, 304], ["M9", 90.08, 308],
    ["M9", 126.08, 12], ["M9", 126.08, 16], ["M9", 126.08, 20], ["M9", 126.08, 24], ["M9", 126.08, 28],
    ["M9", 132.08, 12], ["M9", 132.08, 16], ["M9", 132.08, 20], ["M9", 132.08, 24], ["M9", 132.08, 28],
    ["M9", 126.08, 92], ["M9", 126.08, 96], ["M9", 126.08, 100], ["M9", 126.08, 104], ["M9", 126.08, 108],
    ["M9", 132.08, 92], ["M9", 132.08, 96], ["M9", 132.08, 100], ["M9", 132.08, 104], ["M9", 132.08, 108],
    ["M9", 126.08, 172], ["M9", 126.08, 176], ["M9", 126.08, 180], ["M9", 126.08, 184], ["M9", 126.08, 188],
    ["M9", 132.08, 172], ["M9", 132.08, 176], ["M9", 132.08, 180], ["M9", 132.08, 184], ["M9", 132.08, 188],
    ["M9", 126.08, 252], ["M9", 126.08, 256], ["M9", 126.08, 260], ["M9", 126.08, 264], ["M9", 126.08, 268],
    ["M9", 132.08, 252], ["M9", 132.08, 256], ["M9", 132.08, 260], ["M9", 132.08, 264], ["M9", 132.08, 268],
    ["M9", 162.08, 52], ["M9", 162.08, 56], ["M9", 162.08, 60], ["M9", 162.08, 64], ["M9", 162.08, 68],
    ["M9", 168.08, 52], ["M9", 168.08, 56], ["M9", 168.08, 60], ["M9", 168.08, 64], ["M9", 168.08, 68],
    ["M9", 174.08, 52], ["M9", 174.08, 56], ["M9", 174.08, 60], ["M9", 174.08, 64], ["M9", 174.08, 68],
    ["M9", 162.08, 132], ["M9", 162.08, 136], ["M9", 162.08, 140], ["M9", 162.08, 144], ["M9", 162.08, 148],
    ["M9", 168.08, 132], ["M9", 168.08, 136], ["M9", 168.08, 140], ["M9", 168.08, 144], ["M9", 168.08, 148],
    ["M9", 174.08, 132], ["M9", 174.08, 136], ["M9", 174.08, 140], ["M9", 174.08, 144], ["M9", 174.08, 148],
    ["M9", 162.08, 212], ["M9", 162.08, 216], ["M9", 162.08, 220], ["M9", 162.08, 224], ["M9", 162.08, 228],
    ["M9", 168.08, 212], ["M9", 168.08, 216], ["M9", 168.08, 220], ["M9", 168.08, 224], ["M9", 168.08, 228],
    ["M9", 174.08, 212], ["M9", 174.08, 216], ["M9", 174.08, 220], ["M9", 174.08, 224], ["M9", 174.08, 228],
    ["M9", 162.08, 292], ["M9", 162.08, 296], ["M9", 162.08, 300], ["M9", 162.08, 304], ["M9", 162.08, 308],
    ["M9", 168.08, 292], ["M9", 168.08, 296], ["M9", 168.08, 300], ["M9", 168.08, 304], ["M9", 168.08, 308],
    ["M9", 174.08, 292], ["M9", 174.08, 296], ["M9", 174.08, 300], ["M9", 174.08, 304], ["M9", 174.08, 308],
    ["M9", 204.08, 12], ["M9", 204.08, 16], ["M9", 204.08, 20], ["M9", 204.08, 24], ["M9", 204.08, 28],
    ["M9", 210.08, 12], ["M9", 210.08, 16], ["M9", 210.08, 20], ["M9", 210.08, 24], ["M9", 210.08, 28],
    ["M9", 204.08, 92], ["M9", 204.08, 96], ["M9", 204.08, 100], ["M9", 204.08, 104], ["M9", 204.08, 108],
    ["M9", 210.08, 92], ["M9", 210.08, 96], ["M9", 210.08, 100], ["M9", 210.08, 104], ["M9", 210.08, 108],
    ["M9", 204.08, 172], ["M9", 204.08, 176], ["M9", 204.08, 180], ["M9", 204.08, 184], ["M9", 204.08, 188],
    ["M9", 210.08, 172], ["M9", 210.08, 176], ["M9", 210.08, 180], ["M9", 210.08, 184], ["M9", 210.08, 188],
    ["M9", 204.08, 252], ["M9", 204.08, 256], ["M9", 204.08, 260], ["M9", 204.08, 264], ["M9", 204.08, 268],
    ["M9", 210.08, 252], ["M9", 210.08, 256], ["M9", 210.08, 260], ["M9", 210.08, 264], ["M9", 210.08, 268],
    ["M9", 246.08, 52], ["M9", 246.08, 56], ["M9", 246.08, 60], ["M9", 246.08, 64], ["M9", 246.08, 68],
    ["M9", 252.08, 52], ["M9", 252.08, 56], ["M9", 252.08, 60], ["M9", 252.08, 64], ["M9", 252.08, 68],
    ["M9", 246.08, 132], ["M9", 246.08, 136], ["M9", 246.08, 140], ["M9", 246.08, 144], ["M9", 246.08, 148],
    ["M9", 252.08, 132], ["M9", 252.08, 136], ["M9", 252.08, 140], ["M9", 252.08, 144], ["M9", 252.08, 148],
    ["M9", 246.08, 212], ["M9", 246.08, 216], ["M9", 246.08, 220], ["M9", 246.08, 224], ["M9", 246.08, 228],
    ["M9", 252.08, 212], ["M9", 252.08, 216], ["M9", 252.08, 220], ["M9", 252.08, 224], ["M9", 252.08, 228],
    ["M9", 246.08, 292], ["M9", 246.08, 296], ["M9", 246.08, 300], ["M9", 246.08, 304], ["M9", 246.08, 308],
    ["M9", 252.08, 292], ["M9", 252.08, 296], ["M9", 252.08, 300], ["M9", 252.08, 304], ["M9", 252.08, 308],
    ["M9", 282.08, 12], ["M9", 282.08, 16], ["M9", 282.08, 20], ["M9", 282.08, 24], ["M9", 282.08, 28],
    ["M9", 288.08, 12], ["M9", 288.08, 16], ["M9", 288.08, 20], ["M9", 288.08, 24], ["M9", 288.08, 28],
    ["M9", 294.08, 12], ["M9", 294.08, 16], ["M9", 294.08, 20], ["M9", 294.08, 24], ["M9", 294.08, 28],
    ["M9", 282.08, 92], ["M9", 282.08, 96], ["M9", 282.08, 100], ["M9", 282.08, 104], ["M9", 282.08, 108],
    ["M9", 288.08, 92], ["M9", 288.08, 96], ["M9", 288.08, 100], ["M9", 288.08, 104], ["M9", 288.08, 108],
    ["M9", 294.08, 92], ["M9", 294.08, 96], ["M9", 294.08, 100], ["M9", 294.08, 104], ["M9", 294.08, 108],
    ["M9", 282.08, 172], ["M9", 282.08, 176], ["M9", 282.08, 180], ["M9", 282.08, 184], ["M9", 282.08, 188],
    ["M9", 288.08, 172], ["M9", 288.08, 176], ["M9", 288.08, 180], ["M9", 288.08, 184], ["M9", 288.08, 188],
    ["M9", 294.08, 172], ["M9", 294.08, 176], ["M9", 294.08, 180], ["M9", 294.08, 184], ["M9", 294.08, 188],
    ["M9", 282.08, 252], ["M9", 282.08, 256], ["M9", 282.08, 260], ["M9", 282.08, 264], ["M9", 282.08, 268],
    ["M9", 288.08, 252], ["M9", 288.08, 256], ["M9", 288.08, 260], ["M9", 288.08, 264], ["M9", 288.08, 268],
    ["M9", 294.08, 252], ["M9", 294.08, 256], ["M9", 294.08, 260], ["M9", 294.08, 264], ["M9", 294.08, 268],
    ["M9", 324.08, 52], ["M9", 324.08, 56], ["M9", 324.08, 60], ["M9", 324.08, 64], ["M9", 324.08, 68],
    ["M9", 330.08, 52], ["M9", 330.08, 56], ["M9", 330.08, 60], ["M9", 330.08, 64], ["M9", 330.08, 68],
    ["M9", 324.08, 132], ["M9", 324.08, 136], ["M9", 324.08, 140], ["M9", 324.08, 144], ["M9", 324.08, 148],
    ["M9", 330.08, 132], ["M9", 330.08, 136], ["M9", 330.08, 140], ["M9", 330.08, 144], ["M9", 330.08, 148],
    ["M9", 324.08, 212], ["M9", 324.08, 216], ["M9", 324.08, 220], ["M9", 324.08, 224], ["M9", 324.08, 228],
    ["M9", 330.08, 212], ["M9", 330.08, 216], ["M9", 330.08, 220], ["M9", 330.08, 224], ["M9", 330.08, 228],
    ["M9", 324.08, 292], ["M9", 324.08, 296], ["M9", 324.08, 300], ["M9", 324.08, 304], ["M9", 324.08, 308],
    ["M9", 330.08, 292], ["M9", 330.08, 296], ["M9", 330.08, 300], ["M9", 330.08, 304], ["M9", 330.08, 308],
    ["M9", 366.08, 12], ["M9", 366.08, 16], ["M9", 366.08, 20], ["M9", 366.08, 24], ["M9", 366.08, 28],
    ["M9", 372.08, 12], ["M9", 372.08, 16], ["M9", 372.08, 20], ["M9", 372.08, 24], ["M9", 372.08, 28],
    ["M9", 366.08, 92], ["M9", 366.08, 96], ["M9", 366.08, 100], ["M9", 366.08, 104], ["M9", 366.08, 108],
    ["M9", 372.08, 92], ["M9", 372.08, 96], ["M9", 372.08, 100], ["M9", 372.08, 104], ["M9", 372.08, 108],
    ["M9", 366.08, 172], ["M9", 366.08, 176], ["M9", 366.08, 180], ["M9", 366.08, 184], ["M9", 366.08, 188],
    ["M9", 372.08, 172], ["M9", 372.08, 176], ["M9", 372.08, 180], ["M9", 372.08, 184], ["M9", 372.08, 188],
    ["M9", 366.08, 252], ["M9", 366.08, 256], ["M9", 366.08, 260], ["M9", 366.08, 264], ["M9", 366.08, 268],
    ["M9", 372.08, 252], ["M9", 372.08, 256], ["M9", 372.08, 260], ["M9", 372.08, 264], ["M9", 372.08, 268],
    ["M9", 402.08, 52], ["M9", 402.08, 56], ["M9", 402.08, 60], ["M9", 402.08, 64], ["M9", 402.08, 68],
    ["M9", 408.08, 52], ["M9", 408.08, 56], ["M9", 408.08, 60], ["M9", 408.08, 64], ["M9", 408.08, 68],
    ["M9", 414.08, 52], ["M9", 414.08, 56], ["M9", 414.08, 60], ["M9", 414.08, 64], ["M9", 414.08, 68],
    ["M9", 402.08, 132], ["M9", 402.08, 136], ["M9", 402.08, 140], ["M9", 402.08, 144], ["M9", 402.08, 148],
    ["M9", 408.08, 132], ["M9", 408.08, 136], ["M9", 408.08, 140], ["M9", 408.08, 144], ["M9", 408.08, 148],
    ["M9", 414.08, 132], ["M9", 414.08, 136], ["M9", 414.08, 140], ["M9", 414.08, 144], ["M9", 414.08, 148],
    ["M9", 402.08, 212], ["M9", 402.08, 216], ["M9", 402.08, 220], ["M9", 402.08, 224], ["M9", 402.08, 228],
    ["M9", 408.08, 212], ["M9", 408.08, 216], ["M9", 408.08, 220], ["M9", 408.08, 224], ["M9", 408.08, 228],
    ["M9", 414.08, 212], ["M9", 414.08, 216], ["M9", 414.08, 220], ["M9", 414.08, 224], ["M9", 414.08, 228],
    ["M9", 402.08, 292], ["M9", 402.08, 296], ["M9", 402.08, 300], ["M9", 402.08, 304], ["M9", 402.08, 308],
    ["M9", 408.08, 292], ["M9", 408.08, 296], ["M9", 408.08, 300], ["M9", 408.08, 304], ["M9", 408.08, 308],
    ["M9", 414.08, 292], ["M9", 414.08, 296], ["M9", 414.08, 300], ["M9", 414.08, 304], ["M9", 414.08, 308],
    ["M9", 444.08, 12], ["M9", 444.08, 16], ["M9", 444.08, 20], ["M9", 444.08, 24], ["M9", 444.08, 28],
    ["M9", 450.08, 12], ["M9", 450.08, 16], ["M9", 450.08, 20], ["M9", 450.08, 24], ["M9", 450.08, 28],
    ["M9", 444.08, 92], ["M9", 444.08, 96], ["M9", 444.08, 100], ["M9", 444.08, 104], ["M9", 444.08, 108],
    ["M9", 450.08, 92], ["M9", 450.08, 96], ["M9", 450.08, 100], ["M9", 450.08, 104], ["M9", 450.08, 108],
    ["M9", 444.08, 172], ["M9", 444.08, 176], ["M9", 444.08, 180], ["M9", 444.08, 184], ["M9", 444.08, 188],
    ["M9", 450.08, 172], ["M9", 450.08, 176], ["M9", 450.08, 180], ["M9", 450.08, 184], ["M9", 450.08, 188],
    ["M9", 444.08, 252], ["M9", 444.08, 256], ["M9", 444.08, 260], ["M9", 444.08, 264], ["M9", 444.08, 268],
    ["M9", 450.08, 252], ["M9", 450.08, 256], ["M9", 450.08, 260], ["M9", 450.08, 264], ["M9", 450.08, 268],
    ["M9", 486.08, 52], ["M9", 486.08, 56], ["M9", 486.08, 60], ["M9", 486.08, 64], ["M9", 486.08, 68],
    ["M9", 492.08, 52], ["M9", 492.08, 56], ["M9", 492.08, 60], ["M9", 492.08, 64], ["M9", 492.08, 68],
    ["M9", 486.08, 132], ["M9", 486.08, 136], ["M9", 486.08, 140], ["M9", 486.08, 144], ["M9", 486.08, 148],
    ["M9", 492.08, 132], ["M9", 492.08, 136], ["M9", 492.08, 140], ["M9", 492.08, 144], ["M9", 492.08, 148],
    ["M9", 486.08, 212], ["M9", 486.08, 216], ["M9", 486.08, 220], ["M9", 486.08, 224], ["M9", 486.08, 228],
    ["M9", 492.08, 212], ["M9", 492.08, 216], ["M9", 492.08, 220], ["M9", 492.08, 224], ["M9", 492.08, 228],
    ["M9", 486.08, 292], ["M9", 486.08, 296], ["M9", 486.08, 300], ["M9", 486.08, 304], ["M9", 486.08, 308],
    ["M9", 492.08, 292], ["M9", 492.08, 296], ["M9", 492.08, 300], ["M9", 492.08, 304], ["M9", 492.08, 308],
    ["M9", 522.08, 12], ["M9", 522.08, 16], ["M9", 522.08, 20], ["M9", 522.08, 24], ["M9", 522.08, 28],
    ["M9", 528.08, 12], ["M9", 528.08, 16], ["M9", 528.08, 20], ["M9", 528.08, 24], ["M9", 528.08, 28],
    ["M9", 534.08, 12], ["M9", 534.08, 16], ["M9", 534.08, 20], ["M9", 534.08, 24], ["M9", 534.08, 28],
    ["M9", 522.08, 92], ["M9", 522.08, 96], ["M9", 522.08, 100], ["M9", 522.08, 104], ["M9", 522.08, 108],
    ["M9", 528.08, 92], ["M9", 528.08, 96], ["M9", 528.08, 100], ["M9", 528.08, 104], ["M9", 528.08, 108],
    ["M9", 534.08, 92], ["M9", 534.08, 96], ["M9", 534.08, 100], ["M9", 534.08, 104], ["M9", 534.08, 108],
    ["M9", 522.08, 172], ["M9", 522.08, 176], ["M9", 522.08, 180], ["M9", 522.08, 184], ["M9", 522.08, 188],
    ["M9", 528.08, 172], ["M9", 528.08, 176], ["M9", 528.08, 180], ["M9", 528.08, 184], ["M9", 528.08, 188],
    ["M9", 534.08, 172], ["M9", 534.08, 176], ["M9", 534.08, 180], ["M9", 534.08, 184], ["M9", 534.08, 188],
    ["M9", 522.08, 252], ["M9", 522.08, 256], ["M9", 522.08, 260], ["M9", 522.08, 264], ["M9", 522.08, 268],
    ["M9", 528.08, 252], ["M9", 528.08, 256], ["M9", 528.08, 260], ["M9", 528.08, 264], ["M9", 528.08, 268],
    ["M9", 534.08, 252], ["M9", 534.08, 256], ["M9", 534.08, 260], ["M9", 534.08, 264], ["M9", 534.08, 268],
    ["M9", 564.08, 52], ["M9", 564.08, 56], ["M9", 564.08, 60], ["M9", 564.08, 64], ["M9", 564.08, 68],
    ["M9", 570.08, 52], ["M9", 570.08, 56], ["M9", 570.08, 60], ["M9", 570.08, 64], ["M9", 570.08, 68],
    ["M9", 564.08, 132], ["M9", 564.08, 136], ["M9", 564.08, 140], ["M9", 564.08, 144], ["M9", 564.08, 148],
    ["M9", 570.08, 132], ["M9", 570.08, 136], ["M9", 570.08, 140], ["M9", 570.08, 144], ["M9", 570.08, 148],
    ["M9", 564.08, 212], ["M9", 564.08, 216], ["M9", 564.08, 220], ["M9", 564.08, 224], ["M9", 564.08, 228],
    ["M9", 570.08, 212], ["M9", 570.08, 216], ["M9", 570.08, 220], ["M9", 570.08, 224], ["M9", 570.08, 228],
    ["M9", 564.08, 292], ["M9", 564.08, 296], ["M9", 564.08, 300], ["M9", 564.08, 304], ["M9", 564.08, 308],
    ["M9", 570.08, 292], ["M9", 570.08, 296], ["M9", 570.08, 300], ["M9", 570.08, 304], ["M9", 570.08, 308],
    ["M9", 606.08, 12], ["M9", 606.08, 16], ["M9", 606.08, 20], ["M9", 606.08, 24], ["M9", 606.08, 28],
    ["M9", 612.08, 12], ["M9", 612.08, 16], ["M9", 612.08, 20], ["M9", 612.08, 24], ["M9", 612.08, 28],
    ["M9", 606.08, 92], ["M9", 606.08, 96], ["M9", 606.08, 100], ["M9", 606.08, 104], ["M9", 606.08, 108],
    ["M9", 612.08, 92], ["M9", 612.08, 96], ["M9", 612.08, 100], ["M9", 612.08, 104], ["M9", 612.08, 108],
    ["M9", 606.08, 172], ["M9", 606.08, 176], ["M9", 606.08, 180], ["M9", 606.08, 184], ["M9", 606.08, 188],
    ["M9", 612.08, 172], ["M9", 612.08, 176], ["M9", 612.08, 180], ["M9", 612.08, 184], ["M9", 612.08, 188],
    ["M9", 606.08, 252], ["M9", 606.08, 256], ["M9", 606.08, 260], ["M9", 606.08, 264], ["M9", 606.08, 268],
    ["M9", 612.08, 252], ["M9", 612.08, 256], ["M9", 612.08, 260], ["M9", 612.08, 264], ["M9", 612.08, 268],
]

# register bridge: toggles through two-flop synchronizers, and the access held
# stable until the request has been seen in the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_req", "u_bridge.bridge_ack", "u_bridge.bridge_done"]
reason = "request and acknowledge toggles and the reset-done flag of the register bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_write", "u_ahb.bridge_wdata", "u_ahb.bridge_addr"]
reason = "access held stable by the hclk half from the request toggle until its acknowledge, and taken by the dpd_clk half only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.bridge_rdata"]
reason = "read data held stable by the dpd_clk half from the acknowledge toggle on, and taken by the hclk half only on the synchronized toggle"

# resets: each pin enters a synchronizer in each domain that uses it
[[crossing]]
scheme = "reset"
from = ["dpd_rst_n"]
to = ["u_reset.u_dpd_in_hclk.stage_first", "u_reset.u_dpd_sync.stage_first"]
reason = "asynchronous reset pin, synchronized in dpd_clk and, for the bridge, in hclk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset.u_hclk_in_dpd.stage_first", "u_reset.u_hclk_sync.stage_first"]
reason = "asynchronous reset pin, synchronized in hclk and, for the bridge, in dpd_clk"

[[allow]]
what = "unread_input"
names = ["haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hburst", "hprot", "htrans[0]"]
reason = "the slave decodes haddr[17:2] only, answers every beat of a burst as a single transfer, ignores the protection attributes, and treats BUSY like IDLE"
