include = ["signoff/huila_dpd_lp.limits.toml", "signoff/huila_dpd.common.toml"]
design = "build/lp/src/designs/huila_dpd.json"

[files]
synth = "build/lp/huila_dpd/synth.v"
def = "build/lp/huila_dpd/final.def"
gds = "build/lp/huila_dpd/final.gds"

[[macro]]
name = "dpd_chain"
lef = "build/lp/dpd_chain/abstract/dpd_chain.lef"
gds = "build/lp/dpd_chain/final.gds"
lib = { slow = "build/lp/dpd_chain/abstract/dpd_chain_SS.lib", typical = "build/lp/dpd_chain/abstract/dpd_chain_TT.lib", fast = "build/lp/dpd_chain/abstract/dpd_chain_FF.lib" }
report = "build/signoff/dpd_chain_lp/report.json"
