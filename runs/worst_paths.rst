Worst paths of the signed-off layouts (w01)
===========================================

Run w01 timed the signed-off layouts of p10 (``dpd_chain``), e03 (its ECO
revision) and t08 (``huila_dpd``) once more with OpenSTA, and lists the three
worst setup paths at SS and hold paths at FF in each mode. Each session reads
the routed netlist, the parasitics of the project's own extraction, the
mode's constraints, 5% on-chip variation and 10% on the single-view SRAMs,
with propagated clocks and the recovery, removal and clock-gating checks on.
The top takes every partition copy as a macro from its SS or FF Liberty view.

The run is ``make worst-paths``, which writes the path reports, logs and
``paths.csv`` of each layout under ``build/checks/worst_paths``. It fails on
a missing input, a report line it cannot read, or a worst slack more than
10 ps from sign-off's. ``make worst-paths-fails`` feeds it a truncated path
report (``tests/cases/worst_paths_truncated.paths``) and a missing SPEF, and
both are rejected.

Agreement with sign-off
-----------------------

Slacks are in ps, as w01 / sign-off, and hold is the same in both modes.
Every w01 figure is within 3.1 ps of sign-off's, on the optimistic side,
because sign-off extracts its own parasitics at each corner. The worst setup
path is the same in both runs. The first three hold paths at FF lie within
1 ps of each other, so their order can differ.

==============  ============  ===============  ===========  ===========
layout          setup func    setup shift      hold FF      hold SS
==============  ============  ===============  ===========  ===========
dpd_chain, p10  14.5 / 11.6   4225.9 / 4222.8  18.2 / 17.8  43.6 / 43.5
ECO, e03        17.6 / 15.2   4225.9 / 4223.1  16.0 / 15.3  35.3 / 35.2
huila_dpd, t08  36.1 / 33.0   7399.6 / 7397.6  19.1 / 18.9  45.4 / 45.1
==============  ============  ===============  ===========  ===========

The kit's clock gate has a condition on its CLK to GCLK fall arc. With
``scan_en`` held at 1 the condition is true, and the timer then disables the
gate's unconditional rise arc, so in shift mode the gated registers lose
their rising clock edge. Sign-off drops the condition from its copy of the
sequential views, and w01 does the same. A first pass without it put the
partition's shift hold 9.3 ps high at SS and 3.6 ps at FF, and its shift
setup 15.2 ps high.

Paths
-----

Times are in ps. Skew is the capture minus the launch clock latency of the
path, late at launch and early at capture, so it holds the derate of the
common tree, which the clock reconvergence pessimism (CRPR) gives back.
Register names drop the suffix of synthesis (``$_DFF_P_``), and cell
names drop ``_ASAP7_75t``.

``dpd_chain`` (p10):

=====  ========  ==============================  ==================================  ======  ==============  ============  =====  =====
mode   check     start                           end                                 slack   largest stage   largest wire  skew   CRPR
=====  ========  ==============================  ==================================  ======  ==============  ============  =====  =====
func   setup SS  u_apply.g_tap[0].lo_r4[2]       u_apply.g_tap[0].step_i_r5[11]/D    14.5    109.3 SDFHx1_R  0.1 _34983_   -34.1  16.6
func   setup SS  u_apply.g_tap[0].lo_r4[2]       u_apply.g_tap[0].step_i_r5[13]/D    16.1    109.3 SDFHx1_R  0.1 _34983_   -34.2  16.6
func   setup SS  u_apply.g_tap[1].lo_r4[17]      u_apply.g_tap[1].step_q_r5[13]/D    16.3    93.5 SDFHx1_R   0.3 net2488   -35.9  27.6
func   hold FF   u_adapt.g_tap[1].iq_low_f3[2]   u_adapt.g_tap[1].iq_low_f3[3]/SI    18.2    36.3 SDFHx1_R   0.0 _02626_   16.9   -14.1
func   hold FF   u_apply.sample_r3[3]            u_clock_enable.tdd_previous/SI      18.3    36.2 SDFHx1_R   0.0 _03882_   26.4   -3.7
func   hold FF   u_switch.g_lane[3].offset_q[1]  g_tap[0].u_table.entries[9][13]/SI  18.6    29.0 SDFHx1_L   0.2 net3636   18.3   -8.2
shift  setup SS  u_switch.word_b_q[8]            scan_out[1]                         4225.9  144.7 SDFHx1_R  31.3 _01349_  3.2    0.0
shift  setup SS  reg_wdata[4]                    u_regs.wdata_q[4]/D                 4245.9  40.6 BUFx4_R    0.0 net5252   -21.8  0.0
shift  setup SS  u_adapt.history_read[14]        scan_out[0]                         4254.0  121.9 SDFHx1_R  37.4 _02271_  1.8    0.0
shift  hold FF   u_adapt.g_tap[1].iq_low_f3[2]   u_adapt.g_tap[1].iq_low_f3[3]/SI    18.2    36.3 SDFHx1_R   0.0 _02626_   16.9   -14.1
shift  hold FF   u_apply.sample_r3[3]            u_clock_enable.tdd_previous/SI      18.3    36.2 SDFHx1_R   0.0 _03882_   26.4   -3.7
shift  hold FF   u_switch.g_lane[3].offset_q[1]  g_tap[0].u_table.entries[9][13]/SI  18.6    29.0 SDFHx1_L   0.2 net3636   18.3   -8.2
=====  ========  ==============================  ==================================  ======  ==============  ============  =====  =====

