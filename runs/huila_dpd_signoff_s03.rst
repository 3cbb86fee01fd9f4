Top sign-off s03
================

The third whole sign-off run of ``huila_dpd`` read run t07, with the
partition of run p08 inside, and gave SIGNOFF PASS with 29 checks passed and
the others not applicable. Its ``levels`` check read the partition's run p10
(s04 repeated), which also passed. The excerpt is in
``signoff_huila_dpd_s03.txt``.

Static drop. With the partitions at their measured 54.1 mW each, the top drew
448.6 mW. The 30 um micro-bump checkerboard alone had read 2.27% on VDD in an
``--only`` run. The M7 pair added across the middle of each partition, where
the register file lies and the partition's current enters its M6 straps,
brought the drop within the top's 2% share.

Hold. The top's run t06 had kept only 1.3 ps of hold slack. Run t07 repaired
hold with a 20 ps margin in the flow and again in a routed hold ECO stage,
and the fast corner now keeps 18.9 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - s02 (t06)
     - s03 (t08)
   * - verdict
     - bench rows failed on the models of that time
     - SIGNOFF PASS
   * - setup slack at SS
     - +37.3 ps
     - +33.0 ps
   * - hold slack (FF)
     - +1.3 ps
     - +18.9 ps
   * - power at TT
     - 15.2 mW (partitions at Liberty power only)
     - 448.6 mW
   * - static drop VDD and VSS
     - 0.44% (partitions at Liberty power only)
     - 1.40% and 1.53%
   * - port register skew, ``dpd_clk`` at SS
     - 
     - 25.6 ps (limit 47.1)
   * - clock slew at TT
     - 
     - 27.5 ps (limit 60)
   * - mutants caught, all and control
     - 
     - 96.7% and 95.0%
   * - line and branch coverage
     - 
     - 99.1% and 99.4%
   * - synthesized cells of the top's own
     - 19,928
     - 19,399

The DRC deck ran on 404 of the die's 2,016 windows, drawn at random, and its
354,029 markers lie in 15 rules that stock blocks also break, which the
command does not judge. The ``rtl`` check left 856 of 11,130 compare points
(in the feedback router's filters) to 20,000 random cycles rather than a
proof. LVS traced the GDS's metal to the cells' pins, since ASAP7 has no LVS
deck, and did not look inside the partitions. Power and drop rest on
typical-only SRAM views and are estimates.
