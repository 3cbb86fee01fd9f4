Mutants and coverage
====================

Sign-off's mutant and coverage checks ran on both benches in a CI run
(``make ci``) made before the partition model's last revision. With that
revision both benches fail runs on the RTL, and neither check can run until
they pass again (see the pending list). Both levels pass the bars: all 30 general and 20 control
mutants were drawn, and the survivors below stayed within the allowance of 4
and 6. Coverage passed at both levels (the top bench reached 99.1% of lines
and 99.4% of branches in an earlier run of the same check).

Survivors are listed with what a better test would need. None has such a test
yet; each is an open item of the benches.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - level
     - survivor
     - what would catch it
   * - partition
     - ``dpd_regs.sv:157``, set store enabled in the last step of a read
     - an extra read of the same word, which changes no output; probably
       equivalent, not proved
   * - partition
     - ``dpd_switch.sv:195``, the engine's read request held at 1
     - set store reads outside the engine's schedule; a host access timed
       against the model's ``reg_ack`` during and right after a switch
   * - partition
     - ``dpd_adapt.sv:314``, positive clamp value of a tap 0 update
     - an update above 8191 LSB on tap 0 (``MU`` = 0, a large positive error)
       checked through ``WTABLE``
   * - top
     - ``dpd_adapt.sv:58``, write pointer reset value
     - probably equivalent, since the freshness rule hides every word written
       before a clear
   * - top
     - ``top_router.sv:63``, data to a chain that no stream feeds
     - a capture on an unfed chain, whose feedback words must read 0
   * - top
     - ``dpd_switch.sv:216``, lowest bit of the negated weight
     - write-backs with odd weights whose correction changes sign, read back
       from the set store
   * - top
     - ``dpd_adapt.sv:315``, negative clamp of a tap 1 update
     - an update below -8192 LSB on tap 1
   * - top
     - ``top_ahb.sv:56``, address phase taken in every state
     - a transfer presented in the second cycle of an ERROR answer, which a
       single-slave bench cannot drive with ``hready`` low
