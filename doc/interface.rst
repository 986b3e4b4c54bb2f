isdbt_sync interface
====================

Ports
-----

All links use valid and ready: a word moves on a rising clock edge at which
both are high. Port timing budgets are in the constraints (``constraints/``).

West edge, tuner domain (``tuner_clk``)

=================  =====  =======  ==================================================
port               dir    width    function
=================  =====  =======  ==================================================
tuner_clk          in     1        16.25 MHz sample clock
tuner_rst_n        in     1        tuner domain reset, active low, asynchronous assertion
tuner_valid        in     1        sample valid
tuner_ready        out    1        sample accepted when high with tuner_valid
tuner_i            in     10       in-phase sample, signed
tuner_q            in     10       quadrature sample, signed
=================  =====  =======  ==================================================

North edge, FFT neighbor (``clk``)

=================  =====  =======  ==================================================
port               dir    width    function
=================  =====  =======  ==================================================
clk                in     1        115 MHz core clock
rst_n              in     1        core reset, active low, asynchronous assertion
fft_smp_valid      out    1        time-domain sample valid
fft_smp_ready      in     1        FFT takes the sample
fft_smp_i          out    12       sample, in-phase, signed
fft_smp_q          out    12       sample, quadrature, signed
fft_window         out    1        with fft_smp_valid: first sample of an FFT window
fft_bin_valid      in     1        bin or configuration word valid
fft_bin_ready      out    1        word taken when high with fft_bin_valid
fft_bin_re         in     12       bin real part, signed; configuration data
fft_bin_im         in     12       bin imaginary part, signed; configuration data
fft_bin_first      in     1        with an untagged word: carrier 0 of a symbol
fft_bin_tag        in     1        the word is a configuration word
=================  =====  =======  ==================================================

East edge, equalizer (``clk``)

=================  =====  =======  ==================================================
port               dir    width    function
=================  =====  =======  ==================================================
eq_valid           out    1        word valid
eq_ready           in     1        equalizer takes the word
eq_data            out    64       carrier word or status word
eq_tag             out    1        the word is a status word
=================  =====  =======  ==================================================

South edge, test

=================  =====  =======  ==================================================
port               dir    width    function
=================  =====  =======  ==================================================
scan_en            in     1        scan shift enable; opens every clock gate
test_mode          in     1        scan test mode
scan_in            in     16       chain inputs
scan_out           out    16       chain outputs
=================  =====  =======  ==================================================

In functional operation ``scan_en`` and ``test_mode`` are low.

Samples to the FFT
------------------

Every resampled and derotated sample is offered on ``fft_smp_*`` at 512/63 MS/s
on average. ``fft_window`` is high with the first sample of each FFT window of
8192 samples, once every symbol period (8192 plus the guard length), from
acquisition on. The FFT neighbor is expected to return the 5617 active carriers
of each window in ascending order, carrier 0 marked by ``fft_bin_first``.

Backpressure on ``fft_smp_ready`` stops the resampler after the skid buffer
fills, then the FIFO fills and ``tuner_ready`` falls.

Samples enter the skid buffer at least 7 ``clk`` cycles apart, and the
correlator measures exactly the samples offered on ``fft_smp_*``, at every
pattern of backpressure. The port offers a sample every second cycle only
while the buffer drains after backpressure.

Bins and configuration words
----------------------------

``fft_bin_ready`` is low in the cycle after every take, so words are taken at
most every second cycle. With no word offered it can still fall at the third
edge after the last take, and from then on it does not fall again before a
take, and it rises when the output queue regains room. It is low while
the core is in reset, while the equalizer output queue lacks room, and after
carrier 5616 until the status word of that symbol is queued: it is high again
259 cycles after the edge at which carrier 5616 is taken. The order of carriers is fixed. A word with ``fft_bin_tag`` high is a
configuration word and does not count as a carrier.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is a run of consecutive tagged words sent between symbols, that is
after carrier 5616 and before the next ``fft_bin_first``, or before the first
symbol. Each word is the 24-bit value {fft_bin_re, fft_bin_im}.

========  ====================================================================
word      content
========  ====================================================================
0         header: bits 23:20 = 4'hA, bits 19:16 = N (register writes, 1 to 8),
          bits 15:0 = zero
1 to N    register write: bits 23:20 = address, bits 19:0 = value
N+1       check: the xor of words 0 to N
========  ====================================================================

Word positions alone give a word its meaning, so inside a packet a word that
looks like a header is a register write. The writes of a packet are collected
in order and applied together in the cycle after its check word reaches the
decoder, and only when the packet is well formed. When a packet writes one
address twice, the later value is applied. Writes to undefined addresses and
value bits above a register's width are ignored.

A packet is dropped whole, and changes no register, when:

* its header is wrong: bits 23:20 differ from 4'hA, bits 15:0 are not zero,
  or N is 0 or more than 8,
* its check word differs from the xor,
* a symbol starts before it is complete (an untagged word with
  ``fft_bin_first``),
