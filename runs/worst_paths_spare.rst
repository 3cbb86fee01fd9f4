Worst paths of release 1.2 (w03)
================================

Run w03 timed the four signed-off layouts of release 1.2, the spared base
(n01, n02; sign-off s13, s14) and the metal revision (m01, m02; sign-off s15,
s16), as w01 and w02 did for the earlier releases (``make
worst-paths-spare``): the three worst setup paths at SS and hold paths at FF
in each mode, from the routed netlist, the project's own extraction, the
mode's constraints, 5% on-chip variation and 10% on the SRAMs. Every worst
slack lies within 10 ps of sign-off's, and the check passed on all four
layouts.

====================  ===========  ===============  ===========  ===========
layout                setup func   setup shift      hold FF      hold SS
====================  ===========  ===============  ===========  ===========
dpd_chain_spare, n01  28.2 / 24.9  4228.9 / 4225.8  16.5 / 18.2  44.1 / 44.0
huila_dpd_spare, n02  38.1 / 33.8  7420.7 / 7414.4  6.5 / 6.4    28.2 / 28.6
dpd_chain_metal, m01  27.9 / 24.5  4228.8 / 4224.7  15.8 / 17.9  44.1 / 44.0
huila_dpd_metal, m02  38.1 / 33.8  7420.0 / 7414.6  6.5 / 6.4    28.2 / 28.6
====================  ===========  ===============  ===========  ===========

Slacks are in ps, as w03 / sign-off.

``dpd_chain_spare`` (n01):

=====  ========  ===============================  ===============================  ======  ==============  ============  =====  ====
mode   check     start                            end                              slack   largest stage   largest wire  skew   CRPR
=====  ========  ===============================  ===============================  ======  ==============  ============  =====  ====
func   setup SS  u_apply.g_tap[0].gain_q_r6[8]    u_apply.g_tap[0].iq_high_r7[21]  28.2    84.8 SDFHx2_L   0.4 _33457_   -36.6  21.7
func   setup SS  u_apply.g_tap[0].gain_q_r6[8]    u_apply.g_tap[0].iq_high_r7[22]  29.8    84.8 SDFHx2_L   0.4 _33457_   -36.6  21.7
func   setup SS  u_switch.g_lane[1].offset_q[0]   u_switch.u_bank1.u_ram           31.7    77.8 FAx1_L     5.9 _06227_   -26.1  16.6
func   hold FF   u_adapt.age[2]                   u_clock_enable.drain[8]          16.5    45.1 SDFHx1_R   0.3 _04275_   21.9   -3.7
func   hold FF   u_switch.new_direction[7]        u_clock_enable.hold[0]           17.5    44.8 SDFHx1_R   0.1 _00977_   20.6   -3.7
func   hold FF   u_apply.g_tap[0].ii_high_r7[20]  u_regs.reg_rdata[10]             18.5    49.4 SDFHx1_R   0.1 _03394_   22.1   -3.7
shift  setup SS  u_switch.word_b_q[12]            scan_out[1]                      4228.9  140.0 SDFHx1_R  34.9 _01353_  -2.1   0.0
shift  setup SS  u_adapt.history_read[10]         scan_out[0]                      4238.7  132.4 SDFHx1_R  48.6 _02267_  -0.2   0.0
shift  setup SS  fb_valid                         u_adapt.valid[1]                 4256.3  48.2 BUFx2_R    1.1 net40     -33.4  0.0
shift  hold FF   u_adapt.age[2]                   u_clock_enable.drain[8]          16.5    45.1 SDFHx1_R   0.3 _04275_   21.9   -3.7
shift  hold FF   u_switch.new_direction[7]        u_clock_enable.hold[0]           17.5    44.8 SDFHx1_R   0.1 _00977_   20.6   -3.7
shift  hold FF   u_apply.g_tap[0].ii_high_r7[20]  u_regs.reg_rdata[10]             18.5    49.4 SDFHx1_R   0.1 _03394_   22.1   -3.7
=====  ========  ===============================  ===============================  ======  ==============  ============  =====  ====

