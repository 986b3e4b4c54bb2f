Run 71: always-clocked groups without a tree, and a clock stage after the route repair
======================================================================================

Run 71 takes run 67's placement (same RTL, floorplan and placement scripts,
8 threads; the stages up to ``5_place`` are run 67's, copied with their
stamps) through the clock tree of run 69 with three changes, and through a
new clock stage after the route repair, to its final database, views and
sign-off. It aims at the open items of run 67 (idle power ratio, channel B,
the time domain, channel C and the one-segment ratio) without the three
sign-off misses of run 69 (runs/29_clock_delay_lines_run_69.rst).

Mends
-----

Clock tree (flow/cts.tcl, commit ca91a8d):

* The always-clocked registers and u_fft's capture and data gates hang on
  one buffer, ``clock_regs_0``, with one delay line ahead of it, as in run
  69. Below it, each band's loads are grouped by x as the trunk's loads are,
  at most five to a group, and each group is driven by one ``sg13g2_buf_8``
  (``clock_regs_group_N``) with no tree: 7 groups for 19 loads. Run 69 gave
  this net a tree of its own, with three ``sg13g2_buf_16`` band buffers and
  eight tree buffers across the die.
* A gate whose enable misses its gating check takes delay cells only from
  the chain below it, and leaves the rest to the timing repair, as run 67
  did. Run 69 gave u_fft's data gate three new delay cells at its clock
  input, which clocked its 24 north port registers 0.95 ns after the mean.
* The macros keep run 69's lead of 1.2 ns on their capture registers and
  the scan chains its reordering by fast-corner arrival (2,909 scan inputs
  moved; rising steps 309 before, 173 after).

Route repair (flow/route_eco.tcl): a third round of the clock slew repair,
so that a split buffer added in the second round can take the next size.

Clock stage (flow/route_clock.tcl, stage ``7_route_clock``, commit
62c7163): on the extraction of the repaired routes, every register clock
pin over 0.18 ns at the slow corner is grouped with the other slow pins of
its driver by position, and each group gets a ``sg13g2_buf_8`` beside it.
Without it, run 71's final database had five clock pins at up to 247.6 ps
at sign-off's typical corner against 150 ps (``u_interp.u_data_mem_3.read``,
the same pin as run 69's 271.2 ps): the read and write registers of
u_data_mem_3, 4, 5 and 8 lie 386 to 1,793 um apart in x along channel C on
one leaf of the tree, and the route repair's two split buffers stood at
the centre of them all, at 1,195 um, near none. The stage put one buffer
at (396, 223) for two of them and one at (1753, 226) for three, changed 2
cells and routed 3 nets again; the whole sign-off run before the stage
existed failed its clocks check on these pins and was stopped there.

Runs
----

=====  ===========================  ============  ========  ========  =========  ========  =====  ==========
run    netlist                      stage         WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (mm2)
=====  ===========================  ============  ========  ========  =========  ========  =====  ==========
71     operand registers, groups    clock tree    -0.128    -0.273    +0.024                      0.845
71     same                         global route  -0.204    -0.305    -0.030     1                0.860
71     same                         extracted     -0.349    -0.933    -0.125               0      0.860
71     same                         repaired      +0.065    0.000     +0.050               0      0.867
71     same                         extracted 2   +0.069    0.000     +0.043               0      0.867
71     same                         repaired 2    +0.069    0.000     +0.050               0      0.868
71     same                         extracted 3   +0.020    0.000     +0.043               0      0.868
71     same                         final         +0.023    0.000     +0.043               0      0.868
=====  ===========================  ============  ========  ========  =========  ========  =====  ==========

