Runs 63 to 67: operand registers, the loop step's carry chain, channel heights
==============================================================================

Runs 63 to 67 took the mends of run 62's misses (setup at u_pilot's
multiplier, 8 electrical pins, the idle power ratio, channels B and C and
the time domain) through placement and, where placement held, further.
Runs 63 to 66 were stopped; run 67 is main's RTL and flow at commit
c96011e. Threads are pinned per run (given below); every build folder began
empty.

Mends in main
-------------

* u_pilot (commits 21e1a07, 16acc2c): the 14 by 12 bit multiplier's
  operands are registers, loaded at every edge of u_pilot's clock with the
  one-hot select of their sources' next values. Run 62 missed setup by
  0.160 ns from ``step_tsum`` through its select fanout and the two-level
  mux; the first mend (one select flip-flop per source and an AND-OR ahead
  of the multiply) still missed by 1.057 ns (run 64) and 0.558 ns (run 66)
  at placement from ``u_pilot.sel_b[1]`` into ``product[22]``. The first
  mend was shown sequentially equivalent to run 62's unit with the clock
  gates open (Yosys equiv_make and equiv_induct; a swapped select fails it).
  The operand registers change the state encoding, which that induction
  does not cover, so the second mend was compared by a per-cycle log of
  u_pilot's pilot terms and errors over the 12 bench runs (74,000 lines),
  equal to the first mend's; neither proof nor log is committed.
* u_loops (commit a958b24): the phase step's 35-bit difference and its
  saturation test are registered at ``update_b``, a cycle before
  ``phase_step`` loads at ``update_c``, with the same values at the same
  edges. Run 63's placement missed by 0.590 ns and its tree by 0.817 ns on
  ``u_loops.phase_step[1]``, where u_loops' cells had spread from x 641 to
  1,458 um (run 62: 509 to 1,062 um) and a sg13g2_nand3_1 drove 133 fF
  across 555 um. Run 62's sign-off had the same path at +0.489 ns.
* Route repair (commit c9c0451): the second round repairs design rules on
  the first round's extraction (repair_design with the 20% margin, then the
  next drive strength for each driver still over a limit). On run 62's
  final database the resize step finds exactly the three drivers of its 8
  electrical pins (fanout22937 and fanout27565, sg13g2_buf_1 to buf_2, and
  ``u_pilot.timing_err[9]``, sg13g2_sdfrbpq_1 to sdfrbpq_2). The delay
  cells' drive buffers are sg13g2_buf_4 in place of buf_8.
* Floorplan (commits c9c0451, c96011e): channel C 56.04 um (was 54.36) and
  the north band 113.58 um (was 115.26); channel A stays 80.40 um.
* Testbench (commit 8deb4af): at FARROW_TAPS = 6 seven runs failed the
  resampler alignment at cycle 688, on main and on run 62's commit alike:
  the candidates (n + 1) x 4095/2048 + 0 and n x 4095/2048 + 2 lie 1/2048 of
  a sample apart, both matched within 6 LSB, and the search kept the first
  found (d = 1). A tie now goes to d = 0. The tracking run then failed the
  one-segment change at 6 taps: the first report taken after the change
  came from a window before the source advance (+3, against -11 and -12
  after it), so the mean of four was -7.75, short of the step threshold of
  8 (a per-report probe, not committed). The source now advances by 21
  samples (reports -15 to -20), which gives the step at window 37 at every
  tap count. The 12 runs pass at FARROW_TAPS 3, 4, 5 and 6 on main's RTL
  (sign-off bench on a copy with the parameter and the bench's constant
  changed, 214 to 229 s each beside the runs).

Runs
----

=====  ====================================  =======  ==================================================
run    inputs                                threads  stages
=====  ====================================  =======  ==================================================
63     one-hot selects, channel A 72 um,     8        placement -0.590 ns (u_loops.phase_step),
       channel C 56 um                                tree -0.817 ns; stopped in global routing
64     u_loops step register, channels       6        placement -1.057 ns (u_pilot.sel_b[1] to
       of run 62 (A 80.40, C 54.36 um)                product[23]); stopped
