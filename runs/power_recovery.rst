Power recovery by clock gating (release 1.3)
============================================

Release 1.3 builds the clock-gated RTL, release 1.0's RTL with the patch
``power/clock_gating.patch`` applied to a copy in ``build/lp/src``, with
release 1.2's spare cells into ``build/lp`` (``make route-lp``), and its
metal-only saturating revision from the saturating patch on top of it
(``make eco-lp-metal``). Flow figures are at SS and FF with 5% OCV from the
flow's own extraction, and sign-off figures name their run. Every run used 8
threads.

Breakdown of release 1.2
------------------------

Sign-off's power check of the spared base (s13, TT, the partition bench's
workload) was read by component from its figures and by unit from
``power/instances.tsv``. The 17.0 mW that the specification fixes for the
five SRAMs are counted in the macro figure but are in no instance's row, so
the rows add up to 36.9 mW. Synthesis flattens the logic, so combinational
cells are not split by unit.

========================================  =========  =========
component (s13)                           mW         mW (s19)
========================================  =========  =========
total                                     53.93      40.96
macros                                    34.24      23.27
sequential                                7.50       5.79
combinational                             9.69       9.85
clock tree                                2.50       2.05
internal                                  27.63      15.05
switching                                 8.58       8.22
leakage                                   0.73       0.69
========================================  =========  =========

========================================  =========  =========
unit (instance rows)                      s13 mW     s19 mW
========================================  =========  =========
history register file ``u_adapt``         5.66       5.66
set-store bank 0 ``u_switch``             2.89       0.18
set-store bank 1 ``u_switch``             2.89       0.17
capture memory 0 ``u_capture``            2.89       0.13
capture memory 1 ``u_capture``            2.89       0.13
flops ``u_adapt`` (1,398)                 2.93       2.91
flops ``u_apply`` (1,135)                 2.35       2.33
flops of both tables (1,008)              1.24       0.33
flops ``u_switch`` (523)                  0.63       0.04
flops ``u_regs`` (202)                    0.25       0.10
clock buffers                             2.50       2.02
clock gates below the root                           0.03
other cells                               9.69       9.85
========================================  =========  =========

Each SRAM clock pin takes 1.345 pJ an edge whatever its chip enable, so the
four macros that the workload leaves idle took 11.6 mW for nothing, and the
history register file, read and written in every clocked cycle, keeps its
5.66 mW. Of the flops, the tables, the switch and the register block hold in
most cycles behind hold multiplexers; ``u_apply`` and the adaptation's
pipeline load in every sample cycle. These figures chose the groups of the
specification's section "Clock gating of release 1.3": the four idle SRAMs,
the table entries (two of 16 written a cycle while adapting), the switch's
state and stage registers (loaded only at switches), the capture state, the
register block's control fields and set word, and the dither LFSR, which
steps only with feedback. ``u_apply`` and the adaptation's datapath stay on
the partition's clock.

Memory gates (P1)
-----------------

Trial b01 gated the four SRAMs alone. The flow hung each gate on the input
net of the leaf buffer of the nearest flop, with a BUFx4f between gate and
pin, and the macros were clocked 46 ps after the flops' mean at SS. Sign-off
gave 42.99 mW and setup +7.4 ps (``--only`` run). b02 hung gate and buffer
one level higher (``memory_gate_levels 2``), which left the macros within
21 ps of the mean, but the BUFx4f gave 62 ps of transition at the macro pins
at SS. From b03 on the buffer is a BUFx12:

====================================  ========  ========
transition, b12 after routing         SS, ps    FF, ps
====================================  ========  ========
``u_switch.u_bank0_gate`` output      24.1      8.5
``u_switch.u_bank0`` clock pin        28.1      15.1
``u_switch.u_bank1_gate`` output      23.7      8.3
``u_switch.u_bank1`` clock pin        28.9      16.2
``u_capture.u_memory0_gate`` output   23.5      8.4
``u_capture.u_memory0`` clock pin     27.9      14.9
``u_capture.u_memory1_gate`` output   23.2      8.3
``u_capture.u_memory1`` clock pin     29.6      16.9
====================================  ========  ========