ECO revision (e03):

=====  ========  ===============================  ===================================  ======  ==============  ============  =====  =====
mode   check     start                            end                                  slack   largest stage   largest wire  skew   CRPR
=====  ========  ===============================  ===================================  ======  ==============  ============  =====  =====
func   setup SS  u_apply.g_tap[1].gain_i_r6[8]    u_apply.g_tap[1].ii_high_r7[22]/D    17.6    88.1 SDFHx2_L   0.5 _31999_   -33.9  27.8
func   setup SS  u_apply.g_tap[1].fraction_r4[1]  u_apply.g_tap[1].step_i_r5[11]/D     19.2    109.0 SDFHx1_R  0.5 _34243_   -35.4  27.8
func   setup SS  u_apply.g_tap[1].gain_q_r6[8]    u_apply.g_tap[1].iq_high_r7[21]/D    19.3    84.8 SDFHx1_L   1.1 _32136_   -34.5  27.8
func   hold FF   g_tap[1].u_table.entries[15][5]  g_tap[1].u_table.entries[11][21]/SI  16.0    33.4 SDFHx1_SL  0.1 _00470_   18.6   -14.3
func   hold FF   g_tap[1].u_table.entries[3][5]   g_tap[1].u_table.entries[3][8]/SI    16.1    34.1 SDFHx1_SL  0.3 _00134_   16.5   -10.9
func   hold FF   g_tap[1].u_table.entries[9][5]   g_tap[1].u_table.entries[13][18]/SI  16.9    34.1 SDFHx1_SL  0.3 _00302_   18.8   -14.3
shift  setup SS  u_switch.word_b_q[8]             scan_out[1]                          4225.9  144.7 SDFHx1_R  31.3 _01349_  3.1    0.0
shift  setup SS  reg_wdata[4]                     u_regs.wdata_q[4]/D                  4245.9  40.6 BUFx4_R    0.0 net5252   -21.8  0.0
shift  setup SS  u_adapt.history_read[14]         scan_out[0]                          4253.0  121.9 SDFHx1_R  38.0 _02271_  1.7    0.0
shift  hold FF   g_tap[1].u_table.entries[15][5]  g_tap[1].u_table.entries[11][21]/SI  16.0    33.4 SDFHx1_SL  0.1 _00470_   18.6   -14.3
shift  hold FF   g_tap[1].u_table.entries[3][5]   g_tap[1].u_table.entries[3][8]/SI    16.1    34.1 SDFHx1_SL  0.3 _00134_   16.5   -10.9
shift  hold FF   g_tap[1].u_table.entries[9][5]   g_tap[1].u_table.entries[13][18]/SI  16.9    34.1 SDFHx1_SL  0.3 _00302_   18.8   -14.3
=====  ========  ===============================  ===================================  ======  ==============  ============  =====  =====

``huila_dpd`` (t08):

