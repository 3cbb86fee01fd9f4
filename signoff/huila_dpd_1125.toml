include = ["signoff/huila_dpd_1125.limits.toml", "signoff/huila_dpd_1125.common.toml"]
design = "designs/huila_dpd_1125.json"

[files]
synth = "build/1125/huila_dpd/synth.v"
def = "build/1125/huila_dpd/final.def"
gds = "build/1125/huila_dpd/final.gds"

[[macro]]
name = "dpd_chain"
lef = "build/1125/dpd_chain/abstract/dpd_chain.lef"
gds = "build/1125/dpd_chain/final.gds"
lib = { slow = "build/1125/dpd_chain/abstract/dpd_chain_SS.lib", typical = "build/1125/dpd_chain/abstract/dpd_chain_TT.lib", fast = "build/1125/dpd_chain/abstract/dpd_chain_FF.lib" }
