include = ["signoff/huila_dpd.limits.toml", "signoff/huila_dpd.common.toml"]
design = "designs/huila_dpd.json"

[files]
synth = "build/spare/huila_dpd/synth.v"
def = "build/spare/huila_dpd/final.def"
gds = "build/spare/huila_dpd/final.gds"

[[macro]]
name = "dpd_chain"
lef = "build/spare/dpd_chain/abstract/dpd_chain.lef"
gds = "build/spare/dpd_chain/final.gds"
lib = { slow = "build/spare/dpd_chain/abstract/dpd_chain_SS.lib", typical = "build/spare/dpd_chain/abstract/dpd_chain_TT.lib", fast = "build/spare/dpd_chain/abstract/dpd_chain_FF.lib" }
report = "build/signoff/dpd_chain_spare/report.json"
