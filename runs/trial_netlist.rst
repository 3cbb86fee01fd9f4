Trial netlist
=============

The first synthesis of the full RTL set the number of memory taps and gave the
first placed timing of both levels (runs a01 and a02).

Tap count. The partition was synthesized at both values of ``NUM_TAPS``
(``make tap-counts``, SS Liberty, registers kept):

.. list-table::
   :header-rows: 1

   * - ``NUM_TAPS``
     - partition cells
     - distance from 30,000
   * - 1
     - 20,574
     - 9,426
   * - 2
     - 36,117
     - 6,117

Two taps lie nearer 30,000 and were kept. The working table's pair read
(one even and one odd entry through 8 to 1 multiplexers) had already taken
about 4,000 cells out of the two-tap partition before this count.

Placed timing. Both levels were placed on their designed floorplans with
scan flip-flops, the root clock gate, 5% OCV and the stated uncertainty, at
SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - utilization
     - WNS
     - TNS
   * - ``dpd_chain`` (a01)
     - 40,760
     - 51.5%
     - +36.5 ps
     - 0
   * - ``huila_dpd`` (a02)
     - 30,281
     - 85.0% with the partitions
     - +61.2 ps
     - 0

Both met the period at placement, so no RTL path needed shortening beyond the
two made during synthesis: the router's chain select was moved out of its
multipliers (about 400 ps short before), and the beam-switch write-back was
split across its two cycles (151 ps short before). Placement figures rest on
estimated wires and typical-only SRAM views, and are estimates.
