Design review
=============

The plan was worked through with concrete cases against the requirements:
area and pins against the floorplan, timing budgets across the boundary and the
corners, the clock and power plans, and the design's own hazards. Each fault
below was shown by its failing case, and the specification carries the fix.
The last column names the bench run (``+test=NAME`` of ``dpd_chain_tb`` or
``huila_dpd_tb``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Power-up with all chains in the receive slot: every enable term is 0,
       so no gated flop sees an edge while ``rst_n`` is low, and tables and
       handshake outputs stay unknown. A reset in mid-slot fails alike.
     - serious
     - ``clock_on`` resets to 1 and holds through reset and 4 cycles after;
       the registers carrying ``rst_n`` are never gated.
     - ``check-reset_x``; ``huila_dpd_tb`` reset; ``dpd_chain_tb`` reset
   * - R2
     - A one-cycle ``beam_switch`` to a gated chain is lost, and a one-cycle
       enable term cannot keep the clock on through a 40-cycle switch.
     - serious
     - ``beam_switch`` is a level held until ``beam_busy`` rises, and both are
       enable terms.
     - ``dpd_chain_tb`` switch; ``huila_dpd_tb`` beam
   * - R3
     - 941 - 420 - 420 - 28 = 73 ps from ``beam_chain`` to a combinational
       ``beam_ready``, against about 300 ps of wire and logic.
     - serious
     - two-entry buffer at the west pins with a registered ``beam_ready``.
     - sign-off timing of the beam ports; ``huila_dpd_tb`` beam
   * - R4
     - Real feedback normalization leaves the observation path's phase; at 120
       degrees the LMS update factor exceeds 1 and entries grow until they
       wrap.
     - serious
     - complex gain per chain after the router's FIR.
     - ``huila_dpd_tb`` rotated loop
   * - R5
     - A history buffer indexed by valid samples pairs the slot's last
       feedback with one stale sample and starts the next slot misaligned.
     - serious
     - history written in every clocked cycle, zero where ``in_valid`` is 0.
     - ``dpd_chain_tb`` tdd
   * - R6
     - After an odd number of accesses a reset of one domain clears one
       toggle only, and the held access is executed again after release.
     - serious
     - both halves' toggle, synchronizer and last-seen flops cleared while
       either reset is asserted; ERROR until reset-done returns.
     - ``huila_dpd_tb`` reset and reset_bus
   * - R7
     - With a 40-cycle TDD lead and D = 16, the clock stops before the last
       sample leaves; with D = 100 the last feedback is lost.
     - serious
     - the drain counter also restarts on every valid input sample.
     - ``dpd_chain_tb`` tdd; ``huila_dpd_tb`` tdd
   * - R8
     - The top's west registers leave reset two cycles before the partitions
       and a sample offered then is accepted and cleared.
     - serious
     - the top's port logic is released from the last stage of the reset
       pipeline; ``beam_ready`` marks the first accepting cycle.
     - ``huila_dpd_tb`` reset
   * - R9
     - A saturating accumulate adds about 130 to 176 ps to the update loop;
       with 80 ps kept, the ECO ends near -56 ps with placement frozen.
     - serious
     - at least 170 ps of loop slack at SS after routing and free sites
       beside the accumulators, tried on the placed base.
     - loop slack at placement and after routing: 216.9 ps at SS in run p05,
       with 156 and 194 um2 free within 3 um of the accumulators
   * - R10
     - The first switch after reset writes the identity table over
       calibrated set 0.
     - moderate
     - a loaded flag gates the write-back, and host set store accesses
       wait from the start cycle of a switch, so a host write to a set of
       the current direction clears the flag before any later switch
       samples it.
     - ``dpd_chain_tb`` switch, ``check-switch_start``
   * - R11
     - With 70% of the period outside, the partition keeps 254 ps for its
       clock insertion of 200 to 270 ps and its clock-to-output.
     - moderate
     - the partition takes 45% of each port path.
     - partition port timing at sign-off (s03); ``check-flat_timing``
   * - C1
     - Updates below half an LSB round to zero in the 14-bit entries, so a
       gain error up to 25% at low amplitude is never corrected; truncation
       instead drifts every entry downward.
     - serious
     - unbiased dither below the step-size shift before each split update is
       rounded, from a seeded LFSR that the model repeats.
     - ``dpd_chain_tb`` converge
   * - C2
     - With D = 200, about 200 cycles of feedback after a switch belong to
       samples sent through the old or a partly loaded table, and train the
       new direction's entries.
     - serious
     - every busy cycle clears history freshness and the adaptation
       pipeline, so only samples that used the new table train it.
     - ``dpd_chain_tb`` switch
   * - C3
     - A minimum-length ``hresetn`` during a set-store access held up by a
       switch clears the ``hclk`` toggle while the ``dpd_clk`` half still
       waits, leaving the toggles out of step: AHB hangs or a phantom access
       runs.
     - serious
     - the ``dpd_clk`` half latches the reset request until its access has
       ended and it has been cleared, and holds reset-done low until then.
     - ``huila_dpd_tb`` reset_bus
   * - C4
     - Raising D between slots makes the next slot read the previous slot's
       history against new feedback, adding about 0.25 of gain.
     - serious
     - history samples written before the last reset, DELAY write or switch
       are taken as zero (the age counter).
     - ``dpd_chain_tb`` tdd
   * - C5
     - A transfer accepted before a strobe sits behind another for a busy
       pending slot and misses the strobe.
     - moderate
     - a newer direction replaces the pending one, so the buffer never
       blocks, and the strobe is delayed by the buffer's transit.
     - ``huila_dpd_tb`` beam
   * - C6
     - The enable has no capture term, so a capture started near a slot's end
       is split across two slots and reports 512 pairs that are not
       consecutive.
     - moderate
     - ``capture_active`` is an enable term.
     - ``dpd_chain_tb`` tdd (a capture started 50 cycles before a slot's
       last sample)

Hand-off review
---------------

The signed-off state of both levels and both revisions was reviewed again for
hand-off. Nothing here changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - F1
     - The pending row ``size_limits`` called the locked cells figures a
       misstatement, but they are ceilings at twice the planned size, since
       synthesis settings alone move a count by half.
     - minor
     - row removed; the specification's planned size now gives the measured
       counts and the units that outgrew the plan
     - ``runs/synthesis_by_module.rst`` (run a03); section "Size" of the
       specification
   * - F2
     - Synthesis keeps constant and equal registers, which serve no function.
     - minor
     - counted by module with their area and origin, as the reason for a
       later area-recovery change; nothing changed in this release
     - ``runs/constant_registers.rst`` (run a03)
   * - F3
     - No record shows the worst paths of the signed-off layouts.
     - minor
     - three worst setup paths at SS and hold paths at FF of each layout and
       mode, with what limits them
     - ``make worst-paths``, ``runs/worst_paths.rst`` (run w01)
   * - F4
     - The layout pictures were placement-density maps.
     - minor
     - pictures rendered from the routed layouts by a committed script
     - ``make picture-dpd_chain picture-huila_dpd``
   * - F5
     - The top's ECO configuration had no frozen table, which the ECO rules
       require.
     - moderate
     - the top's ECO is a stage of its own (``eco/top.tcl``), and
       ``huila_dpd_eco`` freezes the top against the base layout. Sign-off
       stops on that start because the two DEFs are equal, which stays open
       as a tool row in ``signoff/pending``.
     - ``check-frozen_layout`` (run e06)
   * - F6
     - Partition mutant survivors 6 and 95 rest on an argument, since their
       formal checks were undecided at 330 s.
     - minor
     - both proved by k-induction over 14 steps on a cut of the set store
       whose banks return free words, equal in both copies for equal reads;
       the row ``mutant_proofs`` is removed
     - ``make mutant-proofs``, ``runs/mutants.rst``

Speed grade 1.125 GHz
---------------------

The plan for the 1.125 GHz grade was worked through against release 1.0's
signed-off timing at a period of 888.9 ps. The grade changes no RTL. The last
column names the runs that cover each item (``runs/grade_1125.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The top's worst path keeps about 37.6 ps of on-chip variation on its
       504 ps clock tree, which no balancing removes, so its +33.0 ps of
       release 1.0 becomes about -19 ps at 888.9 ps. Placement times with
       ideal clocks and does not see it.
     - blocks the grade
     - the top is judged after the clock tree with propagated clocks, and
       repaired with a setup margin of 55 ps at placement and 30 ps after the
       tree (``flow/huila_dpd_1125.tcl``), taking SLVT cells where the repair
       needs them
     - the top's setup slack after the clock tree, +17.6 ps in g01 and
       +41.1 ps in g04, and at sign-off, +48.3 ps (s10); the g03 top without
       the margins missed by 14.8 ps (``runs/grade_1125.rst``)
   * - G2
     - The flow's reserve of 200 ps on the entry update loop bounds the loop
       to 688.9 ps, 58.2 ps under what it takes.
     - costs margin
     - no reserve at the grade (``loop_slack`` 0 in
       ``flow/dpd_chain_1125.tcl``), with the loop slack at SS after routing
       recorded
     - loop slack at SS after routing, 87.4 ps at the flow's extraction
       (g04)
   * - G3
     - The flow never gives a launch flop the SLVT flavour, because SDF*
       cells are on the synthesis don't-use list and the scan swap keeps the
       flavour that synthesis chose. The partition's worst path launches from
       an RVT SDFHx1 with 109.3 ps of clock to output.
     - costs margin
     - after the clock tree, launch flops of paths within 25 ps of failing
       are swapped in place to SLVT (``launch_swap_margin`` in
       ``flow/cts.tcl``) and counted in the SLVT share. Hold is repaired
       after the swap and checked at FF at sign-off.
     - 23 launch flops swapped in g04; SLVT 17.8% of the design's cells
       (``check-slvt_share`` on g04); hold at FF +16.1 ps in the partition
       (s11) and +17.8 ps at the top (s10)
   * - G4
     - The 55% and 45% split at 888.9 ps leaves -1.8 ps for the partition's
       pin wire at release 1.0's 270 ps of root insertion.
     - cosmetic
     - the top keeps 55%, and the root insertion is held within 247 ps at SS,
       as derived in the specification (section "Speed grade 1.125 GHz")
     - the partition's port timing at sign-off (s11), with 220.8 ps of mean
       insertion; ``check-flat_timing`` on g04, setup +22.8 ps and hold
       +16.7 ps
   * - G5
     - The 250 cycles of ``DELAY`` fall from 235.3 ns to 222.2 ns, so a loop
       delay between the two cannot be aligned at the grade.
     - costs system margin
     - the limit is stated in the integration notes (Huila-DPD integration,
       section "Speed grade 1.125 GHz")
     - none, a documented limit

Spare cells and the metal-only revision
---------------------------------------

The plan for release 1.2 was worked through against the requirements, the
all-layer ECO runs e01 and e02, the flow's loop bound and the scan check.
The last column names the runs that cover each item (``runs/spare_metal.rst``
and ``runs/release_r04.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A loop reserve of 170 ps measured from the read-ahead registers passes,
       yet the saturation through spares misses: the correction registers
       also start the 14-bit adder, no bound covered them, and the cells
       after the low sum bits are sized for bits that settle long before the
       sign. A metal change cannot swap a threshold to recover it.
     - blocks the release
     - the flow's loop bound starts at the correction registers as well
       (``flow/dpd_chain_spare.tcl``), and the base is judged by a trial of
       the saturation mapped onto the spares in a copy of the routed base
       (``make trial-spare``); cells under 10 ps in the trial take SLVT in
       the base's final stage, and the trial repeats until it passes
     - the trial on the spared base passed at once, +57.0 ps on the
       saturated paths and no swap (v01); with release 1.0's bound the
       trial gave -49.8 ps at 183.8 ps of loop slack, and +20.7 ps after its
       426 swaps were applied to the base (x02, x03); the metal revision's
       sign-off, setup +24.5 ps at the partition (s15) and +33.8 ps at the
       top (s16)
   * - M2
     - Spare scan flops off the chains fail the scan check ("scan flops on no
       chain"), and a spare stitched with SE tied low breaks its chain in
       shift.
     - blocks the release
     - spares are inserted after the stitch, and the stitcher and the scan
       check skip ``spare*`` with a written reason, counting spare flops
       apart
     - ``check-floorplan`` on n01 and n02 (32 and 33 spare flops off the
       chains); ``check-floorplan-spare-fails`` rejects a non-spare flop left
       off the chains (``tests/cases/loose_flop.tcl``); ``check-scan_shift``
       on the spared layouts (2 and 18 chains)
   * - M3
     - The top's metal revision equals the spared top, so sign-off's frozen
       check stops on its start, as for the all-layer ECO's top.
     - cosmetic
     - the tool row ``huila_dpd_metal:frozen`` in ``signoff/pending``, with
       ``check-frozen_layout`` comparing the spared and metal tops
     - s16, where the frozen check stopped on its start and every other
       check passed; ``check-frozen_layout`` on m02 (817,342 components and
       476 clock nets equal to the spared top's)

Power recovery
--------------

The plan for release 1.3 was worked through against the requirements, the
released RTL, memory models and views, the flow, the Makefile and the
locked testbenches' file lists. The last column names the runs that cover
each item (``runs/power_recovery.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - An ICGx1 beside the macro drives its 25 fF clock pin with about
       200 ps of transition at TT (329 ps at SS), against the 60 ps clock
       slew limit, and the flow cannot resize a clock gate.
     - blocks the release
     - the clock tree stage hangs each SRAM gate two levels above the
       nearest flop, beside the macro's clock pin, with a BUFx12 between
       gate and pin (``memory_gate_buffer``); the gating check is timed with
       it in place
     - b02 with a BUFx4f gave 62 ps at SS; b12 after routing 23.2 to 24.1 ps
       at the gate outputs and 27.9 to 29.6 ps at the clock pins at SS, 8.3
       to 16.9 ps at FF; sign-off's largest clock-pin transition 26.9 ps and
       the gating checks met (s19)
   * - P2
     - A register gate enabled only by its writes stays closed after reset,
       so the tables' identity entries, the control fields, the capture
       state and the ``loaded`` flags never take their reset values.
     - blocks the release
     - each gate's enable is its group's whole load condition, the reset
       term included where the group has a reset (specification, section
       "Clock gating of release 1.3")
     - ``check-gated_clocks``, which starts from closed latches, resets
       during a switch and a capture, and counts every edge of the 56 gates;
       ``check-gated_clocks-fails`` (a gate stuck on, a gate stuck off);
       ``check-reset_x``; sign-off's bench and gate-level simulation (s19)
   * - P3
     - Gates edited into ``rtl/`` change the input of every earlier build,
       so releases 1.0 to 1.2 no longer rebuild byte for byte.
     - blocks the release
     - ``rtl/`` stays at the frozen RTL; make applies the patch to a copy in
       ``build/lp/src`` with its own design description, and release 1.3's
       settings are in ``flow/*_lp.tcl``; shared scripts change only under
       settings that release 1.3 alone sets
     - c01: releases 1.0, 1.1 and 1.2 rebuilt in the working copy with
       release 1.3's scripts, all ten DEFs equal to r04's byte for byte; the
       release run from a clean checkout is still open
   * - P4
     - Tens of gates below the root gate with no balancing spread the tree
       past the 47 ps port-register skew and eat the partition's hold at FF
       and the metal trial's margin.
     - costs margin
     - the tree builder balances the gated branches; the flow reports each
       gated sink against the ungated mean after the tree and after routing,
       repairs hold before routing, and gives ends that the routed ECO leaves
       under its margin a buffer at the pin
     - b12: spread +17.2 and -10.9 ps after the tree, +15.8 and -7.9 ps after
       routing (SS, FF); sign-off hold +14.1 ps and port skew 20.6 ps (s19);
       metal trial +50.5 ps (v05)
   * - P5
     - The history register file has two clock pins, so clock-pin power is
       17.2 mW, not 14.3 mW.
     - cosmetic
     - the plan's breakdown was corrected
     - none needed; s13's instance rows give 5.66 mW for the history buffer
       and 2.89 mW for each other SRAM
