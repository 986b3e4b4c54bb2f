Run 69: one always-clocked delay line, macro lead, scan order by clock arrival
==============================================================================

Run 69 takes run 67's placement (same RTL, floorplan and placement scripts,
8 threads; the stages up to ``5_place`` are run 67's, copied with their
stamps) through a changed clock tree stage (the script of commit 9e33f28) to its final
database, views and sign-off. It aims at four of the open items of run 67:
the idle power ratio, channel B, the time domain and channel C, and closes
only channel C. Runs 67 and
69 differ from the tree on, so the figures below compare the two.

Causes on run 67's final database
---------------------------------

* Idle: six always-clocked buffers, one for each group of the 17
  always-clocked registers, each with its own delay chain of 6 to 9 cells
  to the balance target (about 4 ns): 56 cells drawing 0.229 mW in idle on
  the tree-stage netlist (no wire, estimate), and 18 delay cells ahead of
  u_fft's capture and data gates, which hang on the trunk, for their
  enables from ``fft_bin_valid``.
* Hold cells: 2,047 cells of 33,410 um2 in all, of which 688 (11,235 um2)
  at the macros' A_DIN pins and 827 (13,456 um2) at 768 scan inputs. The
  macros were clocked 0.4 ns (slow corner) ahead of their capture
  registers; the fast corner sees about 0.37 of a slow clock delay (mean
  clk arrival 1.99 against 5.32 ns after the tree), so the lead was about
  0.15 ns there against the inputs' hold of up to 0.39 ns. The scan chains
  were stitched along the placement before the tree, and 315 of their
  steps (over 0.05 ns at the fast corner) ran from a flip-flop to one
  clocked later.
* Regions: the hold cells filled 7,648 um2 of channel B, 8,055 um2 of the
  time domain and 8,368 um2 of channel C (a probe on the final database by
  cell name, not committed).

Mends (flow/cts.tcl)
--------------------

* The always-clocked registers and u_fft's capture and data gates hang on
  one buffer, ``clock_regs_0``, with one delay line ahead of it. The data
  gate takes three further delay cells at its clock input for its enable.
* A macro whose clock would arrive with its capture registers leaves its
  gate's branch above the first delay cell of the branch, through a
  ``sg13g2_buf_4`` of its own, and gets its own delay cells to a lead of
  1.2 ns (slow corner) on the mean of its capture registers: 13 of the 16
  macros moved, 26 delay cells.
* After the tree, each scan chain is reordered within windows of 24
  flip-flops by falling fast-corner clock arrival, keeping its first and
  last flip-flop, its lockup latch, its clock sections and its
  synchronizer stages in place: 2,898 scan inputs moved, rising steps 315
  before and 173 after.

Runs
----

=====  ========================  ============  ========  ========  =========  ========  =====  ==========
run    netlist                   stage         WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (mm2)
=====  ========================  ============  ========  ========  =========  ========  =====  ==========
67     operand registers         clock tree    +0.134    0.000     +0.024                      0.863
69     same, delay line          clock tree    -0.128    -0.273    -0.038                      0.846
69     same                      global route  -0.195    -0.557    -0.439     2                0.861
69     same                      extracted     -1.379    -4.317    -0.305               0      0.861
69     same                      repaired      +0.154    0.000     +0.050               0      0.869
69     same                      extracted 2   +0.031    0.000     +0.026               0      0.869
69     same                      repaired 2    +0.001    0.000     +0.050               0      0.870
69     same                      final         +0.028    0.000     +0.050               0      0.870
=====  ========================  ============  ========  ========  =========  ========  =====  ==========

Area is the cells' area without the macros (Design area less 2.4016 mm2).
The tree stage repaired hold at 374 endpoints with 399 hold buffers (run
67: 1,163 endpoints, 1,354 buffers). The worst setup path at the tree
stage is run 67's, ``u_pilot.mult_b[11]`` into ``product[23]``, whose
capture clock is 0.51 ns ahead of its launch. At global route the worst
hold path was ``u_interp.stage_3[28]`` into ``carrier_word[57]``, 0.72 ns
of skew at the fast corner, 0.68 ns of it on the wire from
``clock_band_drive22121`` to ``clock_band_44`` (0.35 pF); the route
repair rounds mended it. The first extraction missed by 1.379 ns on
``u_interp.u_select_gate.enable`` into ``tm_old_b[16]``, through a
``sg13g2_buf_1`` repair buffer driving 0.627 pF (slew 3.96 ns), which the
first repair round resized. Global routing wire rose from 4,625,661 um to
4,710,124 um (+1.8%), about what the reordered scan chains add, with 2
overflows against none.

Final database
--------------

