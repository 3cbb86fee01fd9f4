Synthesis by module (a03)
=========================

Run a03 reads the synthesized netlists behind the sign-off runs p10
(``dpd_chain``) and t08 (``huila_dpd``) and divides their standard cells among
the RTL units. Both netlists are flat. Every register keeps its hierarchical
name (``u_adapt.valid[3]``), but the combinational cells are numbered only, so
a gate is counted with the unit whose registers, macro pins or ports it feeds
nearest. A gate that feeds more than one unit, or that is fed by another unit
than the one it feeds, lies between units and is marked as shared. The tables
come from ``make register-audit`` (``checks/register_audit.py``), with areas
from the ASAP7 LEF sizes. The totals equal the sign-off counts of p10 and t08,
and the instance counts equal those of the synthesis log.

Partition
---------

``dpd_chain`` at ``NUM_TAPS`` = 2 has 35,621 standard cells of 4,961.0 um2
and five SRAMs of 4,494.3 um2:

=============================================  ======  =========  ==========  ======  =============
unit                                           cells   registers  area (um2)  share   between units
=============================================  ======  =========  ==========  ======  =============
``u_adapt`` (adaptation)                       12,318  1,398      1,741.4     34.6%   89
``u_apply`` (sample path)                      8,892   1,135      1,276.5     25.0%   519
``u_switch`` (set store, beam switch)          7,947   523        1,016.4     22.3%   634
``g_tap[0].u_table`` (working table, tap 0)    2,405   504        354.3       6.8%    1,160
``g_tap[1].u_table`` (working table, tap 1)    2,391   504        352.6       6.7%    1,039
``u_regs`` (register block)                    1,408   202        193.0       4.0%    517
``u_capture``, ``u_clock_enable``, the rest    260     38         27.0        0.7%    133
=============================================  ======  =========  ==========  ======  =============

The last row holds the capture control, the root clock gate's control, the
partition's own input registers and the logic at its ports.

Top
---

``huila_dpd``, with the eight partitions as blocks, has 19,399 standard cells
of 2,770.3 um2:

=================================================  ======  =========  ==========  ======  =============
unit                                               cells   registers  area (um2)  share   between units
=================================================  ======  =========  ==========  ======  =============
``u_router`` (feedback router, two streams)        12,611  1,282      1,762.1     65.0%   8,293
``u_registers`` (top registers)                    2,622   744        405.6       13.5%   1,009
``u_spine0`` to ``u_spine7`` (port registers)      1,376   768        282.8       7.1%    600
``u_beam`` (beam sequencer)                        803     280        125.5       4.1%    21
``u_bridge`` (register bridge)                     737     97         105.2       3.8%    442
``u_ahb``, ``u_reset``                             303     106        47.6        1.6%    104
logic at the partition pins and the top ports      947     0          41.5        4.9%    944
=================================================  ======  =========  ==========  ======  =============

Against the plan
----------------

The specification (Huila-DPD specification, section "Levels and sizing")
plans no size per unit. It fixes ``NUM_TAPS`` as the value whose partition
count lies nearest 30,000, and the level targets are about 30,000 cells for
the partition and about 15,000 for the top's own logic. Measured against these:

=============  ============  =============  =============  ===========================================
level          planned       synthesized    over the plan  units holding the difference
=============  ============  =============  =============  ===========================================
``dpd_chain``  about 30,000  35,621 (p10)   5,621 (19%)    ``u_adapt``, ``u_apply``, ``u_switch``
``huila_dpd``  about 15,000  19,399 (t08)   4,399 (29%)    ``u_router``
=============  ============  =============  =============  ===========================================

In the partition, ``u_adapt``, ``u_apply`` and ``u_switch`` hold 82% of the
cells. The second tap adds a working table (2,391 cells) and a second
multiply path in both ``u_adapt`` and ``u_apply``, so the two-tap partition
has 15,047 cells more than the one-tap count of 20,574 (Trial netlist). No
single value of ``NUM_TAPS`` lands on 30,000, and two taps were kept as the
nearer one. At the top, the router alone has 12,611 cells, 84% of the 15,000
planned for the whole top, because each stream runs a four-tap complex FIR and
a complex gain, and the products are split into high and low partial products
registered separately.

Not done
--------

The division of gates is an estimate. At the top, 8,293 of the router's
11,329 gates are fed from other units (the spine's port registers and the top
registers), so the router's figure includes logic that the RTL places at its
inputs. The netlists keep no module boundary, and synthesis by unit was not
run.