The gating checks are timed at SS in sign-off's slack check, which passed
in s19; sign-off's largest clock-pin transition at TT is 26.9 ps (s19),
against 60 ps.

Register gates and the tree (P2, P4)
------------------------------------

b03 built the whole patch: 56 gates, 1,560 flops behind register gates, and
42.06 mW. The tree builder balances gated branches against the rest, and
the flow reports each gated sink's clock arrival against the mean of the
ungated ones:

=====================  =========  =========
gate spread, b12       SS, ps     FF, ps
=====================  =========  =========
after the tree         +17.2      -10.9
after routing          +15.8      -7.9
=====================  =========  =========

The worst gated sink at SS is a capture memory's clock pin, at FF a table
entry. Both stay within the 47 ps of the port-register bound.

The gated tree is a level deeper (312 ps of clock latency at the register
of ``clock_on`` against 273 ps in release 1.2), and right after it setup
was at -35.2 ps where release 1.2 had +8.5 ps. The worst ends were
``scan_en`` into the register gates' SE pins, which sign-off never times
(scan_en is held in both modes), and datapath ends in the adaptation and
the switch lanes with 40 to 60 ps of skew. The repair after the tree met
them, with 1,250 hold buffers and 15,230 SLVT cells.

Layout runs
-----------

b04. Sign-off's hold at FF was +5.3 ps (b03) on the history register
file's read address, so the routed ECO's hold margin rose from 5 to 12 ps.
The top's port buffer check then failed on ``haddr[2]``, whose buffer the
repair of detailed placement had removed; the top's input buffers are now
kept as inserted (b05). Sign-off s17 of b04 passed every check at 42.10 mW,
but ``check-slvt_share`` gave 37.0% SLVT in the partition, against 35%, and
18.2% in release 1.2.

b06 and b07. The repair's own power recovery (``repair_timing
-recover_power``) took every move back and changed no cell.

b08 to b10. A pass on the routed partition before the hold ECO swaps SLVT
cells to LVT, those with the most slack first, keeping 35 ps on every output
(``recover_slvt`` in ``flow/common.tcl``). b08 swapped the full adders of the
entry update loop and left it at 80.0 ps against its 200 ps bound; b09 kept
the bound but judged only the first output of two-output cells (184.5 ps);
b10 checks every output: 13,134 swaps, loop 217.3 ps, 7.3% SLVT.

b11 and b12. b10 filled 54.1% of the core, over the 52% target's 2% of
tolerance, with 1,250 hold buffers before routing. Placement now repairs
hold to 12 ps, as the routed ECO does (808 buffers, 53.6%). The ECO's hold
repair then left the history register file's address at +7.4 ps (RSZ-0064),
and such ends now take a buffer at the pin (b12: two rounds, +14.6 ps at the
flow).

====  ============  ============  ==========  ======  ======  =====
run   setup, ps     hold, ps      loop, ps    SLVT    core    mW
====  ============  ============  ==========  ======  ======  =====
b01   +7.4 (so)     +16.8 (so)    207.3       --      --      42.99
b03   +39.5 (so)    +5.3 (so)     216.8       --      --      42.06
b04   +38.1 (s17)   +19.0 (s17)   216.8       37.0%   --      42.10
b10   +33.8 (so)    +19.0 (so)    217.3       7.3%    54.1%   41.39
b12   +25.0 (s19)   +14.1 (s19)   218.4       7.1%    53.6%   40.96
====  ============  ============  ==========  ======  ======  =====

"so" marks a sign-off run with ``--only slack,clocks,electrical,power``.

Metal trial and revision
------------------------

The trial of the metal change on b12 (``make trial-lp``, v05) gave +50.5 ps
on the saturated paths and listed no swap; the trials on b03, b04 and b10
(v02 to v04) gave +39.7 ps, also with no swap. The metal stage (m04) took 152
spares, 3.0 um on average from their drivers, and rerouted 332 nets.

