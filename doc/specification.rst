ISDB-T Mode 3 synchronizer
==========================

``isdbt_sync`` is the synchronizer of an ISDB-T demodulator for Mode 3 (8K FFT,
5617 active carriers, 13 segments) at all four guard ratios. It resamples and
derotates tuner samples for the FFT neighbor, finds coarse symbol timing and the
fractional frequency offset in the time domain, tracks timing and frequency on
the pilots of the returned bins, decodes TMCC, and time-interpolates the
scattered-pilot channel estimates for the equalizer. It is one flat block in
IHP SG13G2 at 115 MHz with 16 single-port 512x64 SRAM macros.

The ports, registers and word formats seen by integration are in
``doc/interface.rst``. This document covers the units, their arithmetic and
their timing, so that the reference model (``model/``) and the testbench can be
built from it.

Rates and sizes
---------------

=============================  ===========================================
quantity                       value
=============================  ===========================================
core clock ``clk``             115 MHz (8.695 ns)
tuner clock ``tuner_clk``      16.25 MHz, asynchronous to ``clk``
sample rate to the FFT         512/63 MS/s (8.127 MS/s)
resampling ratio               16.25 / (512/63) = 4095/2048 input samples per output
output sample spacing          14.15 ``clk`` cycles on average
FFT length                     8192 samples
guard lengths                  2048, 1024, 512, 256 (1/4, 1/8, 1/16, 1/32)
symbol period P                8192 + guard samples
active carriers                k = 0 to 5616; segment position p = k / 432
carrier path rate              one active carrier every two ``clk`` cycles
=============================  ===========================================

The carrier path's cycles per symbol are counted from the take of carrier 0
to the take of carrier 5616, 11,232 cycles at one carrier every two cycles.
Sent back to back, with the gap after carrier 5616 (FFT interface, bin side),
a symbol of bins takes 11,492 cycles, against at least 119,500 cycles of
``clk`` per symbol period at guard 1/32.

Carrier classes
---------------

Carrier positions and the pilot sequence are those of ARIB STD-B31
(Transmission system for digital terrestrial television broadcasting), chapter
3, in its sections on the OFDM frame structure and the pilot signals and its
carrier arrangement tables for Mode 3 with synchronous modulation in every
segment. Positions below are
absolute carrier indices k.

Scattered pilot (SP)
    k <= 5615, k mod 3 = 0 and (k mod 12) / 3 = n mod 4, where n is the symbol
    index within the frame.

Continual pilot (CP)
    k = 5616, in every symbol. Because 5616 mod 12 = 0 it is also an SP
    position when n mod 4 = 0, and it is handled as that SP position in the
    pilot store and the pilot products.

TMCC (52 carriers)
    70, 133, 233, 410, 476, 587, 697, 787, 947, 1033, 1165, 1289, 1319, 1474,
    1537, 1637, 1814, 1880, 1991, 2101, 2191, 2351, 2437, 2569, 2693, 2723,
    2878, 2941, 3041, 3218, 3284, 3395, 3505, 3595, 3755, 3841, 3973, 4097,
    4127, 4282, 4345, 4445, 4622, 4688, 4799, 4909, 4999, 5159, 5245, 5377,
    5501, 5531.

AC (104 carriers)
    10, 28, 161, 191, 277, 316, 335, 425, 452, 472, 614, 640, 683, 727, 832,
    853, 868, 953, 1012, 1061, 1088, 1144, 1195, 1277, 1394, 1397, 1414, 1432,
    1565, 1595, 1681, 1720, 1739, 1829, 1856, 1876, 2018, 2044, 2087, 2131,
    2236, 2257, 2272, 2357, 2416, 2465, 2492, 2548, 2599, 2681, 2798, 2801,
    2818, 2836, 2969, 2999, 3085, 3124, 3143, 3233, 3260, 3280, 3422, 3448,
    3491, 3535, 3640, 3661, 3676, 3761, 3820, 3869, 3896, 3952, 4003, 4085,
    4202, 4205, 4222, 4240, 4373, 4403, 4489, 4528, 4547, 4637, 4664, 4684,
    4826, 4852, 4895, 4939, 5044, 5065, 5080, 5165, 5224, 5273, 5300, 5356,
    5407, 5489, 5606, 5609.

Data
    every other carrier.

No TMCC or AC position is a multiple of 3, so they never coincide with an SP.
The class codes are 0 data, 1 SP, 2 CP, 3 TMCC and 4 AC.

Pilot sequence. The reference bit Wk of carrier k comes from the generator
x^11 + x^9 + 1, started with all eleven register bits at one for carrier 0 and
stepped once per carrier in ascending k. Wk is the register's bit 0 before the
step, and the step shifts the register right by one and loads
bit 0 xor bit 2 into bit 10. The per-segment initial values of ARIB STD-B31 are
the states of this register at each segment's first carrier. A pilot of
reference bit Wk is sent as 4/3 x (1 - 2 Wk).

TMCC sync words. Bits B1 to B16 of the TMCC frame are w0 = 0011010111101110
and w1 = 1100101000010001, alternating from frame to frame (ARIB STD-B31, chapter 3,
section on the TMCC signal, synchronizing signal). B0 is the differential reference. A frame has 204
symbols.

Units
-----

=========  ===================  ==================================================
instance   module               function
=========  ===================  ==================================================
u_tuner    tuner_if, cdc_fifo   tuner capture, 16-entry Gray-pointer FIFO into clk
u_farrow   farrow_resampler,    resampling by the timing NCO, FARROW_TAPS branches
           timing_nco
u_derot    derotator,           complex rotation by the frequency NCO
           freq_nco,
           sincos_table
u_corr     gi_correlator        guard correlation, peak search, angle at the peak;
                                owns u_corr_mem
u_fft      fft_if               sample skid buffer, window counter, bin capture,
                                ready, segment filter, configuration words
u_cfg      config_decoder       configuration packets into registers
u_seq      carrier_sequencer    carrier class, entry, symbol index, pilot
                                sequence, fill counts, pilot phase search
u_interp   sp_interpolator      data delay and pilot store in 15 macros, time
                                interpolation, equalizer words and status words
u_pilot    pilot_extractor      pilot products, 13 entry sums, timing and
                                frequency errors
u_loops    sync_loops           loop filters for both NCOs, lock
u_tmcc     tmcc_decoder         differential TMCC decisions, vote, frame sync
=========  ===================  ==================================================

Wrappers: ``sram_512x64`` (macro RM_IHPSG13_1P_512x64_c2_bm_bist with its
capture register), ``clock_gate`` (sg13g2_slgcp_1), ``sync_2ff`` and
``reset_sync``. No other module instantiates a kit cell or macro.

Internal strobes are one cycle wide and carry no backpressure unless a ready
or hold signal is named. All signed values are two's complement.

Time-domain path
----------------

Tuner interface and FIFO
~~~~~~~~~~~~~~~~~~~~~~~~

A sample is taken on a rising ``tuner_clk`` edge when ``tuner_valid`` and
``tuner_ready`` are both high. It is held in a capture register for one tuner
cycle and then written into a 16-entry FIFO of flip-flops. Each word has its
own clock gate, opened by the write to that word. The write and read pointers
are five-bit Gray counts, and each is synchronized into the other domain by
``sync_2ff``. The write side keeps only the Gray count, and a write changes
one stored pointer bit.

The write-pointer synchronizer on the clk side is clocked in every other
``clk`` cycle, through a gate opened by a flip-flop that toggles in every
cycle. The pointer moves at most once per tuner cycle, so it is still sampled
several times per move. The synchronized pointer is registered once more on
the same gated clock (``write_gray_seen``), and the read side compares and
loads only that copy. u_tuner's root enable flip-flop takes the copy's next
value from the synchronizer's second stage, so no first synchronizer stage
feeds logic. A written word is therefore shown to the read side 4 to 6
``clk`` cycles after its write, two cycles later than with the second stage
read directly, and the FIFO depth covers this. Each synchronizer stage has two
``clk`` periods (17.4 ns) to settle instead of one, so the mean time between
failures is longer than with a full-rate synchronizer, by a factor of about
exp(8.7 ns / tau), where tau is the resolution time constant of the flip-flop.

``tuner_ready`` is registered. It is high in the next tuner cycle when the
entries in use, counting the word in the capture register and a sample taken
at the current edge, are at most 14 against the synchronized read pointer, and
neither domain is in reset. The clk side presents the oldest entry as
``out_valid``, ``out_i`` and ``out_q`` and removes it when ``out_ready`` is
high. ``out_valid`` comes from the comparison of the read pointer with
``write_gray_seen``, and the word is selected by the registered binary
read pointer, so a word is read only after the synchronized pointer shows it.

Resets of the FIFO:

* ``tuner_ready`` and the ``tuner_up`` source flip-flop are reset by
  ``tuner_rst_n`` or ``rst_n``, asserted at once and released by a
  ``reset_sync`` on ``tuner_clk``. ``tuner_ready`` therefore falls as soon as
  either reset is asserted.
* The capture register, the write pointer and the read-pointer synchronizer
  on the tuner side are reset by ``rst_n`` alone, asserted at once and released
  by a second ``reset_sync`` on ``tuner_clk``. A tuner reset alone never clears
  them, so a pointer is never torn and a word being written is never cut.
  A sample taken just before a tuner reset is still written one tuner cycle
  later and is then discarded by the read side.
* The clk side is reset by the core reset only. ``tuner_rst_n`` never reaches
  a clk flip-flop. The ``tuner_up`` source rises one ``tuner_clk`` cycle after
  the tuner side leaves reset. It is synchronized into clk by a ``sync_2ff``,
  whose second stage is ``tuner_up_next``, and registered once more as
  ``tuner_up``, so that the registered enables of u_tuner and u_farrow take
  its next value from the second stage. ``tuner_up`` therefore rises and falls
  one clk cycle after the second stage.
  While ``tuner_up`` is low the clk side offers no sample and loads its read
  pointer from the synchronized write pointer, which is static because no
  sample is taken, so every word written before the reset is discarded.

The one-cycle delay of the ``tuner_up`` source covers a tuner reset shorter
than a tuner cycle, because a write still pending from before the reset then
lands before ``tuner_up`` can rise. Counted from that write, the word reaches
the read side within about 61 ns, and ``tuner_up`` rises no earlier than
140 ns (two tuner cycles and two clk cycles). After a core reset both sides
start empty. ``tuner_up`` is low until the third clk edge after the core
release.

If the clk side leaves reset after the tuner side (for example with clk
stopped across the release), the samples taken in between are not discarded.
The synchronized write pointer shows them only at the sixth clk edge after
the core release, when ``tuner_up`` is already high, so they are the first
samples read.

A tuner reset alone is seen by the core as a gap in the samples. The first
sample taken after the release is the first one that the resampler uses.

The flip-flops of u_tuner are clocked as follows.

=====================  ===========  ==========================================
clock                  flip-flops   content
=====================  ===========  ==========================================
``clk``                5            ``tuner_up`` and its synchronizer, root
                                    enable, synchronizer gate enable
