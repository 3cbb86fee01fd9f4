include = ["signoff/dpd_chain.limits.toml", "signoff/dpd_chain.common.toml"]
design = "build/eco/designs/dpd_chain.json"

[files]
synth = "build/eco/dpd_chain/reference.v"
def = "build/eco/dpd_chain/final.def"
gds = "build/eco/dpd_chain/final.gds"

# the ECO keeps the base revision's clock tree, placement, ports and outline
[frozen]
start = "build/dpd_chain/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "outline"]
reason = "the saturating accumulate is a functional ECO on the routed base revision"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