* any of its words arrives during a symbol.

A tagged word that is not part of a packet in progress and is not a valid
header is dropped. An untagged word without ``fft_bin_first`` between symbols
is dropped and does not end a packet in progress. After a drop the decoder waits for a valid header. A core
reset drops a packet in progress.

The decoder sees the symbol state as ``cfg_between`` from u_fft, a level that
is low from the take of carrier 0 to the end of the symbol. A packet in
progress is dropped in the first cycle in which it is low, whether or not a
tagged word arrives.

Registers
~~~~~~~~~

=======  ==============  =====  ========  ===========================================
address  name            bits   reset     function
=======  ==============  =====  ========  ===========================================
0        CONTROL         0      0         one-segment reception (segment 0 only)
                         2:1    1         guard ratio: 0 = 1/4, 1 = 1/8, 2 = 1/16, 3 = 1/32
                         3      1         loops enabled
1        TIMING_LOOP     3:0    5         proportional shift
                         7:4    6         integral shift
2        FREQ_LOOP       3:0    10        proportional shift
                         7:4    10        integral shift
3        CORR_THRESHOLD  11:0   64        least peak magnitude accepted at acquisition
=======  ==============  =====  ========  ===========================================

A packet that changes CONTROL bit 0 restarts the fill counts of every entry
(``mask_change``), and one that changes the guard ratio starts a new
acquisition (``reacquire``). Each is a single pulse in the cycle in which the
new value first appears, and a packet that writes the same value again
causes neither. After a change of CONTROL bit 0 the correlator's position
reports are averaged anew from the first report in the new mode, so a window
step follows only from a mean of reports of one mode.

Equalizer words
---------------

Carrier word (``eq_tag`` low). One word per processed carrier of each symbol,
for the symbol three symbols before the bins just taken, once that carrier's
entry holds three real symbols. In one-segment reception only carriers 2592 to
3023 are sent.

=======  ============================================================
bits     content
=======  ============================================================
19:0     carrier value {re[9:0], im[9:0]}, signed, the bin divided by 4
43:20    channel estimate {re[11:0], im[11:0]}, signed, 4/3 times the
         channel gain; zero unless k mod 3 = 0
56:44    carrier index k
58:57    symbol index mod 4 of this carrier value
61:59    class: 0 data, 1 SP, 2 CP, 3 TMCC, 4 AC
62       zero
63       estimate valid
=======  ============================================================

Status word (``eq_tag`` high). One per symbol, after the symbol's last carrier
word and before the next symbol's first. Bits 15:0, 50 and 51 are the values
at ``err_valid``, before this symbol's loop update.

=======  ============================================================
bits     content
=======  ============================================================
15:0     applied frequency correction, freq_word[19:4] (2 pi / 2^20 per sample)
31:16    frequency error of this symbol (2 pi / 2^16 over four symbols)
47:32    timing error of this symbol (2 pi / 2^16 per entry over four symbols)
48       TMCC bit valid
49       TMCC bit of this symbol
50       loop lock
51       acquired (window set)
53:52    symbol index mod 4 of this symbol
54       symbol index known
55       TMCC frame sync
63:56    TMCC frame position of this symbol, 0 to 203
=======  ============================================================

A carrier 0 that arrives before carrier 5616 cuts the symbol in progress. The
carriers of the cut symbol before the cut send their words as in a full
symbol, and the cut symbol sends no status word. The symbol that the carrier 0
starts is the first real symbol of a new fill, so carrier words are sent again
from the fourth symbol on, counting that symbol as the first, and estimates
become valid as after any other restart. The cut symbol's pilots and TMCC
decisions count towards no symbol's status word.

The equalizer may hold ``eq_ready`` low at any time. Words are queued and
``fft_bin_ready`` falls before the queue can overflow, so no word is lost.

Resets
------

A core reset clears every core register, empties the equalizer queue and the
sample skid buffer, and keeps ``fft_bin_ready``, ``fft_smp_valid``,
``fft_window`` and ``eq_valid`` low until one cycle after its release. A word
offered in the first cycle after the release is taken when ready is high in
that cycle. A tuner reset alone keeps ``tuner_ready`` low, drops the samples
still in the FIFO, and leaves the core running; the core sees a gap in the
samples. The tuner side starts again in the first ``tuner_clk`` cycle in which
``tuner_ready`` is high after the release.

Where requests meet
-------------------

* FIFO full: ``tuner_ready`` is low, the tuner must hold its sample.
* FIFO empty: the resampler waits; no sample is repeated.
* A configuration packet during a symbol is dropped whole.
* A core reset in the middle of a packet or a symbol drops it.
* A read and a write of one macro word never fall in the same cycle. A
  carrier 0 that cuts a symbol 2 or 3 cycles after that symbol's carrier 0 reads
  its words before their pending write, and the pending word is forwarded to it
  in place of the read data, so every read sees the last word written or due
  to be written.
