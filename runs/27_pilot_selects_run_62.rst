Run 62: registered pilot operand selects
========================================

Run 61's worst setup paths started at ``u_pilot.pilot_step`` and ran
through the decode of the step into the pilot product's operand select and
the 14 by 12 bit multiplier. The two pilot selects (``pilot_a_new_re``,
``pilot_b_old_re``) are now registered from the next pilot step, as the T
pass's selects already were (commit 3d6d15f). The unit with the change was
shown sequentially equivalent to the unit without it, with the clock gates
open, by a Yosys equivalence proof (not committed), which failed when one
select was decoded from a wrong step. The synthesized netlist has 37,470
logic cells against 37,519.

Two settings of the route repair changed with it (commit c0c1912). Run
61's sign-off found 166 ps of clock pin slew at the typical corner on
``u_pilot.g_entry[8].sum_im[9]``, whose slew in the repair's slow view was
0.213 ns, under the repair's target of 0.22 ns. The target is now 0.18 ns.
Run 61 also lost 0.037 ns of hold between the second repair's estimate and
the final extraction, so the repair keeps a hold margin of 0.05 ns in place
of 0.03 ns.

Run 62 is a full run from an empty build folder at commit c0c1912, 10
threads, through the final database, its GDS and views.

============================  ================  =========  ========  ==========  ========
stage                         setup WNS / TNS   hold WNS   overflow  cell area   time (s)
                                                                     (mm2)
============================  ================  =========  ========  ==========  ========
run 61, placement             -0.109 / -0.210   -0.714               0.778       571
run 61, final, extracted      -0.285 / -0.885   -0.007               0.884
run 62, placement             +0.151 / 0.000    -0.705               0.777       294
run 62, clock tree            -0.103 / -0.185   +0.015               0.864       1,143
run 62, global route          -0.342 / -1.071   -0.064     4         0.882       2,406
run 62, detailed route,       -0.332 / -1.827   -0.241               0.882       1,750
extracted
run 62, first repair,         -0.093 / -0.098   +0.050               0.889       1,839
estimate
run 62, first repair,         -0.162 / -0.237   +0.014               0.889
extracted
run 62, second repair,        -0.037 / -0.037   +0.050               0.889       1,248
estimate
run 62, final, extracted      -0.161 / -0.234   +0.043               0.889
============================  ================  =========  ========  ==========  ========

Setup at the slow corner and hold at the fast corner in ``func``, from each
stage's own report. The global route left 4 overflows on Metal3, which the
detailed route cleared (no violation at its end), and the final database
has no antenna violation. The repairs found 31 and then 6 clock pins over
the new target, resized 4 drivers, buffered 4 delay cells and split 4 nets.

Setup misses at two endpoints only, both on the T pass's select:

::

    u_pilot.step_tsum$_DFF_PN0_ to u_pilot.product[22]$_DFF_PN0_   -0.161 ns
    u_pilot.step_tsum$_DFF_PN0_ to u_pilot.product[23]$_DFF_PN0_   -0.073 ns

The path's logic is shorter than run 61's, but ``step_tsum`` is clocked at
4.873 ns and ``u_pilot.product[22]`` at 4.428 ns (slow corner), so the
capture register arrives 0.445 ns ahead of the launch, although the tree
aims every register at the latest arrival. ``step_tsum`` is reached through
a band buffer and four balancing delay cells and buffers (1.5 ns), the
product registers through ``u_product_gate`` and one delay cell. The select
also drives 26 mux bits through three sg13g2_buf_16 (0.45 ns), and the
input of ``product[22]`` ends with a 0.424 ns edge. The capture skew is the
larger share; the product registers' arrival against the latest branches
is the next thing to mend.

Sign-off
--------

``make signoff`` at commit da7fd37 (run 62's views committed; 8 jobs,
``--record``) on run 62's final database and GDS, beside the CI rehearsal:

::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 6 pins over; worst fanout22936/A 2.59 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout27565/X 316.3 fF (at most 300),
                 u_pilot.timing_err[9]$_DFFE_PN0P_/Q 302.5 fF (at most 300)
            (the same in shift)
    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.16042 ns, u_pilot.step_tsum$_DFF_PN0_/Q to
                 u_pilot.product[22]$_DFF_PN0_/D; 2 of 13387 endpoints miss, by 0.2334 ns in all
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row isdbt_sync:clocks: remove the row
    PASS  lock, rebuilt, design, size, structure, placement, crossings,
          parasitics, corners, antenna, equiv, bench, exceptions,
          constrained, sdc, grid, routing, macros, coverage, power, lvs, ir,
          gatesim, rtl, mutants, drc, goals
    N/A   frozen, levels, faults, record (runs/signoff.csv renewed)
    figures: setup_slack_ns=-0.16042 hold_slack_ns=0.04275 clock_slew_ps=123.061
             placed_cells=54252 power_mw=4.9619 ir_drop_pct=0.2004

The clock pin slew is 123.1 ps at the typical corner (run 61: 166 ps), so
the clocks row was removed. The electrical misses are on nets that the
second repair round rerouted: a sg13g2_buf_1 fanout tree in the east of
channel B (net22831, driven by fanout22937) and the buffer of
``u_pilot.timing_err[14]``, which the flow's final report shows as well. They
stand in signoff/pending, as does the setup miss. With those rows,
``--only clocks,electrical,slack`` on the same build gave:

