include = ["signoff/huila_dpd.limits.toml", "signoff/huila_dpd.common.toml"]
design = "build/eco/designs/huila_dpd.json"

[files]
synth = "build/huila_dpd/synth.v"
def = "build/eco/huila_dpd/final.def"
gds = "build/eco/huila_dpd/final.gds"

# the top's layout is the base revision's, with the ECO partition inside
[frozen]
start = "build/huila_dpd/final.def"
keep = ["netlist", "placement", "base_layers", "pins", "outline"]
reason = "the saturating accumulate changes the partitions only"

[[macro]]
name = "dpd_chain"
lef = "build/eco/dpd_chain/abstract/dpd_chain.lef"
gds = "build/eco/dpd_chain/final.gds"
lib = { slow = "build/eco/dpd_chain/abstract/dpd_chain_SS.lib", typical = "build/eco/dpd_chain/abstract/dpd_chain_TT.lib", fast = "build/eco/dpd_chain/abstract/dpd_chain_FF.lib" }
report = "build/signoff/dpd_chain_eco/report.json"
