Top static IR drop
==================

The top's first whole sign-off (s01, run t03) passed placement, routing, DRC,
LVS, grid, slack, clocks and electrical checks, and read a static drop of
1.76% (12.3 mV) against the 2% share of the top. Its power check notes that
the partitions counted with nothing but their Liberty power::

   note: the power of dpd_chain is only what Liberty and power.macro_mw state, if anything,
         so power and IR drop are estimates

The partitions' own run could not give their power (its workload fails on the
testbench), so the top drew 15.2 mW in all. Each partition was then given
45 mW in a scratch copy of the configuration (17 mW of SRAMs by the
requirements, and about 28 mW of cells, scaled from the top's own 15 mW for
19,000 cells), 375 mW in all, or 1.9 W/mm2.

With that load the 40 um M8 and M9 mesh of 1.6 um straps dropped 13.2% on VDD,
worst in the middle of a partition. The largest currents ran in the M9 and M8
straps (12.3 mA and 8.2 mA in one segment), so the mesh, not the M7 straps or
the vias into the partitions, carried most of the drop. The mesh was made
denser twice, with the same bumps.

=====  ==========================  ===========  ===========
run    M8 and M9 straps            VDD drop     VSS drop
=====  ==========================  ===========  ===========
t03    1.6 um every 40 um          13.21%       12.15%
t04    1.6 um every 10 um          3.05%        3.03%
t05    1.6 um every 6 um, 1 um     2.15%        2.30%
       apart
=====  ==========================  ===========  ===========

Bumps stand on a 40 um checkerboard, VDD and VSS alternating, each taken as a
16 um pad that feeds the M9 straps of its rail beneath it at five points. The
straps are at the M8 width below which one cut suffices (1.805 um), so a
further step needs more bumps or wider top metal rather than more straps.
These figures rest on an assumed partition power and stay estimates until the
partition's workload runs on its final netlist. The partition's own drop was
not measured, for the same reason.

The whole sign-off on t05 (s02, run t06) passed every layout, timing and
crossing check, with 37.3 ps of setup and 1.3 ps of hold slack, and read
0.44% of drop with the partitions at their Liberty power only.

Once the partition's workload ran on its final netlist, each partition drew
about 54 mW, and the top's drop was measured again in ``--only power,ir``
runs and then in the whole sign-off s03 (run t08).

.. list-table::
   :header-rows: 1

   * - grid and feed
     - VDD drop
     - run
   * - 40 um bumps, M8 and M9 every 6 um
     - 2.30% (at 45 mW a partition)
     - t05
   * - 30 um bumps, one source point a pad
     - 2.27%
     - ``--only`` on t07's predecessor
   * - the same, with one more M7 pair across each partition's middle
     - 1.52%
     - ``--only`` on t07
   * - the same, partition p08 inside
     - 1.40% (VSS 1.53%)
     - t08 (s03)
