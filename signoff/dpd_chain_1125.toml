include = ["signoff/dpd_chain_1125.limits.toml", "signoff/dpd_chain_1125.common.toml"]
design = "designs/dpd_chain_1125.json"

[files]
synth = "build/1125/dpd_chain/synth.v"
def = "build/1125/dpd_chain/final.def"
gds = "build/1125/dpd_chain/final.gds"
