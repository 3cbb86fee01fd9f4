Huila-DPD integration
=====================

``huila_dpd`` is delivered as a hard block for ASAP7. It holds eight placed
copies of the hardened partition ``dpd_chain`` and the top's own logic, runs
the sample clock ``dpd_clk`` at 1.0625 GHz and the bus clock ``hclk`` at
400 MHz, and takes its supplies on M9. Two revisions ship. The base revision
is laid out in run k07 and signed off in runs s33 (partition) and s35 (top),
and the saturating-accumulate ECO revision is laid out in run k08 and signed
off in runs s34 and s36, which leaves the top's frozen check open (section
"What was not checked"). The release run r05 rebuilt both levels of both
revisions from a clean checkout of release 1.0's commit, with DEFs equal byte
for byte to k07's and k08's, and signed them off again. The chip takes the
block from this repository alone, through the views that ``make handoff``
writes.

Every figure names the run that made it, as listed in the table of layout
runs. The partition's SRAMs have typical-only timing and power views, so
timing on paths through an SRAM, and every power and drop figure, is an
estimate.

Hand-off views
--------------

``make handoff`` writes a folder under ``build/handoff/`` for each level and
a third, ``eco``, for the ECO revision, each with a ``SHA256SUMS`` of its
files. It copies the routed layouts as they stand and runs no sign-off. The
views of both revisions are those of the release run r05.

.. list-table:: Base revision, folders ``dpd_chain`` and ``huila_dpd``
   :header-rows: 1
   :widths: 12 22 30 36

   * - view
     - file
     - written by
     - rests on
   * - layout
     - ``LEVEL.gds``
     - copy of ``final.gds``, streamed by KLayout from the routed DEF in
       ``make route-LEVEL``
     - the kit's cell GDS. The top holds the partition's GDS in each
       instance, and SRAMs are empty cells.
   * - abstract
     - ``LEVEL.lef``
     - ``flow/handoff.tcl``, in its slow-corner run
     - the routed database, with every layer that the level uses obstructed
       over the whole outline
   * - timing
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``flow/handoff.tcl``, one run a corner
     - the routed database, the flow's own extraction and the cell Liberty
       of that corner. The partition reads the typical-only SRAM views at
       every corner, and the top reads the partition's view of the same
       corner.
   * - netlist
     - ``LEVEL.v``
     - copy of ``final.v`` from ``flow/final.tcl``
     - the routed database, scan stitched
   * - parasitics
     - ``LEVEL.spef``
     - ``checks/extract.tcl`` in OpenROAD on ``final.def``
     - the platform's extraction rules, which hold one RC corner. The top's
       file holds its own nets only.
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``flow/handoff.tcl`` with ``MODE`` set
     - ``constraints/LEVEL.MODE.sdc`` read on the routed database and written
       flat, with each budget's reference register resolved

The partition's LEF and Liberty files are byte for byte the views that the
top was placed, routed and signed off with, and they leave the partition's
clock port undriven. The top's views are written with the board-side buffer
of the constraints on every input, its clock ports included. A typical view
written without that buffer on the clock ports came out byte-equal, so the
buffer enters none of the top's arcs. The ECO
revision's folder is described in section "ECO revision".

Outline and layers
------------------

=========================  ====================  =====================  ========
quantity                   ``dpd_chain``         ``huila_dpd``          run
=========================  ====================  =====================  ========
outline (DEF ``DIEAREA``)  147.096 x 136.620 um  624.888 x 312.660 um   k07
``die_area_um2``           20,096                195,377                s33, s35
core                       144.936 x 134.460 um  622.728 x 310.500 um   s33, s35
die edge to core           1.08 um               1.08 um                k07
signal routing             M2 to M6              M2 to M7               s33, s35
supply pins                M6 straps, 25 a rail  M9 straps, 103 a rail  k07
=========================  ====================  =====================  ========

The partitions stand in two rows of four, chains 0 to 3 in the north row
mirrored about the x axis (``FS``) and chains 4 to 7 in the south row, west to
east. Their origins lie at x = 3.264, 160.320, 317.424 and 474.528 um, and at
y = 3.264 um (south row) and 172.800 um (north row). The channels are 9.96 to
10.01 um wide and the spine between the rows is 32.92 um (k07). Each
partition's pins face the spine.