``huila_dpd_spare`` (n02):

=====  ========  ==================================  ==================================  ======  ===============  ============  ======  ====
mode   check     start                               end                                 slack   largest stage    largest wire  skew    CRPR
=====  ========  ==================================  ==================================  ======  ===============  ============  ======  ====
func   setup SS  u_registers.stream_gain[0]          u_router.u_stream0.gain_low[0][17]  38.1    59.9 SDFHx1_L    1.2 net4803   -62.3   8.0
func   setup SS  u_router.u_stream0.fir_low_i[1][3]  u_router.u_stream0.filtered_i[11]   39.1    112.7 SDFHx1_R   0.9 _12683_   -60.0   8.0
func   setup SS  u_router.u_stream0.fir_low_i[1][3]  u_router.u_stream0.filtered_i[9]    39.3    112.7 SDFHx1_R   0.8 _12683_   -60.0   8.0
func   hold FF   fb_q[12]                            u_router.u_stream0.pin_q[12]        6.5     20.1 BUFx2_R     0.9 net312    33.5    0.0
func   hold FF   fb_q[13]                            u_router.u_stream0.pin_q[13]        7.4     21.5 BUFx4_R     2.9 net313    33.6    0.0
func   hold FF   fb_q[7]                             u_router.u_stream0.pin_q[7]         8.4     17.3 BUFx2_R     5.4 net334    34.0    0.0
shift  setup SS  u_chain3                            scan_out[7]                         7420.7  466.5 dpd_chain  8.8 net1626   237.3   0.0
shift  setup SS  scan_in[11]                         u_chain5                            7420.9  63.4 BUFx2_R     12.5 net400   -268.1  0.0
shift  setup SS  scan_in[8]                          u_chain4                            7421.0  55.6 BUFx2_R     8.5 net842    -254.1  0.0
shift  hold FF   fb_q[12]                            u_router.u_stream0.pin_q[12]        6.5     20.1 BUFx2_R     0.9 net312    33.5    0.0
shift  hold FF   fb_q[13]                            u_router.u_stream0.pin_q[13]        7.4     21.5 BUFx4_R     2.9 net313    33.6    0.0
shift  hold FF   fb_q[7]                             u_router.u_stream0.pin_q[7]         8.4     17.3 BUFx2_R     5.4 net334    34.0    0.0
=====  ========  ==================================  ==================================  ======  ===============  ============  ======  ====

``dpd_chain_metal`` (m01):

=====  ========  ===============================  ===============================  ======  ==============  ============  =====  ====
mode   check     start                            end                              slack   largest stage   largest wire  skew   CRPR
=====  ========  ===============================  ===============================  ======  ==============  ============  =====  ====
func   setup SS  u_apply.g_tap[0].gain_q_r6[8]    u_apply.g_tap[0].iq_high_r7[21]  27.9    84.8 SDFHx2_L   0.4 _33457_   -37.0  21.7
func   setup SS  u_apply.g_tap[0].gain_q_r6[8]    u_apply.g_tap[0].iq_high_r7[22]  29.4    84.8 SDFHx2_L   0.4 _33457_   -37.0  21.7
func   setup SS  u_switch.g_lane[1].offset_q[0]   u_switch.u_bank1.u_ram           31.9    77.8 FAx1_L     5.9 _06227_   -25.9  16.6
func   hold FF   u_adapt.age[2]                   u_clock_enable.drain[8]          15.8    45.1 SDFHx1_R   0.3 _04275_   22.6   -3.7
func   hold FF   u_switch.new_direction[7]        u_clock_enable.hold[0]           17.4    44.8 SDFHx1_R   0.1 _00977_   20.7   -3.7
func   hold FF   u_apply.g_tap[0].ii_high_r7[20]  u_regs.reg_rdata[10]             18.7    49.4 SDFHx1_R   0.1 _03394_   22.0   -3.7
shift  setup SS  u_switch.word_b_q[12]            scan_out[1]                      4228.8  140.0 SDFHx1_R  35.1 _01353_  -1.7   0.0
shift  setup SS  u_adapt.history_read[10]         scan_out[0]                      4237.4  132.4 SDFHx1_R  49.8 _02267_  0.1    0.0
shift  setup SS  fb_valid                         u_adapt.valid[1]                 4256.1  48.2 BUFx2_R    1.1 net40     -33.7  0.0
shift  hold FF   u_adapt.age[2]                   u_clock_enable.drain[8]          15.8    45.1 SDFHx1_R   0.3 _04275_   22.6   -3.7
shift  hold FF   u_switch.new_direction[7]        u_clock_enable.hold[0]           17.4    44.8 SDFHx1_R   0.1 _00977_   20.7   -3.7
shift  hold FF   u_apply.g_tap[0].ii_high_r7[20]  u_regs.reg_rdata[10]             18.7    49.4 SDFHx1_R   0.1 _03394_   22.0   -3.7
=====  ========  ===============================  ===============================  ======  ==============  ============  =====  ====

