Worst paths of release 1.3 (w04)
================================

Run w04 timed the four layouts of release 1.3, the clock-gated base (b12,
b12t; sign-off s19, s20) and the metal revision (m04; sign-off s22, s23),
as w03 did for release 1.2 (``make worst-paths-lp``): the three worst setup
paths at SS and hold paths at FF in each mode, from the routed netlist, the
project's own extraction, the mode's constraints, 5% on-chip variation and
10% on the SRAMs. Every worst slack lies within 10 ps of sign-off's, and the
check passed on all four layouts.

=========================  ===========  ===============  ===========
layout                     setup func   setup shift      hold FF
=========================  ===========  ===============  ===========
dpd_chain_lp, b12          29.4 / 25.0  4204.8           14.4 / 14.1
huila_dpd_lp, b12t         41.3 / 36.9  7367.1           17.3 / 16.0
dpd_chain_lp_metal, m04    29.4 / 25.0  4203.5           14.4 / 14.1
huila_dpd_lp_metal, m04    41.3 / 36.9  7367.1           17.3 / 16.0
=========================  ===========  ===============  ===========

Slacks are in ps, as w04 / sign-off; skew is the capture clock's latency
less the launch clock's.

Partition, both revisions, function mode:

======  ======================================  ======================================  ======  ======
check   start                                   end                                     slack   skew
======  ======================================  ======================================  ======  ======
setup   ``u_apply.g_tap[1].lo_r4[14]``          ``u_apply.g_tap[1].step_q_r5[11]``      29.4    -40.1
setup   ``scan_en``                             SE of ``g_entry[13].u_entry_gate``      32.0    -117.7
setup   ``scan_en``                             SE of ``g_entry[3].u_entry_gate``       32.3    -117.6
hold    ``u_adapt.g_tap[1].qi_high_f3[0]``      ``u_adapt.g_tap[1].qi_high_f3[2]``      14.4    21.1
hold    ``u_switch.weight_q[3]``                ``u_switch.share_q[0]``                 14.9    22.6
hold    ``u_switch.g_lane[4].error_q[4]``       ``u_switch.g_lane[4].offset_q[5]``      14.9    21.7
======  ======================================  ======================================  ======  ======

The metal revision's ``scan_en`` paths are 1.3 ps shorter (30.7 ps). The
``scan_en`` paths into the register gates' test enables are timed here, as
in the flow, with the input delay of 55% of the period against the gates'
early clock; sign-off holds ``scan_en`` constant in both modes.

Top, both revisions, function mode:

======  ===========================================  ==========================================  ======  ======
check   start                                        end                                         slack   skew
======  ===========================================  ==========================================  ======  ======
setup   ``u_router.u_stream1.filtered_i[7]``         ``u_router.u_stream1.gain_high[0][17]``     41.3    -45.7
setup   ``fb_valid[0]``                              ``u_router.u_stream0.valid_in``             41.8    -63.6
setup   ``fb_i[13]``                                 ``u_router.u_stream0.pin_i[13]``            41.9    -63.4
hold    ``u_registers.stream_gain[20]``              ``u_registers.stream_gain[22]``             17.3    36.7
hold    ``u_registers.fb_gain[178]``                 ``u_registers.fb_gain[78]``                 17.8    36.4
hold    ``u_registers.fir_coef[89]``                 ``u_registers.fir_coef[90]``                17.8    37.5
======  ===========================================  ==========================================  ======  ======

The feedback inputs, whose hold was +6.4 ps at FF in release 1.2 (w03), are
no longer among the worst hold paths. The worst hold paths are now scan
stitches inside ``u_registers``, whose sinks see 36 to 38 ps of skew
between neighbours; those sinks were not balanced by a setting of their own.
