include = "signoff/dpd_chain.limits.toml"
design = "designs/dpd_chain.json"

[files]
synth = "build/dpd_chain/synth.v"
def = "build/dpd_chain/final.def"
gds = "build/dpd_chain/final.gds"

[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/dpd_chain.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_chain.shift.sdc"]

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

# the top feeds the partition where its M7 straps, 10.8 um apart for each
# rail, cross the partition's M6 straps (as placed for chain 4)
[power]
sources.VDD = [
    ["M6", 10.616, 1.977], ["M6", 21.416, 1.977], ["M6", 32.216, 1.977], ["M6", 43.016, 1.977], ["M6", 53.816, 1.977], ["M6", 64.616, 1.977], ["M6", 75.416, 1.977], ["M6", 86.216, 1.977], ["M6", 97.016, 1.977], ["M6", 107.816, 1.977], ["M6", 118.616, 1.977], ["M6", 129.416, 1.977], ["M6", 140.216, 1.977],
    ["M6", 10.616, 7.377], ["M6", 21.416, 7.377], ["M6", 32.216, 7.377], ["M6", 43.016, 7.377], ["M6", 53.816, 7.377], ["M6", 64.616, 7.377], ["M6", 75.416, 7.377], ["M6", 86.216, 7.377], ["M6", 97.016, 7.377], ["M6", 107.816, 7.377], ["M6", 118.616, 7.377], ["M6", 129.416, 7.377], ["M6", 140.216, 7.377],
    ["M6", 10.616, 12.777], ["M6", 21.416, 12.777], ["M6", 32.216, 12.777], ["M6", 43.016, 12.777], ["M6", 53.816, 12.777], ["M6", 64.616, 12.777], ["M6", 75.416, 12.777], ["M6", 86.216, 12.777], ["M6", 97.016, 12.777], ["M6", 107.816, 12.777], ["M6", 118.616, 12.777], ["M6", 129.416, 12.777], ["M6", 140.216, 12.777],
    ["M6", 10.616, 18.177], ["M6", 21.416, 18.177], ["M6", 32.216, 18.177], ["M6", 43.016, 18.177], ["M6", 53.816, 18.177], ["M6", 64.616, 18.177], ["M6", 75.416, 18.177], ["M6", 86.216, 18.177], ["M6", 97.016, 18.177], ["M6", 107.816, 18.177], ["M6", 118.616, 18.177], ["M6", 129.416, 18.177], ["M6", 140.216, 18.177],
    ["M6", 10.616, 23.577], ["M6", 21.416, 23.577], ["M6", 32.216, 23.577], ["M6", 43.016, 23.577], ["M6", 53.816, 23.577], ["M6", 64.616, 23.577], ["M6", 75.416, 23.577], ["M6", 86.216, 23.577], ["M6", 97.016, 23.577], ["M6", 107.816, 23.577], ["M6", 118.616, 23.577], ["M6", 129.416, 23.577], ["M6", 140.216, 23.577],
    ["M6", 10.616, 28.977], ["M6", 21.416, 28.977], ["M6", 32.216, 28.977], ["M6", 43.016, 28.977], ["M6", 53.816, 28.977], ["M6", 64.616, 28.977], ["M6", 75.416, 28.977], ["M6", 86.216, 28.977], ["M6", 97.016, 28.977], ["M6", 107.816, 28.977], ["M6", 118.616, 28.977], ["M6", 129.416, 28.977], ["M6", 140.216, 28.977],
    ["M6", 10.616, 34.377], ["M6", 21.416, 34.377], ["M6", 32.216, 34.377], ["M6", 43.016, 34.377], ["M6", 53.816, 34.377], ["M6", 64.616, 34.377], ["M6", 75.416, 34.377], ["M6", 86.216, 34.377], ["M6", 97.016, 34.377], ["M6", 107.816, 34.377], ["M6", 118.616, 34.377], ["M6", 129.416, 34.377], ["M6", 140.216, 34.377],
    ["M6", 10.616, 39.777], ["M6", 21.416, 39.777], ["M6", 32.216, 39.777], ["M6", 43.016, 39.777], ["M6", 53.816, 39.777], ["M6", 64.616, 39.777], ["M6", 75.416, 39.777], ["M6", 86.216, 39.777], ["M6", 97.016, 39.777], ["M6", 107.816, 39.777], ["M6", 118.616, 39.777], ["M6", 129.416, 39.777], ["M6", 140.216, 39.777],
    ["M6", 10.616, 45.177], ["M6", 21.416, 45.177], ["M6", 32.216, 45.177], ["M6", 43.016, 45.177], ["M6", 53.816, 45.177], ["M6", 64.616, 45.177], ["M6", 75.416, 45.177], ["M6", 86.216, 45.177], ["M6", 97.016, 45.177], ["M6", 107.816, 45.177], ["M6", 118.616, 45.177], ["M6", 129.416, 45.177], ["M6", 140.216, 45.177],
    ["M6", 10.616, 50.577], ["M6", 21.416, 50.577], ["M6", 32.216, 50.577], ["M6", 43.016, 50.577], ["M6", 53.816, 50.577], ["M6", 64.616, 50.577], ["M6", 75.416, 50.577], ["M6", 86.216, 50.577], ["M6", 97.016, 50.577], ["M6", 107.816, 50.577], ["M6", 118.616, 50.577], ["M6", 129.416, 50.577], ["M6", 140.216, 50.577],
    ["M6", 10.616, 55.977], ["M6", 21.416, 55.977], ["M6", 32.216, 55.977], ["M6", 43.016, 55.977], ["M6", 53.816, 55.977], ["M6", 64.616, 55.977], ["M6", 75.416, 55.977], ["M6", 86.216, 55.977], ["M6", 97.016, 55.977], ["M6", 107.816, 55.977], ["M6", 118.616, 55.977], ["M6", 129.416, 55.977], ["M6", 140.216, 55.977],
    ["M6", 10.616, 61.377], ["M6", 21.416, 61.377], ["M6", 32.216, 61.377], ["M6", 43.016, 61.377], ["M6", 53.816, 61.377], ["M6", 64.616, 61.377], ["M6", 75.416, 61.377], ["M6", 86.216, 61.377], ["M6", 97.016, 61.377], ["M6", 107.816, 61.377], ["M6", 118.616, 61.377], ["M6", 129.416, 61.377], ["M6", 140.216, 61.377],
    ["M6", 10.616, 66.777], ["M6", 21.416, 66.777], ["M6", 32.216, 66.777], ["M6", 43.016, 66.777], ["M6", 53.816, 66.777], ["M6", 64.616, 66.777], ["M6", 75.416, 66.777], ["M6", 86.216, 66.777], ["M6", 97.016, 66.777], ["M6", 107.816, 66.777], ["M6", 118.616, 66.777], ["M6", 129.416, 66.777], ["M6", 140.216, 66.777],
    ["M6", 10.616, 72.177], ["M6", 21.416, 72.177], ["M6", 32.216, 72.177], ["M6", 43.016, 72.177], ["M6", 53.816, 72.177], ["M6", 64.616, 72.177], ["M6", 75.416, 72.177], ["M6", 86.216, 72.177], ["M6", 97.016, 72.177], ["M6", 107.816, 72.177], ["M6", 118.616, 72.177], ["M6", 129.416, 72.177], ["M6", 140.216, 72.177],
    ["M6", 10.616, 77.577], ["M6", 21.416, 77.577], ["M6", 32.216, 77.577], ["M6", 43.016, 77.577], ["M6", 53.816, 77.577], ["M6", 64.616, 77.577], ["M6", 75.416, 77.577], ["M6", 86.216, 77.577], ["M6", 97.016, 77.577], ["M6", 107.816, 77.577], ["M6", 118.616, 77.577], ["M6", 129.416, 77.577], ["M6", 140.216, 77.577],
    ["M6", 10.616, 82.977], ["M6", 21.416, 82.977], ["M6", 32.216, 82.977], ["M6", 43.016, 82.977], ["M6", 53.816, 82.977], ["M6", 64.616, 82.977], ["M6", 75.416, 82.977], ["M6", 86.216, 82.977], ["M6", 97.016, 82.977], ["M6", 107.816, 82.977], ["M6", 118.616, 82.977], ["M6", 129.416, 82.977], ["M6", 140.216, 82.977],
    ["M6", 10.616, 88.377], ["M6", 21.416, 88.377], ["M6", 32.216, 88.377], ["M6", 43.016, 88.377], ["M6", 53.816, 88.377], ["M6", 64.616, 88.377], ["M6", 75.416, 88.377], ["M6", 86.216, 88.377], ["M6", 97.016, 88.377], ["M6", 107.816, 88.377], ["M6", 118.616, 88.377], ["M6", 129.416, 88.377], ["M6", 140.216, 88.377],
    ["M6", 10.616, 93.777], ["M6", 21.416, 93.777], ["M6", 32.216, 93.777], ["M6", 43.016, 93.777], ["M6", 53.816, 93.777], ["M6", 64.616, 93.777], ["M6", 75.416, 93.777], ["M6", 86.216, 93.777], ["M6", 97.016, 93.777], ["M6", 107.816, 93.777], ["M6", 118.616, 93.777], ["M6", 129.416, 93.777], ["M6", 140.216, 93.777],
    ["M6", 10.616, 99.177], ["M6", 21.416, 99.177], ["M6", 32.216, 99.177], ["M6", 43.016, 99.177], ["M6", 53.816, 99.177], ["M6", 64.616, 99.177], ["M6", 75.416, 99.177], ["M6", 86.216, 99.177], ["M6", 97.016, 99.177], ["M6", 107.816, 99.177], ["M6", 118.616, 99.177], ["M6", 129.416, 99.177], ["M6", 140.216, 99.177],
    ["M6", 10.616, 104.577], ["M6", 21.416, 104.577], ["M6", 32.216, 104.577], ["M6", 43.016, 104.577], ["M6", 53.816, 104.577], ["M6", 64.616, 104.577], ["M6", 75.416, 104.577], ["M6", 86.216, 104.577], ["M6", 97.016, 104.577], ["M6", 107.816, 104.577], ["M6", 118.616, 104.577], ["M6", 129.416, 104.577], ["M6", 140.216, 104.577],
    ["M6", 10.616, 109.977], ["M6", 21.416, 109.977], ["M6", 32.216, 109.977], ["M6", 43.016, 109.977], ["M6", 53.816, 109.977], ["M6", 64.616, 109.977], ["M6", 75.416, 109.977], ["M6", 86.216, 109.977], ["M6", 97.016, 109.977], ["M6", 107.816, 109.977], ["M6", 118.616, 109.977], ["M6", 129.416, 109.977], ["M6", 140.216, 109.977],
    ["M6", 10.616, 115.377], ["M6", 21.416, 115.377], ["M6", 32.216, 115.377], ["M6", 43.016, 115.377], ["M6", 53.816, 115.377], ["M6", 64.616, 115.377], ["M6", 75.416, 115.377], ["M6", 86.216, 115.377], ["M6", 97.016, 115.377], ["M6", 107.816, 115.377], ["M6", 118.616, 115.377], ["M6", 129.416, 115.377], ["M6", 140.216, 115.377],
    ["M6", 10.616, 120.777], ["M6", 21.416, 120.777], ["M6", 32.216, 120.777], ["M6", 43.016, 120.777], ["M6", 53.816, 120.777], ["M6", 64.616, 120.777], ["M6", 75.416, 120.777], ["M6", 86.216, 120.777], ["M6", 97.016, 120.777], ["M6", 107.816, 120.777], ["M6", 118.616, 120.777], ["M6", 129.416, 120.777], ["M6", 140.216, 120.777],
    ["M6", 10.616, 126.177], ["M6", 21.416, 126.177], ["M6", 32.216, 126.177], ["M6", 43.016, 126.177], ["M6", 53.816, 126.177], ["M6", 64.616, 126.177], ["M6", 75.416, 126.177], ["M6", 86.216, 126.177], ["M6", 97.016, 126.177], ["M6", 107.816, 126.177], ["M6", 118.616, 126.177], ["M6", 129.416, 126.177], ["M6", 140.216, 126.177],
    ["M6", 10.616, 131.577], ["M6", 21.416, 131.577], ["M6", 32.216, 131.577], ["M6", 43.016, 131.577], ["M6", 53.816, 131.577], ["M6", 64.616, 131.577], ["M6", 75.416, 131.577], ["M6", 86.216, 131.577], ["M6", 97.016, 131.577], ["M6", 107.816, 131.577], ["M6", 118.616, 131.577], ["M6", 129.416, 131.577], ["M6", 140.216, 131.577],
]
sources.VSS = [
    ["M6", 11.64, 1.593], ["M6", 22.44, 1.593], ["M6", 33.24, 1.593], ["M6", 44.04, 1.593], ["M6", 54.84, 1.593], ["M6", 65.64, 1.593], ["M6", 76.44, 1.593], ["M6", 87.24, 1.593], ["M6", 98.04, 1.593], ["M6", 108.84, 1.593], ["M6", 119.64, 1.593], ["M6", 130.44, 1.593], ["M6", 141.24, 1.593],
    ["M6", 11.64, 6.993], ["M6", 22.44, 6.993], ["M6", 33.24, 6.993], ["M6", 44.04, 6.993], ["M6", 54.84, 6.993], ["M6", 65.64, 6.993], ["M6", 76.44, 6.993], ["M6", 87.24, 6.993], ["M6", 98.04, 6.993], ["M6", 108.84, 6.993], ["M6", 119.64, 6.993], ["M6", 130.44, 6.993], ["M6", 141.24, 6.993],
    ["M6", 11.64, 12.393], ["M6", 22.44, 12.393], ["M6", 33.24, 12.393], ["M6", 44.04, 12.393], ["M6", 54.84, 12.393], ["M6", 65.64, 12.393], ["M6", 76.44, 12.393], ["M6", 87.24, 12.393], ["M6", 98.04, 12.393], ["M6", 108.84, 12.393], ["M6", 119.64, 12.393], ["M6", 130.44, 12.393], ["M6", 141.24, 12.393],
    ["M6", 11.64, 17.793], ["M6", 22.44, 17.793], ["M6", 33.24, 17.793], ["M6", 44.04, 17.793], ["M6", 54.84, 17.793], ["M6", 65.64, 17.793], ["M6", 76.44, 17.793], ["M6", 87.24, 17.793], ["M6", 98.04, 17.793], ["M6", 108.84, 17.793], ["M6", 119.64, 17.793], ["M6", 130.44, 17.793], ["M6", 141.24, 17.793],
    ["M6", 11.64, 23.193], ["M6", 22.44, 23.193], ["M6", 33.24, 23.193], ["M6", 44.04, 23.193], ["M6", 54.84, 23.193], ["M6", 65.64, 23.193], ["M6", 76.44, 23.193], ["M6", 87.24, 23.193], ["M6", 98.04, 23.193], ["M6", 108.84, 23.193], ["M6", 119.64, 23.193], ["M6", 130.44, 23.193], ["M6", 141.24, 23.193],
    ["M6", 11.64, 28.593], ["M6", 22.44, 28.593], ["M6", 33.24, 28.593], ["M6", 44.04, 28.593], ["M6", 54.84, 28.593], ["M6", 65.64, 28.593], ["M6", 76.44, 28.593], ["M6", 87.24, 28.593], ["M6", 98.04, 28.593], ["M6", 108.84, 28.593], ["M6", 119.64, 28.593], ["M6", 130.44, 28.593], ["M6", 141.24, 28.593],
    ["M6", 11.64, 33.993], ["M6", 22.44, 33.993], ["M6", 33.24, 33.993], ["M6", 44.04, 33.993], ["M6", 54.84, 33.993], ["M6", 65.64, 33.993], ["M6", 76.44, 33.993], ["M6", 87.24, 33.993], ["M6", 98.04, 33.993], ["M6", 108.84, 33.993], ["M6", 119.64, 33.993], ["M6", 130.44, 33.993], ["M6", 141.24, 33.993],
    ["M6", 11.64, 39.393], ["M6", 22.44, 39.393], ["M6", 33.24, 39.393], ["M6", 44.04, 39.393], ["M6", 54.84, 39.393], ["M6", 65.64, 39.393], ["M6", 76.44, 39.393], ["M6", 87.24, 39.393], ["M6", 98.04, 39.393], ["M6", 108.84, 39.393], ["M6", 119.64, 39.393], ["M6", 130.44, 39.393], ["M6", 141.24, 39.393],
    ["M6", 11.64, 44.793], ["M6", 22.44, 44.793], ["M6", 33.24, 44.793], ["M6", 44.04, 44.793], ["M6", 54.84, 44.793], ["M6", 65.64, 44.793], ["M6", 76.44, 44.793], ["M6", 87.24, 44.793], ["M6", 98.04, 44.793], ["M6", 108.84, 44.793], ["M6", 119.64, 44.793], ["M6", 130.44, 44.793], ["M6", 141.24, 44.793],
    ["M6", 11.64, 50.193], ["M6", 22.44, 50.193], ["M6", 33.24, 50.193], ["M6", 44.04, 50.193], ["M6", 54.84, 50.193], ["M6", 65.64, 50.193], ["M6", 76.44, 50.193], ["M6", 87.24, 50.193], ["M6", 98.04, 50.193], ["M6", 108.84, 50.193], ["M6", 119.64, 50.193], ["M6", 130.44, 50.193], ["M6", 141.24, 50.193],
    ["M6", 11.64, 55.593], ["M6", 22.44, 55.593], ["M6", 33.24, 55.593], ["M6", 44.04, 55.593], ["M6", 54.84, 55.593], ["M6", 65.64, 55.593], ["M6", 76.44, 55.593], ["M6", 87.24, 55.593], ["M6", 98.04, 55.593], ["M6", 108.84, 55.593], ["M6", 119.64, 55.593], ["M6", 130.44, 55.593], ["M6", 141.24, 55.593],
    ["M6", 11.64, 60.993], ["M6", 22.44, 60.993], ["M6", 33.24, 60.993], ["M6", 44.04, 60.993], ["M6", 54.84, 60.993], ["M6", 65.64, 60.993], ["M6", 76.44, 60.993], ["M6", 87.24, 60.993], ["M6", 98.04, 60.993], ["M6", 108.84, 60.993], ["M6", 119.64, 60.993], ["M6", 130.44, 60.993], ["M6", 141.24, 60.993],
    ["M6", 11.64, 66.393], ["M6", 22.44, 66.393], ["M6", 33.24, 66.393], ["M6", 44.04, 66.393], ["M6", 54.84, 66.393], ["M6", 65.64, 66.393], ["M6", 76.44, 66.393], ["M6", 87.24, 66.393], ["M6", 98.04, 66.393], ["M6", 108.84, 66.393], ["M6", 119.64, 66.393], ["M6", 130.44, 66.393], ["M6", 141.24, 66.393],
    ["M6", 11.64, 71.793], ["M6", 22.44, 71.793], ["M6", 33.24, 71.793], ["M6", 44.04, 71.793], ["M6", 54.84, 71.793], ["M6", 65.64, 71.793], ["M6", 76.44, 71.793], ["M6", 87.24, 71.793], ["M6", 98.04, 71.793], ["M6", 108.84, 71.793], ["M6", 119.64, 71.793], ["M6", 130.44, 71.793], ["M6", 141.24, 71.793],
    ["M6", 11.64, 77.193], ["M6", 22.44, 77.193], ["M6", 33.24, 77.193], ["M6", 44.04, 77.193], ["M6", 54.84, 77.193], ["M6", 65.64, 77.193], ["M6", 76.44, 77.193], ["M6", 87.24, 77.193], ["M6", 98.04, 77.193], ["M6", 108.84, 77.193], ["M6", 119.64, 77.193], ["M6", 130.44, 77.193], ["M6", 141.24, 77.193],
    ["M6", 11.64, 82.593], ["M6", 22.44, 82.593], ["M6", 33.24, 82.593], ["M6", 44.04, 82.593], ["M6", 54.84, 82.593], ["M6", 65.64, 82.593], ["M6", 76.44, 82.593], ["M6", 87.24, 82.593], ["M6", 98.04, 82.593], ["M6", 108.84, 82.593], ["M6", 119.64, 82.593], ["M6", 130.44, 82.593], ["M6", 141.24, 82.593],
    ["M6", 11.64, 87.993], ["M6", 22.44, 87.993], ["M6", 33.24, 87.993], ["M6", 44.04, 87.993], ["M6", 54.84, 87.993], ["M6", 65.64, 87.993], ["M6", 76.44, 87.993], ["M6", 87.24, 87.993], ["M6", 98.04, 87.993], ["M6", 108.84, 87.993], ["M6", 119.64, 87.993], ["M6", 130.44, 87.993], ["M6", 141.24, 87.993],
    ["M6", 11.64, 93.393], ["M6", 22.44, 93.393], ["M6", 33.24, 93.393], ["M6", 44.04, 93.393], ["M6", 54.84, 93.393], ["M6", 65.64, 93.393], ["M6", 76.44, 93.393], ["M6", 87.24, 93.393], ["M6", 98.04, 93.393], ["M6", 108.84, 93.393], ["M6", 119.64, 93.393], ["M6", 130.44, 93.393], ["M6", 141.24, 93.393],
    ["M6", 11.64, 98.793], ["M6", 22.44, 98.793], ["M6", 33.24, 98.793], ["M6", 44.04, 98.793], ["M6", 54.84, 98.793], ["M6", 65.64, 98.793], ["M6", 76.44, 98.793], ["M6", 87.24, 98.793], ["M6", 98.04, 98.793], ["M6", 108.84, 98.793], ["M6", 119.64, 98.793], ["M6", 130.44, 98.793], ["M6", 141.24, 98.793],
    ["M6", 11.64, 104.193], ["M6", 22.44, 104.193], ["M6", 33.24, 104.193], ["M6", 44.04, 104.193], ["M6", 54.84, 104.193], ["M6", 65.64, 104.193], ["M6", 76.44, 104.193], ["M6", 87.24, 104.193], ["M6", 98.04, 104.193], ["M6", 108.84, 104.193], ["M6", 119.64, 104.193], ["M6", 130.44, 104.193], ["M6", 141.24, 104.193],
    ["M6", 11.64, 109.593], ["M6", 22.44, 109.593], ["M6", 33.24, 109.593], ["M6", 44.04, 109.593], ["M6", 54.84, 109.593], ["M6", 65.64, 109.593], ["M6", 76.44, 109.593], ["M6", 87.24, 109.593], ["M6", 98.04, 109.593], ["M6", 108.84, 109.593], ["M6", 119.64, 109.593], ["M6", 130.44, 109.593], ["M6", 141.24, 109.593],
    ["M6", 11.64, 114.993], ["M6", 22.44, 114.993], ["M6", 33.24, 114.993], ["M6", 44.04, 114.993], ["M6", 54.84, 114.993], ["M6", 65.64, 114.993], ["M6", 76.44, 114.993], ["M6", 87.24, 114.993], ["M6", 98.04, 114.993], ["M6", 108.84, 114.993], ["M6", 119.64, 114.993], ["M6", 130.44, 114.993], ["M6", 141.24, 114.993],
    ["M6", 11.64, 120.393], ["M6", 22.44, 120.393], ["M6", 33.24, 120.393], ["M6", 44.04, 120.393], ["M6", 54.84, 120.393], ["M6", 65.64, 120.393], ["M6", 76.44, 120.393], ["M6", 87.24, 120.393], ["M6", 98.04, 120.393], ["M6", 108.84, 120.393], ["M6", 119.64, 120.393], ["M6", 130.44, 120.393], ["M6", 141.24, 120.393],
    ["M6", 11.64, 125.793], ["M6", 22.44, 125.793], ["M6", 33.24, 125.793], ["M6", 44.04, 125.793], ["M6", 54.84, 125.793], ["M6", 65.64, 125.793], ["M6", 76.44, 125.793], ["M6", 87.24, 125.793], ["M6", 98.04, 125.793], ["M6", 108.84, 125.793], ["M6", 119.64, 125.793], ["M6", 130.44, 125.793], ["M6", 141.24, 125.793],
    ["M6", 11.64, 131.193], ["M6", 22.44, 131.193], ["M6", 33.24, 131.193], ["M6", 44.04, 131.193], ["M6", 54.84, 131.193], ["M6", 65.64, 131.193], ["M6", 76.44, 131.193], ["M6", 87.24, 131.193], ["M6", 98.04, 131.193], ["M6", 108.84, 131.193], ["M6", 119.64, 131.193], ["M6", 130.44, 131.193], ["M6", 141.24, 131.193],
]

[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable field is a 28-bit table entry, so the top four data bits of the register bus are never read"
