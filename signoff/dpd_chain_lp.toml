include = ["signoff/dpd_chain_lp.limits.toml", "signoff/dpd_chain.common.toml"]
design = "build/lp/src/designs/dpd_chain.json"

[files]
synth = "build/lp/dpd_chain/synth.v"
def = "build/lp/dpd_chain/final.def"
gds = "build/lp/dpd_chain/final.gds"
