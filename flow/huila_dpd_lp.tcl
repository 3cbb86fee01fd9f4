# release 1.3: release 1.2's spared top with the clock-gated partition
source flow/huila_dpd_spare.tcl
