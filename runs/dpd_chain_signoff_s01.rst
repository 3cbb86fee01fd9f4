Partition sign-off s01 and s02
==============================

The first whole sign-off (s01, on p04) passed placement, routing, DRC, LVS,
grid, slack and equivalence, and failed these layout checks::

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 89.531 ps (at most 60), u_adapt.write_pointer[1]$_SDFF_PP0_/CLK; 23 of 4305 pins over
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 5 ports meet logic with no buffer or pad between: beam_switch, fb_valid, in_valid, reg_req, tdd_tx_on

Clock slew
----------

The 23 pins over the limit sat on two leaf nets. After the tree was built,
each SRAM clock pin had been joined to the leaf net of the nearest flop that
shared its clock, and the register file's two clock pins and the long stub to
them slowed those leaves. Each SRAM clock pin now gets a buffer of its own,
of the leaf buffer's size, driven from the same net as that leaf buffer. The
SRAM then sees the latency of the flops beside it and loads no leaf.

Port buffers
------------

Five inputs drove logic directly. The global placement stage now runs
``buffer_ports -inputs`` before the port registers are banded, so every input
meets a buffer first. Hold repair also aims at 20 ps instead of 10, since s01
read 3.3 ps at FF and flat timing is expected a few picoseconds worse inside a
partition than alone.

Results
-------

==================  ===========  ===========
figure              s01 (p04)    s02 (p06)
==================  ===========  ===========
setup slack, SS     25.2 ps      21.7 ps
hold slack, FF      3.3 ps       17.9 ps
clock slew, TT      89.5 ps      27.6 ps
clock skew          45.3 ps      15.9 ps
port skew           40.3 ps      9.6 ps
clock latency       229.6 ps     222.3 ps
cell area           5644.7 um2   5617.7 um2
utilization         52.4%        52.3%
DRC, router         0, 0         0, 0
==================  ===========  ===========

The entry update loop kept 216.9 ps of setup slack at SS in p05 (flow
extraction), against the 170 ps that the saturating accumulate needs. Within
3 um of each tap's ``ahead_*`` registers, 156 um2 (tap 0) and 194 um2 (tap 1)
of row area hold no cell before fill, room for the 150 cells of that change.

Not passed in s02
-----------------

Power and IR drop did not run, because the workload fails on the final
netlist: the testbench expects ``scan_out`` at 0 (``cycle 3: scan_out
expected 0 got 11``), and the stitched chains drive it. Static IR drop is
therefore not measured. The bench, coverage, mutants and netlist simulation
checks failed on the testbench under change in the same checkout, and
``structure`` reports ``reg_wdata[31:28]`` unread. Each stands in
``signoff/pending``.