Area is the cells' area without the macros (Design area less 2.4016 mm2).
The tree stage repaired hold at 349 endpoints with 347 hold buffers (run
69: 399, run 67: 1,354). The balance target was 5.172 ns (run 69 the same),
with 1,125 branch delay cells (run 69: 1,120; run 67: 1,283), and the
tree-stage port registers lay -0.061 to +0.112 ns from the mean. u_fft's
data gate kept -1.171 ns at its gating check after the tree, took the two
delay cells below it and left the rest to the repair, which met it.
Global-route wire: 4,699,238 um (run 67: 4,625,661; run 69: 4,710,124).

Final database
--------------

Hold cells (by name, on the final database, the last cell of a chain
counted at the pin it drives): 900 of 14,697 um2, 41 at macro pins and 482
(7,871 um2) at scan inputs; by the same count run 67 had 2,048 of 33,427
um2 (497 at macro pins, 768 at scan inputs) and run 69 966 of 15,891 um2.
The floorplan check (scripts/check_floorplan.tcl):

==============  ======  ======  ======
region          run 67  run 69  run 71
==============  ======  ======  ======
time domain     62.1%   61.2%   61.2%
bin interface   56.4%   56.7%   56.0%
channel A       54.3%   51.5%   51.1%
channel B       67.5%   66.9%   66.6%
channel C       61.2%   56.9%   57.4%
block           55.9%   54.8%   54.7%
==============  ======  ======  ======

Channel C is under its 60% ceiling. Channel B keeps 24,614 um2 of repair
buffers and 17,805 um2 of clock buffers and the time domain 20,925 and
17,092 um2 (a probe by cell name, not committed); their hold cells fell to
3,952 and 4,866 um2 (run 67: 7,806 and 8,237). Both stay over the ceiling.

Power
-----

On the tree-stage netlist without wire (scripts/power/check_power.py, no
parasitics, typical corner, estimates) the idle ratio is 23.2% (0.677 of
2.915 mW; run 67 25.7%, run 69 24.6%). Of the idle figure, by cell name:
the always-clocked structure (``clock_regs_0``, its delay line, its 7 group
buffers, the delay cells ahead of early groups and three ``sg13g2_buf_16``
repair buffers on its net) about 0.2 mW, the trunk 0.096 mW with 0.043 mW
more in the two ``sg13g2_buf_16`` repair buffers on the root net, u_tuner's
logic 0.087 mW and the tuner FIFO's synchronizer tree 0.048 mW.

On the routed netlist with its SPEF (own power check, typical corner,
estimates): full-seg 4.010 mW, one segment 2.583 mW (64.4%, limit 65%) and
idle 1.017 mW (25.4%, limit 15%; run 67 26.9%, run 69 28.6%). By cell name
in the idle run: the clk trunk 0.301 mW (0.100 mW of it in the two
``sg13g2_buf_16`` repair buffers on the root net), the always-clocked net
0.292 mW (``clock_regs_0`` 0.036, its 7 group buffers 0.120, three
``sg13g2_buf_16`` repair buffers on its wire 0.136), the 29 balancing delay
cells that switch in idle 0.118 mW, the tuner_clk tree 0.062 mW, the root
enable flip-flops 0.045 mW, the gates 0.034 mW and the 18 delay cells ahead
of gates 0.022 mW. On routed wire the always-clocked net costs about what
run 67's six chains did: its 19 loads lie across the die, and the
repair's buffers on its long wires switch in every cycle.

Trial: tree buffer sizes (run 72, not in main)
----------------------------------------------

The tree builder takes ``sg13g2_buf_8`` for every buffer of the branch
trees (1,817 of them in run 69). Run 72 (branch run72, run 71's script plus
one step after the tree) gave each such buffer the smallest size whose
loads keep a 0.12 ns slow-corner edge on placement parasitics: 721 took
``sg13g2_buf_2``, 681 ``sg13g2_buf_4`` and 450 kept ``sg13g2_buf_8``. At the
tree stage: balance target 5.551 ns (+0.38 ns), 1,193 branch delay cells,
441 hold buffers, setup +0.097 ns and hold +0.027 ns, time domain 59.8%,
channel B 64.4%, channel C 53.2%, block 52.8%; the idle ratio without wire
24.7% (0.676 of 2.740 mW): the same idle power, 0.175 mW less in full-seg.
Global route had 8 overflows; the first extraction missed hold by 1.130 ns
(TNS -35.1 ns) against run 71's 0.125 ns. After the first repair round (on
its extraction: setup +0.012 ns, hold +0.026 ns) the time domain was at
60.3%, channel B at 66.5% and channel C at 59.0% (run 71 at that stage:
61.2%, 66.6%, 57.2%). It closed no item and raised the idle ratio, so it
was stopped in its second repair round and not signed off.

