Release run r04
===============

Run r04 built release 1.2 from a clean checkout of commit ``61fd257`` with an
empty ``build/``, at 8 threads. Its later commits change only documents and
run records. Release 1.2 is commit ``61fd257``.

Layouts
-------

``make route-dpd_chain route-huila_dpd eco`` rebuilt release 1.0's four
layouts and ``make route-1125`` release 1.1's two. Each DEF is equal byte for
byte to the one that release 1.0's commit ``b3d4fec`` builds (r03) and to
g04's, so the sign-off records of releases 1.0 and 1.1 stand and neither was
signed off again. ``make route-spare eco-metal`` then built release 1.2's
four layouts, each equal byte for byte to n01, n02, m01 and m02 of the
working copy.

=======================================  ==========================================
DEF                                      SHA-256, first 16 digits
=======================================  ==========================================
release 1.0, ``dpd_chain``               024a5458238eac4b
release 1.0, ``huila_dpd``               84704f6bc3c38bc6
release 1.0, ECO ``dpd_chain``           70327063d693eb42
release 1.0, ECO ``huila_dpd``           84704f6bc3c38bc6
release 1.1, ``dpd_chain_1125``          1c3c7846d392adf9
release 1.1, ``huila_dpd_1125``          071393e5e8bb5edd
release 1.2, ``dpd_chain_spare``         e8d80f15ffe89858
release 1.2, ``huila_dpd_spare``         d26c7606b8a61318
release 1.2, ``dpd_chain_metal``         104a59dbd6e4f139
release 1.2, ``huila_dpd_metal``         d26c7606b8a61318
=======================================  ==========================================

Time
----

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - release 1.0's layouts (``make route-dpd_chain route-huila_dpd eco``)
     - 219 s
   * - release 1.1's layouts (``make route-1125``)
     - 168 s
   * - release 1.2's layouts (``make route-spare eco-metal``)
     - 230 s
   * - ``make signoff-spare``: four sign-offs and the own checks on both
       revisions
     - 171 min

``make signoff-spare`` exits non-zero because ``huila_dpd_metal`` fails its
frozen check under the release bars; every other step passed.

Verdicts
--------

``make signoff-spare SIGNOFF_FLAGS=--release`` signed off the four
configurations in turn, each partition before the top that reads its GDS.
Sign-off's lock check passed in each run, and its record check found every
main figure within 2% of the working copy's runs s13 to s16.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with ``--release``
     - setup at SS
     - hold
     - power at TT
     - static drop, VDD and VSS
   * - ``dpd_chain_spare``
     - SIGNOFF PASS, 29 checks
     - +24.9 ps
     - +18.2 ps
     - 53.9 mW
     - 0.54%, 0.51%
   * - ``huila_dpd_spare``
     - SIGNOFF PASS, 30 checks
     - +33.8 ps
     - +6.4 ps
     - 447.9 mW
     - 1.39%, 1.52%
   * - ``dpd_chain_metal``
     - SIGNOFF PASS, 30 checks
     - +24.5 ps
     - +17.9 ps
     - 54.0 mW
     - 0.54%, 0.51%
   * - ``huila_dpd_metal``
     - SIGNOFF FAIL, 30 checks pass and ``frozen`` stops
     - +33.8 ps
     - +6.4 ps
     - 448.7 mW
     - 1.40%, 1.53%

``huila_dpd_metal`` fails only its frozen check, on the tool row of
``signoff/pending``: its start is the spared top's DEF, which equals the
final layout, because the metal change touches no top cell or wire. The
release bars let no pending row stand, so the verdict is FAIL, as for
release 1.0's ``huila_dpd_eco`` in r02. ``check-frozen_layout`` compares the
two tops in its place. The excerpt is in ``signoff_r04.txt``.

Every own check passed on the spared base (``check-own``) and on the
metal revision (``check-own-metal``), with the figures of
``spare_metal.rst``: ``reset_x``, ``scan_shift`` (2 and 18 chains),
``slvt_share`` (18.2%), ``floorplan`` (utilization 52.8%, 32 and 33 spare
flops off the chains, channels 10.01 um), ``idle_power`` (5.0% and 4.9%),
``flat_timing`` (setup +28.2 and +27.9 ps, hold +2.9 and +3.0 ps),
``ir_split``, ``drop_in`` and ``frozen_layout`` (the metal top keeps the
spared top's outline, 766 pins, 817,342 components and 476 clock nets).

Hand-off views
--------------

``make handoff-spare`` ran after the sign-off in the same checkout and
writes the spared base's views of both levels and the metal revision's in
``build/spare/handoff``. It took 83 s. The
folders ``dpd_chain`` and ``huila_dpd`` hold the spared base's GDS, abstract
LEF, Liberty at SS, TT and FF, netlist, parasitics and the constraints of
both modes, and ``metal`` holds the same views of both levels of the metal
revision, each folder with its ``SHA256SUMS``. The partition's abstract LEF
is equal byte for byte in the spared base, the metal revision and release
1.0.