The top has 764 signal pins (k07):

=====  =============================================  ======  ====================
edge   ports                                          layers  span along the edge
=====  =============================================  ======  ====================
west   ``din_*``, ``beam_*`` (280)                    M4, M6  y = 139.93 to 172.76
east   ``dout_*`` (264)                               M4, M6  y = 140.12 to 172.62
north  ``hclk``, ``hresetn``, AHB-Lite (115)          M5, M7  x = 307.45 to 317.39
south  ``dpd_clk``, ``dpd_rst_n``, ``fb_*``,          M5, M7  x = 307.45 to 317.39
       ``tdd_tx_on``, ``scan_*`` (105)
=====  =============================================  ======  ====================

West and east pins lie within the spine's height, and north and south pins
within the channel between the second and third columns. ``dpd_clk``,
``hclk``, ``hresetn`` and ``scan_en`` are on M7. The partition has 195 signal
pins on M5 along its north edge (in its own frame), from x = 25.12 to
121.98 um (k07).

The block owns M1 to M7. M1 and M2 carry the cell rails, and M2 to M7 the
signal routing, with no net above M7 (s35) and none above M6 inside the
partition (s33). M8 and M9 carry the block's own power mesh and no signal. The
top's abstract obstructs M1 to M9 over the whole outline, so the chip routes
nothing across the block and reaches its supplies only through the M9 straps.

=======  ==============================  ========================================
layer    partition grid                  top grid
=======  ==============================  ========================================
M1, M2   rails along the rows            rails along the rows
M5       straps every 2.7 um             straps every 5.4 um
M6       straps every 5.4 um (pins)      straps every 5.4 um
M7                                       straps every 10.8 um, and one more pair
                                         over the middle of each partition
M8, M9                                   1.6 um straps every 6 um, 1 um apart
                                         (M9 straps are the supply pins)
=======  ==============================  ========================================

Every pitch is that of one VDD and VSS pair. The specification gives the
reasons for the partition's M5 pitch and for the extra M7 pair (section
"Floorplan and clocking").

Sign-off fed the M9 straps from a micro-bump array. The layout contains no
pads, so the chip must place them as follows (s35):

========================  ======================================================
array                     30 um checkerboard, VDD and VSS alternating, 21 columns
                          by 10 rows
pads                      16 um square, 105 on VDD and 105 on VSS
first pad centre (VDD)    x = 12.444 um, y = 21.33 um from the lower-left corner
feed                      each pad feeds the two or three M9 straps of its rail
                          beneath it at points 4 um apart, 1,050 points on VDD
                          and 1,575 on VSS
========================  ======================================================

No cell stands within 1.08 um of the die edge at either level, and the top's
grid straps stop about 1.06 um inside it. The partitions keep a further 2.16
um from the top's core edge, and no top cell lies within 1.08 um of a
partition. Inside the partition no cell lies within 2.16 um of an SRAM (k07).
The pads of the array end 4.44 um from the west and east edges and 13.33 um
from the north and south edges (s35).

Supplies
--------

The supply is 0.70 V at TT (s35). Power is sign-off's figure at TT in the top
testbench's ``workload`` run, in which all eight chains take a sample in
every cycle, chains 2 and 5 adapt behind the feedback router, and the host
loads sets while chains 0 and 7 switch beams every 80 cycles. Activity comes
from a simulation without cell delays, so glitch power is left out. Each
partition counts with the power of its own bench's ``workload`` run, not with
its activity in the top's run.

=====================  ========  ========  ========
figure                 base      ECO       run
=====================  ========  ========  ========
whole design           448.4 mW  449.3 mW  s35, s36
eight partitions       433.0 mW  433.9 mW  s35, s36
top's own cells        15.4 mW   15.4 mW   s35, s36
one partition          54.1 mW   54.2 mW   s33, s34
of which SRAMs         34.2 mW   34.2 mW   s33, s34
partition leakage      0.72 mW   0.72 mW   s33, s34
=====================  ========  ========  ========

The specification shares a static drop of 3% as 1% inside the partition and
2% at the top. Sign-off measures each level with ideal supplies at its feed
points, the partition's where the top's M7 straps cross its M6 straps and the
top's at the pads above.

