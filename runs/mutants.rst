Mutants and coverage
====================

Sign-off's mutant and coverage checks ran in the whole sign-off runs of both
levels, p10 for the partition and t08 for the top. Both pass every bar.

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all
     - mutants caught, control
     - lines
     - branches
     - run
   * - partition
     - 29 of 30 (96.7%)
     - 18 of 20 (90.0%), one more set aside by rule
     - 100%
     - 100%
     - p10
   * - top
     - 29 of 30 (96.7%)
     - 19 of 20 (95.0%)
     - 99.1%
     - 99.4%
     - t08

The benches gained directed steps for four earlier survivors (the negative
update limit of tap 1, data to a chain that no stream feeds, the negated
weight of an odd set, and the positive update limit of tap 0's upper I
entry), and each of those mutants now fails a run. The five survivors
below are thought to be equivalent, because no input sequence at the pins
was found that shows them. One is proved. The others rest on the argument
given, and stay open items of the benches.

.. list-table::
   :header-rows: 1
   :widths: 10 30 45 15

   * - level
     - survivor
     - argument
     - state
   * - partition
     - 6, ``dpd_regs.sv:157``, the set store enabled in the last step of
       every read as well as of a write
     - the extra enable reads the word of the access again, and the read
       register is loaded only in the step that takes the data, so no output
       changes
     - argued; the formal check ``set_enable_read_step`` runs out of time
       before one cycle
   * - partition
     - 95, ``dpd_switch.sv:195``, the engine's read request held at 1
     - the engine owns the banks through the whole beam-switch schedule, and
       a read of a single-port bank outside a write changes neither the
       bank nor a register that the switch does not load
     - argued; the formal check ``engine_read_every_cycle`` runs out of time
   * - partition
     - 97, ``dpd_adapt.sv:309``, the positive limit of tap 0's upper Q
       update
     - for tap 0 the error and the sample come from the same input sample,
       so the products of the sample with itself cancel and the Q update is
       4 (y_I x_Q - y_Q x_I) scaled, which stays below 8,160 and never
       reaches the limit of 8,191
     - argued
   * - top
     - 0, ``dpd_adapt.sv:57``, the history write pointer's reset value
     - the freshness rule hides every history word written before a clear,
       so the pointer's start value moves only where words land in the
       buffer, and reads follow the pointer
     - argued
   * - top
     - 99, ``top_ahb.sv:56``, the address phase taken in every state
     - with one slave, ``hready`` equals the slave's ``hreadyout``, so no
       transfer is presented in the second cycle of an ERROR answer
     - proved (``formal/ahb_address_phase``, PDR)

The formal checks stand in ``formal/`` and run with ``make mutant-proofs``
outside CI. That target fails while any check is undecided, which is the
case for the two set store checks. ``make mutant-proofs-failing`` runs a
variant that the benches catch (the address phase taken in IDLE only) and
must see the AHB proof fail.
