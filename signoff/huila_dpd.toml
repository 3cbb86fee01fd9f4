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
# that meets its rail's M9 strap along 16 um
[power]
sources.VDD = [
    ["M9", 9.28, 12], ["M9", 9.28, 16], ["M9", 9.28, 20], ["M9", 9.28, 24], ["M9", 9.28, 28],
    ["M9", 9.28, 92], ["M9", 9.28, 96], ["M9", 9.28, 100], ["M9", 9.28, 104], ["M9", 9.28, 108],
    ["M9", 9.28, 172], ["M9", 9.28, 176], ["M9", 9.28, 180], ["M9", 9.28, 184], ["M9", 9.28, 188],
    ["M9", 9.28, 252], ["M9", 9.28, 256], ["M9", 9.28, 260], ["M9", 9.28, 264], ["M9", 9.28, 268],
    ["M9", 49.28, 52], ["M9", 49.28, 56], ["M9", 49.28, 60], ["M9", 49.28, 64], ["M9", 49.28, 68],
    ["M9", 49.28, 132], ["M9", 49.28, 136], ["M9", 49.28, 140], ["M9", 49.28, 144], ["M9", 49.28, 148],
    ["M9", 49.28, 212], ["M9", 49.28, 216], ["M9", 49.28, 220], ["M9", 49.28, 224], ["M9", 49.28, 228],
    ["M9", 49.28, 292], ["M9", 49.28, 296], ["M9", 49.28, 300], ["M9", 49.28, 304], ["M9", 49.28, 308],
    ["M9", 89.28, 12], ["M9", 89.28, 16], ["M9", 89.28, 20], ["M9", 89.28, 24], ["M9", 89.28, 28],
    ["M9", 89.28, 92], ["M9", 89.28, 96], ["M9", 89.28, 100], ["M9", 89.28, 104], ["M9", 89.28, 108],
    ["M9", 89.28, 172], ["M9", 89.28, 176], ["M9", 89.28, 180], ["M9", 89.28, 184], ["M9", 89.28, 188],
    ["M9", 89.28, 252], ["M9", 89.28, 256], ["M9", 89.28, 260], ["M9", 89.28, 264], ["M9", 89.28, 268],
    ["M9", 129.28, 52], ["M9", 129.28, 56], ["M9", 129.28, 60], ["M9", 129.28, 64], ["M9", 129.28, 68],
    ["M9", 129.28, 132], ["M9", 129.28, 136], ["M9", 129.28, 140], ["M9", 129.28, 144], ["M9", 129.28, 148],
    ["M9", 129.28, 212], ["M9", 129.28, 216], ["M9", 129.28, 220], ["M9", 129.28, 224], ["M9", 129.28, 228],
    ["M9", 129.28, 292], ["M9", 129.28, 296], ["M9", 129.28, 300], ["M9", 129.28, 304], ["M9", 129.28, 308],
    ["M9", 169.28, 12], ["M9", 169.28, 16], ["M9", 169.28, 20], ["M9", 169.28, 24], ["M9", 169.28, 28],
    ["M9", 169.28, 92], ["M9", 169.28, 96], ["M9", 169.28, 100], ["M9", 169.28, 104], ["M9", 169.28, 108],
    ["M9", 169.28, 172], ["M9", 169.28, 176], ["M9", 169.28, 180], ["M9", 169.28, 184], ["M9", 169.28, 188],
    ["M9", 169.28, 252], ["M9", 169.28, 256], ["M9", 169.28, 260], ["M9", 169.28, 264], ["M9", 169.28, 268],
    ["M9", 209.28, 52], ["M9", 209.28, 56], ["M9", 209.28, 60], ["M9", 209.28, 64], ["M9", 209.28, 68],
    ["M9", 209.28, 132], ["M9", 209.28, 136], ["M9", 209.28, 140], ["M9", 209.28, 144], ["M9", 209.28, 148],
    ["M9", 209.28, 212], ["M9", 209.28, 216], ["M9", 209.28, 220], ["M9", 209.28, 224], ["M9", 209.28, 228],
    ["M9", 209.28, 292], ["M9", 209.28, 296], ["M9", 209.28, 300], ["M9", 209.28, 304], ["M9", 209.28, 308],
    ["M9", 249.28, 12], ["M9", 249.28, 16], ["M9", 249.28, 20], ["M9", 249.28, 24], ["M9", 249.28, 28],
    ["M9", 249.28, 92], ["M9", 249.28, 96], ["M9", 249.28, 100], ["M9", 249.28, 104], ["M9", 249.28, 108],
    ["M9", 249.28, 172], ["M9", 249.28, 176], ["M9", 249.28, 180], ["M9", 249.28, 184], ["M9", 249.28, 188],
    ["M9", 249.28, 252], ["M9", 249.28, 256], ["M9", 249.28, 260], ["M9", 249.28, 264], ["M9", 249.28, 268],
    ["M9", 289.28, 52], ["M9", 289.28, 56], ["M9", 289.28, 60], ["M9", 289.28, 64], ["M9", 289.28, 68],
    ["M9", 289.28, 132], ["M9", 289.28, 136], ["M9", 289.28, 140], ["M9", 289.28, 144], ["M9", 289.28, 148],
    ["M9", 289.28, 212], ["M9", 289.28, 216], ["M9", 289.28, 220], ["M9", 289.28, 224], ["M9", 289.28, 228],
    ["M9", 289.28, 292], ["M9", 289.28, 296], ["M9", 289.28, 300], ["M9", 289.28, 304], ["M9", 289.28, 308],
    ["M9", 329.28, 12], ["M9", 329.28, 16], ["M9", 329.28, 20], ["M9", 329.28, 24], ["M9", 329.28, 28],
    ["M9", 329.28, 92], ["M9", 329.28, 96], ["M9", 329.28, 100], ["M9", 329.28, 104], ["M9", 329.28, 108],
    ["M9", 329.28, 172], ["M9", 329.28, 176], ["M9", 329.28, 180], ["M9", 329.28, 184], ["M9", 329.28, 188],
    ["M9", 329.28, 252], ["M9", 329.28, 256], ["M9", 329.28, 260], ["M9", 329.28, 264], ["M9", 329.28, 268],
    ["M9", 369.28, 52], ["M9", 369.28, 56], ["M9", 369.28, 60], ["M9", 369.28, 64], ["M9", 369.28, 68],
    ["M9", 369.28, 132], ["M9", 369.28, 136], ["M9", 369.28, 140], ["M9", 369.28, 144], ["M9", 369.28, 148],
    ["M9", 369.28, 212], ["M9", 369.28, 216], ["M9", 369.28, 220], ["M9", 369.28, 224], ["M9", 369.28, 228],
    ["M9", 369.28, 292], ["M9", 369.28, 296], ["M9", 369.28, 300], ["M9", 369.28, 304], ["M9", 369.28, 308],
    ["M9", 409.28, 12], ["M9", 409.28, 16], ["M9", 409.28, 20], ["M9", 409.28, 24], ["M9", 409.28, 28],
    ["M9", 409.28, 92], ["M9", 409.28, 96], ["M9", 409.28, 100], ["M9", 409.28, 104], ["M9", 409.28, 108],
    ["M9", 409.28, 172], ["M9", 409.28, 176], ["M9", 409.28, 180], ["M9", 409.28, 184], ["M9", 409.28, 188],
    ["M9", 409.28, 252], ["M9", 409.28, 256], ["M9", 409.28, 260], ["M9", 409.28, 264], ["M9", 409.28, 268],
    ["M9", 449.28, 52], ["M9", 449.28, 56], ["M9", 449.28, 60], ["M9", 449.28, 64], ["M9", 449.28, 68],
    ["M9", 449.28, 132], ["M9", 449.28, 136], ["M9", 449.28, 140], ["M9", 449.28, 144], ["M9", 449.28, 148],
    ["M9", 449.28, 212], ["M9", 449.28, 216], ["M9", 449.28, 220], ["M9", 449.28, 224], ["M9", 449.28, 228],
    ["M9", 449.28, 292], ["M9", 449.28, 296], ["M9", 449.28, 300], ["M9", 449.28, 304], ["M9", 449.28, 308],
    ["M9", 489.28, 12], ["M9", 489.28, 16], ["M9", 489.28, 20], ["M9", 489.28, 24], ["M9", 489.28, 28],
    ["M9", 489.28, 92], ["M9", 489.28, 96], ["M9", 489.28, 100], ["M9", 489.28, 104], ["M9", 489.28, 108],
    ["M9", 489.28, 172], ["M9", 489.28, 176], ["M9", 489.28, 180], ["M9", 489.28, 184], ["M9", 489.28, 188],
    ["M9", 489.28, 252], ["M9", 489.28, 256], ["M9", 489.28, 260], ["M9", 489.28, 264], ["M9", 489.28, 268],
    ["M9", 529.28, 52], ["M9", 529.28, 56], ["M9", 529.28, 60], ["M9", 529.28, 64], ["M9", 529.28, 68],
    ["M9", 529.28, 132], ["M9", 529.28, 136], ["M9", 529.28, 140], ["M9", 529.28, 144], ["M9", 529.28, 148],
    ["M9", 529.28, 212], ["M9", 529.28, 216], ["M9", 529.28, 220], ["M9", 529.28, 224], ["M9", 529.28, 228],
    ["M9", 529.28, 292], ["M9", 529.28, 296], ["M9", 529.28, 300], ["M9", 529.28, 304], ["M9", 529.28, 308],
    ["M9", 569.28, 12], ["M9", 569.28, 16], ["M9", 569.28, 20], ["M9", 569.28, 24], ["M9", 569.28, 28],
    ["M9", 569.28, 92], ["M9", 569.28, 96], ["M9", 569.28, 100], ["M9", 569.28, 104], ["M9", 569.28, 108],
    ["M9", 569.28, 172], ["M9", 569.28, 176], ["M9", 569.28, 180], ["M9", 569.28, 184], ["M9", 569.28, 188],
    ["M9", 569.28, 252], ["M9", 569.28, 256], ["M9", 569.28, 260], ["M9", 569.28, 264], ["M9", 569.28, 268],
    ["M9", 609.28, 52], ["M9", 609.28, 56], ["M9", 609.28, 60], ["M9", 609.28, 64], ["M9", 609.28, 68],
    ["M9", 609.28, 132], ["M9", 609.28, 136], ["M9", 609.28, 140], ["M9", 609.28, 144], ["M9", 609.28, 148],
    ["M9", 609.28, 212], ["M9", 609.28, 216], ["M9", 609.28, 220], ["M9", 609.28, 224], ["M9", 609.28, 228],
    ["M9", 609.28, 292], ["M9", 609.28, 296], ["M9", 609.28, 300], ["M9", 609.28, 304], ["M9", 609.28, 308],
]
sources.VSS = [
    ["M9", 6.08, 52], ["M9", 6.08, 56], ["M9", 6.08, 60], ["M9", 6.08, 64], ["M9", 6.08, 68],
    ["M9", 6.08, 132], ["M9", 6.08, 136], ["M9", 6.08, 140], ["M9", 6.08, 144], ["M9", 6.08, 148],
    ["M9", 6.08, 212], ["M9", 6.08, 216], ["M9", 6.08, 220], ["M9", 6.08, 224], ["M9", 6.08, 228],
    ["M9", 6.08, 292], ["M9", 6.08, 296], ["M9", 6.08, 300], ["M9", 6.08, 304], ["M9", 6.08, 308],
    ["M9", 46.08, 12], ["M9", 46.08, 16], ["M9", 46.08, 20], ["M9", 46.08, 24], ["M9", 46.08, 28],
    ["M9", 46.08, 92], ["M9", 46.08, 96], ["M9", 46.08, 100], ["M9", 46.08, 104], ["M9", 46.08, 108],
    ["M9", 46.08, 172], ["M9", 46.08, 176], ["M9", 46.08, 180], ["M9", 46.08, 184], ["M9", 46.08, 188],
    ["M9", 46.08, 252], ["M9", 46.08, 256], ["M9", 46.08, 260], ["M9", 46.08, 264], ["M9", 46.08, 268],
    ["M9", 86.08, 52], ["M9", 86.08, 56], ["M9", 86.08, 60], ["M9", 86.08, 64], ["M9", 86.08, 68],
    ["M9", 86.08, 132], ["M9", 86.08, 136], ["M9", 86.08, 140], ["M9", 86.08, 144], ["M9", 86.08, 148],
    ["M9", 86.08, 212], ["M9", 86.08, 216], ["M9", 86.08, 220], ["M9", 86.08, 224], ["M9", 86.08, 228],
    ["M9", 86.08, 292], ["M9", 86.08, 296], ["M9", 86.08, 300], ["M9", 86.08, 304], ["M9", 86.08, 308],
    ["M9", 126.08, 12], ["M9", 126.08, 16], ["M9", 126.08, 20], ["M9", 126.08, 24], ["M9", 126.08, 28],
    ["M9", 126.08, 92], ["M9", 126.08, 96], ["M9", 126.08, 100], ["M9", 126.08, 104], ["M9", 126.08, 108],
    ["M9", 126.08, 172], ["M9", 126.08, 176], ["M9", 126.08, 180], ["M9", 126.08, 184], ["M9", 126.08, 188],
    ["M9", 126.08, 252], ["M9", 126.08, 256], ["M9", 126.08, 260], ["M9", 126.08, 264], ["M9", 126.08, 268],
    ["M9", 166.08, 52], ["M9", 166.08, 56], ["M9", 166.08, 60], ["M9", 166.08, 64], ["M9", 166.08, 68],
    ["M9", 166.08, 132], ["M9", 166.08, 136], ["M9", 166.08, 140], ["M9", 166.08, 144], ["M9", 166.08, 148],
    ["M9", 166.08, 212], ["M9", 166.08, 216], ["M9", 166.08, 220], ["M9", 166.08, 224], ["M9", 166.08, 228],
    ["M9", 166.08, 292], ["M9", 166.08, 296], ["M9", 166.08, 300], ["M9", 166.08, 304], ["M9", 166.08, 308],
    ["M9", 206.08, 12], ["M9", 206.08, 16], ["M9", 206.08, 20], ["M9", 206.08, 24], ["M9", 206.08, 28],
    ["M9", 206.08, 92], ["M9", 206.08, 96], ["M9", 206.08, 100], ["M9", 206.08, 104], ["M9", 206.08, 108],
    ["M9", 206.08, 172], ["M9", 206.08, 176], ["M9", 206.08, 180], ["M9", 206.08, 184], ["M9", 206.08, 188],
    ["M9", 206.08, 252], ["M9", 206.08, 256], ["M9", 206.08, 260], ["M9", 206.08, 264], ["M9", 206.08, 268],
    ["M9", 246.08, 52], ["M9", 246.08, 56], ["M9", 246.08, 60], ["M9", 246.08, 64], ["M9", 246.08, 68],
    ["M9", 246.08, 132], ["M9", 246.08, 136], ["M9", 246.08, 140], ["M9", 246.08, 144], ["M9", 246.08, 148],
    ["M9", 246.08, 212], ["M9", 246.08, 216], ["M9", 246.08, 220], ["M9", 246.08, 224], ["M9", 246.08, 228],
    ["M9", 246.08, 292], ["M9", 246.08, 296], ["M9", 246.08, 300], ["M9", 246.08, 304], ["M9", 246.08, 308],
    ["M9", 286.08, 12], ["M9", 286.08, 16], ["M9", 286.08, 20], ["M9", 286.08, 24], ["M9", 286.08, 28],
    ["M9", 286.08, 92], ["M9", 286.08, 96], ["M9", 286.08, 100], ["M9", 286.08, 104], ["M9", 286.08, 108],
    ["M9", 286.08, 172], ["M9", 286.08, 176], ["M9", 286.08, 180], ["M9", 286.08, 184], ["M9", 286.08, 188],
    ["M9", 286.08, 252], ["M9", 286.08, 256], ["M9", 286.08, 260], ["M9", 286.08, 264], ["M9", 286.08, 268],
    ["M9", 326.08, 52], ["M9", 326.08, 56], ["M9", 326.08, 60], ["M9", 326.08, 64], ["M9", 326.08, 68],
    ["M9", 326.08, 132], ["M9", 326.08, 136], ["M9", 326.08, 140], ["M9", 326.08, 144], ["M9", 326.08, 148],
    ["M9", 326.08, 212], ["M9", 326.08, 216], ["M9", 326.08, 220], ["M9", 326.08, 224], ["M9", 326.08, 228],
    ["M9", 326.08, 292], ["M9", 326.08, 296], ["M9", 326.08, 300], ["M9", 326.08, 304], ["M9", 326.08, 308],
    ["M9", 366.08, 12], ["M9", 366.08, 16], ["M9", 366.08, 20], ["M9", 366.08, 24], ["M9", 366.08, 28],
    ["M9", 366.08, 92], ["M9", 366.08, 96], ["M9", 366.08, 100], ["M9", 366.08, 104], ["M9", 366.08, 108],
    ["M9", 366.08, 172], ["M9", 366.08, 176], ["M9", 366.08, 180], ["M9", 366.08, 184], ["M9", 366.08, 188],
    ["M9", 366.08, 252], ["M9", 366.08, 256], ["M9", 366.08, 260], ["M9", 366.08, 264], ["M9", 366.08, 268],
    ["M9", 406.08, 52], ["M9", 406.08, 56], ["M9", 406.08, 60], ["M9", 406.08, 64], ["M9", 406.08, 68],
    ["M9", 406.08, 132], ["M9", 406.08, 136], ["M9", 406.08, 140], ["M9", 406.08, 144], ["M9", 406.08, 148],
    ["M9", 406.08, 212], ["M9", 406.08, 216], ["M9", 406.08, 220], ["M9", 406.08, 224], ["M9", 406.08, 228],
    ["M9", 406.08, 292], ["M9", 406.08, 296], ["M9", 406.08, 300], ["M9", 406.08, 304], ["M9", 406.08, 308],
    ["M9", 446.08, 12], ["M9", 446.08, 16], ["M9", 446.08, 20], ["M9", 446.08, 24], ["M9", 446.08, 28],
    ["M9", 446.08, 92], ["M9", 446.08, 96], ["M9", 446.08, 100], ["M9", 446.08, 104], ["M9", 446.08, 108],
    ["M9", 446.08, 172], ["M9", 446.08, 176], ["M9", 446.08, 180], ["M9", 446.08, 184], ["M9", 446.08, 188],
    ["M9", 446.08, 252], ["M9", 446.08, 256], ["M9", 446.08, 260], ["M9", 446.08, 264], ["M9", 446.08, 268],
    ["M9", 486.08, 52], ["M9", 486.08, 56], ["M9", 486.08, 60], ["M9", 486.08, 64], ["M9", 486.08, 68],
    ["M9", 486.08, 132], ["M9", 486.08, 136], ["M9", 486.08, 140], ["M9", 486.08, 144], ["M9", 486.08, 148],
    ["M9", 486.08, 212], ["M9", 486.08, 216], ["M9", 486.08, 220], ["M9", 486.08, 224], ["M9", 486.08, 228],
    ["M9", 486.08, 292], ["M9", 486.08, 296], ["M9", 486.08, 300], ["M9", 486.08, 304], ["M9", 486.08, 308],
    ["M9", 526.08, 12], ["M9", 526.08, 16], ["M9", 526.08, 20], ["M9", 526.08, 24], ["M9", 526.08, 28],
    ["M9", 526.08, 92], ["M9", 526.08, 96], ["M9", 526.08, 100], ["M9", 526.08, 104], ["M9", 526.08, 108],
    ["M9", 526.08, 172], ["M9", 526.08, 176], ["M9", 526.08, 180], ["M9", 526.08, 184], ["M9", 526.08, 188],
    ["M9", 526.08, 252], ["M9", 526.08, 256], ["M9", 526.08, 260], ["M9", 526.08, 264], ["M9", 526.08, 268],
    ["M9", 566.08, 52], ["M9", 566.08, 56], ["M9", 566.08, 60], ["M9", 566.08, 64], ["M9", 566.08, 68],
    ["M9", 566.08, 132], ["M9", 566.08, 136], ["M9", 566.08, 140], ["M9", 566.08, 144], ["M9", 566.08, 148],
    ["M9", 566.08, 212], ["M9", 566.08, 216], ["M9", 566.08, 220], ["M9", 566.08, 224], ["M9", 566.08, 228],
    ["M9", 566.08, 292], ["M9", 566.08, 296], ["M9", 566.08, 300], ["M9", 566.08, 304], ["M9", 566.08, 308],
    ["M9", 606.08, 12], ["M9", 606.08, 16], ["M9", 606.08, 20], ["M9", 606.08, 24], ["M9", 606.08, 28],
    ["M9", 606.08, 92], ["M9", 606.08, 96], ["M9", 606.08, 100], ["M9", 606.08, 104], ["M9", 606.08, 108],
    ["M9", 606.08, 172], ["M9", 606.08, 176], ["M9", 606.08, 180], ["M9", 606.08, 184], ["M9", 606.08, 188],
    ["M9", 606.08, 252], ["M9", 606.08, 256], ["M9", 606.08, 260], ["M9", 606.08, 264], ["M9", 606.08, 268],
]
