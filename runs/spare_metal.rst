Spare cells and the metal-only revision
=======================================

Release 1.2 builds release 1.0's RTL at 1.0625 GHz with spare cells at both
levels (``make route-spare``, into ``build/spare``) and makes the saturating
accumulate from them by a change of metal and vias only (``make
eco-metal``). Flow figures are at SS with 5% OCV from the flow's own
extraction, and sign-off figures name their run. All runs used 8 threads
but x02 and x03, which used 4.

Spare insertion (x01)
---------------------

``flow/spares.tcl`` runs at the end of the scan stitch. It places each spare
on the free sites nearest to its target, fixes it, and ties its inputs low
through tie cells of its own cluster (one for each 24 inputs), so that the
following detailed placement legalizes the logic around the spares. Spare
flops take the clock net of the nearest functional flop and stay off the
chains.

The first build stopped in the trial with ``no net
g_tap[0].u_table.sum_lo[10]``: repair after the clock tree had merged that
sum bit into a buffer's output net, which the release 1.0 flow only
prevented for inverter drivers. The sum nets of the spared partition are
now marked dont-touch from the floorplan on (``eco_kept_nets_fixed``), and
the metal change clears the mark on the nets that it splits.

The first spared top placed a module every 40 um, 70 modules with 1,190
cells, and missed setup by 10.3 ps at the flow on the router streams' sums,
launched from registers clocked about 565 ps into the tree:

::

    564.65 ^ u_router.u_stream1.fir_high_q[2][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    766.82 v _31228_/SN (FAx1_ASAP7_75t_L)
   1431.92 v u_router.u_stream1.filtered_q[10]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
    -10.28   slack (VIOLATED)

Fix (n02). The top's modules stand 66 um apart (33 modules, 561 cells, close
to the planned 600), and the top repairs with a setup margin of 30 ps at
placement and 20 ps after the tree (``flow/huila_dpd_spare.tcl``), as the
speed grade's top does for the same paths.

Spared layouts (n01, n02)
-------------------------

The partition holds 32 modules of 15 kinds with two tie cells each (544
cells) and a group beside each of the eight accumulate sums (304 cells), 848
in all. No point of its rows lies more than 17.1 um from a module. The top
holds 561 cells. Both levels routed without violations.

.. list-table::
   :header-rows: 1

   * - figure
     - partition (n01)
     - top (n02)
   * - spare cells, area
     - 848, 102.2 um2
     - 561, 64.5 um2
   * - utilization with and without spares
     - 52.8%, 52.3%
     - 85.4%, 85.3% (own cells 13.2% and 13.0% outside the blocks)
   * - flow setup and hold at the final stage
     - +21.2 ps, +18.7 ps
     - +22.8 ps, +12.5 ps
   * - entry update loop slack (read-ahead and correction registers)
     - 218.0 ps
     - 
   * - furthest row point from a module
     - 17.1 um
     - 47.5 um (no bound at the top)

The flow's loop bound now starts at the correction registers
(``*delta_f6*``) as well as at the read-ahead registers. Global placement
saw 34.0 ps of loop slack from them against 101.6 ps in release 1.0, and the
bound from the clock tree on brought the loop to 226.7 ps after the tree
and 218.0 ps at the final stage. The repair took many adder cells to SLVT
on the way: the partition's SLVT share is 17.7% against 16.6% in release
1.0.

Trial of the base (v01)
-----------------------

The trial (``make trial-spare``) is ``eco/metal.tcl`` with ``TRIAL=1`` on a
copy of the routed spared partition: it maps the saturation onto the spares,
routes the 332 nets whose pins changed, extracts, and times at SS with
sign-off's derates, with no resize, move or swap. Cells on paths under
10 ps of slack would then take the SLVT flavour in the copy until none is
left, and be listed in ``flow/dpd_chain_spare.swaps`` for the base's final
stage.

On n01 the trial passed at once. The saturated paths, those through the 112
gates that now drive the sums' loads, kept +57.0 ps, and the whole
partition +20.8 ps, so no cell was listed and the swap list stays empty:

