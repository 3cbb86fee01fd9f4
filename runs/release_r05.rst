Release run r05
===============

Run r05 built releases 1.0, 1.1 and 1.2 from a clean checkout of commit
``cc3030e`` with an empty ``build/`` at 8 threads, signed off all ten
configurations with the release bars, ran the own checks on every layout and
wrote the hand-off views. Releases 1.0, 1.1 and 1.2 are commit ``cc3030e``,
with the RTL of commit ``4156dba``, which holds set store accesses in the
start cycle of a beam switch. The commits after ``cc3030e`` change only the
README, documents and run records.
The checkout was made at ``cc28ebf``, where release 1.0's four layouts were
built; it was then moved to ``cc3030e``, which changes only the reason text
of one row of ``signoff/pending``, before any other step.

An earlier start of this run, from a clean checkout of ``e0ce2ea`` (whose
tree differs from ``cc3030e`` only in the frozen-layout failing cases, the
layout pictures, the specification's figures and the text of one pending
row), built the same ten DEFs byte for byte and was cut off during its
sign-offs, with every report lost; none of its figures is used here. The
layout pictures of commit ``e2aaa89`` were drawn from its layouts.

Layouts
-------

``make route-dpd_chain route-huila_dpd eco`` built release 1.0's four
layouts, ``make route-1125`` release 1.1's two and ``make route-spare
eco-metal`` release 1.2's four. Each DEF is equal byte for byte to the one of
the working copy's runs k01 to k08, whose sign-offs with ``--record`` are
s24 to s36 (``set_store_switch.rst``).

=======================================  ==========================================
DEF                                      SHA-256, first 16 digits
=======================================  ==========================================
release 1.0, ``dpd_chain``               7ca108efe3869daa
release 1.0, ``huila_dpd``               14cd1a8329ad392d
release 1.0, ECO ``dpd_chain``           9dfc0828f88855d3
release 1.0, ECO ``huila_dpd``           14cd1a8329ad392d
release 1.1, ``dpd_chain_1125``          3dc0e8845259758c
release 1.1, ``huila_dpd_1125``          e2c228738faf0e6f
release 1.2, ``dpd_chain_spare``         a5f706744ec33db5
release 1.2, ``huila_dpd_spare``         55680f4996b721de
release 1.2, ``dpd_chain_metal``         a07e82badd63eded
release 1.2, ``huila_dpd_metal``         55680f4996b721de
=======================================  ==========================================

Flow figures from the layout logs: the entry update loop keeps 204.6 ps
at SS in release 1.0's partition, 62.6 ps at the grade and 219.7
ps in the spared partition; release 1.0's ECO keeps 81.5 ps through
the saturation, and the metal revision 59.3 ps through the saturation
on spares (152 spares used, 332 nets rerouted
by the metal stage, no hold buffer).

Time
----

Sign-offs ran one at a time, with the job count of the table. The own
checks (at their 4 threads), the mutant proofs and the hand-off views ran
beside them, from about 21:00 at a lower scheduling priority (nice 15), so each
sign-off took longer than it would alone.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - release 1.0's layouts (``make route-dpd_chain route-huila_dpd eco``)
     - 334 s
   * - release 1.1's layouts (``make route-1125``)
     - 294 s
   * - release 1.2's layouts (``make route-spare eco-metal``)
     - 342 s
   * - sign-off of ``dpd_chain`` (``-j 8``)
     - 27 min
   * - sign-off of ``huila_dpd`` (``-j 10``)
     - 47 min
   * - sign-off of ``dpd_chain_eco`` (``-j 12``)
     - 21 min
   * - sign-off of ``huila_dpd_eco`` (``-j 12``)
     - 46 min
   * - sign-off of ``dpd_chain_1125`` (``-j 13``)
     - 16 min
   * - sign-off of ``huila_dpd_1125`` (``-j 13``)
     - 39 min
   * - sign-off of ``dpd_chain_spare`` (``-j 13``)
     - 19 min
   * - sign-off of ``huila_dpd_spare`` (``-j 13``)
     - 45 min
   * - sign-off of ``dpd_chain_metal`` (``-j 14``)
     - 21 min
   * - sign-off of ``huila_dpd_metal`` (``-j 14``)
     - 48 min
   * - own checks of release 1.0 (``make -k check-own``)
     - 41 min
   * - failing cases of release 1.0 (``make -k check-own-fails``)
     - 31 min
   * - own checks of the grade (``make -k check-own-1125``)
     - 44 min
   * - own checks of release 1.2 (``make -k check-own-spare``)
     - 94 min
   * - hand-off views of release 1.0 (``make handoff``)
     - 106 s
   * - hand-off views of the grade (``make handoff-1125``)
     - 78 s
   * - hand-off views of release 1.2 (``make handoff-spare``)
     - 106 s

Verdicts
--------