====================  ======  ===============  ================  ==================
level                 budget  VDD              VSS               run
====================  ======  ===============  ================  ==================
partition             1%      0.54% (3.79 mV)  0.51% (3.58 mV)   s33, s34
top                   2%      1.40% (9.78 mV)  1.53% (10.70 mV)  s35
top, ECO revision     2%      1.40% (9.81 mV)  1.53% (10.72 mV)  s36
both levels together  3%      1.94%            2.04%             ``check-ir_split``
                                                                 on s33 and s35
====================  ======  ===============  ================  ==================

The worst points lie at the history register file inside the partition, and
in ``u_chain5`` (VDD) and ``u_chain2`` (VSS) at the top. The sum adds worst
points that lie in different places, so it is pessimistic.

The 3% is shared between the two levels, and the specification leaves no
share of it to the package or to the chip's grid and bumps. If the chip holds
the same 3% from its package to the cells, the measured sum leaves 1.06% on
VDD and 0.96% on VSS for the chip's part, about 7 mV on each rail.

Clocks
------

===========  =========  ========================  ===============  ===========
clock        pin        function mode             shift mode       uncertainty
                                                                   setup, hold
===========  =========  ========================  ===============  ===========
``dpd_clk``  south, M7  941.176 ps (1.0625 GHz)   10 ns (100 MHz)  28, 8 ps
``hclk``     north, M7  2.5 ns (400 MHz)          10 ns (100 MHz)  75, 8 ps
===========  =========  ========================  ===============  ===========

``hclk`` is asynchronous to ``dpd_clk``, and the two need no phase relation.
Each crossing passes the register bridge, whose toggles enter two-flop
synchronizers, and the constraints bound each crossing path to one
``dpd_clk`` period without a hold check.

Insertion below is the mean clock arrival at the registers, and skew is the
worst port register's distance from that mean (sign-off, ps):

==========================================  =====  =====  =====  =====  ========
figure                                      SS     TT     FF     limit  run
==========================================  =====  =====  =====  =====  ========
``dpd_clk`` insertion, top                  515.8  383.9  308.0         s35, s36
``dpd_clk`` port register skew, top         29.6   22.7   18.7   47.1   s35, s36
``hclk`` insertion, top                     105.0  74.7   58.3          s35, s36
``hclk`` port register skew, top            0.5    0.6    0.6    125    s35, s36
``dpd_clk`` insertion, partition            233.5  168.6  132.7         s33
``dpd_clk`` port register skew, partition   8.5    9.9    10.2   47.1   s33
==========================================  =====  =====  =====  =====  ========

Sign-off's clock skew figure is 37.8 ps at the top (s35) and 13.7 ps in the
partition (s33). Clock slew at TT is 28.3 ps at the top and 26.8 ps in the
partition, against 60 ps. The ECO partition's insertion is 233.8 ps at SS
(s34).

The timing views carry the clock trees as clock-tree-path arcs from the pin.
At an ideal input edge their late values are 497.9, 375.5 and 304.8 ps for
``dpd_clk`` and 67.1, 53.0 and 44.5 ps for ``hclk`` at SS, TT and FF (views
of r05). The sign-off figures count from the clock source, with the
buffer that the constraints place at the pin, and are larger.

The flow's own report of k07 gives 306.1 ps of setup skew on ``dpd_clk``,
between a bridge register at 548.5 ps and the clock pin of ``u_chain5`` at
258.7 ps. That pin is a leaf of the top's tree, balanced to the view's
insertion, and the partition's own tree of about 234 ps lies behind it. The
same report gives 81.4 ps on ``hclk``, of which 75 ps is uncertainty.

Where the chip drives the clocks it must provide:

* the periods above, with the 50% duty cycle that the constraints assume
* jitter and chip-level skew within the uncertainty above
* a drive like the ``BUFx4_ASAP7_75t_R`` that sign-off assumed at each clock
  pin. The pins load 9.1 fF (``dpd_clk``) and 13.1 fF (``hclk``) at TT, and
  the views accept a transition of up to 311 ps and 301 ps (views of r05).
