Pilot operand selects and slow single-size drivers (runs 40 to 42)
==================================================================

Run 42 went from an empty build folder through every stage under make at
10 threads (``make views THREADS=10``), then ``make signoff``, on the
commits named under How the run was made; its release build is commit
d9b887b.
It is the first run of the registered pilot operand selects, the unit
spreading of commit 023855a and the route repair's buffers for slow
drivers. Runs 40 and 41 decided the first two and did not finish.

Run 40: placement and the pilot extractor
-----------------------------------------

Run 40 (commit 376ae1b's flow with the RTL of run 34) was stopped after its
global route stage.

- Its first placement read -1.463 ns on ``u_pilot.count[1]`` to
  ``u_pilot.mac_term[28]``, whose path crossed rows 2 and 3 twice. The
  region shift had handed u_pilot's operand selects and multiplier from
  channel B to channel A. Units now spread from their named cells by
  neighbour votes, as the regions do, and the shift keeps u_pilot in channel
  B (commit 023855a). The same run's placement then read -0.217 ns.
- Its global route stage read -0.636 ns on ``u_pilot.count[3]`` to
  ``u_pilot.product[22]``: the decode of ``count`` and ``phase`` took 1.8 ns
  ahead of the 14 by 12 multiply. The operand selects are now registered
  from the next count and phase (commit eb5868d), and an old-beside-new
  simulation of the unit matched in every cycle (commit message of eb5868d).

Run 41 started from commit 34fd917 and ended with the machine at its global
route stage; nothing of it was kept.

Run 42 by stage
---------------

Synthesis gave 37,389 cells (run 34: 37,002). Slack is at the slow corner
for setup and the fast corner for hold, func mode, as each stage's own
report gives it; stage times at 10 threads.

==================================  ==================  ================  ==========
stage                               setup WNS / TNS     hold WNS (ns)     time (s)
==================================  ==================  ================  ==========
global placement                                                          589
placement                           -0.661 / -0.661     -0.704            235
clock tree                          -1.144 / -1.865     +0.019            675
global route, raw                   -1.361 / -40.96     -0.522
global route stage                  -1.234 / -3.999     +0.025            804
detailed route, extracted           -2.389 / -12.59     -0.119            1,270
first route repair, own estimate    -0.801 / -2.347     +0.030            1,276
first repair round, extracted       -0.729 / -1.961     +0.011
second route repair, own estimate   -0.697 / -2.018     +0.030            698
final database, extracted           -0.710 / -1.984     +0.011            14
==================================  ==================  ================  ==========

Global routing ended with no overflow, and detailed routing with no
violation. The tuner_clk balance put the port registers -0.435 to +0.443 ns
from the clk mean at global routing, and the route repair -0.149 to +0.308
ns. The first round routed 523 nets again and cleared 42 antenna nets in
three rounds; the second routed 94 again and cleared one.

The placement's one failing endpoint and the tree's four are the same
product path as after routing (``u_tmcc.prod_im[18]``, from
``u_interp.channel_select[2]``); the pilot extractor's paths of run 40 are
gone.

Two things came up in the route repair.

**EST-0104 after routing stale nets again.** The first route repair round
of commit 9c16b23 stopped at its first clock gate buffer:

::

    7_route_eco_loaded: 1 nets whose stored global routes miss a pin
    7_route_eco_loaded: 1 nets still miss a pin after routing them again
    [ERROR EST-0104] inconsistent parasitics state
    Error: route_eco.tcl, 180 EST-0104

Commit 376ae1b had taken each net whose stored global routes miss a pin off
one of its pins and put it back inside an incremental global route, so that
the resizer would not stop on RSZ-0074 (run 34's second round). The one net
here is ``tuner_clk_delay_1_net25013``, which the global route stage's
tuner_clk balance made, and the incremental route did not give it a route.
A new estimate and the corner SPEFs read after the route did not clear the
state. The same stop came up in a trial on the global route database. The
stale nets are now only counted (1 at load, 2 after the clock edits, 3 at
the second round's load), and the second round leaves design rules to the
first, as in run 34 (commit 69fffa7). The repair of slews and loads after
the last hold pass, which 376ae1b had added, was taken out with it, because
it would meet the nets that the first repair resized and legalization moved.

**Slow single-size drivers.** Routed and extracted, run 42 read -2.389 ns,
on ``u_interp.tm_old_c[0]`` to ``u_tmcc.prod_im[18]``:

::

         1    0.217    2.760    2.199   11.336 ^ _60695_/X (sg13g2_xor2_1)
         2    0.010    0.125    0.645   11.981 ^ place14323/X (sg13g2_buf_8)
    ...
         1    0.095    1.232    1.025   14.299 ^ _60950_/X (sg13g2_xor2_1)
                                        -2.389   slack (VIOLATED)

``sg13g2_xor2_1`` has no larger size in the kit, and the setup repair
neither resized nor buffered it. At the global route stage the same kind of
xor (``_60817_``, at 1059, 1255 um in channel A) drove ``place14499`` (1099,
1474 um, in the north band) across macro row 1 with 147 fF. The route
repair now gives every driver on a failing path whose edge is slower than
0.8 ns a buffer beside it (``buffer_long_drives``, commit 9c16b23). In a
trial on the global route database it took the estimate from -1.234 to
-0.926 ns, and with the setup repair after it to -0.236 ns. In run 42 the
first round buffered 8 drivers (three xors and five ``sg13g2_buf_1`` of
the placement repair) and its repair ended at -0.801 ns on its own
estimate; the second round found no driver over 0.8 ns on a failing path.

What is left is the u_tmcc product, a multiply of the interpolator's
selected TMCC values, in one cycle, with its register in the north band and
part of its logic in channel A: ``u_interp.channel_select[2]`` to
``u_tmcc.prod_im[17]`` takes 8.76 ns of data path against 8.695 ns, through
about 30 gates. The product registers themselves are split across row 1:
on run 42's final database the lower ten bits of ``prod_re`` and
``prod_im`` lie in channel A (y 1224 to 1263 um) and the upper ten in the
north band (y 1466 to 1486 um), 230 um above, while the vote that reads
them (``tally``, ``decide``) lies in channel A. The region of u_tmcc fences
only the first global placement, and the timing-driven one after it moved
the upper bits north; why it did has not been traced.

How the run was made
--------------------

``make views THREADS=10`` started from an empty build folder on commit
34fd917. The inputs of every stage through detailed routing are the same on
each later commit of the run (they differ in the route repair script, the
bench, the model and documents), and the route repair started on commit
9c16b23, whose first round stopped on EST-0104 (above). Commit 69fffa7
fixed it, and make went on from that round. The second round then stopped on
signal 11 inside the setup repair:

::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _60766_/Y
    Signal 11 received
     6# rsz::Resizer::stitchTrees(...)
     7# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     9# rsz::UnbufferMove::doMove(sta::Path const*, float)

The buffer removal move of the resizer built a tree for a net whose stored
global routes the first round had left stale (3 such nets at the second
round's load) and failed on it. Commit 68597d7 repairs setup in the second
round without that move (``-skip_buffer_removal``). It changes only the
second round, so the first round's stamp was written again for the new
script and its database dated after it, and make redid the second round
and everything after it. The first round of run 42 therefore ran with the
script of commit 69fffa7. The views were then copied into ``views/``
(commit d9b887b), and ``make signoff THREADS=10 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` and ``signoff run signoff/isdbt_sync.toml -D
build=build --release -j 5 --out build/signoff/release`` ran side by side on
that commit and build.

Sign-off
--------

=====================================  ========================  ========================
item                                   run 34                    run 42
=====================================  ========================  ========================
setup, func, slow (ns)                 +0.015                    -0.710, 5 endpoints
hold, both modes, fast (ns)            +0.023                    +0.011
flow's final database setup (ns)       +0.015                    -0.710
port skew, clk, slow (ns)              0.431, none over          0.294, none over
clock pin slew, typical (ps)           258, 4 pins over          167.9, 3 pins over
fanout over 8                          none                      none
slew, slow corner                      8 pins                    4 pins
capacitance, slow / typical / fast     6 / 1 / 0 pins            11 / 3 / 1 pins
antenna                                1 net (ratio 438.7)       no net
DRC, LVS, router violations            none                      none
static IR drop                         0.114% (1.363 mV)         0.104% (1.248 mV)
workload power (mW)                    4.53 (clock 1.62)         4.42 (clock 1.51)
placed cells                           50,591                    50,533
synthesized cells                      37,002                    37,373
=====================================  ========================  ========================

The flow's final database and sign-off agree on setup (-0.710 ns both), so
the flow's extraction at the sign-off's corners holds within 50 ps.
The release run ended SIGNOFF FAIL with 26 checks passed and antenna,
slack, clocks, electrical and record failed; the antenna failure is the
pending row of run 34's net, which nothing failed under any more, and the
record failure is run 31's figures in runs/signoff.csv (setup -0.213 ns,
and 169 excepted endpoints against 164). The full run
(6 jobs) ended SIGNOFF FAIL with the same 26 checks passed, antenna, slack
and record failed, and clocks and electrical open; its record failure is
the two record rows of signoff/pending, which nothing failed under once it
had written the 14 figures to runs/signoff.csv. Its DRC took 57 minutes
with the kit's extra rules, which the release run leaves out for a design
of over 10,000 cells (20 minutes).

The eleven capacitance pins are all data outputs (``A_DOUT``) of data
macros 8 and 4 and pilot macro 2. The worst, ``A_DOUT[26]`` of data macro 8
(slot C6), drives a read gather ``sg13g2_mux2_1`` 230 um along channel C
with 80.9 fF. The SDC holds these pins to 64 fF (the macros' Liberty gives
the limit in farads). The first route repair round's design rule repair,
with its 20% margin on global-route estimates, left them, and the second
round does not repair design rules. The
slew pins are address pins 2 and 4 of data macros 9 and 1, on one
``sg13g2_buf_4`` in channel A that drives both macros and a buffer across
rows 2 and 3, as in run 34. The three slow clock pins are on
``clock_regs_0_net23920``, which a ``sg13g2_dlygate4sd2_1`` delay cell of
the tree drives to three u_tuner registers up to 142 um away; the route
repair's clock step resizes buffers and buffers gates, and leaves delay
cells alone.

Run 43: the TMCC operand register
---------------------------------

Run 43 took commit 90c1a5b (run 42's flow, and the TMCC decoder's operands
registered ahead of its multiply) from an empty build folder under make at
10 threads, beside the end of run 42's sign-off.

==================================  ==================  ================  ==========
stage                               setup WNS / TNS     hold WNS (ns)     time (s)
==================================  ==================  ================  ==========
global placement                                                          489
placement                           +0.122 / 0.000      -0.698            241
clock tree                          +0.179 / 0.000      -0.078            800
global route, raw                   -3.560 / -82.47     -0.701
global route stage                  -0.504 / -2.871     -0.032            2,928
==================================  ==================  ================  ==========

The register took the product paths out of placement and the tree, but
not out of global routing. The raw global route's worst path is now
u_pilot's one-hot entry select (``u_pilot.sel_one_hot[7]`` to
``u_pilot.entry_re[22]``, an ``sg13g2_nand4_1`` driving 327 fF with a
5.8 ns edge), the global route used 34.5% of the routing resources against
run 42's 27.5% and ended with an overflow of 1, and the stage's repair
stopped at -0.241 ns on ``u_tmcc.prod_im[18]`` before hold repair and the
tuner_clk balance. The product registers are again split across row 1
(lower bits in channel A, upper bits in the north band), so the multiply
from the new operand registers in channel A still crosses the row. The
stage took 49 minutes against run 42's 13, and ended with hold at
-0.032 ns and port registers up to +0.541 ns from the clk mean, over the
0.5 ns limit. Detailed routing was stopped in its first iteration
(20,028 violations at 90% after 16 minutes) to end the session, so run 43
has no routed database and no sign-off.

What was not run or is left
---------------------------

- Setup is open at -0.710 ns. The TMCC decoder's operand register
  (commit 90c1a5b) is not in run 42, and run 43 shows that it does not
  remove the row crossing by itself; the product registers' placement is
  the next thing to fix.
- The stale stored routes are counted and not routed again; the second
  round leaves design rules to the first, and its setup repair runs without
  buffer removal.
- The release run and the full run were started together, so the release
  run compared against the record before the full run renewed it.

