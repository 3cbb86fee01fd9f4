Saturating-accumulate ECO
=========================

The ECO adds saturation to the eight 14-bit accumulate sums of the routed
partition p08 (see the specification, section "Saturating accumulate"). The
script finds each sum by the net name that synthesis and repair keep, moves
the sum's loads to a new net, places the new gates beside the sum's driver
with every other cell locked, and reroutes only the nets whose pins changed.

First attempt (e01). Overflow was detected by an AND3 and an OR3 of the two
registered signs and the sum's sign, and each bit passed an OA21. All 144
cells placed and routed with no violation, but setup failed by 120.7 ps:

::

    865.13 v _45363_/Y (XNOR2x2_ASAP7_75t_SL)          sum sign, tap 1
    938.08 v eco_saturate_1_hi_0_or/Y (OR3x4_ASAP7_75t_L)
    977.08 v eco_saturate_1_hi_0_bit3/Y (OA21x2_ASAP7_75t_L)
   1047.76 v rebuffer1131/Y (INVx1_ASAP7_75t_R)
   1163.80 v _45570_/Y (AO32x1_ASAP7_75t_R)
   1247.26 v _45575_/Y (AO332x1_ASAP7_75t_R)
   -120.69   slack (VIOLATED)

Bit 3 used to settle about 330 ps before the sign, so the flow had sized the
gates after it small (116 ps in one AO32x1). With saturation every bit waits
for the sign, and these gates became the loop's end.

Fix (e02). The sum's sign now reaches each bit through one buffer and one
AO222 (bit = sum & !both_negative | sum & sign | sign & both_positive), with
the overflow terms formed early from the registered signs. Gates on paths
with less than 10 ps of slack, found on the extracted layout, take the SLVT
flavour of the same cell in place. Their layout differs only in the
threshold implant, so no wire changes. Two rounds swapped 433 gates and
then 11 registers on the same paths.

.. list-table::
   :header-rows: 1

   * - figure
     - e01
     - e02
   * - cells added
     - 144
     - 152
   * - cells moved or removed
     - 0
     - 0
   * - cells swapped to SLVT
     - 0
     - 444
   * - setup slack at SS (flow extraction)
     - -120.7 ps
     - +10.6 ps
   * - hold slack
     - +18.2 ps
     - +15.5 ps
   * - entry loop slack (from the read-ahead registers)
     - -86.2 ps
     - +34.8 ps
   * - router violations
     - 0
     - 0

Sign-off's equivalence check proves the e02 netlist equal to the patched RTL
after synthesis, and its frozen check finds the ports, clock tree, placement,
pins and outline of p08 unchanged (152 cells added, 444 resized, none moved
or removed, 310 nets rerouted). Both ran as ``--only`` runs on e02.

The plan kept 170 ps of loop slack for an ECO of 130 to 180 ps after the
sign. The loop measured from the read-ahead registers kept 194 ps in p08, but
the correction registers start the same adder, and the bits below the sign
had no slack to spare after it. The reserve therefore covered only the sign
bit's path.

Sign-off of the partition (e03). The ECO's own configuration, with the same
limits, a frozen table on p08's DEF and goals of at most 300 cells added and
none moved or removed, gave SIGNOFF PASS with 29 checks passed. Setup slack
is +15.2 ps at SS and hold slack +15.3 ps at FF, the static drop 0.54% and
power 54.3 mW. Both benches ran on the patched RTL and model.

No mutant of the draw fell in the saturation itself. That the benches reach
it was shown by an ``--only bench`` run with a scratch configuration that
paired the patched RTL with the base revision's wrapping model: the runs
``switch``, ``registers`` and ``extremes`` then fail (``extremes`` at cycle
2352, ``out_i`` expected -17187, got -1845), so entries overflow in those
runs and the saturating model agrees with the saturating RTL there.

Sign-off of the top (e04, e05). The top's layout is the base revision's DEF,
streamed again with the ECO partition's GDS, and timed with the ECO
partition's views. The first run (e04) failed only its frozen check, because
the start named there is the final DEF itself, which sign-off refuses. With
the frozen table left to the partition's configuration, the second run (e05)
gave SIGNOFF PASS with 29 checks passed, and its ``levels`` check read the
partition's passing run e03. The excerpt is in
``signoff_huila_dpd_eco_s01.txt``.

The top's own ECO stage (e06). Since the ECO rules ask for a frozen table in
each ECO configuration, the top's ECO became a stage of its own,
``eco/top.tcl``. It reads the base top's DEF with the ECO partition's
abstract and views, times and extracts it again (setup +24.3 ps, hold
+19.4 ps at the flow's extraction) and writes its own database. Its DEF is
equal byte for byte to the base top's, so sign-off's frozen check stops on
that start, in e06 and in the release run r02, and the tool row
``huila_dpd_eco:frozen`` stays open. ``check-frozen_layout`` compares the
two layouts in its place and passes.

The flow report of the ECO partition counts 309,546 instances against
310,180 in the base: the 152 added cells took the place of 786 filler cells.

.. list-table::
   :header-rows: 1

   * - figure
     - base (p10, t08)
     - ECO (e03, e05)
   * - partition setup and hold slack
     - +11.6 ps, +17.8 ps
     - +15.2 ps, +15.3 ps
   * - top setup and hold slack
     - +33.0 ps, +18.9 ps
     - +33.0 ps, +18.9 ps
   * - partition power
     - 54.1 mW
     - 54.3 mW
   * - whole design power
     - 448.6 mW
     - 449.8 mW
   * - static drop, partition and top (VDD)
     - 0.54%, 1.40%
     - 0.54%, 1.40%