Trial: smaller ungated buffers (run 73, not in main)
----------------------------------------------------

Run 73 (branch run73, run 71's tree script with two changes, on run 67's
placement, tree stage only) drives the always-clocked groups with
``sg13g2_buf_4`` in place of ``sg13g2_buf_8``, and bars ``sg13g2_buf_16``
from the tree builder and its clock net repair, so that the long ungated
wires of the root and always-clocked nets take ``sg13g2_buf_8`` repair
buffers (the nine ``sg13g2_buf_16`` of run 71's tree stage on those nets
are gone). At the tree stage: balance target 5.194 ns, 1,098 branch delay
cells, 324 hold buffers, setup -0.135 ns and hold +0.011 ns, time domain
60.6% and channel B 64.6% (run 71 at that stage: 60.6% and 64.7%). Its idle
ratio without wire is 20.4% (0.575 of 2.812 mW) against run 71's 23.2%:
the repair buffers on the ungated nets fell from 0.099 to 0.042 mW and the
group buffers from 0.068 to 0.039 mW. It was not routed; on routed wire run
71 added 2.2 points to its tree-stage figure, and weaker buffers on long
wires may need more repair there.

Sign-off
--------

Sign-off (``make signoff`` on run 71's final database with the clock
stage, 7 jobs, views committed at 7ad1795): SIGNOFF PASS, 30 checks
passed (frozen, levels, faults and record not applicable), in about 70
minutes.

* slack: setup +0.023 ns at the slow corner in func,
  ``u_interp.k_3[10]`` to the enable of ``u_interp.u_data_slice_8``'s word
  gate; hold +0.043 ns at the fast corner in func and shift,
  ``u_derot.out_i[0]`` to ``u_fft.entries[37]``; at the slow corner hold
  +0.079 ns (``u_interp.data_keep[96]`` to a macro's A_DIN).
* clocks: port skew 0.372 ns (slow), 0.223 ns (typical) and 0.154 ns
  (fast) against 0.5, none of 164 port registers over; in shift 0.541 ns
  against 1.2; clock pin slew 116.6 ps at the typical corner against 150
  (run 67: 146.6 ps). Mean clk arrival 4.543, 2.852 and 1.907 ns.
* electrical: no pin over; the worst capacitance 293.9 fF against 300
  (``place15494``), the worst fanout 8 against 8.
* IR 0.262% (3.14 mV, VSS), workload power 4.95 mW (clock network 1.86
  mW, macros 1.02 mW; run 67: 5.04, 1.94 and 1.02), DRC and LVS clean, 0
  router violations, 3,795,768 um of wire, 52,515 placed cells (run 67:
  53,860), gatesim 24 of 24, coverage 98.4% and 97.7%, mutants 28 of 30 and
  16 of 20, bench 200 s.

The own checks (``make own_checks`` on the same final database, run beside
the sign-off; the copy that ``make signoff`` starts after the command was
stopped): scan shift through the 16 reordered chains of 380 to 381 flops
(2 lockup latches, imbalance 1, no mismatch, no unknown), scan capture,
gating (99.4% behind a gate, 39 always clocked), root enable cones, reset,
macro enables (1 data and 1 pilot macro in one segment) and the view
read-back pass; the floorplan check fails on channel B (66.6%) and the
time domain (61.2%), and the power check on the idle ratio (25.4%).
