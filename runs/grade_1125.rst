Speed grade 1.125 GHz
=====================

The grade builds release 1.0's RTL with ``dpd_clk`` at 888.889 ps
(``make route-1125``). Four layout runs of both levels decided the grade.
Flow figures are at SS with 5% OCV from the flow's own extraction of the
final stage, and sign-off figures name their run.

First build (g01)
-----------------

Synthesis at the grade's period, with release 1.0's settings except that the
entry update loop keeps no reserve (``loop_slack`` 0). Synthesis gave the
partition 36,548 cells against 35,626 at 1.0625 GHz, and the top 19,782.
Both levels routed without violations. The partition read +19.0 ps of setup
and the top +2.2 ps. Sign-off of the partition (s07) passed timing at
+23.8 ps setup and +17.5 ps hold, and sign-off's slack check of the top (s08)
gave +21.0 ps and +15.2 ps, but the grade was not yet drop-in: the pin
placer had spread the pins by the new netlist's connectivity, so 126 of the
partition's 197 pins and most of the top's 766 stood elsewhere than in
release 1.0. s07 also failed ``power`` and ``ir``, because the bench ran at
release 1.0's period (0.942 ns) while the mode was signed off at 0.889 ns.

The top's worst path started at the feedback route register and ran through
six hold buffers (150.8 ps at SS) that global route's hold repair had added,
although the routed path kept 101.3 ps of hold slack at FF:

::

    493.50 ^ u_registers.fb_route[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   1123.16 ^ _25599_/Y (AO32x1_ASAP7_75t_R)
   1154.43 ^ hold11665/Y (BUFx2_ASAP7_75t_R)
   1280.04 ^ hold13444/Y (BUFx2_ASAP7_75t_R)
   1280.08 ^ u_spine0.fb_i[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      2.23   slack (MET)

Fix (g02). The designs' bench runs pass ``+period_ns=0.888889``, so that
every run, power's workload included, runs at the grade's period. Both
levels place their signal pins from a list written by ``flow/pin_list.py``
from release 1.0's routed layouts. After the clock tree, launch flops of
paths within 25 ps of failing take the SLVT flavour in place (23 flops in
the partition).

Pin shapes (g02 to g03)
-----------------------

In g02 ``check-drop_in`` still found 323 pins of the top different: the
placer centres a pin on the given point, and the M6 and M7 pins of release
1.0 are 69 nm long, so each came out 70 nm. The list now holds each pin's
box in database units, and the floorplan creates the boxes as they stand.
In g03 both levels' outlines, pins and fixed blocks equal release 1.0's.
The partition's sign-off (s09) passed every check.

Top margin (g03 to g04)
-----------------------

The g03 top missed by 14.8 ps. Its worst path ran from the router's
coefficient registers in ``u_registers`` to the gain sums of a router
stream, launched 58 ps later on the tree than it was captured, through a
chain of RVT full adders. The top had read -8.6 ps at global route and lost
another 6 ps to routing and hold repair:

::

    500.70 ^ u_registers.stream_gain[38]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_L)
    742.65 ^ _28470_/CON (FAx1_ASAP7_75t_R)
   1044.35 v _28508_/SN (FAx1_ASAP7_75t_R)
   1311.83 ^ u_router.u_stream1.gain_high[2][18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1331.32 ^ u_router.u_stream1.gain_high[2][18]$_DFF_P_/CLK (capture)
    -14.85   slack (VIOLATED)

This is the case that the design review (G1) foresaw: most of the skew on
these paths is derate on a 500 ps tree, which balancing does not remove, and
placement with ideal clocks does not show it. Fix (g04): the top's repairs
keep 55 ps of setup margin at placement and 30 ps after the tree
(``setup_margin`` and ``tree_setup_margin`` in ``flow/huila_dpd_1125.tcl``),
so that the repair sizes and swaps the router's cones with the derate in
view. A shared clock branch for
each router stream was not tried, since the margin closed the top.

.. list-table::
   :header-rows: 1

   * - figure
     - g01
     - g02
     - g03
     - g04
   * - partition setup at final, flow
     - +19.0 ps
     - +14.4 ps
     - +14.4 ps
     - +14.4 ps
   * - partition hold at final, flow
     - +17.4 ps
     - +16.2 ps
     - +16.2 ps
     - +16.2 ps
   * - entry loop slack at final, flow
     - 99.7 ps
     - 87.4 ps
     - 87.4 ps
     - 87.4 ps
   * - partition ``dpd_clk`` insertion at SS (mean)
     - 235.4 ps
     - 223.1 ps
     - 223.1 ps
     - 223.1 ps
   * - top setup after the tree, flow
     - +17.6 ps
     - +27.3 ps
     - +23.6 ps
     - +41.1 ps
   * - top setup at global route, flow
     - +0.6 ps
     - +2.8 ps
     - -8.6 ps
     - +30.5 ps
   * - top setup at final, flow
     - +2.2 ps
     - +5.3 ps
     - -14.8 ps
     - +42.7 ps
   * - top hold at final, flow
     - +14.9 ps
     - +16.1 ps
     - +18.8 ps
     - +19.0 ps
   * - pins equal to release 1.0
     - no
     - partition only
     - both levels
     - both levels

The partition of g03 and g04 is the same layout (equal DEF).

Sign-off
--------

The partition of g03 passed every check in s09. The top of g04 (s10) passed
every check but ``levels``: the partition's GDS had been streamed again from
the same DEF after s09 started, and no run of the partition had judged that
file, so the top counted its own 17.0 mW and 0.43% of drop without the
partitions. The partition was signed off again on that GDS (s11, PASS), and
the top's ``levels``, ``power`` and ``ir`` then passed (s12) with 466.1 mW
and a drop of 1.45% on VDD and 1.59% on VSS. Figures from s10 and s11:

::

    SIGNOFF PASS dpd_chain_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    dpd_chain_1125  setup_slack_ns=0.020127 hold_slack_ns=0.016089 power_mw=56.141
    huila_dpd_1125  setup_slack_ns=0.048322 hold_slack_ns=0.017819 power_mw=466.13 (s12)

The own checks on g04 all pass: ``reset_x``, ``scan_shift`` (2 and 18
chains), ``slvt_share`` (17.8%), ``floorplan`` (52.7%, channels 10.01 um),
``idle_power`` (5.0%), ``flat_timing`` (setup +22.8 ps, hold +16.7 ps, port
registers within 6.7 ps of their copy's mean), ``ir_split`` (2.01% on VDD,
2.12% on VSS) and ``drop_in``.