=====  ========  ===================================  =====================================  ======  ===============  ================  ======  =====
mode   check     start                                end                                    slack   largest stage    largest wire      skew    CRPR
=====  ========  ===================================  =====================================  ======  ===============  ================  ======  =====
func   setup SS  u_registers.stream_gain[36]          u_router.u_stream1.gain_high[1][18]/D  36.1    92.1 SDFHx2_L    4.6 net4550       -67.5   12.9
func   setup SS  u_router.u_stream1.filtered_i[1]     u_router.u_stream1.gain_low[0][19]/D   36.5    69.3 SDFHx2_L    6.9 net9036       -63.8   12.9
func   setup SS  u_router.u_stream1.filtered_i[1]     u_router.u_stream1.gain_low[0][18]/D   36.5    69.3 SDFHx2_L    6.9 net9036       -63.8   12.9
func   hold FF   u_router.u_stream0.history_i[2][13]  u_router.u_stream0.history_i[2][9]/SI  19.1    37.3 SDFHx1_L    0.0 _02740_       34.3    -30.6
func   hold FF   u_registers.fb_gain[165]             u_registers.fb_gain[162]/SI            19.4    44.5 SDFHx1_R    0.2 _00110_       35.9    -24.2
func   hold FF   u_registers.fb_gain[47]              u_registers.fb_gain[191]/SI            19.6    41.7 SDFHx1_R    0.0 _00232_       32.4    -24.2
shift  setup SS  u_chain4                             scan_out[8]                            7399.6  444.0 dpd_chain  13.7 scan_out[8]  228.9   0.0
shift  setup SS  u_chain7                             scan_out[14]                           7400.8  452.9 dpd_chain  13.5 net7782      239.6   0.0
shift  setup SS  scan_in[3]                           u_chain1/scan_in[1]                    7408.1  48.7 BUFx3_L     7.7 net4608       -263.0  0.0
shift  hold FF   u_router.u_stream0.history_i[2][13]  u_router.u_stream0.history_i[2][9]/SI  19.1    37.3 SDFHx1_L    0.0 _02740_       34.3    -30.6
shift  hold FF   u_registers.fb_gain[165]             u_registers.fb_gain[162]/SI            19.4    44.5 SDFHx1_R    0.2 _00110_       35.9    -24.2
shift  hold FF   u_registers.fb_gain[47]              u_registers.fb_gain[191]/SI            19.6    41.7 SDFHx1_R    0.0 _00232_       32.4    -24.2
=====  ========  ===================================  =====================================  ======  ===============  ================  ======  =====

What limits the paths
---------------------

``dpd_chain``. The setup paths end in the step adder of ``u_apply``. Each
starts with 93 to 109 ps of clock-to-QN from an RVT SDFHx1, and the worst
then runs an XOR, five full-adder carries and three MAJ gates, about 20
stages with no wire over 0.3 ps. The skew of -34 ps is mostly the derate on
the 245 ps tree, and CRPR returns 17 to 28 ps of it. Next to try are the
SLVT flavour of ``lo_r4`` and of the carry cells, swapped in place as in the
ECO, or a lookahead carry in ``step_i_r5`` and ``step_q_r5``. Every hold
path is a scan stitch (QN straight to SI), where clock-to-Q alone meets 17
to 26 ps of skew. A buffer in the stitch, or a chain order by clock leaf,
would add margin. Shift setup has 4.2 ns to spare at ``scan_out[1]``.

ECO revision. The worst setup paths are in tap 1 (``gain_i_r6`` into
``ii_high_r7``, ``fraction_r4`` into ``step_i_r5``) at +17.6 ps, and the base
revision's worst path in tap 0 is no longer among them. The worst hold
paths come from the SLVT swaps. Their launch registers (``entries[15][5]``,
``[3][5]`` and ``[9][5]`` of tap 1's table) are SLVT in e03 and RVT in p10,
and their 33 to 34 ps clock-to-QN leaves 16.0 ps on the scan stitch against
18.2 ps in p10. A hold buffer on these stitches, or RVT where setup allows,
would win the 2 ps back.

``huila_dpd``. The worst setup paths end in ``u_router``, the first from
the gain registers of ``u_registers``. Its launch register sits 534 ps down
the tree and its capture register 467 ps, so skew costs 67.5 ps (CRPR
returns 12.9 ps) while no wire exceeds 7 ps. Earlier leaves for the
register bank, or later ones for the router, move the margin directly. If
the gain registers are written only while the stream is stopped, a
multicycle path would also serve, once the specification confirms it. In
shift mode the worst setup paths cross a partition edge. Their largest stage
is the partition's arc from ``dpd_clk`` to ``scan_out[0]`` (444 to 453 ps,
which holds its inner clock tree), and their skew compares the partition's
clock pin with the port budget's reference register, not two tree leaves.
The hold paths are again scan stitches, with 32 to 36 ps of skew.

Not checked
-----------

Only SS and FF were timed, with setup at SS only. The top used the base
revision's partition views, as t08 did, so the top with the ECO partition
(e05) was not timed. ``check-flat_timing`` read the kit's sequential views
unchanged, so its shift sessions were open to the same loss of the gated
registers' edge. It now reads the same edited views, and its rerun on the
layouts of p10 and t08 gives setup +14.5 ps and hold +18.2 ps over both modes,
with shift hold +18.2 ps at FF and +43.6 ps at SS and shift setup +7.41 ns.
