include = ["signoff/huila_dpd_lp.limits.toml", "signoff/huila_dpd.common.toml"]
design = "build/lp/eco/designs/huila_dpd.json"

[files]
synth = "build/lp/huila_dpd/synth.v"
def = "build/lp/metal/huila_dpd/final.def"
gds = "build/lp/metal/huila_dpd/final.gds"

# the top's metal stage changes no top cell or wire, so its layout equals the
# clock-gated top's, and sign-off refuses that start as the final layout itself
[frozen]
start = "build/lp/huila_dpd/final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "outline"]
reason = "the saturating accumulate changes only the partitions' metal; the top keeps the clock-gated base's layout"

[[macro]]
name = "dpd_chain"
lef = "build/lp/metal/dpd_chain/abstract/dpd_chain.lef"
gds = "build/lp/metal/dpd_chain/final.gds"
lib = { slow = "build/lp/metal/dpd_chain/abstract/dpd_chain_SS.lib", typical = "build/lp/metal/dpd_chain/abstract/dpd_chain_TT.lib", fast = "build/lp/metal/dpd_chain/abstract/dpd_chain_FF.lib" }
report = "build/signoff/dpd_chain_lp_metal/report.json"
