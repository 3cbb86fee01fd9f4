include = ["signoff/dpd_chain_lp.limits.toml", "signoff/dpd_chain.common.toml"]
design = "build/lp/eco/designs/dpd_chain.json"

[files]
synth = "build/lp/eco/dpd_chain/reference.v"
def = "build/lp/metal/dpd_chain/final.def"
gds = "build/lp/metal/dpd_chain/final.gds"

# the saturating accumulate is made from the clock-gated base's spare cells by a
# change of metal and vias only
[frozen]
start = "build/lp/dpd_chain/final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "outline"]
reason = "the saturating accumulate is a metal-only change of the clock-gated base, so that both revisions share its base layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
