include = ["signoff/huila_dpd.limits.toml", "signoff/huila_dpd.common.toml"]
design = "designs/huila_dpd.json"

[files]
synth = "build/huila_dpd/synth.v"
def = "build/huila_dpd/final.def"
gds = "build/huila_dpd/final.gds"

[[macro]]
name = "dpd_chain"
lef = "build/dpd_chain/abstract/dpd_chain.lef"
gds = "build/dpd_chain/final.gds"
lib = { slow = "build/dpd_chain/abstract/dpd_chain_SS.lib", typical = "build/dpd_chain/abstract/dpd_chain_TT.lib", fast = "build/dpd_chain/abstract/dpd_chain_FF.lib" }
