# release 1.3: release 1.2's spared partition on the clock-gated RTL
source flow/dpd_chain_spare.tcl

# each set-store and capture SRAM has its own clock gate. An ICGx1 cannot
# drive the 25 fF clock pin within the clock slew limit, and gates are not
# resized, so a strong buffer stands between gate and pin. A BUFx4f gave
# 62 ps at SS (b02), over the 60 ps that the clock slew limit sets at TT.
set memory_gate_buffer BUFx12_ASAP7_75t_L

# gate and buffer hang two levels above the nearest flop's clock pin, because
# on the leaf buffer's input (b01) the macros were clocked 46 ps late at SS
set memory_gate_levels 2

set vt_swap_list flow/dpd_chain_lp.swaps

# kept sum nets with more loads than this get a strong buffer at the floorplan
set eco_kept_buffer BUFx6f_ASAP7_75t_L
set eco_kept_fanout 16

# each table entry is a register of its own on its clock gate
set loop_to {*ahead_* *g_entry*.entry*}

# hold on the extracted routes: the address of the history register file
# ended at the margin of 5 ps (b03, +5.3 ps at FF), and flat timing at the
# top reads hold inside the partition a few ps worse
set eco_hold_margin 12

# the gated tree is a level deeper, and the setup repair after it took the
# partition to 37.0% SLVT cells (b04), against 18.2% in release 1.2, so the
# routed partition's SLVT cells with setup slack to spare go back to LVT
set slvt_recovery_margin 35

# hold before routing: the gated tree took 1,250 hold buffers at a margin of
# 20 ps (b10, 922 in release 1.2) and the partition to 54.1% of its core, so
# placement repairs to 12 ps, as the routed ECO does
set hold_margin 12

# the routed ECO's hold repair left the history register file's address at
# +7.4 ps in b11 (RSZ-0064), so such ends take a buffer at the pin
set eco_hold_pin_buffer BUFx2_ASAP7_75t_L