::

    742.08 ^ _47057_/Y (MAJx2_ASAP7_75t_SL)
    777.01 v _47058_/Y (XNOR2x2_ASAP7_75t_SL)          sum sign, tap 0
    804.07 v spare_sum_0_lo_1_BUFx6f_1/Y (BUFx6f_ASAP7_75t_SL)
    881.27 v spare_sum_0_hi_0_AO222x2_11/Y (AO222x2_ASAP7_75t_SL)
    994.99 v _47162_/Y (AO32x1_ASAP7_75t_R)
   1084.90 v _47515_/Y (AO222x2_ASAP7_75t_R)
     57.0   slack (MET)

What the trial catches (x02, x03)
---------------------------------

To see the review's case M1, the spared partition was built again with
release 1.0's loop bound, from the read-ahead registers alone (x02). Its
loop slack of 183.8 ps stands above the 170 ps reserve, yet the trial gave
the saturated paths -49.8 ps: the correction registers' paths through the
low sum bits had been sized for a result that settles long before the sign.
The trial then swapped 426 cells on those paths to SLVT (159 AO332x1, 65
FAx1, 50 MAJx2, 22 AO32x1 and others), for +10.1 ps in all and +19.0 ps on
the saturated paths. With the 426 swaps applied in the base's final stage
(x03), the base read +10.1 ps and a second trial passed with +20.7 ps on
the saturated paths and no further swap.