::

    OPEN  electrical   15 of 19 items passed
    OPEN  slack        41 of 42 items passed
    PASS  clocks       16 of 16 items passed

The whole sign-off was not run again, so its verdict on record stays
SIGNOFF FAIL; with these rows every other check had passed.

Own checks
----------

``make own_checks`` on run 62's final database and routed netlist:

::

    FAIL utilization  time_domain at 60.9%
    PASS utilization  bin_interface at 58.2%
    PASS utilization  channel_a at 53.8%
    FAIL utilization  channel_b at 68.8%
    FAIL utilization  channel_c at 61.8%
    PASS utilization  block at 56.0%, limits 50 to 60%
    PASS scan         16 chains of 377 to 378 flops, 3 lockup latches
    FIGURE scan_shift_mismatches 0, scan_shift_unknowns 0, scan_chain_imbalance 1
    FIGURE capture_unknown_flops 0
    FIGURE gated_flop_pct 99.4, always_clocked_flops 39
    FIGURE registered_root_enables 10, cone_misses 0
    FIGURE reset_unknown_outputs 0
    FIGURE oneseg_data_macros_enabled 1, oneseg_pilot_macros_enabled 1
    FIGURE full_stdcell_power_mw 4.0211, oneseg 2.6125, idle 1.0613 (estimates)
    FIGURE idle_power_ratio_pct 26.4 (limit at most 15), oneseg_power_ratio_pct 65.0 (limit at most 65)
    POWER CHECK FAIL

The three regions over 60% and the idle power ratio stand in
signoff/pending. The idle ratio rose from run 49's 20.2% (0.702 of
3.468 mW) to 26.4% (1.061 of 4.021 mW). The clock tree draws 0.893 mW of it in idle
(run 49: 0.603 mW) and logic 0.169 mW (0.099 mW). The cause has not been
traced, but by the power check's own grouping u_cfg, u_tmcc and u_pilot draw nearly
their full-seg power in idle (0.146, 0.103 and 0.129 mW against 0.148,
0.112 and 0.188 mW), which points at their clocks. The
one-segment ratio is at its limit (2.6125 of 4.0211 mW). The own checks' macro
enable simulation was started twice in the same folder for a few minutes,
because ``make signoff`` reached its own checks while a separate ``make
own_checks`` was running; the second was stopped and the first one's
figures are those above.

Function checks
---------------

On the RTL of this run (commit 006ea40), ``signoff run ... --only
lock,design,bench,coverage,mutants -j 4`` passed: lines 98.4%, branches
97.7%, mutants 27 of 30 and 14 of 20 in control. Each survivor was looked
at by simulation with a digest of every output port in every cycle, valid
or not, compared with the unmutated design (a bench copy that is not
committed):

* ``carrier_sequencer.v:466`` (phase 1's low-half load): the bank and QPSK
  symbols never bring two phase sums close. The phase run now ends with a
  symbol of equal bins, whose four power sums tie, and requires the lowest
  phase as the measured index (``tb/carrier_checks.svh``). The mutant reports
  index 1 there.
* ``sync_loops.v:147`` (lock lost on any locked update outside): the
  workload now turns symbol 9 by a quarter while the loops are locked, and
  the status words must keep lock and the acquisition through fewer than
  eight updates outside (``tb/time_checks.svh``). The mutant reacquires at
  symbol 9.
* ``pilot_extractor.v:450`` (``step_high`` inverted): swaps the order of two
  additions of the T pass, so T is exact at its end. Same digests in the
  tracking run. Equivalent by that reasoning, not proved.
* ``gi_correlator.v:233`` (``~reacquire`` in ``refill_start``): the halted
  correlator's registers freeze instead of clearing, and the running sum
  comes out the same by the searched period. Only a negative window step
  inside a refill would show it, and ``win_step`` follows a position report
  at the end of a searched period, so it never lands there. Same digests in
  the oneseg and tracking runs.
* ``gi_correlator.v:585`` (``passed`` stuck in the duty logic): ``duty`` of 3
  and of 0 behave alike while not tracking, and tracking sets it to 3 in
  both. Same digests in the tracking and acquire runs.
* ``sram_512x64.v:58`` (capture register not reset): its output reaches the
  datapath only after a read, which a reset pipeline never has pending.
  Same digests in the core_reset, cuts and phase runs.
* ``sp_interpolator.v:385`` (``write_wait`` in ``pilot_addr``): carriers k
  and k+1 share their pilot address after an SP-now carrier. Only a carrier
  0 three cycles after an SP-now carrier would differ, and the cut's fill
  restart rewrites every pilot word before it is read. No bench program
  cuts three cycles after the carrier, and a trial cut there gave the same
  digests; that the changed branch fired was not confirmed.
* ``carrier_sequencer.v:263`` (``high_valid_next``) and
  ``sp_interpolator.v:160`` (the interpolator's root enable stuck at 1):
  both feed only a root clock enable, so they cost power and nothing at the
  ports. Same digests in the stalls, phase, cuts, core_reset and config runs.

With the two new checks the 12 runs pass (230 s together); each check was
seen to fail on its mutant. The full mutants check on the merged bench is
part of the sign-off above.
