Constant and equal registers (a03)
==================================

Synthesis keeps every register by name, including those that hold a constant
or repeat another register. Run a03 counts them in the synthesized netlists
behind the sign-off runs p10 and t08, for a later change that recovers their
area. The figures come from ``make register-audit``
(``checks/register_audit.py``).

A register is constant when it holds one value in every state reachable from
reset. The check finds the reset state by simulating the netlist in three
values with the resets asserted, then proves that a set of registers keeps its
reset values with every input, and every other register, unknown and the
reset at either level. Candidates come from a run of 1,024 random input
streams over 256 cycles from reset. Two registers are equal when they share
a clock, their reset value and a D input that is the same net or the same
logic of equal registers. Reset and enable are part of the D logic in these
netlists, because every register is a ``DFFHQN``.

Results
-------

=============  ========  =====  ===================  =====  ==============  ==========  =============
level          constant  equal  gates only for them  cells  share of cells  area (um2)  share of area
=============  ========  =====  ===================  =====  ==============  ==========  =============
``dpd_chain``  0         101    31                   132    0.37%           30.96       0.62%
``huila_dpd``  0         25     0                    25     0.13%           7.32        0.26%
=============  ========  =====  ===================  =====  ==============  ==========  =============

No register of either level is constant. Across the design, eight partitions
and the top, the equal registers and their gates are 1,081 cells of 304,367,
or 0.36%. The tools description (section "Synthesis") had estimated about 5%,
and now gives this figure.

Equal registers by origin
-------------------------

Each row names the kept registers, the repeats that the recovery change can
remove, and their count:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 6 34

   * - unit
     - kept
     - repeat
     - cells
     - origin
   * - ``u_adapt``
     - ``bin_f1[1]``, ``fraction_f1[1]``, ``g_tap[0].sample_f2``
     - ``g_tap[0].bin_f2``, ``g_tap[0].fraction_f2``, ``sample_f1[1]``
     - 40
     - tap 0's F2 stage and tap 1's delay stage register the same values
   * - ``u_adapt``
     - ``error_i_f2[1:0]``, ``error_q_f2[1:0]``
     - bits 1:0 and 17:16 of ``g_tap[0].sample_f2`` and ``sample_f1[1]``
     - 8
     - the feedback is shifted left by two, so the error's low bits are the
       sample's
   * - ``u_adapt``
     - ``g_tap[0].bin_f3`` to ``bin_f6``, ``fraction_f3``, ``fraction_f4``
     - ``g_tap[1].bin_f2`` to ``bin_f5``, ``fraction_f2``, ``fraction_f3``
     - 32
     - tap 1 runs the pipeline of tap 0 one cycle later
   * - ``u_adapt``
     - bit 31 of ``part_f5[2]``, ``part_f5[3]`` (both taps)
     - bit 32 of the same words
     - 4
     - a signed product with a factor below 256 fits 32 bits
   * - ``u_adapt``
     - ``fraction_f4[0]``, ``part_f5[0][0]``, ``part_f5[1][0]``
     - ``weight_f4[0]``, ``part_f5[2][0]``, ``part_f5[3][0]``
     - 5
     - 256 minus the fraction has the fraction's low bit
   * - ``u_apply``
     - ``fraction_r3[1]``
     - ``g_tap[0].fraction_r4``
     - 8
     - tap 0's next stage and tap 1's delay, as in ``u_adapt``
   * - ``u_switch``
     - ``beam_busy``
     - ``busy``
     - 1
     - a copy for the port, kept off the fan-out of ``busy`` on purpose
   * - ``u_switch``
     - ``share_q[0]``, ``weight_directed[4]``
     - ``weight_q[0]``, ``weight_directed[0]``, ``weight_directed[5]``
     - 3
     - 16 minus the weight and its negation have the weight's low bit, and
       a signed copy of a 4-bit weight needs 5 bits, not 6
   * - ``u_reset``
     - ``beam_ready``
     - ``port_rst_n``
     - 1
     - both take the last reset stage once more for fan-out, on purpose
   * - ``u_router``
     - bit 18 of ``fir_low_i``, ``fir_low_q``, ``gain_low`` (both streams)
     - bit 19 of the same words
     - 24
     - a 12-bit coefficient times a 7-bit magnitude fits 19 signed bits

The two copies made on purpose stay. The stage registers that tap 0 and tap 1
share in ``u_adapt`` and ``u_apply`` account for 88 of the 101 partition
repeats. Gates whose only loads are the repeats were counted (31 in the
partition), and the logic after a repeat that could then be shared was not.

Constant memory columns
-----------------------

The partition's two tie cells are its only constant drivers. The low tie
drives 16 data inputs of each set-store bank (``set_write_data`` pads the
112-bit set word with zeros) and 4 of each capture memory. The high tie holds
the history buffer's enable pins. These are SRAM columns, not registers, and
only a narrower macro would recover them.

What was not proved
-------------------

The random run left 22 partition registers and 1,769 top registers unchanged,
at the top mostly coefficients and feedback ports that change only after an
AHB-Lite write, which random inputs do not make. None passed the proof. Read
against the RTL, the partition's can all change (the age counter's upper bits,
the LFSR, bit 1 of ``ii_low_f3`` and ``qq_low_f3``, bit 30 of a square, the
capture state), so they are rare, not constant. A constant that rests on the
value range of a register that is not constant is outside the check, so
width-by-range cases such as the router's bit 19 appear only as equal
registers.
