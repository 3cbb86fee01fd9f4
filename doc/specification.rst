Huila-DPD specification
=======================

Huila-DPD linearizes the eight power amplifiers of a hybrid-beamforming radio
unit. Each transmit chain has a predistorter partition, ``dpd_chain``, that
multiplies every sample by a complex gain read from a lookup table indexed by
the sample's squared magnitude. The table adapts by direct-learning LMS from an
observation-receiver feedback stream, and it is replaced at each beam switch by
a table interpolated from 64 stored beam directions. The top, ``huila_dpd``,
holds eight copies of the partition, the AHB-Lite register interface, the beam
sequencer, the TDD clock-gating control and the feedback router. The design is
built in ASAP7 for 1.0625 GHz.

This document is the reference for the RTL, the reference model and the
testbenches. Ports, registers and the behaviour seen at them are given in the
interface description (Huila-DPD interface, all sections).

Levels and sizing
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - partition
     - ``dpd_chain``
     - ``u_chain0`` to ``u_chain7``
     - sample path, adaptation, working tables, set store, capture, register
       block, root clock gate, 5 SRAMs
   * - top
     - ``huila_dpd``
     - one
     - AHB-Lite slave, register bridge, top registers, reset synchronizers and
       reset pipeline, beam sequencer, spine clock gates, feedback router,
       spine port registers

``NUM_TAPS`` in ``dpd_pkg`` sets the number of memory taps (1 or 2). It changes
no memory size and not the throughput. Its value is chosen at the first
synthesis as the one whose partition cell count lies nearest 30,000; the counts
for both values are kept in the run records.

The planned size is the measured one at ``NUM_TAPS`` = 2: 36,429 cells for the
partition (run s33) and 19,397 cells of the top's own (run s35), against first
estimates of about 30,000 and 15,000. In the partition, adaptation (12,525
cells), the sample path (9,330) and the set store (8,066) outgrew the first
plan, because the second tap adds a working table and a second multiply path
to each of them. At the top, the feedback router takes 12,612 cells, because
each of its two streams runs a four-tap complex filter and a complex gain with
every product split into registered high and low parts. The counts by unit
come from the register audit of the release run r05 (``make register-audit``).
The locked cells limits (60,000 and 30,000) are ceilings at twice the first
estimates.

As placed, the whole design holds 347,837 standard cells (39,771 in each
partition and 29,669 in the top, taps and fill left out) and 40 SRAMs, against
the requirements' figure of about 255,000 cells and 40 SRAMs (layouts of run
k07).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
     - unity
   * - transmit sample I, Q
     - 16
     - signed Q1.15
     - 32768 (not reachable)
   * - gain entry I, Q
     - 14
     - signed Q2.12
     - 4096
   * - feedback I, Q at the partition
     - 14
     - signed Q1.13
     - 8192 (not reachable)
   * - feedback I, Q at the top pins
     - 14
     - signed Q1.13
     - 8192
   * - router FIR coefficient
     - 12
     - signed Q1.10
     - 1024
   * - router complex gain I, Q
     - 12
     - signed Q1.10
     - 1024

All arithmetic below is on two's-complement integers. ``>>>`` is an arithmetic
right shift (rounding toward minus infinity). ``sat(v, n)`` clamps ``v`` to the
signed ``n``-bit range. ``wrap(v, n)`` keeps the low ``n`` bits as a signed
value.

Clocking of the partition
-------------------------

The partition has one clock, ``dpd_clk``. The root clock gate sits at the
partition's clock input and is enabled by the register ``clock_on``, which is
clocked by the ungated root clock and drives the ``clock_on`` port. The gate is
an integrated clock gate, so a gated register advances at the end of a cycle
exactly when ``clock_on`` is 1 during that cycle.

The following registers run on the ungated clock: the port input registers of
``rst_n``, ``tdd_tx_on``, ``beam_switch``, ``beam_dir``, ``reg_req``,
``reg_write``, ``reg_addr`` and ``reg_wdata``, the port output registers of
``reg_ack`` and ``reg_rdata``, ``clock_on`` itself, the reset hold counter, the
previous ``tdd_tx_on`` and the drain counter. Every other register, and every
SRAM, is on the gated clock. In release 1.3 some of them are on unit clock
gates below it (section "Clock gating of release 1.3").

The enable is computed from registered terms, so that the gate's enable pin
has a full cycle less the short root insertion to arrive::

    clock_on_next = !rst_q | (hold != 0) | tdd_q | req_q | ack_q
                  | switch_q | busy | capture_active | (drain != 0)

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - ``rst_q``
     - ``rst_n`` registered at the pin
   * - ``hold``
     - 3-bit counter, set to 4 while ``rst_q`` is 0, then counting down to 0
   * - ``tdd_q``, ``req_q``, ``switch_q``
     - ``tdd_tx_on``, ``reg_req``, ``beam_switch`` registered at the pins
   * - ``ack_q``
     - the ``reg_ack`` output register
   * - ``busy``
     - the beam-switch state (also the ``beam_busy`` output register)
   * - ``capture_active``
     - a capture is in progress
   * - ``drain``
     - 9-bit counter: 0 in reset; loaded with ``D + 32`` at the end of every
       cycle in which the gated input register ``in_valid_q`` is 1 or
       ``tdd_tx_on`` falls (``tdd_q`` is 0 and its previous value is 1);
       else counting down to 0

``clock_on`` resets to 1. The drain keeps the clock on for ``D + 32`` cycles
after the later of the fall of ``tdd_tx_on`` and the last valid sample at the
partition input, so that the last output and the feedback of the last samples
pass before the clock stops (review item R7).

The top gates each chain's sample and feedback spine registers with a gate of
its own, enabled by that chain's ``clock_on`` port, so they advance in exactly
the same cycles as the partition.

Clock gating of release 1.3
---------------------------

Release 1.3 adds 56 clock gates below the root gate of ``dpd_chain``: 4 for
the SRAMs of the set store and the capture, and 52 for register groups that
hold in most cycles. Each is an instance of ``dpd_clock_gate`` (one
``ICGx1_ASAP7_75t_R``) clocked by the root gate's output ``gated_clk``, so no
clock path passes more than two gates. The function, the ports and the
registers' code are those of release 1.0: only the clock of each group
changes.

A gate latches its enable while the clock is low, and the enable is computed
from registers. The gated clock has a rising edge at the end of cycle ``t``
exactly when ``clock_on`` is 1 in cycle ``t`` and the gate's enable or test
enable is 1 in that cycle. Each enable is the whole load condition of its
group: the synchronous reset (``rst_q`` = 0) where the group has one, every
clear and every write. A group therefore loads in exactly the cycles of
release 1.0, and in functional mode (``scan_en`` = 0) it takes an edge in
exactly the cycles that the table of expected edges below gives.