65     u_loops step register, A 72, C 56     6        placement +0.201 ns, tree +0.010 ns, global
                                                      route -1.856 ns with 1,621 overflows in channel
                                                      A; stopped
66     same, A 80.40, C 56.04 um             8        placement -0.558 ns, tree -0.759 ns
                                                      (u_pilot.sel_b[1] to product[22]); stopped
67     operand registers, A 80.40, C 56.04   8        placement -0.068 ns (u_seq square), tree
                                                      +0.134 ns, hold +0.024 ns, global route
                                                      -0.038 ns (1 overflow); see below
68     operand registers, run 62 channels    7        placement -2.632 ns (u_pilot.mult_b[7] to
                                                      product[22]); stopped
=====  ====================================  =======  ==================================================

Run 65's global route overflowed on Metal2 to Metal5 (299, 706, 549 and 67)
in channel A, at 72 um, around the capture and write-word logic of the data
macros in rows 1 and 2; channel A went back to 80.40 um.

Placement is not stable against small changes: runs 64, 66 and 68 put parts
of u_pilot's multiplier hundreds of um apart. In run 68 two sg13g2_xor2_1
inside the multiply drove 149 fF and 175 fF (1.5 and 1.75 ns each) with the
operands already at flip-flops. The unit regions hand unnamed cells from
channel B, which is filled over its share, to the channels beside it, and a
multiplier's cells are unnamed, so the handing can split it. Not yet
attempted: keep a unit's arithmetic in one region when cells are handed.

Region fill at placement (floorplan check), run 62 then run 67: time domain
55.8% and 56.5%, bin interface 53.1% and 52.3%, channel A 43.9% and 44.0%,
channel B 59.7% and 59.4%, channel C 49.0% and 48.0%. Run 62's routed figures
were 60.9%, 58.2%, 53.8%, 68.8% and 61.8%.

Idle power of run 62, traced
----------------------------

By cell on run 62's routed idle run (typical corner, estimate; scripts/power
with the own checks' activity, instance power from OpenSTA):

==========================================================  =====  ==========
cells                                                       count  idle (mW)
==========================================================  =====  ==========
clk trunk: root, two sg13g2_buf_16 repair buffers, trunk    13     0.339
and passage buffers
balancing delay cells running in idle                       50     0.229
tuner FIFO synchronizer side: gate, its tree and registers  37     0.103
delay cells ahead of u_fft's three gates                    18     0.090
drive buffers after delay chains (sg13g2_buf_8)             4      0.075
always-clocked register buffers (clock_regs_*)              6      0.053
root enable flip-flops                                      9      0.045
other always-clocked flip-flops of clk                      8      0.036
tuner_clk tree                                              18     0.031
clock gates on the trunk                                    13     0.023
other                                                       20     0.043
==========================================================  =====  ==========

Against run 49 (0.702 mW in idle), the rise of 0.36 mW sits in the
always-clocked branch: the nine registered root enables share six delay
chains of five to nine sg13g2_dlygate4sd3_1 with the eight other
always-clocked registers, each chain balanced to the target of 5.1 ns
(the enable flip-flops, their chains and buffers about 0.21 mW); the route
repair put sg13g2_buf_8 drive buffers after four chains for its clock slew
target of 0.18 ns; and the root net took two
sg13g2_buf_16 repair buffers (0.073 mW) where run 49 had one. The enable
flip-flops cannot simply be clocked early: at run 62's tree their next-value
cones had 0.94 to 6.17 ns of setup slack at the balanced clock, and u_pilot,
u_corr, u_seq, u_farrow and u_loops would need 3 ns or more of their chain
back, each on its own. Clocking them from the trunk was therefore not tried.
The drive buffers are now sg13g2_buf_4 (about 0.02 mW less, estimate).
Meeting release 1.2's 20.2% needs about 0.31 mW less in the always-clocked
clock network.

Channel B of run 62, by kind
----------------------------