``clk`` / 2            15           write-pointer synchronizer,
                                    ``write_gray_seen``
``tuner_clk``          22           two reset synchronizers, ``tuner_ready``,
                                    ``tuner_up`` source, write strobe, write
                                    pointer, read-pointer synchronizer
gated ``clk``          10           read pointer
gated ``tuner_clk``    340          capture register, 16 words
=====================  ===========  ==========================================


Resampler and timing NCO
~~~~~~~~~~~~~~~~~~~~~~~~

The timing NCO holds the input position as the number of samples still to be
taken from the FIFO and a 22-bit fraction. At each output evaluation the
position advances by

    inc = 4095 x 2^11 + ratio_offset + pending phase steps     (units of 2^-22 input samples)

The new position is computed and loaded in the cycle after the evaluation, in
which ``ratio_offset`` (24-bit signed) is sampled. A
``phase_step`` (24-bit signed, same units) is added once, at the first
evaluation in or after the cycle of its ``phase_step_valid`` pulse. Steps
that arrive before that evaluation add up without wrapping, so the tuner may
pause across many loop updates. When the new position would fall below the
current sample (fraction plus increment negative), it is set to the current
sample with a zero fraction. The integer part of the new position is the
number of samples to take before the next evaluation, and all of them are
taken.

The sum of the nominal increment and the pending steps is exact from -4,100
to 4,098 samples plus its fraction, which is more than 2,000 steps of the
largest size either way. A step that would take the sum past a limit leaves
it at that limit plus the fraction of the full sum. The NCO keeps the sum
within -6 to 5 samples and counts pairs of whole samples beyond that range
in a separate register, so each step moves at most two samples between them
and the position adder keeps 27 bits. While pairs are counted the sum lies
in 2 to 5 samples (positive count) or in -6 to -3 samples (negative count,
where every update is clamped). At the update the integer part of the
27-bit result gives up to seven samples, and the counted pairs are taken
after them.

The resampler keeps a window of FARROW_TAPS samples. Each sample taken is
written in place over the oldest one, and a slot pointer gives the order, so a
sample loads 20 flip-flops whatever the number of taps. Counting in that order
from the oldest sample at 0, the base sample is entry FARROW_TAPS/2 - 1
(integer division), and mu is the fraction truncated to 12 bits. The window
nodes relative to the base sample are:

=======  ======================
TAPS     nodes
=======  ======================
3        0, 1, 2
4        -1, 0, 1, 2
5        -1, 0, 1, 2, 3
6        -2, -1, 0, 1, 2, 3
=======  ======================

The interpolator is a Farrow structure of FARROW_TAPS branches with the
Lagrange weights of these nodes, evaluated in mu by Horner's rule. The output
is the interpolated value times 4, rounded and saturated to 12 bits. In
one-segment reception only the linear interpolation between the base sample
and the next one is used.

An evaluation is made when the window holds the samples around the position,
``tuner_up`` is high, ``hold`` is low and at least 7 cycles have passed since
the previous evaluation. After a core reset, and in every
cycle in which ``tuner_up`` is low, the position restarts: the resampler takes
FARROW_TAPS new samples and evaluates at the base sample with mu = 0, so the
first output after a restart is 4 times that sample. The window takes at most
one sample per cycle, and none in the cycle after the position update (cycle
1 after an evaluation is the update, so samples are taken from cycle 3 on).
This keeps the position adder out of the registered root enables of u_farrow
and u_tuner, and it costs no throughput because the next evaluation waits
until cycle 7.

The Horner steps of an evaluation are made in the cycles that follow it, one
step per cycle, each a product with mu and the addition of the next branch.
The window and mu are read straight from their registers. Both hold still in
the evaluation cycle and the next. Longer pipelines keep a copy of mu, and
they either keep the samples that their later steps need or take no sample
until the window has been used. Each step loads its own register once per
evaluation, so a result never waits for a later evaluation.

=======  ================================================  ==============
TAPS     registers loaded, by cycle after the evaluation   ``out_valid``
=======  ================================================  ==============
3        0: branch half sums, 1: top branch sum, 2:         cycle 5
         branch-1 term and copies of the base sample and
         mu, 3: sum, 4: ``out_i``, ``out_q``
4, 5     0 to TAPS - 3: terms, TAPS - 2: sum, then the      cycle TAPS + 1
         scaled sum and ``out_i``, ``out_q``
6        0: branch half sums, 1 to 4: terms, 5: sum, then   cycle 8
         the scaled sum and ``out_i``, ``out_q``
=======  ================================================  ==============

The output stream is the evaluation stream delayed by a fixed number of
cycles, so outputs keep the spacing of their evaluations (at least seven
cycles) and a restart only leaves a gap. Six taps register their branch sums
in two halves in the evaluation cycle (FRONT is 1), because the window select
and the weighted taps leave no time for a multiply in the same cycle. Three
taps do the same and also register the top branch sum in cycle 1 and the sum
of the last step in cycle 3 (FRONT is 2), so that no cycle holds more than
one multiply and one add. With five or six taps no sample is taken in cycles
2 to TAPS - 3 + FRONT after an evaluation, and no new evaluation is made
then.

Schedule at three taps. The stages after cycle 1 never hold back a sample
or an evaluation. A sample is taken in every cycle from cycle 3 on in which
one is still needed and a word is offered, and an evaluation is made as soon
as the rules above allow. This holds for every sample spacing, because no
stage depends on when the next sample arrives:

* No sample is taken in cycles 0 to 2 after an evaluation. The window
  therefore still holds the evaluation's samples in cycle 2, when the base
  sample is copied and the one-segment slope is formed.
* Evaluations are at least seven cycles apart, and every register of the
  table is read only in the cycle after it is loaded (the half sums in cycles
  1 and 2). A register is therefore never reloaded by the next evaluation
  before it has been read. The last step reads a copy of mu taken in cycle 2.

Samples are written into u_tuner's FIFO at most once per tuner cycle (7.08
``clk`` cycles on average). After a hold or a gap the FIFO offers its stored
words in consecutive cycles, and the resampler takes one in every cycle in
which it still needs a sample, so a burst only moves the cycles in which
samples are taken. When ``hold`` rises, samples from at most two evaluations
can still reach u_fft, within its eight free entries, because a sample spends
at most 8 cycles in u_farrow and 3 in u_derot.

Sample spacing. The resampler makes no evaluation in the 6 cycles after one,
so that every derotated sample reaches u_corr at least 7 cycles after the
previous one, the time that the correlator's steps take. Without this rule
the block's own sample path gives shorter spacings:

* The FIFO's write pointer is seen on the ``clk`` side every other cycle, so
  tuner samples reach the read side 6 or 8 cycles apart, and an evaluation
  that needs one new sample would follow the previous one by 6 cycles.
* After a hold or a gap the FIFO offers stored words in consecutive cycles.
  While the skid buffer in u_fft empties and fills again, evaluations that
  need two samples would then follow each other every 4 cycles, and one that
  needs no new sample (after a negative phase step) would come 2 cycles after
  the previous one.

The stages after the evaluation and u_derot delay every sample by a fixed
number of cycles, so the 7 cycles hold at u_corr and at the input of u_fft.
The rule costs no throughput. An output needs about two tuner samples, 14.15
cycles on average, and after a hold the resampler still takes stored samples
at two per 7 cycles, about twice the rate at which they arrive.

In one-segment reception the branch-1 term register is loaded with the
linear slope of the base sample and the next one, and the registers of the
higher terms keep their clocks off. The multiplier input of the highest
branch is held at zero to keep that logic still. At three taps the top branch
register is loaded with zero instead. The branch-1 term is formed in cycle 2
but follows the mode of cycle 1, like the top branch register, through a
mode bit loaded in cycle 1. The arithmetic of both modes is the same as the
Farrow structure above, bit for bit.

Mode changes. u_farrow reads its own copy of ``oneseg``, which is loaded in
the cycle in which ``mask_change`` is high, so the resampler changes mode one
cycle after the CONTROL register in u_cfg. The copy sits beside the datapath,
because u_cfg is placed at the bin interface across the block and the wire
would otherwise lie ahead of the first Horner registers. The later change is
safe because the mode selects only the values that u_farrow computes. The
cycles in which a sample is taken, an evaluation is made and an output is sent
do not depend on the mode. The sample stream has no fixed cycle relation to
the bin stream that carries the packets, so a change can meet an evaluation in
any of its cycles. u_farrow therefore gives the outputs it would give to a
packet applied one cycle later, and every other unit still changes with the
packet. The testbench checks the resampler outputs against ideal interpolation
within a tolerance, not cycle by cycle against the model, at a mode change as
elsewhere.

At a change to full-seg reception, an evaluation made in the cycle in which
``mask_change`` is high leaves the full-seg registers unloaded, and its output
is formed from the branch terms of the last full-seg evaluation, so that one
output is not an interpolation of its window. A change to one-segment
reception gives every output from one mode or the other.

The root clock gate opens only in cycles in which a sample is taken, an
evaluation or one of its steps is made, ``out_valid`` is high, a phase step
arrives, or a restart is pending, and in the 6 cycles after each evaluation.
Below it, each window slot, each Horner register, the fraction of the timing
NCO, the count of pairs still to take, the phase step sum and the copy of
``oneseg`` have their own gates, opened only when they load. The root gate
also opens in the cycle of ``mask_change``. At FARROW_TAPS = 3 the resampler
has 388 flip-flops in the synthesized netlist. Of these, the 60 window
flip-flops load 20 at a time and the branch half sums (88) load in full-seg
reception only. The top branch sums (26), the branch-1 terms (26), the copies
of the base sample (20) and of mu (24), the mode of the branch-1 term (1),
the sums (32) and the outputs (24) load once per evaluation. The fraction
(22) loads once per position update, the count of samples still to take
beyond the first seven (12) at a position update and at each sample it
counts, the phase step sum with its count of pairs (38) at each phase step,
and the copy of ``oneseg`` once per change of mode.

Error against ideal band-limited interpolation, for a 10-bit input whose
components lie within 3.2 MHz of DC (0.3 MHz in one-segment reception), with
A the sum of the component amplitudes in output LSB (4 times the input
amplitude):

=======================  ===================  =====================================
TAPS                     bound (output LSB)   measured, 8 tones at full scale
=======================  ===================  =====================================
3                        0.112 A + 8          44.7
4                        0.049 A + 8          18.9
5                        0.029 A + 11         12.1
6                        0.014 A + 10         8.1
one-segment, any TAPS    0.0017 A + 6         4.0
=======================  ===================  =====================================

The first term is the Lagrange interpolator's own error at 3.2 MHz (0.3 MHz
for linear interpolation). The second covers the fixed-point arithmetic, the
input rounding and the truncation of mu. At full scale (A = 2044) the
bound for TAPS = 4 is 108 LSB, and it is reached by a single tone near
3.2 MHz. The measured column is the largest error over about 19,000 outputs
of eight tones with amplitudes summing to full scale, one of them at the band
edge.