The enable of each SRAM gate is the signal that drives the macro's chip
enable, so a macro takes an edge only when it is read or written. Its outputs
and contents hold without the edge as they hold with the chip enable low. The
SRAM gates' test enable is 0, because the macros are not scanned. The history
register file (``u_adapt.u_history``) is accessed in every clocked cycle and
stays on ``gated_clk``. The register gates' test enable is ``scan_en``, so
every scan flip-flop is clocked in shift mode.

Every group with a reset has the term ``rst_q`` = 0 in its enable, and the
root gate is held on through the reset, so each such register still takes its
reset value (review items R1 and P2). The groups of ``u_start_gate``,
``g_word``, ``g_lane`` and ``g_set_word`` have no reset, in release 1.0 as
now, and are unknown after power-up until their first load.

.. list-table::
   :header-rows: 1
   :widths: 28 26 6 32 8

   * - gate (instance path in ``dpd_chain``)
     - clocked registers or macro
     - flops
     - enable, in the cycle before the edge
     - test enable
   * - ``u_switch.u_bank0_gate``
     - SRAM ``u_switch.u_bank0`` (set store, bank 0)
     - 0
     - bank 0 accessed: while ``busy``, an engine read of either bank or a
       write-back write of bank 0; else a host set store access to bank 0
     - 0
   * - ``u_switch.u_bank1_gate``
     - SRAM ``u_switch.u_bank1`` (set store, bank 1)
     - 0
     - bank 1 accessed: while ``busy``, an engine read of either bank or a
       write-back write of bank 1; else a host set store access to bank 1
     - 0
   * - ``u_capture.u_memory0_gate``
     - SRAM ``u_capture.u_memory0`` (pairs 0 to 255)
     - 0
     - memory 0 accessed: a capture is active and writes a pair below 256, or
       no capture is active and the host reads a pair below 256
     - 0
   * - ``u_capture.u_memory1_gate``
     - SRAM ``u_capture.u_memory1`` (pairs 256 to 511)
     - 0
     - memory 1 accessed: a capture is active and writes a pair from 256 on,
       or no capture is active and the host reads a pair from 256 on
     - 0
   * - ``g_tap[k].u_table.g_entry[e].u_entry_gate``, ``k`` = 0, 1, ``e`` = 0
       to 15 (32 gates)
     - working-table entry ``e`` of tap ``k`` (register ``g_entry[e].entry``)
     - 28 each, 896
     - reset, or an adaptation write of entry ``e`` (as the lower entry
       ``b = e`` of an update, or as the upper entry ``b + 1 = e``), or a
       beam-switch load of the pair ``p = e >> 1``
     - ``scan_en``
   * - ``u_switch.u_sequence_gate``
     - switch sequence: ``busy``, ``loading``, ``beat``, ``word``, ``count``
     - 11
     - reset, or ``switch_q`` is 1, or ``busy`` is 1
     - ``scan_en``
   * - ``u_switch.u_start_gate``
     - switch request: ``new_direction``, ``write_back``
     - 11
     - a switch starts: ``switch_q`` is 1 and ``busy`` is 0
     - ``scan_en``
   * - ``u_switch.u_loaded_gate``
     - loaded flag and current direction: ``loaded``, ``direction``
     - 11
     - reset, or the last load cycle of a switch (``L + 9``), or a host write
       to set ``a`` or ``a + 1`` of the current direction that clears the
       loaded flag
     - ``scan_en``
   * - ``u_switch.g_word[q].u_word_gate``, ``q`` = 0 to 3 (4 gates)
     - bits ``28q + 27`` to ``28q`` of the registered bank words ``word_a_q``
       and ``word_b_q``
     - 56 each, 224
     - the cycle after an engine read of the banks (``stage_enable``)
     - ``scan_en``
   * - ``u_switch.g_lane[n].u_lane_gate``, ``n`` = 0 to 7 (8 gates)
     - lane ``n`` of the interpolation: ``offset_q``, ``error_q``
     - 30 each, 240
     - the cycle after an engine read of the banks (``stage_enable``)
     - ``scan_en``
   * - ``u_capture.u_state_gate``
     - capture state: ``active``, ``done``, ``index``
     - 11
     - reset, or a start command, or a capture is active
     - ``scan_en``
   * - ``u_regs.u_control_gate``
     - ``ADAPT_EN``, ``MU``, ``DELAY``
     - 13
     - reset, or a host write to ``CTRL`` (0x000) or ``DELAY`` (0x001) takes
       effect
     - ``scan_en``
   * - ``u_regs.g_set_word[h].u_set_word_gate``, ``h`` = 0, 1 (2 gates)
     - bits ``56h + 55`` to ``56h`` of the set word read for a host write
       (``set_word``)
     - 56 each, 112
     - the step of a host set store write that registers the word read
     - ``scan_en``
   * - ``u_adapt.u_lfsr_gate``
     - dither LFSR
     - 31
     - reset, or F5 holds a valid update
     - ``scan_en``

In all, 1,560 of the partition's 4,304 flip-flops are on the 52 register
gates, 2,642 stay on ``gated_clk`` and 102 on the ungated ``dpd_clk``.