Of run 62's 289,081 um2 in channel B, hold buffers are 12,695 um2, and
8,510 um2 of them pad scan inputs (SCD) of chain neighbours on different
clock branches, which hold in shift needs. Placement repair buffers are
17,440 um2, tree buffers 14,306 um2 and balancing delay cells 6,356 um2.
Stitching the chains with the clock branches in view, or a lockup latch
where neighbours' branches differ, would take most of the scan hold cells
out; not attempted.

Run 67
------

Run 67 is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` from an empty build
folder at commit c96011e. Its first global route had no overflow (one
after the stage's repair and incremental routes, on net25133), and its first
estimate (-0.487 ns, TNS -25.06 ns) was better than run 62's at the same
point (-0.545 ns, TNS -40.48 ns); after the stage's repair setup read
-0.038 ns and hold -0.007 ns. The detailed route ended with no router
violation; extracted, setup read -0.399 ns and hold -0.287 ns. The first
route repair round brought its estimate to +0.048 / +0.035 ns; its
extraction read -0.261 ns, at ``u_pilot.err_valid`` into u_interp's
combinational root enable (run 62's sign-off: +0.383 ns there). The second
round's design-rule repair ran without RSZ-0074, buffered 38 nets and
resized 4 drivers still over a limit, and left none; its estimate was
+0.097 / +0.035 ns, and the final database reads +0.125 / +0.034 ns.

Sign-off. The first ``make signoff`` (8 jobs) was stopped before DRC and
mutants reported; in it slack and electrical failed only on their pending
rows, since nothing failed under them, and the rows were removed, and
rebuilt failed because run 67's views were not yet committed, and they now
are. The whole sign-off was then run again on the same build at commit
6dd9423 (``signoff run signoff/isdbt_sync.toml -D build=build -j 6
--record``): SIGNOFF PASS, 30 checks passed (frozen, levels, faults and
record not applicable), in 3,903 s beside other work. Setup +0.125 ns at
``u_pilot.g_entry[1]``'s gate enable from ``u_fft.sym_start`` (slow corner,
func); hold +0.034 ns (fast corner, func and shift); no slew, capacitance or
fanout pin over its limit at any corner; port skew 0.386 ns of 0.5; clock
pin slew 146.6 ps of 150; static IR drop 0.199%; workload power 5.04 mW
(clock network 1.94 mW, macros 1.02 mW); DRC and LVS clean (macros black
boxes, density not checked); 53,860 placed cells; 12 bench runs (191 s),
gatesim 24 of 24, coverage 98.4% and 97.7%, mutants 28 of 30 and 16 of 20.
runs/signoff.csv holds its figures.

The own checks (``make own_checks`` on the same build): scan shift through
16 chains of 380 to 381 flops with 2 lockup latches, no mismatch and no
unknown, scan capture, gating (99.4% behind a gate, 39 always clocked),
root enable cones, reset (no unknown control output), macro enables (one
data and one pilot macro in one segment) and the view read-back passed.
The floorplan check failed on the time domain 62.1%, channel B 67.5% and
channel C 61.2% (bin interface 56.4%, channel A 54.3%, block 55.9%, 53,635
cells, fill aside), and the power check on the idle ratio 26.9% (1.101 of
4.098 mW, clock tree 0.931 mW in idle) and the one-segment ratio 65.3%
(2.675 mW), over its 65% limit, estimates. The layout picture is
``28_final.png`` (flow/image.py on the final DEF).

The function checks of main's RTL (sign-off ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants``, 6 jobs, folder fn67): 12 bench
runs pass, coverage 98.4% of lines and 97.7% of branches, mutants 28 of 30
(93.3%) and control 16 of 20 (80.0%). The survivors are those of run 62's
record without 33 (``step_high``, whose select no longer exists as such):
1 (``refill_start``), 15 (SRAM capture reset), 93 (``write_wait``), 101
(``magnitude_valid`` in u_seq's next-cycle root enable term), 102
(u_interp's root enable) and 109 (``duty``); the reasons argued there stand
and none is proved.