.. list-table::
   :header-rows: 1

   * - figure
     - x02 (bound from read-ahead registers)
     - x03 (x02 with the trial's swaps)
     - n01 (bound from both)
   * - loop slack from the read-ahead registers
     - 183.8 ps
     - 183.8 ps
     - 
   * - loop slack from read-ahead and correction registers
     - 
     - 
     - 218.0 ps
   * - trial: saturated paths, setup
     - -49.8 ps
     - +20.7 ps
     - +57.0 ps
   * - trial: whole partition, setup and hold
     - -49.8 ps, +18.8 ps
     - +10.1 ps, +18.8 ps
     - +20.8 ps, +18.7 ps
   * - cells swapped to SLVT in the base
     - 
     - 426
     - 0

Metal revision (m01, m02)
-------------------------

``make eco-metal`` runs the same mapping on the routed spared partition
(m01). For each of the eight sums it takes the nearest free AND2, NAND2,
NOR2 and OR2 for the overflow terms of the registered signs, a BUFx6f for
the sum's sign, an AO222x2 beside each lower bit's driver and an AO21x2 for
the sign bit, 152 spares in all, a mean 6.3 um from the driver. It frees
their tied inputs, connects them, destroys the wires of the 332 nets whose
pins changed and routes them again, with no router violation. Hold misses
would take the nearest free spare BUFx2 in front of the failing endpoint;
there were none. The stage checks that no cell was added, removed, moved,
resized or swapped.

Since no endpoint missed hold, the hold repair was exercised once in a
scratch copy of m01's routed change (x04): with one endpoint listed
(``u_clock_enable.drain[8]/SI``), the finish took the nearest free spare
BUFx2, routed the 3 nets that it touched without a violation, and passed
its own check that no cell moved, with setup +20.8 ps and hold +18.7 ps
after extraction. After the metal change the partition keeps 584 free
spares of its 736 logic spares, among them 72 AO222x2 in SLVT and all 32
spare flops.

The top's metal stage (m02) reads the spared top's DEF with the metal
partition's views, as the release 1.0 ECO top does, and times it again.

.. list-table::
   :header-rows: 1

   * - figure
     - spared base
     - metal revision
   * - partition setup and hold, flow
     - +21.2 ps, +18.7 ps (n01)
     - +20.8 ps, +18.7 ps (m01)
   * - saturated paths, setup
     - 
     - +57.0 ps (m01)
   * - loop slack from read-ahead and correction registers
     - 218.0 ps
     - 57.0 ps, through the saturation
   * - spares used, hold buffers
     - 
     - 152, none
   * - top setup and hold, flow
     - +22.8 ps, +12.5 ps (n02)
     - +22.8 ps, +12.5 ps (m02)

Sign-off
--------

Each configuration was signed off with ``--record`` in the working copy, the
partitions before the tops that read their GDS.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - setup at SS
     - hold
     - power at TT
     - static drop, VDD and VSS
   * - ``dpd_chain_spare``
     - s13 on n01
     - SIGNOFF PASS, 28 checks
     - +24.9 ps
     - +18.2 ps
     - 53.9 mW
     - 0.54%, 0.51%
   * - ``huila_dpd_spare``
     - s14 on n02
     - SIGNOFF PASS, 29 checks
     - +33.8 ps
     - +6.4 ps
     - 447.9 mW
     - 1.39%, 1.52%
   * - ``dpd_chain_metal``
     - s15 on m01
     - SIGNOFF PASS, 29 checks
     - +24.5 ps
     - +17.9 ps
     - 54.0 mW
     - 0.54%, 0.51%
   * - ``huila_dpd_metal``
     - s16 on m02
     - SIGNOFF OPEN, 29 checks pass, ``frozen`` open (tool row)
     - +33.8 ps
     - +6.4 ps
     - 448.7 mW
     - 1.40%, 1.53%

In s15, sign-off's frozen check found no change of ports, clock tree, base
layers (fill included), pins or outline, with no cell added, removed, moved
or resized and 374 nets rerouted (it counts the tie nets whose pins were
freed, which the stage's own count of 332 leaves out), and its equivalence
check proved the metal revision equal to the patched RTL after synthesis:
68 outputs, 4,305 registers and 574 macro inputs. The top's hold of +6.4 ps
is less than release 1.0's +18.9 ps: its worst path runs from the input
``fb_q[12]`` to a router stream's pin register, mended after routing with a
hold margin of 5 ps.

Own checks
----------

The own checks ran in the working copy on the spared base (n01, n02) and on
the metal revision (m01, m02), with the metal revision's netlists, layouts
and parasitics in place of the base's.

.. list-table::
   :header-rows: 1

   * - check
     - spared base
     - metal revision
   * - ``reset_x``
     - pass (RTL, as release 1.0)
     - pass on release 1.0's RTL; the patched RTL, whose change is confined
       to the sums, is not simulated by this check
   * - ``scan_shift``
     - 2 and 18 chains, none wrong
     - 2 and 18 chains, none wrong
   * - ``slvt_share``
     - 18.2% (partition 17.7%, top 23.5%)
     - 18.2%
   * - ``floorplan``
     - utilization 52.8% (52.3% without spares), channels 10.01 um, 32 and
       33 spare flops off the chains
     - the same
   * - ``idle_power``
     - 5.0% (8.50 of 171.38 mW)
     - 4.9% (8.51 of 172.00 mW)
   * - ``flat_timing``
     - setup +28.2 ps, hold +2.9 ps, port registers within 5.2 ps
     - setup +27.9 ps, hold +3.0 ps, port registers within 5.6 ps
   * - ``ir_split``
     - 1.94% VDD, 2.04% VSS (s13, s14)
     - 1.94% VDD, 2.04% VSS (s15, s16)
   * - ``drop_in``
     - outlines, 197 and 766 pins, 5 and 8 blocks equal to release 1.0's
     - the same
   * - ``frozen_layout``
     - 
     - the metal top keeps the outline, 766 pins, 817,342 components and 476
       clock nets of the spared top

The failing cases of ``scan_shift``, ``slvt_share``, ``floorplan``,
``ir_split``, ``drop_in`` and ``frozen_layout`` were rejected on the spared
layouts, and so was the new ``loose_flop`` case of the floorplan check.
``idle_power`` and ``flat_timing`` were not run on their failing cases here;
those ran on release 1.0's layouts.

The flat hold of +2.9 ps is the path from ``fb_q[12]`` into
``u_router.u_stream0.pin_q[12]`` at FF, as at sign-off (+6.4 ps), where
the flow's hold repair after routing keeps a margin of 5 ps.