``huila_dpd_metal`` (m02):

=====  ========  ==================================  ==================================  ======  ===============  ============  ======  ====
mode   check     start                               end                                 slack   largest stage    largest wire  skew    CRPR
=====  ========  ==================================  ==================================  ======  ===============  ============  ======  ====
func   setup SS  u_registers.stream_gain[0]          u_router.u_stream0.gain_low[0][17]  38.1    59.9 SDFHx1_L    1.2 net4803   -62.3   8.0
func   setup SS  u_router.u_stream0.fir_low_i[1][3]  u_router.u_stream0.filtered_i[11]   39.1    112.7 SDFHx1_R   0.9 _12683_   -60.0   8.0
func   setup SS  u_router.u_stream0.fir_low_i[1][3]  u_router.u_stream0.filtered_i[9]    39.3    112.7 SDFHx1_R   0.8 _12683_   -60.0   8.0
func   hold FF   fb_q[12]                            u_router.u_stream0.pin_q[12]        6.5     20.1 BUFx2_R     0.9 net312    33.5    0.0
func   hold FF   fb_q[13]                            u_router.u_stream0.pin_q[13]        7.4     21.5 BUFx4_R     2.9 net313    33.6    0.0
func   hold FF   fb_q[7]                             u_router.u_stream0.pin_q[7]         8.4     17.3 BUFx2_R     5.4 net334    34.0    0.0
shift  setup SS  u_chain3                            scan_out[7]                         7420.0  467.0 dpd_chain  8.8 net1626   237.3   0.0
shift  setup SS  scan_in[8]                          u_chain4                            7421.1  55.6 BUFx2_R     8.5 net842    -254.1  0.0
shift  setup SS  scan_in[11]                         u_chain5                            7421.3  63.4 BUFx2_R     12.5 net400   -268.0  0.0
shift  hold FF   fb_q[12]                            u_router.u_stream0.pin_q[12]        6.5     20.1 BUFx2_R     0.9 net312    33.5    0.0
shift  hold FF   fb_q[13]                            u_router.u_stream0.pin_q[13]        7.4     21.5 BUFx4_R     2.9 net313    33.6    0.0
shift  hold FF   fb_q[7]                             u_router.u_stream0.pin_q[7]         8.4     17.3 BUFx2_R     5.4 net334    34.0    0.0
=====  ========  ==================================  ==================================  ======  ===============  ============  ======  ====

The partition's setup is limited, in both revisions, by the apply unit's
gain products and by the switch's offset registers into an SRAM; the
saturation adds no path among the three worst, since the saturated paths
keep +57.0 ps at the flow (m01). Its hold is closest on short paths into the
clock enable's registers. The top is limited, as in release 1.0, by paths
from ``u_registers`` clocked about 60 ps late on the tree, and by the router
streams' filter sums. Its hold is closest on the feedback inputs
``fb_q`` into the first router stream's pin registers, at 6.5 ps, repaired
after routing with a margin of 5 ps.
