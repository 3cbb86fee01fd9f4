Huila-DPD own checks
====================

Huila-DPD is signed off by the installed ``signoff`` command at both levels,
``dpd_chain`` and ``huila_dpd``. A few targets of the specification lie outside
what that command measures, and the project checks them with short scripts of
its own under ``checks/``. Each prints a result line ``PASS NAME ...`` or
``FAIL NAME ...`` with ``FIGURE NAME VALUE`` lines before it, and exits non-zero
on a failure. A check that cannot run (missing file, missing report section,
unparsed line, crash or time-out) fails in the same way.

Each check is a make target ``check-NAME``, and ``check-NAME-fails`` runs it on
a bad input kept under ``tests/cases/``, which it must reject. ``check-own``
runs them all. Simulations use the simulator named in ``tools/``, and timing
and power use OpenSTA.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 12 24

   * - target
     - what
     - how
     - limit
     - bad input that fails it
   * - ``check-reset_x``
     - no control output is unknown after a reset of minimum length, from
       power-up with every chain in the receive slot, no samples and the bus
       idle (review item R1)
     - four-state simulation of the RTL in ``tb/dpd_chain_reset_tb.sv``
       (``rst_n`` low for 5 cycles) and ``tb/huila_dpd_reset_tb.sv``
       (``dpd_rst_n`` low for 12 ``dpd_clk`` and 4 ``hclk`` cycles, ``hresetn``
       for 4 ``hclk`` cycles), with data pins unknown throughout
     - 0 unknown cycles
     - ``switch_without_reset.sed`` (beam-switch state without reset),
       ``ahb_ready_without_reset.sed`` (``hreadyout`` kept through reset)
   * - ``check-scan_shift``
     - a pattern shifted with ``scan_en`` at 1 leaves every chain after exactly
       its length, with the inversions of the chain
     - ``checks/scan_bench.py`` traces each chain through the netlist, checks
       its length against ``scan_chains.rpt`` and writes a bench. Cell models
       come from Liberty (``checks/cell_models.py``) and the clock gate from
       ``tb/models``. The partition has 2 chains and the top 18, of which 16
       pass through the partitions.
     - 64 bits each, none wrong, first known bit at exactly the chain length
     - ``gate_without_test_enable.sed`` (root clock gate with its test enable
       tied low)
   * - ``check-slvt_share``
     - SLVT cells as a share of all cells, taps, fill and decap left out
     - ``checks/vt_share.py`` counts the cell suffixes of each level's layout
       netlist, and the whole design as the top's cells and eight partitions
     - 35% at each level and overall
     - ``all_slvt.sed`` (partition made SLVT throughout)
   * - ``check-floorplan``
     - floorplan, scan and routing-layer targets, channels between facing
       partitions and utilization
     - ``checks/floorplan_check.tcl`` on the latest DEF of each level. Only a
       gap between the rows that holds the spine's cells may exceed the
       channel limit. Spare flops (``spare*``) are counted apart from scan
       flops on no chain, and utilization is also given without spares.
     - channels 12 um, partition utilization 52% within 2 points
     - ``wide_channel.tcl`` (``u_chain1`` moved 4 um east); on the spared
       partition, ``loose_flop.tcl`` (a functional scan flop beside a spare
       flop, on no chain; ``check-floorplan-spare-fails``)
   * - ``check-idle_power``
     - standard-cell power with every chain in the receive slot and the bus
       quiet, against full load
     - ``huila_dpd_tb`` runs ``+test=workload`` and ``+test=idle`` on the
       netlists of both levels together. ``tb/huila_dpd_power_tb.sv`` dumps
       1,000 cycles from the middle of the workload's full-load window and
       the whole idle window. OpenSTA reads each dump at TT with every
       partition copy under its instance path (``checks/power.tcl``), and
       macros and pads are left out.
     - 15% of full load
     - ``gate_always_on.sed`` (root clock gate enabled in every cycle)
   * - ``check-flat_timing``
     - timing across the hierarchy, and the clock arrival at every port
       register of each partition copy
     - OpenSTA on the top's and the partition's routed netlists with each
       copy's parasitics read by instance path (``checks/flat_timing.tcl``).
       Setup is timed at SS and hold at SS and FF, in both modes, with 5% OCV.
       Port registers are found in the partition netlist
       (``checks/port_registers.py``).
     - no negative slack, and port registers within 30 ps of their copy's
       mean
     - ``flat_uncertainty.sdc`` (2 ns of clock uncertainty)
   * - ``check-ir_split``
     - static drop of the partition and the top added on each rail
     - ``checks/ir_split.py`` reads ``ir`` from both sign-off reports
     - 3% of the supply per rail
     - ``ir_over_budget_partition.json`` with ``ir_over_budget_top.json``
       (3.2% on VDD)
   * - ``check-frozen_layout``
     - the ECO revision's top keeps the base top's outline, pins, placement
       and clock tree, and the metal revision's top the spared top's
     - ``checks/frozen_layout.py`` compares the two DEFs: the die area, every
       pin, every component's master, status, place and orientation, and the
       wiring of every clock net. It stands in for sign-off's frozen check of
       ``huila_dpd_eco``, which stops because the two files are equal.
     - no difference
     - ``moved_clock_buffer.sed`` (one clock buffer of the top moved by one
       site), ``moved_clock_buffer_spare.sed`` for the spared top
   * - ``check-drop_in``
     - a speed grade keeps release 1.0's outlines, pins, supply pins and fixed
       blocks, so that it drops into the same chip floorplan
     - ``checks/drop_in.py`` compares each level's DEF with release 1.0's:
       the database units, the die area, every pin's direction, use, layers,
       shapes and place (the net behind a pin aside), and the master, place
       and orientation of every fixed macro and partition (fixed standard
       cells, such as spares, aside). It runs in place of ``frozen_layout``
       in ``make check-own-1125`` and beside it on the spared base and the
       metal revision.
     - no difference
     - ``moved_pin.sed`` (one partition pin moved along its edge)
   * - ``check-gated_clocks``
     - each clock gate of release 1.3 passes an edge exactly in the cycles
       in which its SRAM is enabled or its registers are reset, cleared or
       written (review items P2 and P4), and reset values load through
       the gates
     - the simulator runs ``tb/dpd_chain_gating_tb.sv`` on the patched RTL
       (``make VARIANT=lp BUILD=build/lp``, on the metal revision's sources
       too): it counts the edges of the 56 gates cycle by cycle against the
       SRAMs' chip enables and the groups' load conditions and against the
       specification's table of expected edges, compares the outputs with
       the reference model, starts from a reset with every latch forced
       closed and resets the partition during a beam switch and a capture
     - no edge missing or extra
     - ``memory_gate_always_on.sed`` (an SRAM gate's enable tied high),
       ``register_gate_always_off.sed`` (the register block's control gate
       tied low)
   * - ``check-switch_start``
     - a host set store write whose steps meet the start cycle of a beam
       switch acts after the switch and reads back as written, and the next
       switch then makes no write-back (specification, section "Set store
       and beam switch")
     - the simulator runs ``tb/dpd_chain_switch_start_tb.sv`` on the build's
       sources, on the saturating sources (``check-switch_start-saturating``)
       and on release 1.3's (``make VARIANT=lp BUILD=build/lp``): 72 writes
       to sets ``a`` and ``a + 1`` of the loaded direction against a switch
       starting from 3 cycles before the word read to 2 cycles after
       ``reg_ack``, with every entry of both sets checked against the
       write-back formula, STATUS and the acknowledge time. The partition
       clock runs throughout, so a request that wakes a stopped clock is not
       swept.
     - every entry as expected
     - ``set_access_in_start_cycle.sed`` (the stall without ``switch_q``),
       which must fail with a lost write

``checks/verdict.py`` turns a simulation log into the result line, and
``checks/extract.tcl`` extracts the parasitics of a routed level from its DEF
when no SPEF is at hand.

Where they run
--------------

``check-own-fast`` holds the checks that take seconds and need no routed
layout: ``reset_x``, ``scan_shift``, ``slvt_share`` and ``floorplan``, and
``gated_clocks`` in release 1.3's build. They
suit CI once the flow has placed both levels. ``check-own-slow`` holds
``idle_power`` (about 12 minutes), ``flat_timing`` (about 10 minutes),
``ir_split`` and ``frozen_layout``, which need routed layouts or the sign-off
reports and belong to ``make signoff``. ``make -k check-own`` runs every check even where one
fails. The netlist checks take the routed netlist (``final.v``) of a
level where it exists, else the placed one (``detail_place.v``), and every
result line names the netlist that it judged.

Results
-------

The figures below come from the release run r05, which built every release's
layouts from a clean checkout and ran ``check-own`` on release 1.0's
(``build/dpd_chain/final.*``, ``build/huila_dpd/final.*`` and
``build/eco/huila_dpd/final.*``). In the same run the speed grade's own
checks ran on its layouts in ``build/1125``, with ``drop_in`` in place of
``frozen_layout``, and release 1.2's on the spared base and again on the metal
revision (``make check-own-spare``), with ``drop_in`` beside
``frozen_layout``, which compares the spared and metal tops. Every check
passed, and the figures of the other releases are in the README.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - check
     - figures
     - judged on
   * - ``reset_x``
     - no unknown cycle at either level, partition clock stopped 5 cycles
       after reset, ``beam_ready`` up 6 cycles after the release
     - RTL
   * - ``scan_shift``
     - 20 chains, none wrong: the partition's 2 chains of 2,152 flops each,
       and the top's 18, of which 16 pass through the partitions and 2 hold
       the top's 3,180 (``dpd_clk``) and 97 (``hclk``) flops
     - ``final.v`` of both levels
   * - ``slvt_share``
     - 15.3% in the partition, 16.2% in the top, 15.3% of the 347,837 cells
       of the design
     - ``final.v`` of both levels
   * - ``floorplan``
     - partition utilization 52.5%, widest channel 10.01 um, spine 32.92 um,
       top utilization 85.3%
     - ``final.def`` of both levels
   * - ``idle_power``
     - 7.97 mW idle against 169.81 mW at full load, 4.7% (SRAMs 5.16 and
       142.21 mW, not counted)
     - ``final.v`` and extracted parasitics of both levels, TT
   * - ``flat_timing``
     - no negative slack in either mode (table below), port registers within
       7.1 ps of their copy's mean at SS and 6.7 ps at FF, copies' mean
       insertion 492.0 ps at SS with 11.0 ps between copies
     - ``final.v`` and extracted parasitics of both levels
   * - ``ir_split``
     - 0.54% + 1.40% = 1.94% on VDD, 0.51% + 1.53% = 2.04% on VSS
     - the sign-off reports of ``dpd_chain`` and ``huila_dpd``
   * - ``frozen_layout``
     - the ECO top keeps the outline, 766 pins, 821,120 components and 343
       clock nets of the base top
     - ``final.def`` of the base and ECO tops

Worst slack of the flat timing, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - hold at FF
   * - ``func``
     - 16.2
     - 40.8
     - 11.1
   * - ``shift``
     - 7431.7
     - 40.8
     - 11.1

Each check was also seen to fail on its bad input in r05 (``make -k
check-own-fails`` on release 1.0's layouts), with these results:
``switch_without_reset`` unknown in 200 of 200 partition cycles,
``ahb_ready_without_reset`` unknown in 113 ``hclk`` cycles,
``gate_without_test_enable`` 2 of 2 chains wrong, ``all_slvt`` 100% in the
partition, ``wide_channel`` a channel of 13.96 um, ``gate_always_on`` idle at
42.6% of full load, ``flat_uncertainty`` setup and hold near -1.95 ns,
``ir_over_budget`` 3.20% on VDD, and ``moved_clock_buffer`` one component
changed.

Mutant proofs
-------------

Mutants that survive sign-off's mutant check and that no input sequence is
thought to show get a formal check under ``formal/``, run by
``make mutant-proofs`` outside CI. Each check compares the unit's RTL with a
copy that a ``sed`` line mutates at run time. Only a finished k-induction or
PDR proof passes, and a bounded or timed-out run fails the target.
``make mutant-proofs-failing`` runs, for each check, a variant that the
benches catch, which must be refuted. ``runs/mutants.rst`` lists which
survivors are proved.

Notes
-----

The partition bench holds ``rst_n`` low for 5 cycles, which is the partition's
part of the ``dpd_rst_n`` budget in the specification (section "Resets"): input
register, ``clock_on``, gate and two gated edges.

In four-state simulation an unknown gated clock makes edges, so a partition
whose ``clock_on`` leaves reset unknown still resets its gated registers there.
``check-reset_x`` therefore cannot show the original R1 fault by itself, and the
bad inputs are lost resets instead.

Power comes from the simulation of the netlists, so every pin has its own
activity (none is propagated). The SRAM views are typical-only, so SRAM power
is an estimate, reported beside the figure but not counted. Flat timing uses
the same SRAM views at SS and FF with a 10% derate on them, and its paths
through SRAMs are estimates too. The partition's SPEF is
extracted from ``final.def`` by ``checks/extract.tcl`` with the platform's
extraction rules, which hold one RC corner.
