include = ["signoff/dpd_chain.limits.toml", "signoff/dpd_chain.common.toml"]
design = "designs/dpd_chain.json"

[files]
synth = "build/spare/dpd_chain/synth.v"
def = "build/spare/dpd_chain/final.def"
gds = "build/spare/dpd_chain/final.gds"