Expected edges. With ``scan_en`` = 0, counting clocked cycles only and
leaving out reset cycles, a bench can predict each gate's edges from the
accesses and loads at the partition (cycle names ``t``, ``S``, ``L`` and
``W`` as in sections "Adaptation", "Set store and beam switch" and
"Capture"):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - gate
     - edges
   * - ``u_bank0_gate``, ``u_bank1_gate``
     - per beam switch with a write-back: 8 reads of both banks in cycles
       ``S + 3j``, 8 writes of bank 1 and 8 of bank 0 (none of bank 0 for
       codes 1008 to 1023), then 8 reads of both banks in ``L + j``; per
       switch without a write-back only the 8 load reads. Per host access
       outside a switch, on the bank of address bit 5: a read takes 1 edge, a
       write 2 (the read of the word and its write). An access that a switch
       interrupts is made again and takes its edges again.
   * - ``u_memory0_gate``, ``u_memory1_gate``
     - per capture, 256 edges each: memory 0 in cycles ``W + 1`` to
       ``W + 256`` and memory 1 in ``W + 257`` to ``W + 512``. Per host read
       of a capture word, 1 edge on memory ``addr[9]``. Host writes to the
       capture memory range take none.
   * - ``g_entry[e].u_entry_gate``
     - per update written at the end of ``t + 6`` with lower bin ``b``: one
       edge on entry ``b`` and one on entry ``b + 1`` if ``b`` < 15 (both taps
       alike, each with its own bin). An update that a clear drops takes none.
       Per beam switch, one edge on entries ``2j`` and ``2j + 1`` at the end
       of ``L + j + 2``, ``j`` = 0 to 7.
   * - ``u_sequence_gate``
     - every cycle in which ``switch_q`` or ``busy`` is 1: the start cycle,
       then 34 busy cycles with a write-back or 10 without, plus any cycle in
       which ``beam_switch`` (registered) is still 1.
   * - ``u_start_gate``
     - 1 per beam switch, at the start edge.
   * - ``u_loaded_gate``
     - 1 per beam switch (end of ``L + 9``), and 1 per host write to set ``a``
       or ``a + 1`` of the current direction, in the write step of that access,
       whether or not the flag was set.
   * - ``g_word[q].u_word_gate``, ``g_lane[n].u_lane_gate``
     - 16 per switch with a write-back (cycles ``S + 3j + 1`` and
       ``L + j + 1``), 8 without.
   * - ``u_state_gate``
     - 513 per capture (the start cycle ``W`` and cycles ``W + 1`` to
       ``W + 512``). A start command while a capture is active adds none.
   * - ``u_control_gate``
     - 1 per host write to ``CTRL`` or ``DELAY``, in the cycle before
       ``reg_ack`` rises.
   * - ``g_set_word[h].u_set_word_gate``
     - 1 per host write to the set store, in the cycle after its read, and 1
       more each time a switch interrupts the write after that cycle and the
       access is made again.
   * - ``u_lfsr_gate``
     - 1 per update in F5 (cycle ``t + 5`` of a feedback sample taken with
       ``ADAPT_EN`` = 1 and not dropped by a clear before F5).

Reset cycles add one edge on each register gate with a reset term for every
clocked cycle with ``rst_q`` = 0. The SRAM gates follow their accesses in reset too: a capture or
host access still decoded in the first cycle of a reset takes its edge, as it
took the chip enable in release 1.0.