Derotator and frequency NCO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frequency NCO holds a 24-bit phase in units of 2 pi / 2^24 and adds the
sign-extended 20-bit ``freq_word`` once per sample. Each sample is multiplied
by exp(-j phase), where the phase is the one held before that sample's
addition, so a change of ``freq_word`` first affects the following sample. A
positive ``freq_word`` removes a positive frequency offset.

The rotation uses the top 17 bits of the phase. Bits 23 and 22 give the
quarter turn, which is applied exactly by exchanging and negating the
coefficients. Within the quarter turn the angle is folded into one octant,
mirrored about pi / 4 when bit 21 is set, and cosine and sine then exchange
roles. Bits 21 to 15 address the 128-entry table ``sincos_table``. Entry n,
with k = n below 64 and k = 127 - n above, holds cos and sin of the octant
angle (k + 1/2) pi / 256 at 2^14, plus 2 for rounding, and the slopes -2 pi
sin and 2 pi cos at 2^5, negated in the mirrored half because the residual
runs backwards there. Bits 14 to 7, with bit 14 inverted, give a signed
residual r, and each coefficient is moved from the entry centre by one
first-order step of (2r + 1) x 2 pi / 2^18 radians, that is, cos (c + e) is
taken as cos c - e sin c. The step is a radix-4 Booth product whose five
lowest columns are dropped. The coefficients are 13-bit magnitudes at 2^12,
and phase 0 gives exactly 4096 and 0, so the input then passes unchanged.

Each output component is the signed sum of two products of a 12-bit input
component and a 13-bit coefficient magnitude, each product truncated to
2^-4. The sum plus one half is truncated to an integer and saturated to
12 bits. Two multipliers are shared between the components: they take I in the
strobe cycle and Q, held from the strobe, in the next.

=====  =====================================================  ==================
cycle  loaded at the end of the cycle                         gate enable
=====  =====================================================  ==================
0      phase advanced, products of I, Q held                  ``in_valid``
1      products of Q, coefficients and quarter turn of the    cycle 1 flag
       next sample from the advanced phase
2      rounded and saturated ``out_i``, ``out_q``             cycle 2 flag
3      ``out_valid`` high
=====  =====================================================  ==================

Cycle 0 is the cycle in which ``in_valid`` is high. A sample leaves u_derot
three cycles after its strobe whatever follows it, so the output stream is the
input stream delayed by three cycles, and no sample waits for a later one.
Because the next sample's coefficients are loaded in cycle 1, strobes must be
at least two cycles apart. The resampler guarantees this, since its
evaluations are never in consecutive cycles. At most two samples are in
u_derot at once, and at most two reach u_fft in or after the first cycle in
which ``hold`` is high.

``u_root_gate`` opens only in cycles 0 to 3 of a sample, and the registers of
each cycle have their own gate below it. u_derot has 157 flip-flops, and apart
from the three cycle flags each is clocked once per sample.

The bound for verification is 2 LSB per component against exact rotation of
the 12-bit input, rounded and saturated the same way. The measured error over
2,000,000 random samples and phases, a fifth of them at the full-scale
corners, is:

============================================  ===============================
measure                                       result
============================================  ===============================
difference after rounding and saturation      at most 1 LSB (1 LSB in 9.8%)
largest difference before the final rounding  0.71 LSB
mean difference                               +0.04 LSB
============================================  ===============================


Guard correlator
~~~~~~~~~~~~~~~~

For each derotated sample s(n) the correlator keeps the sign bits of I and Q.
With a(n) = sign(I) + j sign(Q), each sign taken as +1 for a value of zero or
more and -1 otherwise, the product is p(n) = a(n) conj(a(n - 8192)), whose
parts lie in {-2, 0, 2}. The running sum S(n) adds p(n) and removes
p(n - G), where G is the guard length.

Samples are counted from 0 after a start (reset or ``reacquire``). The first
8192 samples only fill the history, and their products are taken as zero, so
the sum holds the products of samples 8192 onwards and is full from sample
8192 + G - 1. A sample in the same cycle as ``reacquire`` is ignored.
Samples arrive at least 7 cycles apart, the spacing that the resampler keeps
between its evaluations (Resampler and timing NCO, sample spacing), so every
sample runs all of its steps below. A sample in the 6 cycles after the
previous one would cut that sample's remaining steps.

Memory. u_corr_mem holds the sign history and the product delay. Sample n
lives in history word (n mod 8192) / 32 and its product in delay word
(n mod G) / 16. Addresses 384 to 511 are not used.

=========  =====================================================================
address    content
=========  =====================================================================
0 to 255   history word w: bits 2j+1 and 2j are the I and Q sign bits (1 for
           negative) of sample 32w + j
256 to     delay word 256 + w: bits 4j+3 to 4j are the halved product of
383        position 16w + j as {re[1:0], im[1:0]}, each part -1, 0 or 1
=========  =====================================================================

The current history word and delay word are held in two 64-bit registers
that are written a slot at a time. Sample n writes its sign pair into history
slot n mod 32 after the old pair there has been taken out, and one cycle later
writes its product into delay slot n mod 16 after the old product has been
taken out. Both registers are read through a multiplexer at the slot index.
Each has a clock gate per byte (four history slots or two delay slots), opened
only for the slot being written and for the reload from the macro once per
word. At a word end the register is written to the macro, and the next word is
read into it. The macro write data is the delay register for addresses 256 and
up and the history register otherwise. Cycle 0 below is the cycle of the
sample strobe, and every action takes effect at the clock edge that ends its
cycle.

=====  =======================================  ===================================
cycle  registers                                macro
=====  =======================================  ===================================
0      sign pair into its slot, old pair out
1      product into its slot, old product out
2      sum, position                            write the history word (at a
                                                history word end)
3      magnitude                                write the delay word (at a delay
                                                word end)
4      peak comparison, index                   read the next history word, or the
                                                next delay word when only the delay
                                                word ended
5      period end: window load or position      read the next delay word (at a
       report, angle start                      history word end)
6      history register reloaded; delay
       register reloaded when only the delay
       word ended
7      delay register reloaded (at a history
       word end)
=====  =======================================  ===================================

Cycle 7 may be cycle 0 of the next sample.

The products of the first 8192 samples after a start are zero, so they are not
stored. Delay words are written from sample 8192 onward and read only once the
sum is full, from the word end at sample 8192 + G - 1. History words are read
from the word end at sample 8191 onward. Before that the registers are written
slot by slot and their old contents are not used.

Every read in this schedule is of a word written at least G samples earlier,
and no read and write fall in one cycle.

Acquisition. From the first full sample the magnitude \|Re S\| + \|Im S\| is
searched over periods of P samples. The peak is the first sample of the
period with the largest magnitude. When its magnitude is at least
CORR_THRESHOLD the peak is taken as the last sample of a symbol. Otherwise the
next period is searched. With m the peak's index within its period (0 to P-1),
the correlator pulses ``win_load`` in cycle 6 after the last sample of the
period, with

    ``win_count`` = (m + G + 1) mod P,

the number of samples after the ``win_load`` cycle before the first window
start (0 when the next sample starts the window). The angle of S at the peak
is found by the vectoring CORDIC of this document, whose prescaling shift is
always zero here. ``acq_valid`` pulses and ``acq_done`` rises 16 cycles after
``win_load``, with ``acq_freq`` = angle / 32 rounded toward zero and sign
extended to 20 bits.

The acquisition latency, counted in samples from a start to ``win_load`` when
the first search passes, is 2 (8192 + G) - 1. Each failed search adds P.

=====  ======  =========================
guard  P       samples to ``win_load``
=====  ======  =========================
1/4    10240   20479
1/8    9216    18431
1/16   8704    17407
1/32   8448    16895
=====  ======  =========================

Note that the angle of a sign-bit correlation is not linear in the frequency
offset. For a rotation theta over 8192 samples its expected value is the
angle of (2/pi) asin(cos theta) + j (2/pi) asin(sin theta), which is exact at
multiples of 45 degrees and up to about 4 degrees off between them. The
frequency loop removes the rest.

Tracking. After acquisition the search goes on in periods of P samples
centred on the expected last sample of each symbol, from P/2 samples before
it to P/2 - 1 after it. The period in progress at acquisition, that is the
one holding the first sample after the searched period, is not searched. At the end of each searched period ``pos_valid`` pulses with

    ``pos_offset`` = (peak index in the period) - P/2, saturated to -127..127,

which is positive when the symbol ends later than the window assumes. No
threshold applies. A ``win_step`` of d samples moves the expected position by
d, and the period in progress is then not reported. The step takes effect
before the next sample is counted. A positive step of d makes the next d
samples a short period of their own, which is not searched and counts as one
period of the one-segment cycle. A negative step moves the start of the
period in progress back by -d samples, and that period is not reported.

One-segment tracking. While ``oneseg`` is high the tracking search runs on a
cycle of four periods. The first period after acquisition is searched and
reported. The correlator then halts for two periods, refills during the third
and searches the fourth, so ``pos_valid`` pulses at the end of every fourth
period. A halted correlator makes no macro access. Its root gate opens only in
sample cycles and in the cycle after a period end, and only the step counter
and the 14-bit period index are clocked, so that the period boundaries stay
where they were. The refill clears the positions, the fill and the sum at the first
sample of its period, exactly as a start does. Because 8192 + G - 1 = P - 1,
the sum is full at the last sample of the refill period, and the searched
period sees the same sums and reports the same ``pos_offset`` as a correlator
that had run without a halt. A ``win_step`` that moves the boundary earlier
during a refill leaves at most 8 samples at the start of the searched period
without a full sum, and these are not searched. A change of ``oneseg`` takes
effect at the next period end. A change to one-segment reception starts the
cycle there, with its two halted periods. After a change to full-seg reception the cycle
runs on to its searched period, and from then on every period is searched.
Acquisition is the same in both modes.

Correction time. u_loops averages the reports into the position correction c
and applies c at every symbol update, moving the sampling position by c/32
samples per symbol. It averages 16 reports in full-seg reception and 4 in
one-segment reception, so c is renewed every 16 symbols in both and acts for
16 symbols, removing half of the measured offset per renewal. An offset of 8
samples falls below 1 sample within about 48 symbols in full-seg reception
and within about 53 in one-segment reception.

``reacquire`` clears the running sum, the fill, the search and ``acq_done``.
Products are not cleared in the macro, because every delay word is rewritten
with real products before it is read. The window counter in u_fft keeps
running until the next ``win_load``. A change of guard ratio in u_cfg pulses
``reacquire``.


FFT interface, sample side
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every derotated sample enters an 8-entry skid buffer whose head entry drives
``fft_smp_i``, ``fft_smp_q`` and the window flag from flip-flops at the north
edge. ``hold`` is high while any entry is occupied, that is while fewer than
8 are free, and the derotator may deliver up to 8 samples after it rises.

