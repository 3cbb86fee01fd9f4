# release 1.3: release 1.2's spared top with the clock-gated partition
source flow/huila_dpd_spare.tcl

# repair took the buffer off haddr[2] in detail placement (b04), so the
# input port buffers stay as inserted
set port_buffers_fixed 1
