Release run r03
===============

Run r03 built release 1.1 from a clean checkout with an empty ``build/``, at
8 threads. The checkout was made at ``d709cc1``, where ``make route-dpd_chain
route-huila_dpd route-1125`` and ``make eco`` built every layout of both
releases. It was then advanced to ``0fee88a``, whose later commits change
only sign-off records and documents, so make rebuilt nothing. From there it
ran ``make signoff-1125 SIGNOFF_FLAGS=--release``, ``make handoff-1125`` and
``make signoff SIGNOFF_FLAGS=--release``. Release 1.1 is commit
``0fee88a``.

Layouts
-------

The grade's two DEFs are equal byte for byte to those of g04 in the working
copy. Release 1.0's four DEFs (both levels and both ECO layouts) are equal
byte for byte to those that a clean checkout of release 1.0's commit
``b3d4fec`` builds (``make route-dpd_chain route-huila_dpd eco``, 625 s),
so the grade's flow changes leave release 1.0 as it was.

Time
----

=============================================================  =========
step                                                           time
=============================================================  =========
synthesis and layout of both levels of both releases           355 s
ECO revision of release 1.0                                    59 s
``make signoff-1125``: sign-off of the grade and own checks    99 min
``make handoff-1125``                                          26 s
``make signoff``: release 1.0's four sign-offs and own checks  133 min
``make handoff``                                               71 s
=============================================================  =========

The grade's sign-off ran beside other builds of the machine for part of its
time, and its top took 59 minutes, 19 more than alone (s10).

Verdicts of the speed grade
---------------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with ``--release``
     - setup at SS
     - hold
     - static drop
     - power at TT
   * - ``dpd_chain_1125``
     - SIGNOFF PASS, 28 checks
     - +20.1 ps
     - +16.1 ps
     - 0.56% VDD, 0.53% VSS
     - 56.1 mW
   * - ``huila_dpd_1125``
     - SIGNOFF PASS, 29 checks
     - +48.3 ps
     - +17.8 ps
     - 1.45% VDD, 1.59% VSS
     - 466.1 mW

The lock check was not applicable in the clone, which has no locked limits
beside it. It passed in the working copy's runs on the same layouts (s11,
s10). The excerpt is in ``signoff_r03_1125.txt``.

Every own check of the grade passed: ``reset_x``, ``scan_shift`` (2 and 18
chains), ``slvt_share`` (17.8%), ``floorplan`` (utilization 52.7%, channels
10.01 um), ``idle_power`` (5.0%), ``flat_timing`` (setup +22.8 ps, hold
+16.7 ps, port registers within 6.7 ps), ``ir_split`` (2.01% VDD, 2.12%
VSS) and ``drop_in`` (outlines, 197 and 766 pins, 5 and 8 fixed instances
equal to release 1.0's).

Hand-off views of the speed grade
---------------------------------

Sizes in bytes, in ``build/1125/handoff``. Both LEFs are equal byte for byte
to release 1.0's.

================================  ===========
file                              size
================================  ===========
``dpd_chain.gds``                 71,805,460
``dpd_chain.lef``                 32,842
``dpd_chain_SS.lib``              512,880
``dpd_chain_TT.lib``              524,805
``dpd_chain_FF.lib``              527,731
``dpd_chain.v``                   15,560,838
``dpd_chain.spef``                67,076,477
``dpd_chain.func.sdc``            88,309
``dpd_chain.shift.sdc``           88,353
``huila_dpd.gds``                 172,352,038
``huila_dpd.lef``                 124,677
``huila_dpd_SS.lib``              2,001,943
``huila_dpd_TT.lib``              2,003,327
``huila_dpd_FF.lib``              1,989,843
``huila_dpd.v``                   35,110,692
``huila_dpd.spef``                63,966,591
``huila_dpd.func.sdc``            319,597
``huila_dpd.shift.sdc``           319,684
================================  ===========

Release 1.0 in the same checkout
--------------------------------

``make signoff SIGNOFF_FLAGS=--release`` then signed off release 1.0's four
configurations on its layouts in the same checkout, with the same figures as
r02:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with ``--release``
     - setup at SS
     - hold
     - power at TT
   * - ``dpd_chain``
     - SIGNOFF PASS, 28 checks
     - +11.6 ps
     - +17.8 ps
     - 54.1 mW
   * - ``huila_dpd``
     - SIGNOFF PASS, 29 checks
     - +33.0 ps
     - +18.9 ps
     - 448.6 mW
   * - ``dpd_chain_eco``
     - SIGNOFF PASS, 29 checks
     - +15.2 ps
     - +15.3 ps
     - 54.3 mW
   * - ``huila_dpd_eco``
     - SIGNOFF FAIL, 29 checks pass and ``frozen`` stops
     - +33.0 ps
     - +18.9 ps
     - 449.8 mW

``huila_dpd_eco`` fails only its frozen check, on the tool row of
``signoff/pending``, as in r02, so ``make signoff`` ended with status 2.
Every own check of release 1.0 passed with r02's figures (``slvt_share``
16.8%, ``idle_power`` 4.8%, ``flat_timing`` setup +14.5 ps and hold
+18.2 ps, ``ir_split`` and ``frozen_layout`` among them), and ``make
handoff`` wrote the views of both revisions.
