Partition sign-off s04
======================

The fourth whole sign-off run of ``dpd_chain`` read run p08 and gave
SIGNOFF PASS, with 28 checks passed and the others not applicable. The
excerpt is in ``signoff_dpd_chain_s04.txt``.

Testbench. The revised partition testbench had failed 6 of its 10 runs on
the RTL around beam switches. The history read was made one cycle ahead of
the cycle that the freshness rule names, and the RTL judged the word with
the age that the register would take at the end of the read cycle, not with
its value in the cycle that the rule names. Every clear therefore let one
more sample through, the input sample of cycle L + 7 after a last busy
cycle L + 9. Judging with the age register itself, and dropping a restart
term that the reset's clear already covers, made every run pass, random
seeds 1 to 7 included. The divergence in bin 15 that had followed switches
was a consequence of the same sample and went with it.

Static drop. The register file's 45 supply bars are 8.4 um long and met one
or two M5 straps at a 5.4 um pitch. At 2.7 um each bar meets three. A second
fix at the top added an M7 pair across the middle of each partition, which
also feeds the middle of the partition's south edge where the register file
stands.

.. list-table::
   :header-rows: 1

   * - figure
     - s03 (p07)
     - s04 (p09)
   * - bench, gate simulation, coverage, mutants
     - pass on the earlier bench; 6 of 10 runs fail on the revised one
     - pass
   * - setup slack at SS
     - +21.7 ps
     - +11.6 ps
   * - hold slack
     - +17.9 ps
     - +17.8 ps
   * - power
     - 53.7 mW
     - 54.1 mW
   * - static drop VDD
     - 1.0037% (miss)
     - 0.54% (3.8 mV)
   * - mutants caught, all and control
     - within the bars
     - 96.7% and 90.0%
   * - synthesized cells
     - 35,987
     - 35,621

Setup slack fell by 10 ps because the 45 inverters that drive the
accumulate sums are now kept at a fixed size, so that the saturating ECO can
find the sums by name. Global routing left 5 edges short of a track, which
the detailed router resolved with no violation. Power and drop rest on
typical-only SRAM views and are estimates.

The same run was repeated as p10 on the same layout with version 1.6d of the
sign-off command. It gave SIGNOFF PASS with the same figures, and the same
three surviving mutants (6, 95 and 97, see the mutant record).