Hold cells: 966 of 15,891 um2 (run 67: 2,047 of 33,410 um2), of which 84 at
the macros' A_DIN pins (688) and 531 (8,729 um2) at scan inputs (827,
13,456 um2). The floorplan check (scripts/check_floorplan.tcl):

==============  ======  ======
region          run 67  run 69
==============  ======  ======
time domain     62.1%   61.2%
bin interface   56.4%   56.7%
channel A       54.3%   51.5%
channel B       67.5%   66.9%
channel C       61.2%   56.9%
block           55.9%   54.8%
==============  ======  ======

Hold cells in channel B went from 7,648 to 4,576 um2, in the time domain
from 8,055 to 4,416 um2 and in channel C from 8,368 to 2,656 um2. Channel B
and the time domain keep their repair buffers (24,483 and 19,945 um2) and
clock buffers (15,599 and 15,841 um2) as in run 67, and stay over the
ceiling.

Idle power at the tree stage
----------------------------

The own power check on the tree-stage netlists without wire
(scripts/power/check_power.py, no parasitics, typical corner, estimates)
gives the idle ratio 25.7% for run 67 (0.778 of 3.028 mW) and 24.6% for
run 69 (0.730 of 2.969 mW). The delay cells that run in idle fell from 76
to 34 (0.316 to 0.115 mW), but the tree below ``clock_regs_0`` took 0.18 mW:
three ``sg13g2_buf_16`` band buffers and eight tree buffers for 19 sinks
spread over the die. A trial on run 67's placement (run 70, not in main)
drives each group of always-clocked sinks from a ``sg13g2_buf_8`` with no
tree below it, and gives 22.4% (0.646 of 2.886 mW) at the tree stage, with
the same setup (-0.128 ns) and hold (-0.061 ns, 401 hold buffers); it was
not routed.

Sign-off
--------

Sign-off (``make signoff`` on run 69's build, 8 jobs, with run 69's views
in views/ for that run, not in main): SIGNOFF FAIL, 28 checks passed, clocks and
electrical failed, in 4,208 s.

* clocks: port skew 0.951 ns against 0.5 (slow corner, func; 0.615 ns
  typical), 24 of 164 clk port registers over, the worst
  ``u_fft.bin_re[4]`` at 5.531 ns against a mean of 4.580 ns. These are the
  north capture registers below u_fft's data gate, whose clock input took
  three new delay cells (1.1 ns) after the delay line for its enable from
  ``fft_bin_valid``; run 67 moved that gate's delay from below it, which
  left its registers at the mean. Clock pin slew 271.2 ps against 150 ps
  (typical corner) at 5 pins, the worst ``u_interp.u_data_mem_3.read``,
  driven by ``fix_clock_split_125258`` (sg13g2_buf_8, 5 loads), a buffer of
  the route repair.
* electrical: ``u_seq.car_sym[1]`` drives 316.1 fF against 300 fF (slow
  corner, func and shift), which the second route repair round did not
  find on its extraction.
* Passed: setup +0.000 ns (2.8e-05 ns, ``fft_bin_valid`` into the data
  gate's enable, slow corner), hold +0.050 ns (fast corner, func and
  shift), DRC, LVS, antenna, routing (3,799,153 um of wire), IR 0.198%,
  workload power 5.14 mW (clock network 2.04 mW, run 67: 1.94 mW), bench,
  gatesim 24 of 24, coverage, mutants, equiv and the rest; 52,598 placed
  cells (run 67: 53,860).

Run 69 is therefore not main's layout: main keeps run 67's tree, and the
changed tree script stays at commit 9e33f28 (reverted by the next
commit). Its next form would keep the late gates' delay from running
ahead of their registers (no new cells at their clock inputs beyond the
delay line, the rest of the enable's shortfall left to timing repair), drive the
always-clocked groups without a tree (run 70's trial above), and repair
the clock split buffers' slew in the route repair.

The own checks (``make own_checks`` on run 69's build): scan shift
through the 16 reordered chains of 380 to 381 flops (2 lockup latches, no
mismatch, no unknown), scan capture, gating (99.4% behind a gate, 39
always clocked), root enable cones, reset and macro enables passed; the
floorplan check failed on channel B and the time domain (figures above).
The power check on the routed netlist with its SPEF gives an idle ratio
of 28.6% (1.202 of 4.199 mW) and one segment 66.0% (2.770 mW), worse than
run 67's 26.9% and 65.3% (estimates): on routed wire the tree below
``clock_regs_0``, whose band buffers and tree buffers reach 19 sinks across
the die, costs more than the delay cells that the single line saves. Run
70's form (groups without a tree) was measured only at the tree stage
without wire.