The head word is offered with ``fft_smp_valid`` high until it is taken.
``fft_smp_ready`` only enters flip-flops, so after a take ``fft_smp_valid``
is low for one cycle while the next word moves to the head, and the port
moves at most one sample every two cycles. ``fft_window`` is high only with
``fft_smp_valid``.

Window counter. ``win_load`` arms the counter. Counting the samples that
arrive after the ``win_load`` cycle from 0, sample ``win_count`` starts a
window, and every P samples after that another one does. P is taken from the
guard ratio at each window start, so a guard change takes effect from the
window after the next start. A sample in the same cycle as ``win_load``
belongs to the old count. Before the first ``win_load`` after reset
``fft_window`` is never high.

A ``win_step`` of d samples (signed, -8 to 7) moves the next window start by
d. It is applied in the first following cycle without a sample. When the
moved start would fall before the next sample, the following start is moved
instead and one window is left out. Steps before the first ``win_load`` are
ignored.

Moved windows. The first window start after a ``win_load`` or a
``win_step`` is marked moved. u_fft queues one flag per window start, up to
four (a fifth is lost), and pops one at each ``fft_bin_first`` taken. The
popped flag is ``bin_moved`` for the whole symbol. An empty queue gives 0.


FFT interface, bin side
~~~~~~~~~~~~~~~~~~~~~~~

``fft_bin_ready`` comes from a flip-flop. It is high in a cycle when, in the
cycle before, ``carrier_room`` was high and no word was taken. It is therefore
low in the cycle after every take, so takes are at least two cycles apart. It
also stays low from the take of carrier 5616 until ``status_done``, and is
high again 259 cycles after the edge at which carrier 5616 is taken, two
cycles after ``status_done``. It is low in reset and in the first cycle after
the release. With no word offered it can still fall at the third edge after
the last take, when that carrier reaches u_interp and ``carrier_room`` falls.
From then on it does not fall again before a take, and it rises when the
output queue regains room; it stays high while ``carrier_room`` is high.

A word is taken at an edge where ``fft_bin_valid`` and ``fft_bin_ready`` are
both high. The north capture registers (``fft_bin_re``, ``fft_bin_im``,
``fft_bin_first``, ``fft_bin_tag``) are loaded only at a take, and hold their
value in ``test_mode``. In one-segment reception the capture registers of
``fft_bin_re`` and ``fft_bin_im`` are loaded only for tagged words, for words
with ``fft_bin_first`` and for carriers 2592 to 3023, which are known at the
take from the previous carrier number. ``bin_re`` and ``bin_im`` therefore
hold their value over dropped carriers. Carrier 0 is always loaded, because a
packet that ends one-segment reception can take effect in u_cfg at the very
edge at which the next carrier 0 is taken. A word taken at edge E is decoded in the next cycle,
and its outputs are registered at edge E+1 and seen in the cycle after it.
``bin_re``, ``bin_im`` and ``cfg_word`` are the capture registers, which
hold until the next take at least two cycles later.

======================  ==============================================================
output                  behavior
======================  ==============================================================
``bin_k``               0 for an untagged word with ``fft_bin_first``, else the
                        previous carrier plus 1
``bin_valid``           one cycle per carrier passed on: every carrier, or in
                        one-segment reception only 2592 to 3023
``bin_first``           with ``bin_valid`` of carrier 0 (never in one-segment
                        reception)
``sym_start``           one cycle with carrier 0, also in one-segment reception
``sym_end``             one cycle, the cycle after carrier 5616 is output
``bin_moved``           the popped moved flag, from carrier 0 to the next carrier 0
``cfg_valid``           one cycle per tagged word; ``cfg_word`` = {fft_bin_re,
                        fft_bin_im}
``cfg_between``         a level: high after reset until the first carrier 0 and
                        from carrier 5616 to the next carrier 0, low in a symbol
======================  ==============================================================

A symbol runs from a carrier 0 to carrier 5616. Untagged words without
``fft_bin_first`` outside a symbol are taken and dropped, and a carrier 0
inside a symbol starts a new one without ``sym_end``. ``fft_bin_first`` is
ignored on tagged words.

Only ``fft_bin_ready`` is clocked in every cycle. Below the root gate of
u_fft, the sample-side registers (skid buffer control, ``fft_smp_valid``,
``fft_window``, window counter control), the bin-side registers and the queue
of moved flags have their own gates, each opened only in the cycles in which
its registers can change.


Carrier path
------------

Sequencer
~~~~~~~~~

u_seq registers each carrier with its class, entry, symbol index, Wk and the
fill count of its entry, one cycle after ``bin_valid``. Carriers must arrive in
ascending order without gaps, from carrier 0 in full-seg reception and from
carrier 2592 in one-segment reception. The running state (pilot generator,
entry, position within the entry, k mod 12 and the pointer into the TMCC and
AC positions) steps with each carrier and is loaded at carrier 0 and again at
carrier 2592. There the generator is loaded with 0x10B (bit 0 = 1), the state
reached by stepping from carrier 0, so Wk is right in both modes. Carrier 5616
has class CP in every symbol.

Entries. In full-seg reception the entry is k / 432, with k = 5616 in entry
12. In one-segment reception the 432 carriers of segment 0 form 13 sub-bands in
order: entries 0 to 2 of 34 carriers and entries 3 to 12 of 33.

Symbol index. The running index n mod 4 (``car_sym``) advances at each
``sym_start``. The first symbol after reset has index 0, and the index is
corrected by the pilot phase search. For every symbol u_seq adds the exact
power re^2 + im^2 of each carrier with k <= 5615 and k mod 3 = 0 into one of
four sums by (k mod 12) / 3. The power does not depend on the channel phase,
so a pilot at 4/3 gives 1.78 against 1.0 for unit-power data at any phase. An
amplitude such as ``|re| + |im|`` does not separate them, because a QPSK
carrier at a channel phase of 0 gives 1.41 against 1.33 for the pilot. The
sums are unsigned and 32 bits wide, which holds 468 carriers of at most 2^23
without wrapping. The squares are registered in the cycle after ``car_valid``,
and a sum adds its low 16 bits in the next cycle and its high 16 bits with the
registered carry in the cycle after that, so no add is wider than 16 bits.
The four sums restart at each ``sym_start``, so the sums of a symbol cut by a
carrier 0 are dropped. At ``sym_end`` the phase with the largest sum (the lowest on a tie) is the
symbol's measured index. When it differs from the running index, the running
index is corrected so that the next symbol gets the measured index plus one,
every fill count is restarted and ``idx_known`` falls. ``idx_known`` rises
after two consecutive symbols whose measured index equals the running one. The
loops are not updated while ``idx_known`` is low. ``sym_index`` is the
measured index of the last completed symbol.

Fill counts. Each entry counts the symbols completed since its restart,
saturating at 8, and steps at ``sym_end``. All counts restart on reset, on an
index correction, on ``restart`` (a change of the segment mask or a loss of
lock), on a symbol whose ``bin_moved`` is set and on a symbol that cuts the
previous one. The last two count as the first new symbol. ``car_fill`` is the
count of the carrier's entry during the symbol. Every restart is common to all
entries, so the 13 counts are always equal and u_seq keeps one count. The
details are:

* A symbol with an index correction ends with a count of 0.
* ``bin_moved`` with ``sym_start`` or any carrier of a symbol sets the count
  to 0 at once, so every carrier of the moved symbol has ``car_fill`` = 0 and
  the symbol ends with a count of 1.
* ``restart`` sets the count to 0 in the cycle it is seen.
* A ``sym_start`` between a ``sym_start`` and the next ``sym_end`` cuts the
  symbol in progress. Like ``bin_moved``, it sets the count to 0 at once, so
  the new symbol has ``car_fill`` = 0 and ends with a count of 1.

Cut symbols. A symbol cut by a carrier 0 has no ``sym_end``, so it gives no
measured index, no ``sym_done``, no fill step and no status word. Its four
sums are cleared at the new ``sym_start``, together with the high half of
an addition still in progress.

End of symbol. ``sym_end`` must come with or after the ``bin_valid`` of
carrier 5616. ``sym_done`` pulses 7 cycles after ``sym_end``. By then the last
carrier's pilot and TMCC feeds and its equalizer word have left u_interp, and
``idx_known``, ``sym_index`` and the fill count have been updated.

Interpolator memories
~~~~~~~~~~~~~~~~~~~~~

Data word of carrier k: macro u_data_mem_(k/512), address k mod 512.

======  =====================================================
bits    content
======  =====================================================
19:0    carrier value of symbol n-1 {re[9:0], im[9:0]}
39:20   symbol n-2
59:40   symbol n-3
63:60   zero
======  =====================================================

Pilot word of pilot position k/3 (k mod 3 = 0): macro u_pilot_mem_((k/3)/512),
address (k/3) mod 512.

======  =====================================================
bits    content
======  =====================================================
23:0    latest estimate {re[11:0], im[11:0]}
47:24   previous estimate, four symbols before the latest
63:48   zero
======  =====================================================

Schedule. Each carrier reads its data word and, when k mod 3 = 0, its pilot
word in the same cycle. Reads are issued on one phase of a two-cycle slot and
writes on the other. The read data is captured at the macro's pin edge one
cycle after the read, the new word is formed in the next cycle, and carrier k
is written in the write slot after carrier k+1 has been read. Every carrier
rewrites its data word. A pilot word is rewritten only in the symbols in which
its carrier is an SP.

Pending writes. Carriers ascend within a symbol, so only a carrier 0 can read
a word whose write is still pending. This happens when it cuts a symbol 2 or
3 cycles after that symbol's own carrier 0 (``car_valid`` to ``car_valid``).
u_interp marks such a read at ``car_valid``, and 3 cycles later the pending
word is forwarded in place of the read data. The data slice of u_data_mem_0
and ``oldest_a`` take the data word that the earlier carrier 0 writes, formed
from its registered new value d and held word. The pilot slice of
u_pilot_mem_0, ``latest`` and ``previous`` take its pilot word in the same
way, but only when the earlier carrier 0 was SP-now, because otherwise no
pilot write is pending. The write itself still takes place, and the later
carrier 0 writes its own word after it. Carrier 0 is never a TMCC carrier,
so the TMCC feed needs no forwarding.

Because carriers may arrive with any spacing of two cycles or more, the slots
are not fixed to even and odd cycles. The read of a carrier is issued in the
cycle after its ``car_valid``. Its write follows 3 cycles after the read, or 4
when the next carrier's read falls in that cycle. Only the macros of the
current carrier are enabled, one data macro and at most one pilot macro, so
one-segment reception enables only u_data_mem_5 and u_pilot_mem_1.

The write word is held beside each macro (bits 59:20 of a data word, 47:24 of
a pilot word), and only the new value d or e, the address and the selects are
shared. These registers are loaded 3 cycles after ``car_valid`` and never
change in a write cycle.

