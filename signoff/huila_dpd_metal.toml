include = ["signoff/huila_dpd.limits.toml", "signoff/huila_dpd.common.toml"]
design = "build/spare/eco/designs/huila_dpd.json"

[files]
synth = "build/spare/huila_dpd/synth.v"
def = "build/spare/metal/huila_dpd/final.def"
gds = "build/spare/metal/huila_dpd/final.gds"

# the top's metal stage changes no top cell or wire, so its layout equals the
# spared top's, and sign-off refuses that start as the final layout itself
[frozen]
start = "build/spare/huila_dpd/final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "outline"]
reason = "the saturating accumulate changes only the partitions' metal; the top keeps the spared base's layout"

[[macro]]
name = "dpd_chain"
lef = "build/spare/metal/dpd_chain/abstract/dpd_chain.lef"
gds = "build/spare/metal/dpd_chain/final.gds"
lib = { slow = "build/spare/metal/dpd_chain/abstract/dpd_chain_SS.lib", typical = "build/spare/metal/dpd_chain/abstract/dpd_chain_TT.lib", fast = "build/spare/metal/dpd_chain/abstract/dpd_chain_FF.lib" }
report = "build/signoff/dpd_chain_metal/report.json"
