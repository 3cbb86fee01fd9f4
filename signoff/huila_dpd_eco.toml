include = ["signoff/huila_dpd.limits.toml", "signoff/huila_dpd.common.toml"]
design = "build/eco/designs/huila_dpd.json"

[files]
synth = "build/huila_dpd/synth.v"
def = "build/eco/huila_dpd/final.def"
gds = "build/eco/huila_dpd/final.gds"

# the top's ECO stage changes no top cell or wire, so its layout equals the
# base top's, and sign-off refuses that start as the final layout itself
[frozen]
start = "build/huila_dpd/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "outline"]
reason = "the saturating accumulate changes only the partition; the top keeps the base revision's layout"

[[macro]]
name = "dpd_chain"
lef = "build/eco/dpd_chain/abstract/dpd_chain.lef"
gds = "build/eco/dpd_chain/final.gds"
lib = { slow = "build/eco/dpd_chain/abstract/dpd_chain_SS.lib", typical = "build/eco/dpd_chain/abstract/dpd_chain_TT.lib", fast = "build/eco/dpd_chain/abstract/dpd_chain_FF.lib" }
report = "build/signoff/dpd_chain_eco/report.json"
