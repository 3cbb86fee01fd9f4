include = ["signoff/huila_dpd.limits.toml", "signoff/huila_dpd.common.toml"]
design = "build/eco/designs/huila_dpd.json"

[files]
synth = "build/huila_dpd/synth.v"
def = "build/eco/huila_dpd/final.def"
gds = "build/eco/huila_dpd/final.gds"

# the top's layout is the base revision's DEF, copied unchanged, with the ECO
# partition inside. Sign-off refuses a frozen start that is the final layout
# itself, so only the partition's layout is frozen (dpd_chain_eco).

[[macro]]
name = "dpd_chain"
lef = "build/eco/dpd_chain/abstract/dpd_chain.lef"
gds = "build/eco/dpd_chain/final.gds"
lib = { slow = "build/eco/dpd_chain/abstract/dpd_chain_SS.lib", typical = "build/eco/dpd_chain/abstract/dpd_chain_TT.lib", fast = "build/eco/dpd_chain/abstract/dpd_chain_FF.lib" }
report = "build/signoff/dpd_chain_eco/report.json"
