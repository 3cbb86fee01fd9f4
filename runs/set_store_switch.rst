Set store write at the start of a beam switch
=============================================

A host set store write whose last step (the word write) fell in the start
cycle of a beam switch, the cycle in which ``switch_q`` is 1 and ``busy`` is
still 0, was overwritten by the switch's write-back. The stall of
``dpd_regs`` held set store accesses only while ``busy`` was 1, so the word
was written at the end of the start cycle and ``host_clear`` cleared the
loaded flag at the same edge. The switch had already taken ``write_back``
from the flag as it stood in that cycle (still 1), so the write-back read
the host's word in cycle ``S + 3j`` and wrote
``A' = wrap(A + (((16 - w) * c) >>> 4), 14)`` over it, with ``c`` computed
from the host's value. At the top pins this happens when the write's address
phase comes about 7 to 9 ``dpd_clk`` cycles before the ``beam_strobe`` that
switches the chain. Releases 1.0, 1.1 and 1.2 and the clock-gated RTL of
release 1.3 all carry it.

Fix (4156dba). The stall now covers every cycle with ``switch_q`` or
``busy`` at 1, so an access in any step of the start cycle is abandoned and
made again after the switch, as the specification's section "Set store and
beam switch" requires. ``dpd_regs`` takes ``switch_q`` from ``dpd_chain``.
The clock-gating patch was regenerated on the mended sources, and the
saturating patch applies unchanged. The specification and the interface
description name the start cycle.

Bench
-----

``tb/dpd_chain_switch_start_tb.sv`` (466d666) sweeps a write to sets ``a``
and ``a + 1`` of the loaded direction against a switch to the same and to
another direction, with weights 5 and 12, the start cycle falling from 3
cycles before the word read to 2 cycles after ``reg_ack``: 72 trials, each
after 150 cycles of adaptation so that the write-back correction is not
zero. On the stall before the mend (``set_access_in_start_cycle.sed``) it
fails at offset 2 alone, the switch starting on the word write, with 8 of
the 72 writes lost and 28 errors in all:

::

    FAIL switch_start: w 5, write to SET 95c, offset 2 (switch start on step 2), switch 165 to 165: after the switch: SET 95c (set 10 tap 1 entry 12) written 07e3eee, read 04f7f4a
    FAIL switch_start: w 5, write to SET 949, offset 2 (switch start on step 2), switch 165 to 329: after the switch: SET 949 (set 10 tap 0 entry 9) written 01cd2f4, read 049d2f8
    FAIL switch_start: w 12, write to SET 97a, offset 2 (switch start on step 2), switch 172 to 172: after the switch: SET 97a (set 11 tap 1 entry 10) written 049ff62, read 0057ef6

On the mended base, saturating and clock-gated sources it passes:

::

    PASS switch_start: 72 set store writes against a switch starting from 3 cycles before step 0 to 2 cycles after reg_ack, each read back as written, 6272 entries checked

The gating bench of release 1.3 predicted a set-word gate edge in the start
cycle, and failed on the mended clock-gated sources (``g_set_word[0] ... no
edge in a cycle that needs one``) until its prediction held that cycle too.
The locked benches pass on the mended RTL at both levels and in every
configuration below. The partition clock runs throughout the new bench, so a
request that wakes a stopped partition clock is not swept.

The mutant proof of survivor 6 (set store enable) ran out of its 330 s
limit on the mended RTL with a sign-off running beside it; under the same
load it took 434 s, and 385 s on the RTL before the mend. The limit is now
900 s, and all three proofs pass again (``mutants.rst``).

Layouts
-------

Every configuration was built again from the mended RTL at 8 threads. Flow
figures are the flow's own at SS.