Top
---

The top's RTL is unchanged; it was built again with b12's views (b12t)
after its input port buffers were kept as inserted. Sign-off gave setup
+36.9 ps and hold +16.0 ps (s20). The feedback inputs into the router's pin
registers, at +6.4 ps of hold in release 1.2 (w03), are no longer among the
worst hold paths: the new top's tree clocks those registers at a different
point, so their hold came back without a change of its own. The
``u_registers`` sinks were not balanced by a setting of their own (see
"What was not done").

Sign-off
--------

==================================  ===========================  =========  =========  ========
configuration                       verdict                      setup, ps  hold, ps   mW
==================================  ===========================  =========  =========  ========
``dpd_chain_lp`` (s19)              SIGNOFF PASS, 28 checks      +25.0      +14.1      40.96
``huila_dpd_lp`` (s20)              SIGNOFF PASS, 29 checks      +36.9      +16.0      344.2
``dpd_chain_lp_metal`` (s21, s22)   SIGNOFF FAIL on equiv only   +25.0      +14.1      41.03
``huila_dpd_lp_metal`` (s23)        SIGNOFF FAIL on levels       +36.9      +16.0      344.8
==================================  ===========================  =========  =========  ========

In s21 equiv left 70 of 4,309 registers undecided, all products of
``u_apply``'s tap 1 (``iq_high_r7``, ``iq_low_r7`` and kin), when its time
ran out after 719 s; with ``patience = 3`` (s22) it ran 1,930 s to the same
points. The metal revision keeps the base's cells, whose multipliers came
from the synthesis of the clock-gated sources, while ``files.synth`` is the
synthesis of the saturating sources, which mapped those multipliers
differently; in release 1.2 both syntheses had mapped them alike, and equiv
passed in 102 s (s15). Every other check of the metal partition passed,
frozen with no cell added, removed, moved or resized and 364 nets rerouted,
and rtl matched the netlist to its RTL with 1,547 of 13,559 points resting on
random cycles. The item stands in ``signoff/pending``; the planned fix is a
synthesized netlist made from the base's with only the saturation's cones
replaced. The metal top (s23) passed 28 checks; ``levels`` failed because
the metal partition's report says FAIL, and ``frozen`` stopped on its start
as in release 1.2 (tool row). Sign-off's frozen check of ``huila_dpd_eco``
and ``huila_dpd_metal`` was tried again with version 1.6d (f03) and stops
the same way.

Own checks
----------

``make check-own-lp`` passed every check on the base and on the metal
revision: reset X, scan shift through 2 and 18 chains, SLVT 7.5%,
floorplan (53.6% of the partition's core, channels 10.01 um), gated clocks
(56 gates, 8,521 clocked cycles), idle power 5.3% on both, flat timing
setup +29.4 ps and hold +14.4 ps on both, IR split 1.60% VDD and 1.67% VSS,
drop-in and frozen layout. The metal revision's IR split failed in that run
because s23 had not yet written its report, and passed when run again after
it.

Power goal
----------

The partition's goal of 46.0 mW was met by the first layout of the whole
patch (b03, 42.06 mW) and stands at 40.96 mW in s19, so no further attempt
was made. The saving rests on the memory views' clock-pin energy, which they
charge at every edge whatever the chip enable.

What was not done
-----------------

- The release run from a clean checkout (``make signoff-lp`` under
  ``--release`` beside the rebuild of releases 1.0 to 1.2) has not been made.
  In the working copy, releases 1.0, 1.1 and 1.2 were rebuilt with release
  1.3's flow scripts, and all ten DEFs equal r04's byte for byte (c01).
- ``dpd_chain_lp_metal`` has no sign-off pass, because of equiv (above).
- The top's ``u_registers`` sinks were not balanced at the tree by a
  setting of their own; the top's port skew is 28.5 ps (s20).
- The flow's own reports of clock slew and gate spread come from the flow's
  two-corner session, slow and fast; TT is sign-off's (s19).
