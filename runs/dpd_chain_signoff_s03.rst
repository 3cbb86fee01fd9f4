Partition sign-off s03
======================

The third whole sign-off run of ``dpd_chain`` read the same routed layout as
s02 (run p05), with the partition testbench that no longer compares the scan
outputs in functional mode, and the unread register data bits listed with
their reason.

Every function, logic, timing and layout check now passes, mutants and
coverage included. The power run on the final netlist gave 53.7 mW, of which
the SRAMs' views are typical only, so the figure is an estimate. At that power
the static drop is just over the partition's share of 1%::

    OPEN  ir           1 of 2 items passed, 820 s
          fail drop/VDD: 1.0037 % (at most 1), 7.03 mV at u_adapt.u_history.u_ram (73.54, 20.208)

The worst point is the history register file in the middle of the outer edge,
the farthest point from the feed points, which are the crossings of the top's
M7 straps with the partition's M6 straps. Closer M5 and M6 straps over the
register file, or a denser M7 pitch at the top, are the next fix; neither was
tried in this run.

The other failures of s03 were bookkeeping: pending rows under which nothing
failed any more (power, netlist simulation), and three figures that the run
record did not yet hold.

.. list-table::
   :header-rows: 1

   * - figure
     - s02
     - s03
   * - setup slack at SS
     - +21.7 ps
     - +21.7 ps
   * - hold slack
     - +17.9 ps
     - +17.9 ps
   * - bench, coverage, mutants
     - fail (models under change)
     - pass
   * - power
     - not run
     - 53.7 mW
   * - static drop VDD
     - not run
     - 1.0037%
