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
was found that shows them. Three are proved. The other two rest on the
argument given, and stay open items of the benches.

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
     - proved (``formal/set_enable_read_step``, k-induction on the set
       store cut)
   * - partition
     - 95, ``dpd_switch.sv:195``, the engine's read request held at 1
     - the engine owns the banks through the whole beam-switch schedule, and
       a read of a single-port bank outside a write changes neither the
       bank nor a register that the switch does not load
     - proved (``formal/engine_read_every_cycle``, k-induction on the set
       store cut)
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
outside CI. That target fails while any check is undecided.
``make mutant-proofs-failing`` runs one variant for each check that the
benches catch (the address phase taken in IDLE only, and the partition's
mutants 106 and 94) and must see each check fail.

The set store checks for 6 and 95 first paired full copies of the banks and
ran out of time at 330 s before one cycle. They now run on a cut of the set
store in which the banks keep no contents and each read returns a free
word, the same in both copies for a read of the same row in the same cycle.
The cut holds for the full partition because every bank write is asserted
to agree in both copies, and a repeated read of a single-port bank returns
the word it read before. The stage-one products and stage-two sums of the
switch are cut to values that agree whenever their operands do. The mutants'
extra reads may then load any word, and the proof shows that such a word
never reaches an output or a bank. With strengthening assertions on the
register bus and the read registers, k-induction over 14 steps (7 cycles)
proves both.

.. list-table::
   :header-rows: 1

   * - survivor
     - before
     - after
   * - 6, ``set_enable_read_step``
     - undecided, BMC with z3 timed out at 330 s before one cycle
     - proved, k-induction 14 steps, 214 s
   * - 95, ``engine_read_every_cycle``
     - undecided, BMC with z3 timed out at 330 s
     - proved, k-induction 14 steps, 127 s

These figures come from a run of ``formal/run.sh`` at commit 00ed2b9. The
cut ties ``scan_en`` to 0, so scan shift is not covered, and the cut is
argued by hand in ``Mutant proofs``, section Set store cut, rather than
checked against the full banks.

After the set store mend (4156dba, which adds ``switch_q`` to the stall of
``dpd_regs``), a run of ``formal/run.sh`` with a layout sign-off beside it
left survivor 6 undecided at the former 330 s limit, with its base case at
step 13. Under the same load the proof took 434 s on the mended RTL and
385 s on the RTL before the mend, so the limit was raised to 900 s. With
it, ``formal/run.sh`` proves all three survivors again (6 in 437 s, 95 in
253 s), and ``--failing`` refutes every variant (``Mutant proofs``, section Results).
