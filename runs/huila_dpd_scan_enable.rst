Top clock tree and the scan enable budget
=========================================

The top's first clock tree (t01) balanced its registers to the partitions'
view latency: the partitions' clock pins were reached at 316 ps at SS, and the
top's registers at 528 to 545 ps (mean 537 ps), against 206 ps inside the
partition. Setup then failed on one group of paths::

   Startpoint: scan_en (input port clocked by dpd_clk)
   Endpoint: u_ahb.hrdata[10]$_DFFE_PP_ (clocked by hclk)
   188.24  772.57 v input external delay
   941.18  941.18   max_delay
   -66.16   slack (VIOLATED)

``scan_en`` was budgeted at 20% of the ``dpd_clk`` period from the mean
register arrival, like the scan data pins. Its path into the ``hclk``
registers falls under the bridge's ``set_max_delay`` of one ``dpd_clk`` period
with ``-ignore_clock_latency``, but the reference pin's 537 ps still counts in
the arrival. That left 113 ps to cross the die from the south pins to the
AHB-Lite registers at the north edge. ``scan_en`` holds still in functional
operation, so it now keeps 4% of the period, above the 3% that the top's
limits ask for. The same path then met with 74 ps.

The top's power grid had 116 missing M5 to M6 vias along the bottom edge
(PDN-0110). The first M6 pair, 0.513 um above the core edge, was trimmed to a
32 nm sliver under the south row of partitions. With the straps starting
0.2 um above the core edge the grid has no such warning, and both nets pass
``check_power_grid``. The M6 to M7 cut pitch of {0.34 0.08} and the M8 to M9
pitch of 0.114 were checked against the flow's DRC deck: V6 cuts are 32 nm
wide and need 45 nm of space (48 nm given), V8 cuts are 40 nm wide and need
57 nm (74 nm given).

======  =========================  ========  ===========  ========
run     change                     setup ps  TNS ps       hold ps
======  =========================  ========  ===========  ========
t01     tree balanced to views     -66.2     -6231.2      10.2
t02     scan_en at 4%, grid fixed  13.0      0.0          5.6
======  =========================  ========  ===========  ========

t02 reached a routed, filled and streamed top: global routing ended with no
overflow, detailed routing with no violation, and the GDS holds the routed
partition's GDS in each of the eight instances. Its slacks are the flow's own
extraction at SS and FF.