RTL terms of the enables, for a bench that probes them (each gate's
``enable`` pin carries exactly this):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - gate
     - enable
   * - ``u_switch.u_bank0_gate``
     - ``bank_enable[0] = busy ? (engine_read | write_even) : (host_enable & !host_bank)``
   * - ``u_switch.u_bank1_gate``
     - ``bank_enable[1] = busy ? (engine_read | restore_write) : (host_enable & host_bank)``
   * - ``u_capture.u_memory0_gate``
     - ``bank_enable[0] = active ? !index[8] : (host_read & !host_pair[8])``
   * - ``u_capture.u_memory1_gate``
     - ``bank_enable[1] = active ? index[8] : (host_read & host_pair[8])``
   * - ``g_entry[e].u_entry_gate``
     - ``!rst_n | write_a | write_b | write_load`` of entry ``e`` (``rst_n``
       of the table is the partition's ``rst_q``)
   * - ``u_sequence_gate``
     - ``!rst_q | switch_q | busy``, equal to the always block's
       ``!rst_q | start | restoring | loading_now``
   * - ``u_start_gate``
     - ``start = switch_q & !busy``
   * - ``u_loaded_gate``
     - ``!rst_q | load_last | host_clear``
   * - ``g_word[q].u_word_gate``, ``g_lane[n].u_lane_gate``
     - ``stage_enable``
   * - ``u_state_gate``
     - ``!rst_q | capture_start | active``, equal to the always block's
       ``!rst_q | (capture_start & !active) | active``
   * - ``u_control_gate``
     - ``!rst_q | (complete & write_q & (is_ctrl | is_delay))``
   * - ``g_set_word[h].u_set_word_gate``
     - ``act & is_set & write_q & (step == 2'd1)``
   * - ``u_lfsr_gate``
     - ``!rst_n | valid[5]`` (``rst_n`` of the adaptation is ``rst_q``)

Why these groups. Each SRAM clock pin takes 1.345 pJ an edge whatever the
chip enable (2.86 mW a pin), and the set store and the capture are idle in
most cycles. The register groups are those with a hold multiplexer
that loads in a small share of the cycles: table entries load at most at 2 of
16 entries a cycle while adapting and once a switch; the switch, capture,
register block groups load only at switches, captures and host writes; the
LFSR steps only with feedback, which the router gives to at most two of the
eight chains at a time. Groups that load in every cycle (the sample path, the
adaptation pipeline, the read-ahead registers, the switch's first stage and
load pipeline, the history read) and groups of fewer than 8 flip-flops stay on
``gated_clk``. The 112-bit and 224-bit words are split at entry boundaries so
that no gate drives more than 64 flip-flops.

Partition sample path
---------------------

Cycles are counted at the partition pins. A sample at the ``in_*`` pins in
cycle ``c`` leaves at the ``out_*`` pins in cycle ``c + 9``, and every
partition register stage below takes one cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - register holds, during cycle
     - content
   * - R1
     - ``c + 1``
     - input register: ``in_valid``, ``in_i``, ``in_q``; the sample ``x`` is
       taken as 0 when ``in_valid`` is 0
   * - R2
     - ``c + 2``
     - ``I*I`` and ``Q*Q``
   * - R3
     - ``c + 3``
     - bin ``b`` and fraction ``f``
   * - R4
     - ``c + 4``
     - table read: ``T_k[b_k]`` and ``T_k[b_k + 1]`` for each tap
   * - R5
     - ``c + 5``
     - ``f_k * (T_k[b_k + 1] - T_k[b_k])``
   * - R6
     - ``c + 6``
     - interpolated gain ``g_k``
   * - R7
     - ``c + 7``
     - partial products of ``x_k * g_k``
   * - R8
     - ``c + 8``
     - complex product of each tap
   * - R9
     - ``c + 9``
     - tap sum, round, saturate; output register

Amplitude unit. ``p = I*I + Q*Q`` (32 bits unsigned, since
``I = Q = -32768`` gives ``2^31``), clamped to ``2^30 - 1``. The bin is ``b = p[29:26]`` and the fraction ``f = p[25:18]``.
In bin 15 the fraction is taken as 0, so entry 16 is never needed. Bins are
uniform in ``p``.

Taps. Tap ``k`` works on ``x_k = x(n - k)``, the sample of ``k`` clocked cycles
earlier (0 where that cycle had no valid sample), with its own ``b_k`` and
``f_k``.

Interpolation. For each tap::

    d_k  = T_k[(b_k + 1) mod 16] - T_k[b_k]                (15 bits)
    g_k  = T_k[b_k] + ((f_k * d_k) >>> 8)                   (14 bits, exact)

The entry at ``(b_k + 1) mod 16`` in bin 15 is multiplied by a fraction of 0
and has no effect.

Product and output::

    y_re = sum over k of (x_k.I * g_k.I - x_k.Q * g_k.Q)    (Q3.27)
    y_im = sum over k of (x_k.I * g_k.Q + x_k.Q * g_k.I)
    out  = sat((y + 2^11) >>> 12, 16)                       (I and Q alike)

``out_valid`` is ``in_valid`` delayed by 9 cycles. When ``out_valid`` is 0,
``out_i`` and ``out_q`` are 0.

The tables are read in the cycle that R3 holds the sample (cycle ``c + 3``) and
see every write made at the end of cycle ``c + 2`` or earlier.

Working tables
--------------

For each tap, 16 complex entries of 28 bits are held in flip-flops. Reset
contents give an identity predistorter: tap 0 entries are 4096 + 0j, tap 1
entries are 0. Each tap has four read ports (apply at ``b`` and ``b + 1``,
adaptation at ``b`` and ``b + 1``) and two write ports (A and B). The
adaptation uses write port A for entry ``b`` and B for entry ``b + 1``; the
beam-switch load uses A for an even entry and B for the odd entry above it.
The two write ports of a tap never address one entry in the same cycle.

The entry update loop (read, add, write) completes every cycle, because
consecutive updates hit the same bin. The read is made one cycle ahead, and a
forwarding path replaces the value read with the one being written when the
entry (on either port) matches. The loop is then a forwarding multiplexer, a
14-bit adder and the flip-flop, twice per tap.

In this revision the accumulate wraps::

    T_k[e] = wrap(T_k[e] + delta, 14)         (I and Q alike)

The saturating revision is an ECO on the routed database (see "Saturating
accumulate").

Adaptation
----------

Alignment. ``D`` (register ``DELAY``, 0 to 250) is the loop delay in clocked
cycles from the ``out_*`` pins to the ``fb_*`` pins. The feedback sample ``y``
at the ``fb_*`` pins in cycle ``t`` is paired with the history sample
``x_h(n)``, the input sample that stood at the ``in_*`` pins in clocked cycle
``t - 9 - D``, and with ``x_h(n - 1)``, the one of the clocked cycle before it.
Where the partition clock did not run, cycles are not counted.

History buffer. The 128x64 register file holds 256 samples, two a word (sample
``s`` at word ``s[7:1]``, bits ``32*s[0] + 31`` down to ``32*s[0]``, as
``{Q, I}``). It is written in every clocked cycle from stage R2 with the sample
of that stage, or zero where it had no valid sample, at the write pointer
``wp``, which then advances. So ``D`` counts cycles, and gaps, the drain and
the start of a slot give zero history samples and change no entry (review item
R5). The buffer is read ahead of the feedback register, so that the history
amplitude unit (the same two stages as R2 and R3) delivers ``x_h(n)``,
``b_h``, ``f_h`` in the same cycle as the feedback register. The read address
that gives this alignment is ``wp - D - 5`` when presented two cycles before
F1 is loaded, or ``wp - D - 4`` one cycle earlier. ``x_h(n - 1)`` and its bin and fraction are the same registers one
cycle later.

Freshness. A history sample is taken as zero unless it was written after the
last clear (review issue "Raising D between slots"). The register ``age``
becomes 0 at the end of each clear cycle and counts up by one, to at most
255, at the end of every other clocked cycle. A read for the feedback at the
pins in cycle ``t`` is judged with ``age`` of cycle ``t - 2``, and returns a
fresh sample exactly when ``age >= D + 5`` then. At the pins this means that
the input sample of cycle ``c`` is used exactly when ``c >= q - 1``, where
``q`` is the last clear cycle before ``t - 2``, so the buffer's contents before
a clear, and the write pointer's value in reset, never matter. A clear is any cycle in which ``rst_q`` is 0, a write to ``DELAY`` is
made, or ``busy`` is 1. The clear also empties the adaptation pipeline (every
stage's valid bit is cleared at the end of a clear cycle).

Error and update, for each tap ``k`` with ``x = x_h(n - k)`` and its
``b``, ``f``::

    e   = x_h(n) - 4 * y                                   (17 bits)
    P   = e * conj(x)                                      (34 bits, Q2.30)
          P.re = e.I * x.I + e.Q * x.Q
          P.im = e.Q * x.I - e.I * x.Q
    Q   = P >>> 10                                         (24 bits)
    A   = Q * (256 - f)                                    (33 bits)
    B   = Q * f
    s   = 16 + MU
    dA  = sat((A + (r_A mod 2^s)) >>> s, 14)               entry b
    dB  = sat((B + (r_B mod 2^s)) >>> s, 14)               entry b + 1

``r_A`` and ``r_B`` are dither words. Adding a uniform dither below the shift
makes each split update an unbiased stochastic rounding of its exact value, so
updates smaller than one LSB still move an entry on average (review issue
"Small LMS updates round to zero"). The dither source is a 31-bit Fibonacci
LFSR with ``s_next = {s[29:0], s[30] ^ s[27]}``, reset to ``31'h12345678``.
For tap ``k``, part ``p`` (0 for A, 1 for B) and component ``c`` (0 for I, 1
for Q), the dither is the state rotated left by ``3 * (4k + 2p + c)`` bits. The
dither of an update is taken from the LFSR state of the cycle in which F5
holds it, and the LFSR advances at the end of every cycle in which F5 holds a
valid update, and at no other time. In bin 15, ``f`` is 0 and ``dB`` is 0, and port B
makes no write.

Pipeline from the ``fb_*`` pins, feedback at the pins in cycle ``t``:

.. list-table::
   :header-rows: 1

   * - stage
     - register holds, during cycle
     - content
   * - F1
     - ``t + 1``
     - feedback register; ``x_h(n)``, ``x_h(n - 1)``, bins and fractions
   * - F2
     - ``t + 2``
     - error ``e``
   * - F3
     - ``t + 3``
     - partial products of ``P``
   * - F4
     - ``t + 4``
     - ``Q``
   * - F5
     - ``t + 5``
     - ``A``, ``B``
   * - F6
     - ``t + 6``
     - ``dA``, ``dB``, entry addresses, entries read one cycle ahead
   * - loop
     - written at the end of ``t + 6``
     - forward, add, write; the table holds the new value from ``t + 7``
   * - R4
     - ``t + 8``
     - the apply unit's read register holds the new value

An update enters F1 as valid when ``fb_valid`` was 1 at the pin, ``ADAPT_EN``
is 1 and the cycle is not a clear. ``MU`` is taken in the same cycle and
travels with the update. An update held in F6 is written at the end
of that cycle unless the cycle is a clear.

The feedback latency, from the ``fb_*`` pins to the updated entry held in the
apply unit's read register, is 8 cycles (the limit is 9). The first output that
uses the updated entry leaves the ``out_*`` pins in cycle ``t + 13``; 5 of
those cycles are the apply path from R4 to the pins. The testbench figure
``feedback_latency_cycles`` is that output cycle less ``t`` less 5.

Set store and beam switch
-------------------------

The set store holds tables for 64 beam directions in two 256x128 single-port
SRAMs, bank 0 for even sets and bank 1 for odd sets. Set ``s`` occupies rows
``(s >> 1) * 8`` to ``(s >> 1) * 8 + 7`` of bank ``s & 1``. Word ``j`` of a set
(0 to 7) holds entries ``2j`` and ``2j + 1`` of both taps, so that one word
moves through the four write ports of the working tables in one cycle:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 27:0
     - tap 0, entry ``2j``
   * - 55:28
     - tap 0, entry ``2j + 1``
   * - 83:56
     - tap 1, entry ``2j``
   * - 111:84
     - tap 1, entry ``2j + 1``
   * - 127:112
     - 0

An entry is ``{Q[13:0], I[13:0]}``. With one tap, bits 111:56 are kept as
written and are not used.

A 10-bit direction code ``d`` brackets sets ``a = d >> 4`` and ``a + 1`` with
weight ``w = d & 15`` (in sixteenths), so the two sets always lie in different
banks. Codes 1008 to 1023 use set 63 alone (``w`` taken as 0). For entries
``A`` of set ``a`` and ``B`` of set ``a + 1``::

    interp(A, B, w) = A + (((B - A) * w) >>> 4)                (I and Q alike)

Beam switch. The switch starts at the end of the first clocked cycle in which
``switch_q`` is 1 and ``busy`` is 0. ``beam_dir`` is taken at that edge, and
``busy`` (and so ``beam_busy``) is 1 from the next cycle, called ``S``, until
the switch ends. The sequence is:

1. Write-back, only while the loaded flag is 1. The correction of the current
   direction (sets ``a``, ``a + 1``, weight ``w``) is added back to both sets:
   for each entry, ``c = W - interp(A, B, w)`` (15 bits),
   ``A' = wrap(A + (((16 - w) * c) >>> 4), 14)`` and
   ``B' = wrap(B + ((w * c) >>> 4), 14)``, where ``W`` is the working-table
   entry. For word ``j`` = 0 to 7: both banks are read in cycle ``S + 3j``,
   the data and the working-table entries (through the adaptation read ports)
   are registered at the end of ``S + 3j + 1``, and both new words are
   written in cycle ``S + 3j + 2``. For codes 1008 to 1023 bank 0 is not
   written.
2. Load of the new direction (sets ``a'``, ``a' + 1``, weight ``w'``) into the
   working tables, starting in cycle ``L = S + 24`` after a write-back, else
   ``L = S``. For word ``j`` = 0 to 7: both banks are read in cycle ``L + j``,
   the data are registered at the end of ``L + j + 1``, and
   ``interp(A', B', w')`` of the four entries is written to the working tables
   at the end of ``L + j + 2``.
3. ``busy`` is 1 through cycle ``L + 9`` and 0 from ``L + 10``. The loaded
   flag is set and the current direction becomes the new one.

A switch takes 10 cycles without a write-back and 34 with one. Adaptation makes
no write while ``busy`` is 1, and every busy cycle is a clear, so feedback of
samples that passed through the old or a partly loaded table trains nothing
(review issue "After a beam switch, feedback from the old beam trains the new
beam's table"). The sample path keeps running through the switch and reads the
working tables as they are written.

The write-back is decided by the loaded flag as it stands in the cycle in
which the switch starts. Inside the engine the set store reads and writes may
fall in other cycles than those above, as long as the working-table writes and
``busy`` keep the cycles given.

Loaded flag. Reset clears it, with the current direction 0. A host write to
set ``a`` or ``a + 1`` (``a + 1`` only if ``a < 63``) of the current direction
clears it too, so a calibrated set is never overwritten by an unloaded table
(review item R10).

Host access to the set store waits in every clocked cycle in which
``switch_q`` or ``busy`` is 1, the start cycle of a switch included. An access
that is in progress when a switch starts is abandoned without effect and made
again after the switch, so every host access to the set store is ordered
after a switch that overlaps it. A host write to one entry reads the word, replaces the entry
and writes the word back.

Capture
-------

Two 256x64 single-port SRAMs hold 512 consecutive aligned pairs. A start
command (``CAPTURE`` write with bit 0 set) made in cycle ``W`` sets
``capture_active``; pair ``i`` (0 to 511) is written in cycle ``W + 1 + i``
from stage F1 of that cycle, that is the pair of the feedback at the pins in
cycle ``W + i``: ``y`` as it stood at the pins, also where ``fb_valid`` was 0,
and ``x_h(n)`` after the freshness rule. Pair ``i`` is at row ``i[7:0]`` of SRAM ``i[8]``, as
``{4'b0, y.Q, y.I, x_h.Q, x_h.I}``. ``capture_active`` clears and ``done`` is
set at the end of cycle ``W + 512``. A start while a capture is active is
ignored. ``capture_active`` keeps the partition clock on, so a capture is never
split across slots (review issue "Clock gating stops a capture part way").
Host reads of the capture memory wait until no capture is active.

Register block
--------------

The register bus is a four-phase handshake (see the interface description,
section "Register bus of the partition"). A register write takes effect at the
end of the cycle before ``reg_ack`` rises at the pin. The register map is in
the interface description.

Resets
------

``dpd_rst_n`` resets the ``dpd_clk`` domain and ``hresetn`` the ``hclk``
domain. Both are active low and asynchronous at the pins. Each is synchronized
in its own domain by a two-flop reset synchronizer and then acts
synchronously, because ASAP7 has no scan flip-flop with an asynchronous reset.
The synchronized ``dpd_clk`` reset runs through a pipeline of 3 registers to
the partitions' ``rst_n`` ports, and the top's own ``dpd_clk`` port logic
(sample registers, beam buffer and sequencer, bridge half, router) is released
from the last stage of that pipeline, so the top and every chain leave reset on
the same edge and no port accepts a transfer earlier (review item R8).

Let ``R`` be the first cycle after a reset in which ``beam_ready`` is 1. The
``rst_n`` ports of the partitions are 1 from cycle ``R - 1``, so the
partitions' ``rst_q`` is 1 from cycle ``R``. The top's port registers (sample,
beam buffer, sequencer, bridge half) use a copy of ``rst_q`` (the pipeline's
last stage registered once more), and ``beam_ready`` is that last stage
registered, so the partitions and the top's port registers load their first
values at the end of cycle ``R``. A sample or transfer offered in cycle ``R``
or later is taken, and one offered earlier is ignored.

Inside the partition ``clock_on`` resets to 1 and is held on through the reset
and 4 cycles after it, and the registers that carry ``rst_n`` are never gated,
so every gated register sees the reset (review item R1). In release 1.3 the
unit clock gates below the root gate carry the reset term in their enables,
so this still holds.

Minimum reset lengths, derived from the stages that each reset must pass:

.. list-table::
   :header-rows: 1

   * - reset
     - path to clear
     - minimum low time
   * - ``dpd_rst_n``
     - synchronizer (2 + 1 for the asynchronous edge), pipeline (3), partition
       input register (1), ``clock_on`` (1), gate (1), 2 gated edges; then the
       bridge: its ``hclk`` half must see the reset through a 2-flop
       synchronizer (3 ``hclk`` cycles)
     - 12 ``dpd_clk`` cycles and 4 ``hclk`` cycles, whichever is longer
   * - ``hresetn``
     - synchronizer (3 ``hclk`` cycles); the ``dpd_clk`` half sees it through
       its synchronizer (3 ``dpd_clk`` cycles), finishing first any partition
       access in flight (at most 4 cycles after the partition's ``reg_ack``)
     - 4 ``hclk`` cycles

Register bridge reset rules:

* The toggle, synchronizer and last-seen flops of both bridge halves are
  cleared while either reset is asserted (as seen in each domain), so no access
  is replayed after a reset of one domain (review item R6).
* The ``dpd_clk`` half latches a reset request from the ``hclk`` domain and
  keeps it until any access in progress has completed at the partition (its
  four-phase handshake returned to idle) and the half has been cleared. Its
  reset-done flag is 0 from the request until then (review issue "A
  minimum-length hresetn during a slow chain access").
* The ``hclk`` half answers ERROR to every access, and ignores the
  acknowledge toggle, until the reset-done flag of the ``dpd_clk`` half has
  been synchronized back after the last reset of either domain.

Top datapath
------------

Sample spine. ``din_*`` of chain ``c`` is registered at the west edge, in a
register gated by the chain's ``clock_on``, and drives the chain's ``in_*``
ports. The chain's ``out_*`` ports are registered at the east edge, gated
alike, and drive ``dout_*``. Top latency from ``din_*`` to ``dout_*`` is 11
cycles on every chain:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - top input register at the west edge
     - 1
   * - partition (R1 to R9)
     - 9
   * - top output register at the east edge
     - 1
   * - total
     - 11

The limit is 14, equal on all chains. Three cycles are spare for spine relay
registers, which would be added to every chain alike.

Feedback router. Two observation-receiver streams ``s`` (0, 1) enter at the
south pins. Register ``FB_ROUTE`` assigns each stream to one chain and enables
it; a chain fed by stream 0 ignores stream 1. Each stream runs a 4-tap
fractional-delay FIR with real coefficients ``h_c[0..3]`` of its chain ``c``,
then a complex gain ``G_c`` of that chain, which removes the observation
path's gain and phase (review item R4)::

    v(n)  = fb sample of the stream, 0 when fb_valid is 0
    z     = sat((sum over t of h_c[t] * v(n - t) + 512) >>> 10, 14)   (I, Q alike)
    u.I   = sat((z.I * G.I - z.Q * G.Q + 512) >>> 10, 14)
    u.Q   = sat((z.I * G.Q + z.Q * G.I + 512) >>> 10, 14)

``v(n - t)`` counts cycles of ``dpd_clk`` (the router is not gated). The
result, with ``fb_valid`` delayed alike, is registered into the chain's
``fb_*`` ports in a register gated by the chain's ``clock_on``. A chain that no
enabled stream feeds gets ``fb_valid`` = 0 and zero data. From the top
``fb_*`` pins to the chain's ``fb_*`` ports takes 6 cycles: input register,
FIR products, FIR sum, gain products, gain sum, spine register.

Beam sequencer. Transfers (chain, direction) are accepted at the west pins in a
cycle where ``beam_valid`` and ``beam_ready`` are 1, into a register beside
the pins. In the next cycle the transfer moves into its chain's pending slot,
replacing any pending direction of that chain, so the buffer never blocks and
``beam_ready`` (a register, 0 in reset) is 1 after reset (review issue "A beam
transfer accepted before a strobe can miss that strobe"). The plan's
two-entry buffer therefore needs only one entry, since a second could never
fill. ``beam_strobe`` passes two registers, so that every transfer accepted in
the cycle of the strobe or earlier is pending when the strobe acts: with the
strobe at the pins in cycle ``t``, each chain's pending direction moves to its
issue slot at the end of ``t + 2`` (replacing one not yet issued), and a
transfer accepted in ``t + 1`` or later waits for the next strobe. An issued direction drives ``beam_dir`` and raises
``beam_switch`` to the chain at the end of a cycle in which the issue slot is
valid and the chain's ``beam_busy`` and ``beam_switch`` are 0, so it is 1 at the
partition from ``t + 4``. It falls at the end of the first cycle in which
``beam_busy`` is 1 (review item R2). A clocked, idle chain then starts its
switch with ``S = t + 6``.

TDD. Each ``tdd_tx_on`` bit passes one ungated register at the south edge on
its way to the chain. Strobes must be at
least 64 cycles apart (the guard window).

Floorplan and clocking
----------------------

The die is a 2:1 rectangle with partitions in two rows of four, chains 0 to 3
in the north row and 4 to 7 in the south row, west to east. The north row is
mirrored about the x axis, so that each partition's pin edge faces the spine
between the rows. The spine holds the top logic, with the bridge, sequencer
and router in its middle and the sample port registers at its west and east
ends. AHB-Lite enters on the north edge through the channel between chains 1
and 2, and feedback, TDD and ``dpd_clk`` on the south edge through the channel
between chains 5 and 6. Channels are 10 um wide (at most 12).

In the partition the five SRAMs stand upright along the outer edge with their
pins facing the logic, the history buffer in the middle, nearest the
adaptation datapath. Port registers and the apply datapath lie along the pin
edge, and the working tables with the update loop in the centre.

The power grid of the partition has M1 and M2 rails along the rows, M5
straps every 2.7 um and M6 straps every 5.4 um, each a VDD and VSS pair. The
M5 pitch is half the M6 pitch because the history register file draws its
whole current through 45 supply bars 8.4 um long, and each bar must meet three
straps. The SRAMs' M4 bars join the M5 straps above them. At the top, M7
straps every 10.8 um cross the partitions and meet their M6 straps, under an
M8 and M9 mesh of 1.6 um straps every 6 um. One more M7 pair crosses the
middle of each partition, its VDD strap 73.04 to 73.08 um from the
partition's west edge (VSS 74.06 to 74.11 um), where the register
file lies and most of the partition's current enters its M6 straps. The mesh is fed by micro-bumps on
a 30 um checkerboard, VDD and VSS alternating, each a 16 um pad over the M9
straps of its rail. The static drop of 3% is shared as 1% inside the
partition and 2% at the top.

The outline is derived from the measured cell area at 52% utilization:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized standard-cell area of the partition (36,117 cells)
     - 4,999.1 um2
   * - scan flip-flops in place of plain ones
     - 313.4 um2
   * - placement growth for taps and repair (1.06)
     - 5,631.2 um2 in all
   * - SRAMs (2 x 1,404.5, 2 x 702.2, 1 x 280.9)
     - 4,494.3 um2
   * - partition core at 52%, on the site and row grid
     - 144.94 x 134.46 um
   * - partition outline with a 1.08 um margin
     - 147.10 x 136.62 um, ``die_area_um2`` 20,096
   * - top core width: 4 partitions, 3 channels of 10 um, 2 margins of 2.16 um
     - 622.73 um
   * - top outline at 2:1
     - 624.89 x 312.66 um, ``die_area_um2`` 195,377
   * - spine between the rows
     - 32.94 um

The partition is about 11 um wider and taller than the plan's first estimate
of 136 x 126 um, because synthesis gives 36,117 cells rather than 30,000.

Partition port budgets. Each partition port path is shared 55% to the top
and 45% to the partition, because the partition's own clock insertion falls in
its share:

.. list-table::
   :header-rows: 1

   * - quantity
     - ps
   * - period
     - 941.2
   * - top share (input and output delay of the partition)
     - 517.6
   * - partition share
     - 423.5
   * - setup uncertainty
     - 28.0
   * - root gate insertion
     - 200 to 270
   * - clock to output at SS
     - 86.0
   * - late derate of 5% on 356 ps
     - 17.8
   * - left for the pin wire at 270 ps of insertion
     - 21.7
   * - left at 200 ps of insertion
     - 95.2

In shift mode the partition's ports take 55% of the 10 ns period outside. The
top keeps its functional port delays in shift mode, and its scan data ports
take 20% of the period (2.0 ns) and ``scan_en`` 4% (400 ps), because scan
paths cross a partition at the far end of the spine.

RTL freeze
----------

The RTL was first frozen at commit ``fe39a5f``. Two changes followed, both
before the base revision's sign-off. Commit ``4a23605`` corrects the history
read, which judged freshness with the age of the cycle after the one that the
rule names and so trained on one sample after every clear. Commit ``957feab``
keeps the four accumulate sums of each tap as named nets for the
saturating-accumulate ECO, which changes no function. Releases 1.0 to 1.2
were built from ``957feab``. The RTL is frozen at ``4156dba``, which holds
host set store accesses in the start cycle of a beam switch (section "Set
store and beam switch"), and every level was laid out again from it.

The outline stays at the size derived at the first freeze, and the flow holds
the partition core at 144.936 x 134.460 um whatever the netlist's area. The
limits bound ``die_area_um2`` at 20,100 um2 for ``dpd_chain`` and 195,400 um2
for ``huila_dpd``, just above the derived 20,096 um2 and 195,377 um2, and the
ECO configurations are held to the same bounds. Other functional changes are
made as an ECO on the routed database, with the RTL change as a patch. The saturating accumulate is
the first such ECO.

Saturating accumulate
---------------------

The second revision changes one rule of the working tables. The accumulate
saturates at full scale instead of wrapping::

    T_k[e] = clamp(T_k[e] + delta, -8192, 8191)   (I and Q alike)

Both revisions ship. The change is made as an ECO on the routed base
revision. Its RTL and reference-model change is a patch that make applies to
a copy of the sources, and the base revision's RTL and scripts stay as they
are. Clock tree and placement are frozen, and at most 300 cells a partition
may be added or moved.

An overflow can only occur when the entry and the correction have the same
sign and the sum's sign differs from it. Both operand signs come straight
from registers (the read-ahead entry and the scaled correction), so the
overflow terms ``both_positive`` and ``both_negative`` are ready early in the
cycle, and only the sum's sign bit is late. Each of the 8 sums of a partition
(I and Q of the lower and upper entry, two taps) gets these cells:

.. list-table::
   :header-rows: 1

   * - cells
     - function
   * - AND2, NAND2, NOR2, OR2 of the two registered signs
     - ``both_positive``, ``both_negative`` and their complements
   * - one buffer
     - the sum's sign, to 27 gate inputs
   * - 13 AO222
     - bit = sum & !both_negative | sum & sign | sign & both_positive
   * - one AO21
     - sign = both_negative | sign & !both_positive

That is 19 cells a sum and 152 a partition, none moved. Each bit passes one
gate after the buffered sign. The lower bits of a sum used to settle early,
and the gates after them were sized for that. Gates on paths with less than
10 ps of setup slack therefore take the SLVT flavour of the same cell, whose
layout differs only in its threshold implant, so no cell moves and no wire
changes.

Speed grade 1.125 GHz
---------------------

The speed grade runs ``dpd_clk`` at 1.125 GHz (888.889 ps) in function mode,
against 1.0625 GHz (941.176 ps) for release 1.0 (commit ``b3d4fec``). It is
built from the same RTL, reference model and testbenches, and the benches run
at the grade's period. Synthesis, placement, sizing, the choice of threshold
voltage, the clock trees and the routing are made again for the grade.
``hclk`` stays at 400 MHz, asynchronous to ``dpd_clk``, and scan shift at
100 MHz.

Every other target holds as in release 1.0. The uncertainties stay at 28 ps
for setup on ``dpd_clk``, 75 ps on ``hclk`` and 8 ps for hold, and the top's
port delays keep their values in ps. The SLVT share, channel width, routing
layers, static drop, idle power, latency and feedback latency keep their
limits. Skew at the port registers stays within 5% of the period, which is
44.4 ps at the grade.

Partition port budgets. The partition keeps 45% of each port path, and the
top 55%:

.. list-table::
   :header-rows: 1

   * - quantity
     - ps
   * - period
     - 888.9
   * - top share (input and output delay of the partition)
     - 488.9
   * - partition share
     - 400.0
   * - setup uncertainty
     - 28.0
   * - root gate insertion at SS
     - 247.6 at most
   * - clock to output at SS
     - 86.0
   * - late derate of 5% on 333.6 ps
     - 16.7
   * - left for the pin wire at 247.6 ps of insertion
     - 21.7
   * - left at release 1.0's 270 ps of insertion (derate 17.8)
     - -1.8

At release 1.0's largest root insertion the split leaves nothing for the pin
wire. The grade therefore holds the 21.7 ps that release 1.0 left for it and
bounds the root insertion ``X`` instead. The 5% late derate falls on the
insertion and the clock to output together::

    400.0 - 28 - 86 - 21.7 = 264.3 = X + 0.05 * (X + 86)
    X = 247.6 ps

The partition's root gate insertion must stay within 247 ps at SS. Sign-off
counts the port budgets from the mean clock arrival at the registers, not
from the root, so the real port paths keep more than this bound gives.

Entry update loop. Release 1.0's flow held the loop to 200 ps of setup slack
from the clock tree on, as a reserve for the saturating accumulate, which
used 123.1 ps of it (runs k07 and k08). At 888.9 ps that reserve would bound
the loop to 688.9 ps, 47.7 ps less than the loop takes in release 1.0 (k07).
The grade keeps no reserve, and the loop is timed against the period like any
other path. The 170 ps of loop slack that review item R9 asks for does not
apply to the grade. Because the loop then has less than 123.1 ps to spare,
only the base revision is built at this grade, and a saturating part at
1.125 GHz must be a new build from the patched RTL rather than an ECO.

Drop-in. The grade must fit a chip floorplan made for release 1.0. It keeps
the outlines (147.10 x 136.62 um and 624.89 x 312.66 um), the signal pin
shapes, the supply pins and the micro-bump array. The floorplan places every
signal pin from a list that ``flow/pin_list.py`` generated from release 1.0's
routed layouts (``flow/dpd_chain.pins`` and ``flow/huila_dpd.pins``).
``check-drop_in`` compares the outline, pins and fixed blocks of the grade's
routed layouts with those of release 1.0. A partition layout with one pin
moved along its edge (``tests/cases/moved_pin.sed``) must fail it.

Loop delay range. The history buffer is read at ``wp - D - 5``, which limits
``DELAY`` to 250 cycles:

.. list-table::
   :header-rows: 1

   * - ``dpd_clk``
     - longest loop delay
   * - 1.0625 GHz (release 1.0)
     - 235.3 ns
   * - 1.125 GHz (speed grade)
     - 222.2 ns

Only an RTL change, a deeper history buffer, restores the longer range at the
grade.

Spare cells and the metal-only revision
---------------------------------------

Release 1.2 carries spare cells at both levels, so that the saturating
accumulate can be made from the base layers of the spared base by a change of
metal and via layers only, and both revisions share those base layers. It is
built from the base revision's RTL, model and testbenches at 1.0625 GHz, keeps
release 1.0's outlines, pins, supply pins and micro-bumps, and meets every
target of release 1.0. The speed grade carries no spares.

Spare modules are spread uniformly over each level's rows. A module is one
cell of each of 15 kinds, all in one flavour, with its own tie cells:

* INVx1, INVx3, BUFx2 and BUFx4f
* NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1 and XNOR2x1
* AO21x1, OA21x2, AO22x1 and AO222x2
* one scan flop, SDFHx1

Modules stand on a grid, 24 um apart in the partition and 66 um in the top,
and take LVT and SLVT in a checkerboard, since a metal change cannot swap a
threshold. No point of a partition's rows may lie more than 20 um from a
module. Beside each of the partition's eight accumulate sums a group holds
one and a half times what the saturation of that sum takes: two each of
AND2x2, NAND2x1, NOR2x1 and OR2x2 in LVT, and two BUFx6f, 20 AO222x2 and two
AO21x2 in SLVT. A group is placed at its sum's sign driver once global
placement has put it.

Every spare input is tied low through a tie cell of its own module or group,
one TIELOx1 for each 24 inputs, so that freeing an input removes a wire and
adds none. Outputs float. Spares are named ``spare*``, inserted after the
scan chains are stitched and fixed before the clock tree, so that later
stages move no spare. A spare flop is clocked by the clock net of the
nearest functional flop and hangs on the tree in the base, so that using one
changes no clock net. Its D, SI and SE are tied, and it stays off the scan
chains: stitched, a spare would hold SE low and load its tied D in shift.

.. list-table:: Spare cells by kind (make table-spare, on k01)
   :header-rows: 1

   * - kind
     - partition, LVT and SLVT
     - top, LVT and SLVT
   * - INVx1, INVx3, BUFx2, BUFx4f, AO21x1, OA21x2, AO22x1, XOR2x1, XNOR2x1
       and SDFHx1, each
     - 16 and 16
     - 17 and 16
   * - AND2x2, NAND2x1, NOR2x1 and OR2x2, each
     - 32 and 16, 16 LVT of them in the groups
     - 17 and 16
   * - AO222x2
     - 16 and 176, 160 SLVT of them in the groups
     - 17 and 16
   * - BUFx6f and AO21x2, each (groups)
     - 0 and 16
     - none
   * - TIELOx1
     - 80 and 32
     - 34 and 32

.. list-table:: Spare cells by level (make table-spare, on k01)
   :header-rows: 1

   * - level
     - spare cells
     - area
     - share of standard cells
     - share of SLVT cells
   * - ``dpd_chain``
     - 848 (544 in 32 modules, 304 in 8 groups)
     - 102.2 um2
     - 2.1%
     - 6.7%
   * - ``huila_dpd``
     - 561 (33 modules)
     - 64.5 um2
     - 1.8%
     - 4.4%

The spares raise the partition's utilization at the fixed outline from
52.7% to 53.2% (k01). They count in the SLVT share, which stays within 35%.

Timing of the base. A metal change cannot resize, move or swap a cell, so
the base must already be fast enough for the saturation through spares at
their placed distance. Saturation makes every bit of a sum wait for the
sum's sign, so the cells after the low bits, which settle long before it,
become the loop's end. The flow's loop bound therefore starts at every
register that starts the 14-bit adder, the correction registers
(``u_adapt.g_tap[*].delta_f6``) as well as the read-ahead entries, with
200 ps of slack held from the clock tree on, above release 1.0's 170 ps
floor. The base is then judged by a trial: the saturation mapped onto the
spares in a copy of the routed partition and timed at SS with sign-off's
derates and no swap. Cells on the saturated paths with less than 10 ps of
slack in the trial take the SLVT flavour in the base itself, in its final
stage, and the trial is repeated until it passes.

The metal-only change maps the 19 gates of each sum's saturation (see
"Saturating accumulate") onto the nearest free spares of the same kind,
frees their tie pins and connects them, and routes only the nets that it
touched. Hold is repaired with spare buffers only. No cell is added,
removed, moved, resized or swapped, so the base layers, fill included, stay
as they are. The top's metal revision changes no top cell or wire.