* both clocks running while either reset is asserted
* the chip's registers that face the block's ports clocked at the block's
  insertion, because the port budgets count from it

Resets
------

``dpd_rst_n`` resets the ``dpd_clk`` domain and ``hresetn`` the ``hclk``
domain. Both are active low and asynchronous at the pins. Each is synchronized
by a two-flop synchronizer in every domain that uses it, and the registers then
reset synchronously, because the kit has no scan flip-flop with an
asynchronous reset. The constraints bound each reset pin to one ``dpd_clk``
period with no hold check, so the chip needs no timing relation between a
reset and either clock.

=============  ==================================================================
reset          minimum low time
=============  ==================================================================
``dpd_rst_n``  12 ``dpd_clk`` cycles and 4 ``hclk`` cycles, whichever is longer
``hresetn``    4 ``hclk`` cycles
=============  ==================================================================

The specification requires no order of release. After ``dpd_rst_n`` rises,
the synchronized reset passes a pipeline of 3 registers, and the partitions
and the top's ``dpd_clk`` port logic leave reset on the same edge.
``beam_ready`` then rises and marks the first cycle in which samples and beam
transfers are taken. Anything offered earlier is ignored. The AHB-Lite slave
leaves reset two ``hclk`` edges after ``hresetn`` rises, and it answers ERROR
to every access until the register bridge has seen both domains out of reset.
The lengths are derived in the specification (section "Resets").

A reset of one domain alone acts as follows:

* ``dpd_rst_n`` returns every chain and the top's ``dpd_clk`` logic to reset,
  with identity working tables, loaded flag 0 and direction 0. The set store
  and capture memories keep their contents. An AHB access in flight ends with
  ERROR, or with OKAY if it was answered before the ``hclk`` half saw the
  reset (up to 4 ``hclk`` cycles after the fall), and whether its write took
  effect is not defined. Later accesses get ERROR until the bridge is ready
  again, within 10 ``hclk`` cycles of the later reset release.
* ``hresetn`` resets the AHB-Lite slave and the bridge's ``hclk`` half, and
  the ``dpd_clk`` domain keeps running. A chain access in flight completes
  and its answer is dropped. AHB accesses get ERROR until the bridge is ready
  again, within 10 ``hclk`` cycles of the later reset release or of the end
  at the chain of the access that the reset met.

Port budgets
------------

The top's budgets in function mode are given below. The minimum input and
output delay of every port is 0.

==============================================  ===========  ============  ============
ports                                           clock        input delay   output delay
==============================================  ===========  ============  ============
``din_valid``, ``din_i``, ``din_q``             ``dpd_clk``  330 ps
``dout_valid``, ``dout_i``, ``dout_q``          ``dpd_clk``                470 ps
``beam_valid``, ``beam_chain``, ``beam_dir``    ``dpd_clk``  420 ps
``beam_strobe``                                 ``dpd_clk``  420 ps
``beam_ready``                                  ``dpd_clk``                420 ps
``fb_valid``, ``fb_i``, ``fb_q``                ``dpd_clk``  500 ps
``tdd_tx_on``                                   ``dpd_clk``  420 ps
AHB-Lite inputs and outputs                     ``hclk``     1,100 ps      1,100 ps
``scan_in[16:0]``, ``scan_out[16:0]``           ``dpd_clk``  188.2 ps      188.2 ps
``scan_in[17]``, ``scan_out[17]``               ``hclk``     500 ps        500 ps
``scan_en``                                     ``dpd_clk``  37.6 ps
``dpd_rst_n``, ``hresetn``                                   941.2 ps max
==============================================  ===========  ============  ============

Each delay counts from the mean clock arrival at the block's registers, since
the constraints name a reference register pin at that arrival, and not from
the clock pin. The scan data ports take 20% of their clock's period and
``scan_en`` 4%. Sign-off drives every input with ``BUFx4_ASAP7_75t_R`` and
loads every output with 5 fF, and ``hreadyout``, ``hresp`` and ``hrdata``
with 10 fF. In shift mode the other ports keep the same delays in ps, the
scan data ports take 2.0 ns and ``scan_en`` 400 ps. The sign-off limits
repeat the functional budgets and ask at least 3% of the period on every port
that they do not name. The top signed off with +19.5 ps of setup and +16.4 ps
of hold slack (s35, s36).