.. list-table::
   :header-rows: 1

   * - run
     - layouts
     - flow figures
     - DEF SHA-256, first 16 digits
   * - k01
     - spared base of release 1.2 (``make route-spare``)
     - partition setup +20.8 ps, hold +19.0 ps, loop 219.7 ps; top +26.4 ps
       and +18.9 ps
     - ``a5f706744ec33db5``, ``55680f4996b721de``
   * - k02
     - trial and metal revision of release 1.2 (``make trial-spare
       eco-metal``)
     - trial: no swap; 152 spares used, 332 nets rerouted, saturated paths
       +59.3 ps setup and +66.4 ps hold, no hold buffer
     - ``a07e82badd63eded``, top as k01
   * - k03
     - speed grade of release 1.1 (``make route-1125``)
     - partition setup +3.7 ps, hold +18.4 ps, loop 62.6 ps; top -15.6 ps
       and +15.4 ps (sign-off's timing: +19.4 ps and +10.1 ps)
     - ``3dc0e8845259758c``, ``e2c228738faf0e6f``
   * - k04
     - base of release 1.0 with its own settings (``make route-dpd_chain
       route-huila_dpd``)
     - partition setup +18.2 ps, hold +19.4 ps; top +23.2 ps and +18.4 ps;
       pins placed anew by the netlist
     - ``3c6a20abd39bf192``, ``5fd713fed4663f67``
   * - k05
     - all-layer ECO on k04 (``make eco``)
     - 152 cells added, 100 swapped to SLVT, setup +16.9 ps
     - ``ffef13ae2df62167``
   * - k06
     - base of release 1.0 with release 1.0's pin lists
     - partition setup +13.8 ps, hold +17.8 ps; the ECO stopped
     - 
   * - k07
     - base of release 1.0 with release 1.0's pin lists and the sum nets
       dont-touch (dd60e10)
     - partition setup +7.5 ps, hold +18.0 ps, loop 204.6 ps; top +12.6 ps
       and +19.0 ps
     - ``7ca108efe3869daa``, ``14cd1a8329ad392d``
   * - k08
     - all-layer ECO on k07 (``make eco``)
     - 152 cells added, 116 swapped to SLVT in place, setup +11.2 ps, hold
       +18.0 ps, saturated paths +81.5 ps
     - ``9dfc0828f88855d3``, top as k07

The grade's top closed at the flow with -15.6 ps on ``dout`` paths from
``u_spine3``, whose registers sit one tree level deeper than the
reference register's, and on a chain of hold buffers. Sign-off's own
extraction and timing (a scratch run of its slack and clocks checks) gave
+19.4 ps setup and +10.1 ps hold with the port skew within its limit, so the
layout went to sign-off unchanged.

Release 1.0's base, built from the mended RTL with its own settings (k04),
placed its pins anew by the netlist, as the grade's first build had done
(g01). The spared base's ``check-drop_in`` against it failed:

::

    FAIL drop_in: dpd_chain: 126 differences from build/dpd_chain/final.def
    FAIL drop_in: huila_dpd: 683 differences from build/huila_dpd/final.def

Fix (k06). The base reads the pin lists written from release 1.0's routed
layout, as the grade and the spared base do, through settings of its own.
The all-layer ECO then stopped with ``no net g_tap[0].u_table.sum_lo[12]``:
repair after the tree had merged that sum bit into a buffer's output, which
the base's flow had only prevented for inverter drivers. Fix (k07, k08).
The base marks the sum nets dont-touch from the floorplan on, as the spared
base does, and the ECO clears the mark on each net that it splits. The
spared base, the metal revision and the grade then pass ``check-drop_in``
against k07, each with the outline, 197 partition pins, 766 top pins and
the fixed instances equal.

The own checks of the metal revision (``make check-own-spare``) then
rebuilt the spared base and the metal revision from the saturating sources:
their sub-make points ``RTL_dpd_chain`` at those sources for the
simulations, and the frozen-layout check's prerequisite, the metal top's
database, reached the base's synthesis stamps. The metal top's sign-off,
which was running, read layouts that changed under it, so its verdict was
discarded. Fix (0f9085a). The sub-make names the metal top's DEF and has no
layout prerequisite. ``make route-spare eco-metal`` restored k01 and k02
byte for byte, and the metal top was signed off again.

Sign-off
--------

Each configuration was signed off in the working copy with ``--record``,
each partition before the top that reads its GDS (excerpts in
``signoff_set_store_s24_s35.txt``).

.. list-table::
   :header-rows: 1

   * - run
     - layouts
     - configuration
     - verdict
   * - s24
     - k01
     - ``dpd_chain_spare``
     - SIGNOFF PASS, 28 checks passed
   * - s25
     - k01
     - ``huila_dpd_spare``
     - SIGNOFF PASS, 29 checks passed
   * - s26
     - k02
     - ``dpd_chain_metal``
     - SIGNOFF FAIL on equiv alone (70 registers undecided)
   * - s27
     - k03
     - ``dpd_chain_1125``
     - SIGNOFF PASS, 28 checks passed
   * - s28
     - k02
     - ``dpd_chain_metal``
     - SIGNOFF PASS, repeated as s31
   * - s29
     - k02
     - ``huila_dpd_metal``
     - discarded: the layouts were rebuilt under it
   * - s30
     - k03
     - ``huila_dpd_1125``
     - SIGNOFF PASS, 29 checks passed
   * - s31
     - k02
     - ``dpd_chain_metal``
     - SIGNOFF PASS, 29 checks passed
   * - s32
     - k02
     - ``huila_dpd_metal``
     - SIGNOFF OPEN, 29 checks passed, open: frozen
   * - s33
     - k07
     - ``dpd_chain``
     - SIGNOFF PASS, 28 checks passed
   * - s34
     - k08
     - ``dpd_chain_eco``
     - SIGNOFF PASS, 29 checks passed
   * - s35
     - k07
     - ``huila_dpd``
     - SIGNOFF PASS, 29 checks passed
   * - s36
     - k08
     - ``huila_dpd_eco``
     - SIGNOFF OPEN, 29 checks passed, open: frozen

The first sign-off of the metal revision (s26) failed on equiv alone, with
70 of 4305 registers undecided after 845 s:

::

    ERROR equiv        5 of 6 items passed, 845 s
            error registers: 70 of 4305 registers' next states are undecided: u_apply.g_tap[1].iq_high_r7[10], ...

Its reference was a synthesis of the saturating sources, which maps the
products of ``u_apply`` apart from the base synthesis (the cones of three
bits of ``iq_high_r7``, counted in both netlists, differ by 5 to 48
cells), while the metal revision keeps the base's cells. In release 1.2 the two syntheses
happened to map those multipliers alike. Fix (2e048b9). The reference is
now the base's synthesized netlist with the saturation's 152 cells
inserted at the accumulate sums as the metal and all-layer stages insert
them (``eco/reference.tcl``); equiv then proved all 4305 registers in 28 s
in a scratch run, and sign-off's rtl check still holds the final netlist to
the patched RTL. The same reference serves the all-layer ECO and release
1.3's metal revision, which was not run again.

The metal partition's GDS was streamed again when the layouts were
restored, with an equal DEF, so s28 was repeated as s31 for the top's
levels check.

Own checks
----------

Every own check passed on the new layouts: ``make check-own-spare`` on the
spared base (``check-drop_in`` run again against k07) and on the metal
revision, ``make check-own-1125`` on the grade and ``make check-own`` on
release 1.0's base and ECO (``check-ir_split`` run again once s35 had
written its report).

.. list-table::
   :header-rows: 1

   * - layouts
     - flat timing, setup and hold
     - idle power
     - SLVT share
     - utilization
   * - spared base (k01)
     - +28.9 and +18.0 ps
     - 4.8%
     - 17.3%
     - 53.2%
   * - metal revision (k02)
     - +28.8 and +18.0 ps
     - 4.8%
     - 17.3%
     - 53.2%
   * - grade (k03)
     - +7.9 and +11.1 ps
     - 5.0%
     - 14.3%
     - 52.7%
   * - release 1.0 (k07, k08)
     - +16.2 and +11.1 ps
     - 4.7%
     - 15.3%
     - 52.5%

The ECO top was signed off last (s36), with s34 inside: its frozen check
stopped again with ``frozen.start is the final layout itself``, the tool row,
and every other check passed. Its log was lost with the build cache before
an excerpt was taken; its figures stand in ``signoff.csv``, and the release
run r05 signed off the same layout again (``release_r05.rst``). The layout
pictures were drawn from layouts equal byte for byte to these. Not run:
worst-path reports of the new layouts.