=================================================  ======
event                                              cycles
=================================================  ======
``bin_valid`` to ``car_valid``                     1
``car_valid`` to macro read                        2
``car_valid`` to ``pil_valid`` and ``tm_valid``    4
``car_valid`` to ``eq_valid`` with an empty queue  5
=================================================  ======

Output queue. Carrier words and status words pass through an 8-word queue
whose head drives ``eq_*`` from flip-flops. ``carrier_room`` is high while the
words in the queue plus the carriers in u_interp are at most 3. This leaves
room for 3 more carriers between a take at the north edge and ``car_valid``
(a take-to-``car_valid`` latency of at most 6 cycles), one take in the cycle
after ``carrier_room`` falls, and the status word. With ``eq_ready`` held high
``carrier_room`` never falls.

The status word is queued in the cycle of ``stat_valid``, and ``status_done``
pulses in the next cycle. ``stat_valid`` must not come while a carrier is in
u_interp, which holds when it follows ``sym_done``.

Arithmetic
~~~~~~~~~~

For carrier k in symbol n with bin (re, im):

* Stored value: d = sat10((x + 2) >>> 2) for each part, saturated to -512..511.
  New data word = {4'b0, word[39:0], d}, and the output value is word[59:40].
* Pilot estimate: e = (1 - 2 Wk) x bin per part, with -2048 negated to 2047.
* With j = (k mod 12) / 3 and SP-now meaning j = n mod 4:

  - SP now: lower = latest, upper = e, w = 1; the new pilot word is
    {16'b0, latest, e}.
  - otherwise: lower = previous, upper = latest, w = ((n - j) mod 4) + 1,
    which is 2, 3 or 4.

  The estimate for symbol n-3 is (lower x (4 - w) + upper x w + 2) >>> 2 per
  part, which always fits 12 bits.

Output word. One word per carrier of the processed mask, once the carrier's
entry has ``car_fill`` >= 3. Its layout is in ``doc/interface.rst``. The
estimate field is zero and ``est_valid`` low for k mod 3 != 0. For k mod 3 = 0
``est_valid`` is high when ``car_fill`` = 8. The estimate field is zero
whenever ``est_valid`` is low, because the stored estimates may not yet be
real. The class field gives the carrier's class in symbol n-3, and the symbol
index field is (n + 1) mod 4.

Pilot feed to u_pilot (every SP-now carrier): entry, e and latest, with
``pil_use`` high when ``car_fill`` >= 4 and ``pil_cp`` high for carrier 5616.
TMCC feed to u_tmcc (every TMCC carrier): d and the stored value of symbol
n-1, with ``tm_use`` high when ``car_fill`` >= 1. The stored values in both
feeds are defined only while ``pil_use`` or ``tm_use`` is high.

Cut symbols. The carriers of a cut symbol below the cut are processed as in a
full symbol. They rewrite their words, send their carrier words and feed
u_pilot and u_tmcc, which discard the cut symbol's products and decisions at
the next ``sym_start``. The carriers from the cut on keep their words from the symbol before. Because
the cut restarts the fill count, no carrier word is sent again until every
entry holds three real symbols of the new fill, and ``est_valid`` again needs
``car_fill`` = 8, so no word mixes values or estimates from before and after
the cut.

Pilot extractor
~~~~~~~~~~~~~~~

Each pilot with ``pil_use`` gives the product q = e x conj(latest), both parts
arithmetic-shifted right by 8, and adds it into its entry's sum in a
read-modify-write of the 13-entry array. q is exact for every pair of 12-bit
inputs. A real product of -2048 by -2048 is 2^22, so the products and their
partial sums are held in 24 bits and the shifted terms in 17 bits, since the
real part reaches 2^23 >>> 8 = 32,768. The parts of a sum are 24-bit signed
and never wrap, because an entry takes at most 37 products of magnitude at
most 32,768, so each part stays below 2^21 in magnitude. ``pil_cp`` needs no
separate treatment, because carrier 5616 arrives with ``pil_entry`` = 12 in
the symbols in which it is an SP. The sums are cleared at ``sym_start``. An entry is used in a symbol when
it took at least one product.

The four real products of a pilot are formed one per cycle in a shared
multiplier, so the ``pil_valid`` pulses of one symbol must be at least 6
cycles apart. SP-now carriers are 12 carriers (24 cycles) apart, so this is
always met within a symbol. The product reaches its entry 6 cycles after
``pil_valid``.

Cut symbols. A carrier 0 that cuts a symbol can bring an SP-now pilot 2
cycles after the last pilot of the cut symbol, and because the feed lags the
carrier by 5 cycles, pilots of the cut symbol still arrive up to 3 cycles
after the new ``sym_start``. u_pilot therefore drops every pilot from
``sym_start`` to 3 cycles after it (the 2-bit ``flush`` count) and abandons
the product in flight at ``sym_start``. The sums cleared at ``sym_start``
then take every pilot of the new symbol and none of the cut one, and the cut
symbol gives no F, T or ``err_valid``, because it has no ``sym_done``.

The same multiplier forms the split products of T after the F pass. Both
multiplier operands are registers, loaded at every edge of u_pilot's clock
with the one-hot select of their sources' next values: for the first operand
the real or imaginary part of the current entry or of the new pilot, for the
second the high or low half of the previous entry's real or imaginary part,
or the real or imaginary part of the old pilot. The selects are decoded from
the next pilot step, step counter and phase, so each operand register holds
what the select of the registered sources would give in that cycle, and the
14 by 12 bit multiply starts at flip-flops.

The entry update takes the last two of these cycles. The selected entry's sums
are registered in ``entry_re`` and ``entry_im`` 5 cycles after ``pil_valid``,
and their sum with the product is written back in the next cycle, so the 13:1
read and the 24-bit add are timed as separate paths. The read selects with
``sel_one_hot``, a register that is loaded with ``sel`` from the same next
value and holds its one-hot form (all clear for ``sel`` of 13 to 15, which
read as zero), so that no decode of ``sel`` lies on the read path. One counter
sequences the products, so at most one update is in flight and no other update
can write the entry between its read and its add. The register is cleared with
the entries at ``sym_start``, because a clear in the read cycle would otherwise
be undone by the add. ``sel`` must keep the entry into the add, which holds for
a ``pil_valid`` up to 26 cycles after ``sym_done``. Simulation-only assertions
in the RTL fire on a pilot taken within 6 cycles of the previous one (pilots
dropped at a cut are not taken, so only pilots of one symbol are compared), on
an update that runs into the F pass and on a ``sel_one_hot`` that differs from
the decode of ``sel``.

After ``sym_done``:

* F = sum of the used entries' sums.
* T = sum over j = 1..12 of S_j conj(S_j-1) where both entries are used, each
  S first arithmetic-shifted right by 8. T is formed exactly (31-bit parts).
* ``freq_err`` = angle(F), ``timing_err`` = angle(T), in units of 2 pi / 2^16,
  by the CORDIC below; zero when there is nothing to measure (no used entry for
  F, no used pair for T). ``err_entries`` is the count of used entries.
* ``err_valid`` pulses once per ``sym_done``, always, exactly 247 cycles after
  it.

The computation starts 32 cycles after ``sym_done``. Every pilot whose
``pil_valid`` comes at most 24 cycles after ``sym_done`` is included, which
covers the interpolator's feed latency. The next ``sym_start`` must not come
before ``err_valid``, which holds because ``fft_bin_ready`` stays low until the
status word is queued. ``freq_err`` and ``err_entries`` take their
new values 92 cycles after ``sym_done`` and ``timing_err`` with ``err_valid``.
All three are held from ``err_valid`` to the next ``sym_done``.

CORDIC (vectoring, shared definition). Inputs x, y are first shifted right
arithmetically by the same amount, the least that brings both within
-2^21..2^21-1. If x < 0 then x, y = -x, -y and z = 32768, else z = 0. Then for
i = 0..15: if y >= 0 then x, y, z = x + (y >>> i), y - (x >>> i), z + a_i,
else x, y, z = x - (y >>> i), y + (x >>> i), z - a_i, where a_i =
round(atan(2^-i) x 2^16 / (2 pi)). The angle is z mod 2^16 as a signed
16-bit value. The table is:

=====  =====  =====  =====  =====  =====  =====  =====
a_0    a_1    a_2    a_3    a_4    a_5    a_6    a_7
8192   4836   2555   1297   651    326    163    81
a_8    a_9    a_10   a_11   a_12   a_13   a_14   a_15
41     20     10     5      3      1      1      0
=====  =====  =====  =====  =====  =====  =====  =====

The RTL computes F, T and both angles exactly as defined, and the testbench
requires ``freq_err`` and ``timing_err`` of every status word to equal the
model's, because a tolerance of even 2 LSB hides a wrong low bit in an entry
sum.

Each CORDIC iteration takes two cycles. The first forms the shifted and
inverted operands and adds their low 12 bits, and the second adds the high
12 bits with the registered carry. The angles are computed between symbols,
while ``fft_bin_ready`` is held low, so this latency does not count in the
carrier path's cycles per symbol.

The F pass selects one entry per cycle. The selected sums are registered in
``entry_re`` and ``entry_im`` in that cycle and added into x and y in the
next, so the 13:1 read and the add are timed as separate paths. The register
is the one of the entry update, whose gate opens in the F pass, in the read
cycle of an update and at ``sym_start``. The last entry is therefore added in
the first normalization cycle and its carry in the second. The T pass needs
both cycles for its last product, so the register adds no cycle to the timing
given above.

Loops
~~~~~

u_loops updates both loops at each ``err_valid`` at which ``loops_enable``
and ``acq_done`` are high and ``err_entries`` is at least 2. An update gives
new ``ratio_offset``, ``phase_step`` and ``freq_word`` 4 cycles after
``err_valid``, with one ``phase_step_valid`` pulse. The gains are shifts from
the TIMING_LOOP and FREQ_LOOP registers (kp the proportional shift, ki the
integral shift). All shifts below are arithmetic.

Error scaling. ``freq_err`` is the phase advance of the pilots over four
symbols, so a frequency error of one ``freq_word`` LSB (2 pi / 2^24 per
sample) reads as 4P / 2^8 = P / 64 LSB of ``freq_err`` (144 at guard 1/8).
``timing_err`` is the phase step between neighbouring entries over four
symbols. In full-seg reception the entries are 432 carriers apart, so a drift
of d samples over four symbols reads as -3456 d LSB, and a ``ratio_offset``
short by one LSB (2^-22 input samples per output sample) reads as about
-P x 0.00165 LSB (15.2 at guard 1/8). In one-segment reception the entries
are 13 times closer and ``timing_err`` is scaled up by 16 before use.

Correlator position. Each ``pos_valid`` while ``acq_done`` is high adds
``pos_offset`` into a sum. At every 16th value the mean m (the sum shifted
right by 4) is taken and the sum restarts. In one-segment reception, where
the correlator reports only every fourth period, the mean is taken at every
4th value (the sum shifted right by 2), so that c is renewed as often as in
full-seg reception. The sum holds the reports of one reception mode. u_loops
keeps the mode of the reports in the sum, and a report taken while
``oneseg`` differs from it restarts the sum and its count with that report,
so every mean is of reports of one mode and the 12-bit sum holds at most 16
reports. A change of ``oneseg`` that is undone before the next report
therefore leaves the sum as it was. At the end of a batch:

* m within -8..8: m becomes the position correction c, used at the following
  updates.
* m outside -8..8: c becomes 0, and when ``loops_enable`` and ``idx_known``
  are both high ``win_step_valid`` pulses with ``win_step`` = 7 for m > 0 and -8 for m < 0. A positive
  ``win_step`` moves the window start later, toward a positive
  ``pos_offset``. The step is clipped to the port's 4-bit range, and any
  remainder is measured again and taken by a further step or by c. With
  ``idx_known`` low such a mean only clears c, because u_loops takes
  ``loops_enable`` together with ``idx_known``.

``acq_valid`` clears the sum, its count and c.

Update. With E_t = ``timing_err`` (times 16 in one-segment reception),
E_f = ``freq_err`` and K = 432 in full-seg and 532 in one-segment reception:

* e = E_t - K x c. The term K x c is the timing error that the slow
  correction causes over four symbols once E_t holds it, so the integrator
  does not work against a c that stays. When c is renewed, E_t holds the new
  value only after the measurement's four symbols and its delay, and until
  then, for about five updates (four to six at delays 1 to 3), the
  integrator does work against the change of c (see Default gains).
* I_t = I_t - ((e x 2^8) >>> ki_t), saturated to 26 bits. ``ratio_offset`` =
  I_t >>> 8, sign-extended to 24 bits, so it is limited to -2^17..2^17-1.
* ``phase_step`` = c x 2^18 - ((e x 2^13) >>> kp_t), saturated to 24 bits.
  c x 2^18 moves the sampling position by c/32 samples per symbol. The
  difference and its saturation test are registered at the integrators' cycle,
  one cycle before ``phase_step`` is loaded.
* I_f = I_f + ((E_f x 2^8) >>> ki_f), saturated to 28 bits.
  ``freq_word`` = (I_f + ((E_f x 2^8) >>> kp_f)) >>> 8, saturated to 20 bits,
  formed from the updated I_f.

``acq_valid`` adds ``acq_freq`` x 2^8 to I_f and ``acq_freq`` to
``freq_word`` (each saturated) in the next cycle, whatever ``loops_enable``
is, and cancels an update in progress. The correlator measures samples that
the current ``freq_word`` already derotates, so a reacquisition gives the
residual, which must be added rather than loaded. Both sums of I_f are
formed and saturated side by side, and ``acq_valid`` only selects one at the
register, because it comes from u_corr across the block. After reset both are zero,
so the first acquisition loads ``acq_freq``. ``ratio_offset`` keeps its value through a reacquisition, because
the sampling-clock offset does not change with it. Every integrator and
output is zero after reset.

The signs follow from the FFT convention. A window that starts d samples
early turns carrier k by -2 pi k d / 8192, so a drift toward an early window
gives a negative ``timing_err``, which raises ``ratio_offset`` and gives a
positive ``phase_step``.

Default gains. TIMING_LOOP resets to kp 5, ki 6 and FREQ_LOOP to kp 10,
ki 10. The integral gains per update are then 15.2 x 2^-6 = 0.24 for timing
and 144 x 2^-10 = 0.14 for frequency at guard 1/8. They are kept this low
because an update reaches the samples one to three symbols later and the
detector averages over four symbols. A symbol-level model of both loops with
those delays gives the following pull-in, counted from the first symbol after
acquisition including the four symbols before the first update. The figures
hold between renewals of c: a renewal moves ``ratio_offset`` as given below
the table, and the settling starts again from it.

===========================  ==========================  ==================
case                         settled within              overshoot
===========================  ==========================  ==================
20 ppm, delay 1 or 2         5% of the offset in 13 to   under 1% (full-seg)
                             18 symbols                  to 12% (one-segment)
20 ppm, delay 3              20 to 37 symbols            6 to 43%
80 Hz, delay 1 to 3          2 Hz in 15 to 28 symbols    under 3%
===========================  ==========================  ==================

A renewal that changes c by dc moves ``ratio_offset`` by up to about
12 |dc| LSB in full-seg and 14 |dc| LSB in one-segment reception at delay 1,
19 and 22 |dc| at delay 2, and 25 and 30 |dc| at delay 3, largest two to four
updates after the renewal (model/loop_model.py, the timing loop with c at
guard 1/8, an estimate without detector noise).

The frequency detector compares pilots four symbols apart, so it is
unambiguous only within +-1/(8 T_s), that is +-110 Hz at guard 1/8 and
+-99 Hz at 1/4. Larger offsets must be removed at acquisition by ``acq_freq``,
which covers +-496 Hz.

Lock. An update is inside when both ``timing_err`` and ``freq_err`` (before
any scaling) lie within -4096..4095, 1/16 of a turn. ``lock`` rises at the
4th consecutive update inside and falls at the 8th consecutive update
outside. Its fall pulses ``restart`` and ``reacquire`` in the same cycle.
``acq_valid`` clears ``lock`` and its count without a pulse.

TMCC decoder
~~~~~~~~~~~~

For each TMCC carrier with ``tm_use`` the decision is 1 when
re_new x re_old + im_new x im_old < 0. The symbol's bit is 1 when more
decisions are 1 than 0 (a tie gives 0), and ``tmcc_bit_valid`` is high when
there was at least one decision. The vote restarts at every ``sym_start``,
and every carrier of the symbol taken up to and including the ``sym_done``
cycle counts. The vote is kept as the count of ones minus zeros in 7 signed
bits, which holds the 52 decisions of one symbol. ``tmcc_bit``,
``tmcc_bit_valid``, ``frame_sync`` and ``frame_pos`` take their new values 4
cycles after ``sym_done`` and are then held until the next symbol.

Cut symbols. A symbol cut by a carrier 0 gives no TMCC bit, because it has no
``sym_done``, and its decisions do not count towards any other symbol. The
vote is cleared at the new ``sym_start`` together with the decision in
flight, and TMCC carriers that reach u_tmcc from ``sym_start`` to 3 cycles
after it, which belong to the cut symbol, are dropped. The 16-bit register
and the frame position do not step for a cut symbol.

At every ``sym_done`` the bit (0 without a decision) shifts into a 16-bit
register with the newest at bit 0, so a symbol without decisions keeps the
register aligned with the symbol count. When the register equals w0 or w1
(B1 at bit 15), a sync word is found and the symbol is frame position 16.

Frame search:

* Before the first sync word ``frame_pos`` is 0. Afterwards it counts 0 to
  203, one step per symbol.
* Without ``frame_sync``, a sync word found anywhere sets ``frame_pos`` to 16.
  When it is found exactly where the count expects position 16 (204 symbols
  after the previous one), ``frame_sync`` rises.
* With ``frame_sync``, sync words elsewhere are ignored. At each expected
  position 16 without a sync word a miss is counted, and ``frame_sync`` falls
  at the second consecutive miss. The count goes on, so a sync word at the
  next expected position sets ``frame_sync`` again.

The two words are accepted in either order. ``oneseg`` does not change the
decoder, because the vote works the same on the four TMCC carriers of
segment 0.

Status words
~~~~~~~~~~~~

At each ``err_valid`` u_interp queues one status word (layout in
``doc/interface.rst``) after the symbol's last carrier word, and pulses
``status_done``.

Clocks, resets and test
-----------------------

Every unit has one ``clock_gate`` near the root of clk that opens only in
cycles in which its data moves, and its register groups have their own gates
from their enables. The macros and their capture registers run on their
owner's gated clock, and the owner keeps that clock open for the read cycle and
the capture cycle. Only handshake bits, gate enables and reset synchronizers
are clocked in every cycle, at most 50 flip-flops in all. The count of each
build is given in its run record. A unit that keeps a local copy of a
configuration bit loads it through a gate opened only when that bit changes,
so the copy adds no always-clocked flip-flop.

Clock structure
~~~~~~~~~~~~~~~

The clk network has a trunk, which runs in every cycle, and branches below
the gates, which run only while their gate is open. The trunk reaches only
the 12 gates that clk drives directly (the eleven unit root gates and the
FIFO's synchronizer gate) and one buffer, ``clock_regs_0``, which drives the
always-clocked registers and u_fft's capture and data gates.

The macros block Metal1 to Metal4, so a clock net can cross a macro row only
in a column gap or where column W is empty. The tree is therefore built by
band: the north band (with the empty slots W1 and W2), channel A, channel B
and channel C. A root buffer (``sg13g2_buf_8``) is placed at the clk port,
and trunk buffers of the same size hang on it, each at the centroid of up to
five neighbouring loads. Loads more than 400 um apart in x get separate
buffers. A load in a channel is reached through the column gap nearest to
it, with one buffer in each channel on the way down the gap. Every gate on
the trunk is placed at the centroid of its loads in the band that holds most
of them, and every buffer and delay cell below the gates is kept in the band
of most of its own loads.

Every gate's output and tuner_clk get a tree of their own, with at most 8
sinks a buffer because the Liberty fanout limit of 8 binds clock nets too. A gate or buffer whose loads lie in more than one
band drives one band buffer a band, a gate through a buffer beside it. The
band buffer stands at the centre of its loads in the driver's own band and
in the column gap nearest its loads in any other band. Each band buffer gets
the tree, so that no tree wire crosses a macro row. Band buffers are
``sg13g2_buf_16``, a size that the tree builder does not use, because it
builds no tree on a net whose driver is one of its own buffers.

Always-clocked registers. ``clock_regs_0`` stands at the centroid of its
loads. Its loads are grouped by band and, within a band, by x as the
trunk's loads are, at most five to a group, and each group is driven by one
``sg13g2_buf_8`` (``clock_regs_group_N``) at its centre with no tree below
it, because a tree across the die there would switch in every cycle. One
line of delay cells ahead of ``clock_regs_0`` brings its latest register to
the balance target, so the always-clocked delay is paid once; a group whose
registers then arrive early takes delay cells at its own buffer's input.

Balance. Branches are balanced at the slow corner on placement parasitics to
the latest 1% of register arrivals. Balancing delay is made of
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
and ``sg13g2_buf_1`` cells. It is placed top down, first between each gate
and its tree and then ahead of the leaf buffers, so that it stops with the
gate above it. Macros are clocked 1.2 ns (slow corner) ahead of the mean
arrival of their capture registers, about 0.48 ns at the fast corner, so
that the data, mask and address inputs, which hold for up to 0.39 ns at the
fast corner, need few hold buffers, and the read gains the same time. A
macro shares its gate's branch with its capture gate, so it leaves the
branch above the branch's first delay cell through a ``sg13g2_buf_4`` of its
own (``clock_macro_N``), which takes delay cells of its own to the lead.

A gate whose enable keeps less than 0.05 ns of slack at its gating check
takes delay cells from the top of the chain below it to its clock input,
which leaves its registers' arrival as it was; what the chain cannot give
is left to the timing repair of the enable's path. u_fft's capture and data
gates hang below ``clock_regs_0``, after the always-clocked delay line, and
take the delay cells below them, because their enables come from
``fft_bin_valid`` in the same cycle, 5.65 ns after the mean, and their
registers are north port registers, which stay at the mean. These cells
run in every cycle.

Root enables. The root gates of u_cfg, u_corr, u_derot, u_farrow, u_loops,
u_pilot, u_seq, u_tmcc and u_tuner take their enable from a flip-flop
(``sg13g2_dfrbpq_1``, named ``UNIT.root_enable``) that is reset to 0 by the
core reset. It hangs on a buffer of the always-clocked registers and is
balanced with the other registers. Its D input is the enable of the next
cycle, formed from the next values of the registers that the unit's enable
terms use. The next value of a register is its load value when every gate
above it is open and its present value otherwise. Where a term uses a register
of another unit, that unit exports the register's next value as a signal named
``*_next``. Inside u_corr and u_farrow, the CORDIC (``corr_cordic``) and the
timing NCO take the state of their unit's root gate and export their own next
values the same way. The FIFO's synchronizer gate keeps ``sync_phase``, which
is already a flip-flop.

Two root enables stay combinational, and both come from registers alone,
because their next values would depend on input ports. The next enable of
u_fft would take ``fft_bin_valid``, so its enable is the OR of its 13
registered terms, the take bits among them. The enable of u_interp is the OR
of 24 registers, because after a pop the valid bit of its output queue
depends on ``eq_ready``.

==========  ===============  ======================================  ====================================
unit        enable           next values taken from other units      next values exported
==========  ===============  ======================================  ====================================
u_cfg       ``root_enable``  ``cfg_valid_next``,                     ``reacquire_next``,
                             ``cfg_between_next`` (u_fft)            ``mask_change_next``
u_corr      ``root_enable``  ``out_valid_next`` (u_derot),           ``acq_valid_next``,
                             ``reacquire_next`` (u_cfg, u_loops),    ``pos_valid_next``
                             ``win_step_valid_next`` (u_loops)
u_derot     ``root_enable``  ``out_valid_next`` (u_farrow)           ``out_valid_next``
u_farrow    ``root_enable``  ``out_valid_next``, ``tuner_up_next``   ``in_ready_next``,
                             (u_tuner), ``hold_next`` (u_fft),       ``out_valid_next``
                             ``phase_step_valid_next`` (u_loops),
                             ``mask_change_next`` (u_cfg)
u_fft       combinational    none                                    ``hold_next``, ``bin_valid_next``,
                                                                     ``sym_start_next``,
                                                                     ``sym_end_next``,
                                                                     ``cfg_valid_next``,
                                                                     ``cfg_between_next``
u_interp    combinational    none                                    ``pil_valid_next``,
                                                                     ``pil_use_next``,
                                                                     ``tm_valid_next``, ``tm_use_next``
u_loops     ``root_enable``  ``err_valid_next`` (u_pilot),           ``phase_step_valid_next``,
                             ``acq_valid_next``,                     ``win_step_valid_next``,
                             ``pos_valid_next`` (u_corr)             ``restart_next``,
                                                                     ``reacquire_next``
u_pilot     ``root_enable``  ``pil_valid_next``, ``pil_use_next``    ``err_valid_next``
                             (u_interp), ``sym_start_next``
                             (u_fft), ``sym_done_next`` (u_seq)
u_seq       ``root_enable``  ``bin_valid_next``,                     ``sym_done_next``
                             ``sym_start_next``, ``sym_end_next``
                             (u_fft), ``restart_next`` (u_loops),
                             ``mask_change_next`` (u_cfg)
u_tmcc      ``root_enable``  ``tm_valid_next``, ``tm_use_next``      none
                             (u_interp), ``sym_done_next`` (u_seq)
u_tuner     ``root_enable``  ``in_ready_next`` (u_farrow)            ``out_valid_next``,
                                                                     ``tuner_up_next``
==========  ===============  ======================================  ====================================

In every cycle out of reset an enable flip-flop equals the combinational
enable that it replaces, the OR of its unit's terms in that cycle, so a
registered enable moves no transfer. u_tuner needs one more register on
``tuner_up`` and on the synchronized write pointer for this, because a next
value must not be taken from a first synchronizer stage (see Tuner interface
and FIFO). The ``enables`` target (``scripts/enables``) proves the equality
for each unit alone by induction with SymbiYosys, u_farrow at every
FARROW_TAPS from 3 to 6. Each proof assumes that every next value taken from
another unit equals, one cycle later, the register that it stands for, and
every exporting unit proves this of its own exports. The same target traces
the synthesized netlist and fails when an input port lies in the D cone of an
enable flip-flop or in the cone of u_fft's or u_interp's enable.

tuner_clk has its own tree. In shift both clock ports carry the tester's clock
and are timed as one clock, so the tuner_clk root is padded with delay cells
(``sg13g2_dlygate4sd3_1``) until its mean is within 0.15 ns of the clk mean,
and nowhere else. On routed parasitics the branches that are mostly wire
become faster and the branches built of delay cells do not, so the global
route stage takes tuner_clk root delay cells out or makes them smaller until
the two means are again within 0.15 ns. Each scan chain shifts its tuner_clk
flip-flops first, so it passes between the two clocks at most once. Where it
passes from a tuner_clk flip-flop into a clk flip-flop, the chain takes one
``sg13g2_dllrq_1`` lockup latch, ``scan_lockup_N`` on chain N, with its reset
tied high by ``scan_lockup_N_tie``. The latch is placed at the last tuner_clk
flip-flop of the chain and its ``GATE_N`` is on that flip-flop's clock net, so
it is open while tuner_clk is low. Run 49 had three.

The chains are stitched along the placement, before any clock arrival is
known, and a shift step from a flip-flop into one clocked later needs hold
cells at the fast corner. After the tree, each chain is therefore reordered
within windows of 24 consecutive flip-flops, latest fast-corner arrival
first, so that such a step is left mostly where two windows meet. A chain
keeps its first and last flip-flop, its lockup latch and the order of its
clock sections, and synchronizer stages and the flip-flop after a first
stage keep their places.

Latency
~~~~~~~

The latency of clk is set by the deepest branches, since every branch is
brought up to the latest 1% of register arrivals. The RTL puts up to four
gates above a register, the root gate among them (u_interp's macro gate above
each macro's capture gate, u_corr's control, memory and capture gates), and
each level below the root gate adds a tree and can add a drive buffer and a
band buffer. The mean clk arrival of the build is given in
doc/integration.rst.

Port budgets count from the mean clock arrival, so the registers on port
paths are balanced to the clk mean, within 0.15 ns at the tree stage and
within the sign-off limit of 0.5 ns at every corner. An early port register
takes ``sg13g2_dlygate4sd1_1`` cells on its clock pin, at the tree stage for
the functional ports and again in the route repair on routed parasitics for
the functional and test ports. The north link keeps 35% of the period from
the mean (8.695 - 5.65 = 3.045 ns), and the budgets below follow from it
(slow corner, setup from the Liberty, estimate):

=====================================  =========  ==============================================
path                                   budget     derivation (ns)
=====================================  =========  ==============================================
north input, pin to capture register   2.30 ns    3.045 - 0.26 uncertainty - 0.34 setup - 0.15
                                                  for a register ahead of the mean
north output, register to pin          2.64 ns    3.045 - 0.26 - 0.15 for a register behind the
                                                  mean, for clock to output and the wire into
                                                  15 fF
=====================================  =========  ==============================================

The root enable flip-flops are balanced with the registers that launch into
them, so the next-value cones have the whole period. The path from an
enable flip-flop to its root gate has the period less the gate's lead on the
mean, since the gate is clocked from the trunk.

At the fast corner the branches of delay cells and those of buffers and wire
do not scale alike, so hold is repaired at the fast corner rather than
balanced.

Idle budget
~~~~~~~~~~~

In idle the trunk, the clock inputs of the 12 gates that it reaches,
``clock_regs_0`` with its delay line, its group buffers and the registers
and two gates below it, the delay cells ahead of gates and the tuner_clk
tree switch. Run 71's routed idle run gives the clock cells below, by cell
name (typical corner, with the final database's SPEF, estimate).

=================================================================  =====  ==========
cells                                                              count  idle (mW)
=================================================================  =====  ==========
clk trunk (root, trunk and passage buffers, 2 repair buffers)      11     0.301
always-clocked net (``clock_regs_0``, 7 group, 3 repair buffers)   11     0.292
balancing delay cells that switch in idle (of 1,106)               29     0.118
tuner_clk tree buffers and root delay cells                        111    0.062
root enable flip-flops                                             9      0.045
clock gates                                                        196    0.034
delay cells ahead of gates                                         18     0.022
=================================================================  =====  ==========

This structure does not meet the idle limit of 15% (run 78: 24.7% of
full-seg, estimate). Its largest idle parts are the ungated trunk and the
always-clocked net, which reaches 19 loads spread over the die. Repair puts
``sg13g2_buf_16`` buffers on the long wires of both, and the last route
stage gives them ``sg13g2_buf_8`` within the slew limit and the hold margin
(run 78: five buffers, 0.048 mW less in idle). A root
cluster structure, which cuts the ungated trunk, was built only to its tree
stage (runs 58 and 59) and is not in the flow, because run 59's mean clk
arrival was 5.03 ns against an aim of 2.5 ns and the inputs of the root
enable flip-flops missed setup by up to 8.2 ns. Its script is kept at commit
410fb89.

The table below gives run 49's standard-cell power by unit, to show which
parts scale with the active segments. Named cells are counted with their unit,
clock cells with the gate above them, and unnamed cells with the unit of most
of their neighbours (a probe on run 49's routed netlist and its power runs,
typical corner, estimate).

=======================================  ========  ===========  ===========
part                                     full-seg  one-segment  one-segment
                                         (mW)      (mW)         / full-seg
=======================================  ========  ===========  ===========
u_farrow                                 0.805     0.524        65%
u_interp                                 0.745     0.060        8%
ungated clk network of run 49            0.490     0.490        100%
u_tuner                                  0.374     0.321        86%
u_derot                                  0.331     0.381        115%
u_corr                                   0.238     0.133        56%
u_fft                                    0.234     0.198        85%
u_seq                                    0.105     0.010        10%
u_pilot                                  0.064     0.012        19%
tuner_clk tree above its gates           0.042     0.042        100%
u_tmcc                                   0.021     0.004        17%
u_core_rst, u_loops, u_cfg               0.019     0.019        100%
standard cells, run 49                   3.468     2.195        63.3%
=======================================  ========  ===========  ===========

The carrier-path units scale with the active segments, and the time-domain
units run at the sample rate in both workloads.

Resets and test
~~~~~~~~~~~~~~~

``rst_n`` and ``tuner_rst_n`` are asserted asynchronously and released through
``reset_sync`` in their own domain. A reset of one domain alone clears that
domain; the tuner FIFO is described above. No port accepts a transfer while
the logic behind it is in reset: ``tuner_ready`` is low while either domain is
in reset, and ``fft_bin_ready``, ``fft_smp_valid``, ``fft_window`` and
``eq_valid`` are low while the core domain is.

Every clock gate's test enable is ``scan_en``. In ``test_mode`` the reset
synchronizers pass the reset pins straight through, every macro's A_MEN is
low, and each macro capture register and the north bin capture registers hold
their value.

Floorplan
---------

The 16 macros stand in three columns of six slots, with 80 um gaps between
the columns that carry the north to south traffic on Metal2 and Metal4.
Rows face each other in pairs across a pin channel, and the two rows of the
other pairs stand back to back. The outline is fixed at RTL freeze.

============  ====================  ====================
item          die                   core
============  ====================  ====================
width (um)    2536.32               2529.60
height (um)   1583.82               1576.26
area (mm2)    4.017                 3.987
============  ====================  ====================

The width is two 8 um edge margins, three macro widths of 784.48 um and the
two gaps, 2529.44 um, rounded up to the 0.48 um site. The height is 417 rows
of 3.78 um. The die adds 3.36 um at each side and 3.78 um at the top and the
bottom, which keep the core on the site and track grids.

Rows are stacked from the south edge and rounded up to the 0.42 um track
grid, so the north band takes what the rounding leaves.

=================  ============  ====================================
from north         height (um)   faces
=================  ============  ====================================
north band         113.58        time domain (west 70% of the width), bin interface (east 30%)
row 1 (R0)         191.34        channel A
channel A          80.40
row 2 (MX)         191.34        channel A
space              1.86
row 3 (R0)         191.34        channel B
channel B          166.08
row 4 (MX)         191.34        channel B
space              1.86
row 5 (R0)         191.34        channel C
channel C          56.04
row 6 (MX)         191.34        channel C
south margin       8.40
=================  ============  ====================================

Cells are placed by region, so that a unit's logic stays on one side of the
macro rows that its nets would otherwise have to cross in a column gap.

===============  ==================================  ============================================
region           extent                              units placed there
===============  ==================================  ============================================
time domain      north band west of 70%              u_fft sample side, u_derot, u_loops
                 column W of rows 1 and 2            u_tuner, u_farrow, u_corr
bin interface    north band east of 70%              u_fft bin side, u_cfg, u_seq
channel A        rows 1 and 2 east of the west gap   capture and write-word logic of the macros
                                                     that face it, channel A read gather, u_tmcc
channel B        channel B                           capture and write-word logic of the macros
                                                     that face it, u_pilot, the u_interp datapath
                                                     and output queue
channel C        channel C                           capture and write-word logic of the macros
                                                     that face it, channel C read gather
===============  ==================================  ============================================

The capture register of each macro is placed in the channel at its pin edge,
with the cells that drive the macro's inputs. u_loops goes with the
time-domain units whose NCOs it drives, because the bin interface is filled
by u_seq, u_cfg and the bin side of u_fft.

Synthesis is flat, so most logic cells carry no unit name. Before global
placement every cell is given a region. Named cells follow their unit or
their macro, and an unnamed cell takes the region of most of its neighbours,
spreading out from the named cells. Where a region would be filled beyond its
share, cells are handed from its border to the region beside it: channel B to
channels C and A, the north band to column W and to the bin interface, and
column W to channel A. The regions fence a first global placement, and a
timing-driven global placement follows from it without regions, which rejoins
the chains of unnamed cells that the fences cut. That pass spreads every
region to one uniform target density, and channel A is filled above it, so
the pass pushes channel A's cells across the macro rows beside it; the
TMCC decoder's cells (its operand and product registers, multiply and vote)
are therefore held where the fenced placement put them during that pass, so
that its multiply does not cross macro row 1. Legalization, repair and the
clock tree place cells freely, and the row refinement then moves single cells
to the side of a row where their nets are.

Back-to-back rows keep the kit's minimum PWell width between NWell regions
of different nets (NW.b1, 1.8 um), rounded up to the track grid, because the
macros' NWell and Metal4 reach their outlines. Every macro carries a Metal4
routing obstruction over its outline, since its abstract leaves Metal4 open
between its supply pins, and an 8 by 4 um keep-out for cells. Each macro
input on a driven net, and each cell input that a macro output drives, has
an antenna diode on its net beside it, which pins of the net that lie
together share; the tied inputs of a macro edge share tie cells beside them
(isdbt_sync integration notes, Antennas).

Utilization is the area of every standard cell after scan, the clock tree,
repair and hold padding, without fill, over the core area less the macros
(1,585,669 um2). The block is held at 50 to 60%, 53% at freeze, and so is
each region: the time domain (north band west of 70% of the core width,
slots W1 and W2 and channel A west of the first gap), the bin interface (the
rest of the north band) and channels A, B and C across the core. The ceiling
holds at every stage and the floor from the clock tree on, since the limits
count the tree and its repair. A region's utilization is the area of the
cells whose centre lies in it over the region's area less the macros inside
it. Keep-outs are not subtracted. The column gaps beside the macro rows are
left out, because cells are kept out of them.

The placement regions of global placement report their fill over their area
less the macros and their keep-outs. For the bin interface that is
84,433 um2 against 87,469 um2, since the 4 um keep-out of macro row 1 runs
along its south edge, so over the same cells its placement figure reads 3.6%
higher than the floorplan check's. The placement fill is a guide for the
region shares, and the limits hold on the floorplan check's figure.

The north band is split at 70% of the core width, 1,770.72 um from the
core's west edge. At two thirds the bin interface held 48.5% of its free area
after the tree (run 54), under its floor, and at 70% it held 52.2% (run 55).
The time domain gains 9,719 um2 of free area. The table gives each region's
free area at 70%, the fill of run 49's routed cells, which were placed with
the split at two thirds, the fill of the same cells taken into the regions at
70%, and run 55's fill after the tree (floorplan check on run 55's tree
database).

=============  ===============  ==========  ==================  ==========
region         free area (um2)  run 49,     run 49's cells at   run 55,
                                two thirds  70% (estimate)      tree
=============  ===============  ==========  ==================  ==========
time domain    589,672          56.5%       55.6%               57.7%
bin interface  87,469           49.6%       55.1%               52.2%
channel A      185,419          54.0%       54.0%               51.2%
channel B      420,116          63.8%       63.8%               62.7%
channel C      137,509          58.8%       58.8%               57.7%
=============  ===============  ==========  ==================  ==========

The time domain held 57.7% after the tree in run 55, against 56.0% at two
thirds in run 54, because at 70% the north band's west part keeps more of its
own cells. It hands cells to the bin interface only until it holds 51% of its
own free area, and it handed 113 cells against 163.

Channel C is 56.04 um, 1.68 um more than it was sized from run 12's routed
cell area, since run 62's routed cells filled 61.8% of it; the north band
gives the height. The free areas are then 586,697 um2 for the time domain,
86,194 um2 for the bin interface and 141,759 um2 for channel C (the table
above gives them before). Channel A keeps 80.40 um: at 72 um (run 65) global
routing overflowed 1,621 times there, on the data macros' buses. Run 49's routed
cells fill channel B (166.08 um) to 63.8% (268,005 um2), which would need
about 10.5 um more height, to about 176.6 um, for 60%. Height taken from the
north band is limited by the two regions above it:

* On run 49's routed cells the time domain would fill 57.4% with 10.5 um less
  band, and the bin interface reaches 60% at about 9.3 um, with channel B
  then at 60.4%.
* On run 55's cells after the tree, with the growth from run 54's tree to run
  49's routed database added (3,333 um2 in the time domain, 1,099 um2 in the
  bin interface, 6,503 um2 in channel B), the time domain reaches 60% at about
  9.7 um, with channel B then at about 60.7%.

The north band can therefore give channel B about 9 um, and the rest must
come from less area of the tree and the repairs in channel B. The lower
latency of the revised clock structure needs less balancing delay there.

Static IR drop
--------------

The specification's limit is a static drop of at most 2% of the supply on
each rail at 1.25 times the full-seg power. Static drop is the resistance of
the grid times the current drawn through it, and the grid is a linear network,
so with the current spread over the block as in the workload every drop
scales with the block's power. At the workload's own power the limit is
therefore 2% / 1.25 = 1.6% per rail, which is the locked sign-off limit
(``ir_drop_pct``). At the typical supply of 1.20 V that is 19.2 mV, against
24 mV at 1.25 times the power.

The current is that of the full-seg workload (``+test=workload``) at the
typical corner. The standard cells draw the power of the routed netlist with
its extracted parasitics. A macro draws the energy of its characterized
Liberty at every rising A_CLK edge with A_MEN high, 68.8967 pJ for a read and
80.016 pJ for a write, and a leakage of 396.031 nW. OpenSTA weighs each of
these energies by the static probabilities of A_MEN, A_WEN and A_REN taken as
independent. Because A_MEN is high exactly when one of the two strobes is,
that product counts only a small part of the accesses. On run 12's routed
netlist the 16 macros draw 1.011 mW from their counted reads and writes in
the workload, of a block total of 6.450 mW, while OpenSTA gives them
0.137 mW (estimates at the typical corner, ``doc/power_summary.rst``). The
sign-off configuration therefore adds the difference, 0.055 mW a macro, to
every macro instance (``macro_mw`` in its ``[power]`` table). The access
counts come from the testbench alone, so the figure does not change with the
layout.

The drop is measured from the six TopMetal1 taps of each rail, taken as ideal
sources. The chip's straps up to the taps add a drop of their own, which the
chip budgets separately (``doc/integration.rst``, section Supply).

======  ==============  ==================  ==========================
rail    limit           drop, run 49        at 1.25 times the power
======  ==============  ==================  ==========================
VDD     1.6% (19.2 mV)  0.103% (1.23 mV)    0.129% (1.54 mV)
VSS     1.6% (19.2 mV)  0.101% (1.21 mV)    0.126% (1.51 mV)
======  ==============  ==================  ==========================

The drops are those of run 49's sign-off (``ir`` check, static, with the six
taps of each rail as ideal sources) at its workload power of 4.42 mW, of which
the macros draw 1.02 mW with the added 0.055 mW a macro. The column at 1.25
times the power scales them linearly. Run 48's sign-off gave 0.103%
(1.23 mV) on VDD and 0.100% on VSS at 4.40 mW, run 42's 0.101%
(1.21 mV) on VDD and 0.104% on VSS at 4.42 mW, run 34's 0.114%
(1.363 mV) and 0.112% at 4.53 mW, and run 12's 0.174%
(2.09 mV) and 0.187% (2.25 mV), with the macros at OpenSTA's own figure.

RTL freeze
----------

The RTL in ``rtl/`` is frozen. A later change to it must name, in its commit,
the report, review row or failing test that calls for it. The testbench,
constraints and flow may still change.