``signoff run signoff/NAME.toml --release`` signed off the ten
configurations in turn, each partition before the top that reads its GDS.
Sign-off's lock check passed in each run, and its record check found every
main figure within 2% of the working copy's records.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with ``--release``
     - setup at SS
     - hold
     - power at TT
     - static drop, VDD and VSS
   * - ``dpd_chain``
     - SIGNOFF PASS, 29 checks
     - +13.7 ps
     - +17.3 ps
     - 54.1 mW
     - 0.54%, 0.51%
   * - ``huila_dpd``
     - SIGNOFF PASS, 30 checks
     - +19.5 ps
     - +16.4 ps
     - 448.4 mW
     - 1.40%, 1.53%
   * - ``dpd_chain_eco``
     - SIGNOFF PASS, 30 checks
     - +14.3 ps
     - +17.3 ps
     - 54.2 mW
     - 0.54%, 0.51%
   * - ``huila_dpd_eco``
     - SIGNOFF FAIL: 30 checks pass and only ``frozen`` fails, which stops because its start equals the final layout (``check-frozen_layout`` passes in its place)
     - +19.5 ps
     - +16.4 ps
     - 449.3 mW
     - 1.40%, 1.53%
   * - ``dpd_chain_1125``
     - SIGNOFF PASS, 29 checks
     - +5.8 ps
     - +18.0 ps
     - 56.4 mW
     - 0.56%, 0.53%
   * - ``huila_dpd_1125``
     - SIGNOFF PASS, 30 checks
     - +19.4 ps
     - +10.1 ps
     - 468.3 mW
     - 1.46%, 1.59%
   * - ``dpd_chain_spare``
     - SIGNOFF PASS, 29 checks
     - +26.1 ps
     - +18.4 ps
     - 54.2 mW
     - 0.54%, 0.51%
   * - ``huila_dpd_spare``
     - SIGNOFF PASS, 30 checks
     - +39.0 ps
     - +18.1 ps
     - 449.5 mW
     - 1.40%, 1.53%
   * - ``dpd_chain_metal``
     - SIGNOFF PASS, 30 checks
     - +25.9 ps
     - +18.4 ps
     - 54.3 mW
     - 0.54%, 0.51%
   * - ``huila_dpd_metal``
     - SIGNOFF FAIL: 30 checks pass and only ``frozen`` fails, which stops because its start equals the final layout (``check-frozen_layout`` passes in its place)
     - +39.0 ps
     - +18.1 ps
     - 450.2 mW
     - 1.40%, 1.53%

``huila_dpd_eco`` and ``huila_dpd_metal`` fail only their frozen check, on
the tool rows of ``signoff/pending``: each start is the base top's DEF,
which equals the final layout, because the saturating revisions change only
the partitions. The release bars let no pending row stand, so the verdict
is FAIL. Sign-off 1.6d stops on that start as earlier versions did
(``frozen.start is the final layout itself``). ``check-frozen_layout``
compares the two tops of each revision in its place. The excerpt of every
run is in ``signoff_r05.txt``.

Own checks
----------

Every own check passed on every layout, each ``check-ir_split`` once the
tops' sign-off reports were written:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - check
     - release 1.0 (``make check-own``) and the grade (``make check-own-1125``)
     - spared base and metal revision (``make check-own-spare``)
   * - ``reset_x``, ``scan_shift``
     - no unknown cycle; 2 and 18 chains, none wrong, at both
     - as release 1.0, on both revisions
   * - ``slvt_share``
     - 15.3% (partition 15.3%, top 16.2%) of 347,837 cells; grade 14.3% (partition 13.1%, top 26.6%) of 352,096
     - 17.3%, partition 17.0%, top 20.4%; metal revision 17.3%
   * - ``floorplan``
     - utilization 52.5% and 52.7%, channels 10.01 um, spine 32.92 um
     - utilization 53.2% with spares, 52.7% without, channels 10.01 um
   * - ``idle_power``
     - 4.7% (7.97 of 169.81 mW); grade 5.0%
     - 4.8%; metal revision 4.8%
   * - ``flat_timing``
     - setup +16.2 ps, hold +11.1 ps, port registers within 7.1 ps; grade +7.9 and +11.1 ps
     - +28.9 and +18.0 ps; metal revision +28.8 and +18.0 ps
   * - ``ir_split``
     - 1.94% VDD and 2.04% VSS; grade 2.02% and 2.12%
     - 1.94% and 2.04%; metal revision 1.95% and 2.05%
   * - ``frozen_layout``, ``drop_in``
     - the ECO top keeps the outline, 766 pins, 821,120 components and 343 clock nets of the base top; the grade keeps release 1.0's outlines, 197 and 766 pins and fixed blocks
     - the metal top keeps the outline, 766 pins, 819,733 components and 409 clock nets of the spared top; both revisions keep release 1.0's outlines, pins and fixed blocks

``make -k check-own-fails`` on release 1.0's layouts rejected every bad
input, the frozen-layout case (``moved_clock_buffer``) with one component
changed, and on release 1.2's layouts (``make VARIANT=spare BUILD=build/spare check-frozen_layout-fails``) its spared case ``moved_clock_buffer_spare``, also with one component changed; the other failing cases were not run on the grade's or release 1.2's layouts. ``make register-audit`` read both
synthesized netlists in full (36,429 and 19,397 cells, the unit counts of the
specification) and ``make register-audit-fails`` rejected its bad netlist.
``make mutant-proofs`` proved the three survivors (575 s, 361 s and 2 s) and
``make mutant-proofs-failing`` refuted the three variants.

Hand-off views
--------------

``make handoff`` (106 s), ``make handoff-1125`` (78 s) and ``make
handoff-spare`` (106 s) ran in the same checkout once each release's own
checks had ended. They wrote ``build/handoff`` (release 1.0: ``dpd_chain``,
``huila_dpd`` and ``eco``), ``build/1125/handoff`` (``dpd_chain``,
``huila_dpd``) and ``build/spare/handoff`` (``dpd_chain``, ``huila_dpd`` and
``metal``). Each folder holds the GDS, abstract LEF, Liberty at SS, TT and FF
(each corner written by a run of its own), netlist, parasitics and the constraints of both
modes, with its ``SHA256SUMS``; every ``sha256sum -c`` passed. Each view's GDS
is equal byte for byte to the layout that sign-off judged, and the ten GDS
files of ``build/`` hashed the same before and after the views were
written. The partition's abstract LEF is equal byte for byte in release
1.0, the spared base and the metal revision. The top's views of release 1.0
give ``dpd_clk`` and ``hclk`` pins of 9.1 fF and 13.1 fF at TT and accept a
transition of up to 311 ps and 301 ps.
