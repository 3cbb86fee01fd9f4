Worst paths of the speed grade (w02)
====================================

Run w02 timed the grade's signed-off layouts, the partition of g04 (sign-off
s11) and the top of g04 (sign-off s10), as w01 did for release 1.0
(``make GRADE=1125 BUILD=build/1125 worst-paths``): the three worst setup
paths at SS and hold paths at FF in each mode, from the routed netlist, the
project's own extraction, the mode's constraints with the grade's period, 5%
on-chip variation and 10% on the SRAMs. Every worst slack lies within 10 ps
of sign-off's, and the check passed at both levels.

==============  ============  ===============  ===========  ===========
layout          setup func    setup shift      hold FF      hold SS
==============  ============  ===============  ===========  ===========
dpd_chain, g04  22.8 / 20.1   4245.4 / 4243.0  17.0 / 16.1  42.7 / 42.7
huila_dpd, g04  52.5 / 48.3   7453.2 / 7454.5  18.2 / 17.8  34.8 / 35.4
==============  ============  ===============  ===========  ===========

Slacks are in ps, as w02 / sign-off. The partition is now limited by the
apply unit's gain products and by an SRAM read into the switch's offset
registers, launched from LVT flops. The top is limited, as in release 1.0, by
paths from ``u_registers``, whose registers are clocked about 60 ps later than
the spine's and the router's, and by the feedback route register through the
router's multiplexers into the spine. Hold is closest on short paths between
registers of the apply unit and the router, and on the spine's sample
inputs.

Times are in ps, names as in w01.

``dpd_chain`` (g04):

=====  ========  ==============================  ===============================  ======  =====================  ============  =====  ====
mode   check     start                           end                              slack   largest stage          largest wire  skew   CRPR
=====  ========  ==============================  ===============================  ======  =====================  ============  =====  ====
func   setup SS  u_apply.g_tap[1].ii_low_r7[0]   u_apply.product_re[1][30]        22.8    72.4 SDFHx1_L          0.9 _31959_   -37.2  17.3
func   setup SS  u_apply.g_tap[0].gain_i_r6[8]   u_apply.g_tap[0].qi_high_r7[16]  25.2    75.7 SDFHx2_L          0.5 net2344   -38.2  17.3
func   setup SS  u_switch.u_bank0.u_ram          u_switch.g_lane[7].offset_q[12]  25.9    239.8 fakeram_256x128  13.3 _04531_  -42.0  17.3
func   hold FF   u_apply.fraction_r3[1][4]       g_tap[1].u_table.ahead_lo[14]    17.0    40.3 SDFHx1_R          0.2 _03875_   17.8   -8.5
func   hold FF   u_apply.g_tap[0].step_q_r5[13]  u_apply.g_tap[0].lo_r4[23]       17.0    40.3 SDFHx1_R          0.2 _03692_   17.7   -8.5
func   hold FF   u_apply.g_tap[0].base_q_r5[10]  g_tap[1].u_table.ahead_lo[13]    17.2    40.5 SDFHx1_R          0.1 _03703_   17.6   -8.5
shift  setup SS  u_adapt.history_read[12]        scan_out[0]                      4245.4  86.6 SDFHx1_R          35.8 _02269_  -5.2   0.0
shift  setup SS  reg_addr[3]                     u_regs.addr_q[3]                 4254.1  41.1 BUFx4_R           0.1 net4488   -23.3  0.0
shift  setup SS  u_switch.g_lane[0].error_q[14]  scan_out[1]                      4254.8  107.0 SDFHx1_R         41.6 _00999_  -1.9   0.0
shift  hold FF   u_apply.fraction_r3[1][4]       g_tap[1].u_table.ahead_lo[14]    17.0    40.3 SDFHx1_R          0.2 _03875_   17.8   -8.5
shift  hold FF   u_apply.g_tap[0].step_q_r5[13]  u_apply.g_tap[0].lo_r4[23]       17.0    40.3 SDFHx1_R          0.2 _03692_   17.7   -8.5
shift  hold FF   u_apply.g_tap[0].base_q_r5[10]  g_tap[1].u_table.ahead_lo[13]    17.2    40.5 SDFHx1_R          0.1 _03703_   17.6   -8.5
=====  ========  ==============================  ===============================  ======  =====================  ============  =====  ====

``huila_dpd`` (g04):

=====  ========  ============================  ===========================  ======  ===============  ================  ======  =====
mode   check     start                         end                          slack   largest stage    largest wire      skew    CRPR 
=====  ========  ============================  ===========================  ======  ===============  ================  ======  =====
func   setup SS  u_registers.fb_route[7]       u_spine1.fb_q[13]            52.5    106.2 SDFHx1_R   2.5 net9525       -59.7   18.4
func   setup SS  u_registers.fb_route[7]       u_spine1.fb_q[2]             54.7    106.2 SDFHx1_R   2.5 net9525       -59.9   18.4
func   setup SS  u_registers.fb_route[7]       u_spine1.fb_q[8]             61.4    106.2 SDFHx1_R   2.5 net9525       -59.8   18.4
func   hold FF   u_router.u_stream1.out_i[13]  u_router.u_stream1.out_i[7]  18.2    38.4 SDFHx1_R    0.1 _01378_       30.1    -24.7
func   hold FF   din_i[93]                     u_spine5.in_i[13]            18.9    19.8 BUFx2_R     4.2 net578        37.1    0.0
func   hold FF   u_bridge.reg_req[5]           u_bridge.bridge_rdata[18]    19.2    38.9 SDFHx1_R    0.2 _03222_       32.9    -27.7
shift  setup SS  u_chain4                      scan_out[8]                  7453.2  453.3 dpd_chain  11.3 scan_out[8]  213.0   0.0
shift  setup SS  u_chain4                      scan_out[9]                  7463.2  432.0 dpd_chain  12.7 scan_out[9]  213.0   0.0
shift  setup SS  scan_in[3]                    u_chain1                     7469.7  55.2 BUFx2_R     8.3 net4672       -228.5  0.0
shift  hold FF   u_router.u_stream1.out_i[13]  u_router.u_stream1.out_i[7]  18.2    38.4 SDFHx1_R    0.1 _01378_       30.1    -24.7
shift  hold FF   din_i[93]                     u_spine5.in_i[13]            18.9    19.8 BUFx2_R     4.2 net578        37.1    0.0
shift  hold FF   u_bridge.reg_req[5]           u_bridge.bridge_rdata[18]    19.2    38.9 SDFHx1_R    0.2 _03222_       32.9    -27.7
=====  ========  ============================  ===========================  ======  ===============  ================  ======  =====