The partition's own budgets matter to anyone who places it elsewhere. Every
port, scan and ``rst_n`` included, has an input or output delay of 55% of the
period (517.6 ps, or 5.5 ns in shift mode), counted from the partition's mean
register arrival. The partition keeps 45% (423.5 ps) for its clock insertion
and its own logic, as derived in the specification (section "Floorplan and
clocking"). The driver and load are those of the top. The partition signed
off with +13.7 ps of setup and +17.3 ps of hold slack (s33), and the ECO
partition with +14.3 ps and +17.3 ps (s34).

A new host must also give the partition what its sign-off assumed. VDD and
VSS must be fed where M7 straps every 10.8 um, and one more pair over its
middle (VDD 73.04 to 73.08 um and VSS 74.06 to 74.11 um from its west edge),
cross its M6 straps (350 points a rail, s33). M1 to M6 must
stay clear over its outline, and its clock pin must be a leaf of the host's
tree, balanced to the insertion of the partition's views.

Scan
----

The top has 18 scan chains at its pins. Sixteen pass through the partitions,
two per copy, and two hold the top's own flip-flops. The top adds only
buffers between its scan pins and the partitions' scan ports.

============================================  ===========  ============  ====
``scan_in`` and ``scan_out`` bit              clock        flip-flops    run
============================================  ===========  ============  ====
``2c``, ``2c+1`` (partition ``c`` = 0 to 7)   ``dpd_clk``  2,152 each    k07
16 (top's ``dpd_clk`` flip-flops)             ``dpd_clk``  3,180         k07
17 (top's ``hclk`` flip-flops)                ``hclk``     97            k07
============================================  ===========  ============  ====

That is 37,709 scan flip-flops in all. Shift runs at 10 ns on both clocks,
and the longest chain takes 3,180 shift cycles (31.8 us) to load. Every chain
shifts through the flip-flops' inverting outputs, so the pattern at
``scan_out`` carries the chain's inversions.

``scan_en`` at 1 selects shift and holds every clock gate open, the
partitions' root gates included. It must be held at 0 in function mode,
where sign-off's function checks and equivalence hold it. In shift mode the
top signed off with +7.41 ns of setup and +16.4 ps of hold slack (s35). The
project's scan check shifts a pattern through every chain of both levels'
routed netlists (Huila-DPD own checks, section "Checks"). No ATPG pattern or
fault coverage has been produced.

ECO revision
------------

The saturating-accumulate revision changes the partition only. Its layout
keeps the base partition's ports, pins, outline, clock tree and placement
(frozen check in s34), with 152 cells added and 116 swapped to SLVT in place
(k08). The folder ``build/handoff/eco`` holds these views:

=============================  ==============================  =======================
view                           file                            against the base
=============================  ==============================  =======================
partition layout               ``dpd_chain.gds``               differs
partition abstract             ``dpd_chain.lef``               identical (SHA-256)
partition timing               ``dpd_chain_SS/TT/FF.lib``      differs
partition netlist              ``dpd_chain.v``                 differs
partition parasitics           ``dpd_chain.spef``              differs
top layout                     ``huila_dpd.gds``               differs by the
                                                               partition's GDS only
top abstract                   ``huila_dpd.lef``               written from the ECO
                                                               database
top timing                     ``huila_dpd_SS/TT/FF.lib``      differs, with the ECO
                                                               partition's views inside
top netlist, parasitics        ``huila_dpd.v``,                written from the ECO
                               ``huila_dpd.spef``              database
constraints of both levels     ``LEVEL.func.sdc``,             written from the ECO
                               ``LEVEL.shift.sdc``             databases
=============================  ==============================  =======================

The partition's views come from ``flow/abstract.tcl`` on the ECO database, its
netlist from ``eco/finish.tcl`` and its parasitics from
``checks/extract.tcl``. The top's database is written by its own ECO stage,
``eco/top.tcl``, which reads the base top's DEF with the ECO partition's
abstract and timing views, times and extracts it again, and stops on any
negative slack. In run k08 it kept +12.6 ps of setup and +19.0 ps of hold
slack at the flow's extraction, as k07 did, its DEF was byte-identical to that
of k07, and its netlist differed only in the order of its wire declarations.
Sign-off's frozen check refuses a start equal to the final layout, so
``check-frozen_layout`` compares the two top layouts in its place. The top's
views of the ECO revision are written from the ECO stage's database, with
the ECO partition's timing views inside, in the same runs a corner as the
base revision's.

The base revision's layouts are rebuilt by ``make route-dpd_chain`` and
``make route-huila_dpd``, and the ECO revision's by ``make eco``. That target
patches a copy of the sources, synthesizes it for the equivalence check,
applies ``eco/saturating_accumulate.tcl`` and ``eco/finish.tcl`` to the routed
base partition, writes its views, runs ``eco/top.tcl`` and streams both
levels. ``make signoff`` builds both revisions, runs sign-off on all four
configurations and then the project's own checks. ``make handoff`` writes the
views of both revisions, the ECO revision's through ``make handoff-eco``.

What was not checked
--------------------

=====================  ==========================================================
item                   what was done, and why
=====================  ==========================================================
DRC                    The deck ran on 42 of the partition's 210 windows (s33,
                       s34) and on 404 of the top's 2,016 (s35, s36), drawn at
                       random. Markers in rules that stock blocks also break,
                       25,960 in 12 rules and 353,788 in 14 (s33, s35), were
                       not judged.
SRAM layout            The kit has no SRAM GDS. The SRAMs are empty cells in the
                       GDS, and DRC and LVS read them as black boxes with their
                       LEF pins.
SRAM timing and power  The kit has typical views only. They serve every corner,
                       with a derate of 10% on their delays.
antenna                Not checked, because the kit has no antenna rules.
LVS                    The kit has no LVS deck. The GDS's metal was traced to the
                       cells' pins without device extraction, and the top did
                       not look inside the partitions.
equivalence            Proved with ``scan_en`` at 0 only. Sign-off's RTL check
                       left 857 of the top's 11,130 compare points (the router's
                       filters) to 20,000 random cycles (s35).
parasitics             One RC corner serves SS and FF, as the platform's rules
                       hold one.
drop                   Static only. Dynamic drop and electromigration were not
                       checked.
flat timing            Run on the base revision (``check-flat_timing`` on k07),
                       not on the ECO revision.
ECO top frozen check   Sign-off stops on it, because its start equals the final
                       layout, and s36 ends SIGNOFF OPEN on it alone.
                       ``check-frozen_layout`` stands in (k08).
=====================  ==========================================================

The register file's abstract is a copy of the kit's LEF whose M4 supply bars
end where its M4 obstruction does (``build/lef/fakeregfile_128x64.lef``), and
the partition was routed against that copy. An SRAM layout that the chip
merges must match it.

Speed grade 1.125 GHz
---------------------

The speed grade is the base revision built for ``dpd_clk`` at 1.125 GHz
(888.889 ps) in function mode. It has the RTL, testbenches and reference
model of release 1.0, and its own synthesis, placement, sizing, threshold
voltages, clock trees and routing. ``hclk`` and shift mode are unchanged.
The grade's figures below come from the sign-off of its partition (s27) and
top (s30) on the layouts of k03, and from the own checks on them.

``make route-1125`` builds both levels into ``build/1125``,
``make signoff-1125`` signs them off and runs the own checks, and
``make handoff-1125`` writes the folders ``build/1125/handoff/dpd_chain`` and
``build/1125/handoff/huila_dpd``. Their views are written as in section
"Hand-off views", each folder with its ``SHA256SUMS``:

=============  ==============================  ================================
view           file                            against release 1.0
=============  ==============================  ================================
layout         ``LEVEL.gds``                   differs
abstract       ``LEVEL.lef``                   same outline and pins
timing         ``LEVEL_SS/TT/FF.lib``          the grade's timing, the top's
                                               with the grade's partition
                                               views inside
netlist        ``LEVEL.v``                     differs
parasitics     ``LEVEL.spef``                  differs
constraints    ``LEVEL.func.sdc``,             function mode at 888.889 ps,
               ``LEVEL.shift.sdc``             shift mode unchanged at 10 ns
=============  ==============================  ================================

Only the base revision is built at the grade, and there is no ``eco`` folder.
The grade keeps no reserve on the entry update loop, so the
saturating-accumulate ECO cannot be applied to its layout. A saturating part
at 1.125 GHz needs a new build from the patched RTL.

The grade drops into a chip floorplan made for release 1.0. Outline, signal
pins, supply pins, layers and the micro-bump array are those given in
sections "Outline and layers" and "Supplies". The grade's floorplan reads
release 1.0's pin shapes from a list, and ``check-drop_in`` compares the
outline, pins and fixed blocks of the grade's routed layouts with release
1.0's.

In function mode the budgets that the constraints derive from the period
change, and every other port keeps its delay in ps:

==========================================  ============  ============
budget or limit                             release 1.0   speed grade
==========================================  ============  ============
``dpd_rst_n``, ``hresetn``, bridge paths    941.2 ps max  888.9 ps max
``scan_in[16:0]``, ``scan_out[16:0]``       188.2 ps      177.8 ps
``scan_en``                                 37.6 ps       35.6 ps
partition ports (55% of the period)         517.6 ps      488.9 ps
partition share (45% of the period)         423.5 ps      400.0 ps
port register skew on ``dpd_clk``           47.1 ps       44.4 ps
==========================================  ============  ============

The partition's root insertion must stay within 247 ps at SS for its share
to hold, as derived in the specification (section "Speed grade 1.125 GHz").
The chip must drive ``dpd_clk`` at 888.889 ps, with jitter and chip-level
skew within the same 28 ps of setup uncertainty.

Timing views, power, insertion delay and utilization differ from release
1.0's:

=============================================  ============  ===========
figure                                         release 1.0   speed grade
=============================================  ============  ===========
setup slack, partition                         +13.7 ps      +5.8 ps
setup slack, top                               +19.5 ps      +19.4 ps
hold slack, partition                          +17.3 ps      +18.0 ps
hold slack, top                                +16.4 ps      +10.1 ps
``dpd_clk`` insertion at SS, partition         233.5 ps      232.4 ps
``dpd_clk`` insertion at SS, top               515.8 ps      481.4 ps
``dpd_clk`` port register skew at SS, top      29.6 ps       16.3 ps
power at TT, whole design                      448.4 mW      468.3 mW
power at TT, one partition                     54.1 mW       56.4 mW
utilization in the partition                   52.5%         52.7%
SLVT share of cells                            15.3%         14.3%
=============================================  ============  ===========

The release 1.0 figures are those of s33 and s35, with utilization and SLVT
share from the own checks on k07. The grade's utilization and SLVT share come
from ``check-floorplan`` and ``check-slvt_share`` on k03.

``DELAY`` reaches 250 cycles at most, because the history buffer holds 256
samples and is read at ``wp - D - 5``. At 1.125 GHz the longest loop delay
that the partition can align is therefore 222.2 ns, against 235.3 ns for
release 1.0. A longer loop needs a deeper history buffer in the RTL.

The limits in section "What was not checked" apply to the grade alike. No
worst-path report has been made on the layouts of k03 or k07.

Spare cells and the metal revision (release 1.2)
------------------------------------------------

Release 1.2 is release 1.0's design with spare cells at both levels. Its
spared base (``dpd_chain_spare``, ``huila_dpd_spare``) and its metal revision
(``dpd_chain_metal``, ``huila_dpd_metal``, the saturating accumulate) share
every base layer, so the base layers can be released from the spared base
and the choice between wrapping and saturating tables made later, by a new
set of metal and via masks. The spared base has release 1.0's function, and
the metal revision the saturating revision's. Both keep release 1.0's
outlines, pins, supply pins, layers and micro-bumps, and drop into the same
chip floorplan.

``make route-spare`` builds the spared base into ``build/spare``,
``make eco-metal`` the metal revision into ``build/spare/metal``,
``make signoff-spare`` signs off all four configurations and runs the own
checks on both, and ``make handoff-spare`` writes the spared base's views in
``build/spare/handoff/dpd_chain`` and ``build/spare/handoff/huila_dpd`` and
the metal revision's in ``build/spare/handoff/metal``, as the base and ECO
revisions' views of release 1.0 are written.

Spares are instances named ``spare*``. Each partition holds 32 modules of
15 kinds, one flavour to a module, about 24 um apart, so that no point of its
rows lies more than 17.1 um from a module, and a group of 38 cells beside
each of its eight accumulate sums. The top holds 33 modules in the spine and
channels, 66 um apart. The specification (section "Spare cells and the
metal-only revision") lists the kinds and counts. Every spare input is tied
low through a TIELOx1 of its own module or group, and every output is left
open. Spare flops hang on the clock tree of the nearest functional flops
(``dpd_clk`` in the partition, ``dpd_clk`` or ``hclk`` in the top) and are
not on any scan chain.

A later metal-only change uses spares as ``eco/metal.tcl`` does for the
saturation: for each new gate it takes the nearest free spare of the same
kind and flavour, disconnects the inputs that it needs from their tie net,
connects them and the output, destroys the wires of every net whose pins
changed and routes only those nets again. Hold is mended with free spare
buffers in front of the failing endpoints. No cell may be added, removed,
moved, resized or swapped, which sign-off's frozen check of the partition
judges on the base layers, fill included. The stage clears the dont-touch
mark that the base sets on spares, tie nets and the sum nets before it
changes a connection. A spare flop is used by connecting its D and QN and,
if the change needs it, moving its CLK to another leaf net of the same
clock; SI and SE stay tied, since spares are not on the chains.

The spared base's views differ from release 1.0's as follows. The abstracts
keep release 1.0's outlines and pins, the netlists carry the spare
instances with their tie nets, and the timing views carry no spare arcs,
since no spare output drives a port. The metal revision's partition views
are written from its own database; the top's metal stage reads the spared
top's DEF with the metal partition's views and writes a DEF equal to the
spared top's, so the top's GDS differs only by the partition's.

Clock gating (release 1.3)
--------------------------

Release 1.3 is release 1.2's spared design with clock gates in the
partition, built from the clock-gated RTL (``power/clock_gating.patch`` on a
copy of the base revision's RTL) into ``build/lp``: ``make route-lp`` builds the
base (``dpd_chain_lp``, ``huila_dpd_lp``), ``make eco-lp-metal`` the
metal-only saturating revision (``dpd_chain_lp_metal``,
``huila_dpd_lp_metal``), ``make signoff-lp`` signs off all four
configurations and runs the own checks on both, and ``make handoff-lp``
writes the views into ``build/lp/handoff``. Function, ports, outlines, pins,
supply pins and micro-bumps are those of release 1.0, and the top's RTL is
unchanged.

Power. The partition takes 40.96 mW at TT in the partition bench's workload
(s19), against 54.20 mW for release 1.2's spared base (s24), and the whole
design 344.2 mW (s20), against 449.5 mW (s25). Of the saving, 11.0 mW is the
clock-pin energy of the four SRAMs that are now clocked only when accessed:
the SRAM views charge 1.345 pJ at every clock edge whatever the chip enable,
so the saving rests on that figure of the views and is an estimate, as are all
SRAM power figures. Register gating gives about 1.7 mW more in the flops and 0.5 mW in
the clock tree. A chip that accesses the set store or the capture memory
more often than the workload does, for instance with frequent beam switches
or captures, takes up to 2.9 mW more for each SRAM that is clocked in every
cycle.

Clocks. Each set-store and capture SRAM is clocked through its own gate and
a BUFx12 beside the macro's clock pin; the history register file stays on
the partition's clock. 52 register gates below the root gate clock the table
entries, the switch and capture state, the register block's control fields
and set word and the dither LFSR; in shift mode ``scan_en`` opens them, so
scan is unchanged (18 chains at the top, 2 in the partition). The partition's
insertion to the mean of its registers is 275 ps at SS (s19), and the
skew at its port registers 20.6 ps.

The views differ from release 1.2's as follows. The partition's LEF keeps
release 1.0's outline and pins. Its timing views are written from the
clock-gated database as before; the clock-tree-path arcs carry the deeper
tree. The netlists carry 57 ICGx1 cells (the root gate and 56 below it) and
four BUFx12 at the SRAM clock pins. Gate-level simulation needs the
ICGx1 model that the testbenches use (``tb/models``).
