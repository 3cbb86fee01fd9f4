Release run r02
===============

Run r02 built release 1.0 from a clean checkout of commit ``b3d4fec`` with an
empty ``build/``, with ``make signoff SIGNOFF_FLAGS=--release`` followed by
``make handoff``, at 8 threads. It reached every stage: both levels and the
ECO revision to GDS, sign-off with the release bars on all four
configurations, the project's own checks and the hand-off views. The DEFs
of all four layouts are equal byte for byte to those of p08, t07, e02 and
e06, so every figure of those runs stands. The excerpt of the four sign-off
runs is in ``signoff_r02.txt``.

Time
----

====================================================  ===========
step                                                  time
====================================================  ===========
synthesis, layout of both levels, ECO, streams        about 8 min
sign-off of the four configurations and own checks    125 min
hand-off views of both revisions                      1 min
whole run                                             134 min
====================================================  ===========

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with ``--release``
     - setup at SS
     - hold
     - static drop
     - power at TT
   * - ``dpd_chain``
     - SIGNOFF PASS, 28 checks
     - +11.6 ps
     - +17.8 ps
     - 0.54% VDD, 0.51% VSS
     - 54.1 mW
   * - ``huila_dpd``
     - SIGNOFF PASS, 29 checks
     - +33.0 ps
     - +18.9 ps
     - 1.40% VDD, 1.53% VSS
     - 448.6 mW
   * - ``dpd_chain_eco``
     - SIGNOFF PASS, 29 checks
     - +15.2 ps
     - +15.3 ps
     - 0.54% VDD, 0.51% VSS
     - 54.3 mW
   * - ``huila_dpd_eco``
     - SIGNOFF FAIL, 29 checks pass and ``frozen`` stops
     - +33.0 ps
     - +18.9 ps
     - 1.40% VDD, 1.53% VSS
     - 449.8 mW

``huila_dpd_eco`` fails only its frozen check, which stops with
``frozen.start is the final layout itself``: the top's ECO stage changes no
top cell or wire, so its DEF equals the base top's. The release bars accept
no open item, so the tool row in ``signoff/pending`` turns the run's verdict
from SIGNOFF OPEN into FAIL. ``check-frozen_layout`` stands in for it and
passes. The lock check was not applicable in the clone, which had no locked
limits beside it to compare; it passed in the release-bar runs of the
working copy on the same layouts (s05, s06, e07), after the limits files
were copied from the lock. ``make signoff`` therefore ends with status 2.

Own checks
----------

Every own check passed: ``reset_x``, ``scan_shift`` (20 chains),
``slvt_share`` (16.8%), ``floorplan`` (utilization 52.3%, channels
10.01 um), ``idle_power`` (4.8%), ``flat_timing`` (setup +14.5 ps, hold
+18.2 ps, port registers within 7.0 ps), ``ir_split`` (1.94% VDD, 2.04% VSS)
and ``frozen_layout``. The figures are in the description of the own checks
(section "Results").

Hand-off views
--------------

Sizes in bytes. Each folder also holds ``SHA256SUMS`` and the logs of the
sessions that wrote it. The views are never committed.

================================  ===========  ===========  ============
file                              base         ECO          folder
================================  ===========  ===========  ============
``dpd_chain.gds``                 72,844,822   73,205,782   ``dpd_chain``, ``eco``
``dpd_chain.lef``                 32,842       32,842
``dpd_chain_SS.lib``              513,244      513,308
``dpd_chain_TT.lib``              513,614      513,339
``dpd_chain_FF.lib``              526,849      526,724
``dpd_chain.v``                   15,675,846   15,689,245
``dpd_chain.spef``                68,956,301   69,539,187
``dpd_chain.func.sdc``            86,951       86,951
``dpd_chain.shift.sdc``           87,189       87,189
``huila_dpd.gds``                 173,090,534  173,451,494  ``huila_dpd``, ``eco``
``huila_dpd.lef``                 124,677      124,677
``huila_dpd_SS.lib``              1,975,905    1,975,943
``huila_dpd_TT.lib``              1,991,204    1,991,188
``huila_dpd_FF.lib``              1,972,158    1,972,216
``huila_dpd.v``                   35,142,766   35,142,766
``huila_dpd.spef``                63,978,771   63,978,769
``huila_dpd.func.sdc``            320,657      320,660
``huila_dpd.shift.sdc``           320,744      320,747
================================  ===========  ===========  ============

Not run here: ``make ci`` (run on a clean clone of ``5a22ce7``, which
differs from ``b3d4fec`` in one paragraph of the specification: 5 steps
passed in 888 s), ``make mutant-proofs`` (run on the working copy at
``5a22ce7``: all three proofs pass, and each is refuted on its variant),
``make worst-paths`` and ``make register-audit`` (runs w01 and a03 on the
same layouts and netlists).
