include = ["signoff/dpd_chain.limits.toml", "signoff/dpd_chain.common.toml"]
design = "designs/dpd_chain.json"

[files]
synth = "build/dpd_chain/synth.v"
def = "build/dpd_chain/final.def"
gds = "build/dpd_chain/final.gds"
