Function checks and CI
======================

``make test`` was run from a clean clone with an empty HOME through
``.ci/run``, as CI runs it. On commit ca45293 (with the TMCC operand
register) it took 43 minutes at ``THREADS=2`` and ``FUNCTION_JOBS=3`` beside
a flow run, and passed; on commit 9c16b23 it took 33 minutes at 4 threads
and 4 jobs, and passed. In the table below, the rows from the early
sign-off on are from an earlier pass.

========================  ======================================  ================
check                     result                                  bar
========================  ======================================  ================
generated cases           equal the generator's output            exact
lock, design              pass
bench                     11 runs pass                            12 runs at most
bench_symbol_cycles       11,232                                  at most 11,300
lines, branches           98.1%, 97.0%                            90%, 90%
mutants, all modules      26 of 30                                85% (26)
mutants, control logic    17 of 20                                70% (14)
early sign-off            sdc, constrained, exceptions pass       no fail
floorplan check           pass; a damaged copy fails every item   every item
reset check               0 unknown outputs; bad copy 40,209      0
gating check              99.5% gated, 29 always clocked          90%, 50
========================  ======================================  ================

The runs take longer than the 40 s that the bench aims at. Run one at a time
(``signoff run ... --only lock,design,bench -j 1``) on a machine with a
placement running beside it, they took 83 s in all; eleven at a time they
took 116 s in all. The tmcc run needs 204 symbols of bins and the workload 12
checked symbols at the real sample-to-bin ratio, and the design costs about
2.3 us per clk cycle in Verilator, mostly in its 200 gated-clock triggers.

Mutants after the pilot extractor's registered operand selects
---------------------------------------------------------------

The function checks (``signoff run ... --only lock,design,bench,coverage,mutants``)
were run on commit 34fd917, whose pilot extractor registers its multiplier's
operand selects, with the bench of that commit: bench and coverage passed,
and the mutants check failed at 25 of 30 (83.3%) in all modules, since the
changed RTL draws a new mutant (``step_high`` inverted, below) and the
bench did not yet build a tied TMCC vote. With the four bench changes below,
the same checks on commit 1ee7941 pass: 11 runs (113 s in all),
lines 98.1% and branches 97.0%, mutants 26 of 30 in all modules and 17 of 20
in control logic.

* The config run ends with a TMCC symbol whose vote is tied 26 to 26: the
  TMCC carriers of even list index are a quarter turn from their stored
  value of the previous symbol (dot product exactly zero) and the others are
  negated. The model builds the same symbol from its own state
  (``tie_symbol``), so a wrong low bit of a stored TMCC value flips the
  symbol's TMCC bit. This catches bit 10 of ``tm_old_a`` in
  ``sp_interpolator.v:989``.
* The stalls run fills the lower skid-buffer entries, and the acquire run
  sends ten bank symbols with the loops held off through CONTROL; they catch
  the entry 2 write select (``fft_if.v:229``) and ``loops_enable`` stuck high
  (``isdbt_sync.v:382``).
* The tracking run stalls the sample port just before each window start, so
  that the head entry moves in the cycle of a write; this catches the head
  window flag (``fft_if.v:252``).
* The oneseg run delays the signal by 12 samples at the first window and
  requires the window to step by 7 samples at window 15 or 16, after the
  fourth position report.

The TMCC decoder's operand register (commit 90c1a5b, one more cycle from
``sym_done`` to the TMCC outputs) passed the same checks on its own
branch: 11 runs (113 s in all), lines 98.1% and branches 97.0%, mutants 26
of 30 and 17 of 20, with the same survivors as below.

Surviving mutants, each looked at:

* ``gi_correlator.v:201`` (``~reacquire`` inverted in ``refill_start``): the
  mutant leaves ``position_clear`` equal to ``reacquire``, so the position
  sum is not cleared before a one-segment search period. The oneseg run's
  new window-step check does not catch it; why the step comes out the same
  has not been traced. Open.
* ``timing_nco.v:35`` (``fraction[2]`` in ``at_start``): shows only when a
  restart finds the fraction exactly at 4 with the window full; not reached.
  Open.
* ``sram_512x64.v:58`` (capture register not reset): the register is always
  loaded by a read before its output is used, so no port shows it.
* ``pilot_extractor.v:400`` (``step_high`` inverted): new with the registered
  operand selects. The time-sum multiplies each stored value in two halves
  on two counts that share their operand selects, and ``step_high`` picks
  both the half and the 7-bit shift of the product, so the inverted flop
  adds the same two partial products in the other order. By this reasoning
  it is equivalent in function; that was not proved.
* Control: ``write_wait`` in ``pilot_addr`` (carriers k and k+1 share the
  pilot address whenever k is a pilot), the interpolator's root gate stuck
  open (power only), and ``passed`` in the correlator's duty logic (leaves
  the same state as tracking starts from).
