# isdbt_sync

`isdbt_sync` is the synchronizer of an ISDB-T Mode 3 demodulator in IHP
SG13G2 at 115 MHz. It resamples and derotates the tuner's 16.25 MS/s samples
for the FFT neighbor, finds symbol timing and the fractional frequency offset
with a guard-interval correlator, tracks timing and frequency on the pilots of
the returned bins, decodes TMCC, and time-interpolates the scattered-pilot
channel estimates for the equalizer. It is one flat block of about 49,800
placed cells and 16 single-port 512x64 SRAM macros on a 2529.6 by 1576.3 um
core.

![routed layout, run 49](runs/23_final.png)

## Targets and results

Figures are those of run 49 (runs/23_scan_heads_run_49.rst): `make views`
and `make signoff` at 10 threads, on commit e0a3897 (run 49's views of
commit ed666f4, and two pending rows removed), and `signoff run
signoff/isdbt_sync.toml --release` on the same build at commit cc7ff9d,
which renews runs/signoff.csv from that run and changes no build input. Run
49's stages up to the detailed route are run 48's, built from an empty build
folder on commit ce957eb, whose inputs to those stages are unchanged; commit
b5d996f changed only the route repair script, and make built the two repair
rounds and the final stage again. The sign-off ended SIGNOFF PASS, and so
did the release run (31 checks passed, the record check among them). Run
54 (same file) is `make signoff SIGNOFF_ARGS=--record` at 10 threads from an
empty build folder on commit 2e3fa0e, whose build inputs are those of run
49. Its final database is byte-identical to run 49's, it ended SIGNOFF PASS
with 30 checks passed, its record left runs/signoff.csv unchanged, and its
own checks gave the same figures, so every figure below stands for both
runs. Three own checks fail, listed in signoff/pending.

| target | limit | measured | run |
|---|---|---|---|
| carrier path throughput (cycles per symbol) | at most 11,300 | 11,232 | runs 49 and 54, sign-off bench |
| testbench runs | at most 12, all passing | 11, all passing | runs 49 and 54, sign-off bench |
| testbench on the synthesized and routed netlists | every run, four starts | 22 of 22 (11 runs each, synthesized and routed) | runs 49 and 54, sign-off gatesim |
| line and branch coverage | 90% and 90% | 98.1% and 97.0% | runs 49 and 54, sign-off coverage |
| mutants caught, all and control | 85% and 70% | 26 of 30 (86.7%) and 17 of 20 (85.0%) | runs 49 and 54, sign-off mutants |
| testbench runs, time of all runs | under 40 s | 112 s in run 49 and 111 s in run 54, open (143 s in the release run beside other work) | runs 49 and 54, sign-off bench |
| placed cells (FARROW_TAPS = 3, the smallest) | about 31,000 | 37,370 synthesized, 49,805 routed | runs 49 and 54, sign-off size and placement |
| setup WNS, slow corner, func | at least 0 | +0.213 ns | runs 49 and 54, sign-off slack |
| hold WNS, func and shift | at least 0 | +0.003 ns (fast corner, func); shift +0.014 ns | runs 49 and 54, sign-off slack |
| port register skew, clk | at most 0.5 ns | 0.452 ns (slow corner), none of 163 port registers over | runs 49 and 54, sign-off clocks |
| slew, capacitance and fanout | Liberty and SDC limits | no pin over at any corner; no fanout over 8 | runs 49 and 54, sign-off electrical |
| clock pin slew, typical corner | at most 150 ps | 145.6 ps, no pin over | runs 49 and 54, sign-off clocks |
| antenna ratio | kit rule | no net over | runs 49 and 54, sign-off antenna |
| router violations | none | none | runs 49 and 54, sign-off routing |
| static IR drop | at most 1.6% | 0.103% (1.23 mV, VDD) | runs 49 and 54, sign-off ir |
| power on the workload, typical corner | none | 4.42 mW, of which the clock network 1.52 mW and the macros 1.02 mW | runs 49 and 54, sign-off power |
| DRC and LVS | no violation | none; the macros are black boxes in LVS, and density was not checked | runs 49 and 54, sign-off drc, lvs |
| die area | at most 4,017,100 um2 | 4,017,074 um2 | runs 49 and 54, sign-off goals |
| block utilization | 50 to 60% per region, 53% at freeze | block 52.2%; channel B 63.8% and the bin interface 49.6%, open; the other regions 54.0 to 58.8% | runs 49 and 54, scripts/check_floorplan.tcl |
| flip-flops behind a clock gate | at least 90% | 99.5% (routed netlist) | runs 49 and 54, scripts/gating |
| always-clocked flip-flops | at most 50 | 29 (routed netlist) | runs 49 and 54, scripts/gating |
| idle standard-cell power / full-seg | at most 15% | 20.2% (estimate, 0.702 of 3.468 mW), open | runs 49 and 54, scripts/power |
| one-segment power / full-seg | at most 65% | 63.3% (estimate, 2.195 of 3.468 mW) | runs 49 and 54, scripts/power |
| data and pilot macros enabled in one segment | at most 2 and 1 | 1 and 1 | runs 49 and 54, scripts/macro_enable |
| control outputs known after reset | no X | none | runs 49 and 54, scripts/reset |
| scan chains, shift through every chain | 16, balanced within one flop | 16 chains of 368 to 369 flops, imbalance 1, no mismatch, no unknown capture | runs 49 and 54, scripts/scan |

Power figures from scripts/power are estimates (typical corner, zero-delay
simulation of the netlist). The routed figures use the extracted parasitics
of the final database.

## Status

Not signed off as a whole. The sign-off command passed run 49, on commit
ed666f4, the release 1.2 build below: SIGNOFF PASS, 30 checks passed, with
frozen, levels, faults and record not applicable. Three own checks fail,
and each stands in signoff/pending with its attempts:

- channel B at 63.8% of its free area, over the 60% ceiling;
- the bin interface at 49.6%, under the 50% floor;
- the idle power ratio, 20.2% of full-seg standard-cell power against
  15% (estimate, typical corner).

Run 49 changed the route repair only (commit b5d996f). It balances the
core clock's registers behind `scan_in`, `rst_n` and `scan_out` as well as
those on the functional ports, which took the head of scan chain 7 from
0.546 ns before the mean to within the limit (worst port register now
0.452 ns, at the slow corner), and it resizes a hold cell on a path within
0.15 ns of a setup miss while every hold path through it keeps 0.08 ns,
which took run 48's worst path (`fft_bin_valid` to the FFT capture gate's
enable, -0.013 ns) to +0.312 ns at the first repair round's estimate.
Setup is now +0.213 ns, on a read path from data macro 9 to
`u_interp.data_rdata[600]`, and the flow's final extraction read the same
figure to the ps. Hold is +0.003 ns at the fast corner in func (a
`u_interp.data_keep` register to data macro 9's `A_DIN[29]`), thin but met;
the repair's hold margin is 0.03 ns at its estimate, and the last route of
the repaired nets took the rest.

Runs 50 and 51 gave channel B 14 um more height for its utilization and
were stopped at placement, which they left at -0.607 and -4.197 ns against
run 48's +0.231 ns; the band heights went back to run 48's (commit
9e158dc). Run 52 handed the bin interface one point more of the north band
(global placement 50.7%, against 48.7%); its placement and tree stayed
near run 48's, and global routing overflowed 1,213 times (run 48: 5), where
it was stopped. Run 53 held channel B's cells through the timing-driven
placement pass, which diverged (runs/23_scan_heads_run_49.rst).

Run 54, `make signoff` of the same flow from an empty build folder, came
out byte-identical to run 48 in its netlist and its databases through the
clock tree and at its detailed route, and to run 49 in both repair rounds
and the final database; its global route database differs in its bytes
while every figure that stage reports is the same. It ended SIGNOFF PASS
with run 49's figures, and its own checks failed on the same three rows.

Run 55 moved the split of the north band from two thirds to 70% of the
width, so that the bin interface filled 52.2% after the tree (run 54:
48.5%) with setup +0.199 ns and hold +0.017 ns there, and +0.255 ns and
+0.002 ns after its first route repair round. Its second round stopped at
RSZ-0074 on a clock net whose stored global route missed a delay cell's pin,
so the split is not in the flow yet. Run 56 held the cells handed out of
channel B through the timing-driven placement pass: channel B came to 57.7%
after the tree, but channel C to 77.5% and setup to -0.639 ns, and it was
stopped there. Run 57 held only those handed to channel A and left channel
B at 62.7% after the tree, as without holding
(runs/23_scan_heads_run_49.rst).

Run 48 held the TMCC decoder's cells in channel A through the
timing-driven placement pass (commit 86be4dc), which kept its product out
of the north band (runs 44 and 45), and the route repair buffered macro
pins over their design-rule margin and tree delay cells on slow clock nets
(commit 26cc03e, run 47).

Runs 15 to 28 showed that routing was decided by the traffic across the
macro rows, which block Metal1 to Metal4, so that nets between bands cross a
row only in the two 80 um column gaps or at the edges
(runs/18_closure_run_20.rst). Runs 30 to 34 removed the two causes found
(runs/19_regions_run_30.rst, runs/20_band_trees_run_34.rst): unit regions
fence a first global placement, and each clock gate whose loads lie in
several bands drives one buffer a band in the column gap nearest its loads.

## Release 1.2

Release 1.2 is commit ed666f4, built as run 49 (`make views` and `make
signoff` at commit e0a3897, which adds only the removal of two pending
rows, 10 threads, 8 sign-off jobs). Its stages up to the detailed route
are run 48's, built from an empty build folder on commit ce957eb; commit
b5d996f changed only the route repair script, so make built the two repair
rounds and the final stage again, and ed666f4 adds the views that run
built. The sign-off ended SIGNOFF PASS with 30 checks passed. It was
followed by `signoff run signoff/isdbt_sync.toml --release` on the same
build at commit cc7ff9d (6 jobs), with runs/signoff.csv renewed from the
sign-off: it ended SIGNOFF PASS with 31 checks passed, the record check
among them. `make own_checks` on run 49 passed scan shift and
capture, gating, reset, macro enables and the view read-back (`make
views_check`), and failed on channel B (63.8%), the bin interface (49.6%)
and the idle power ratio (20.2%, estimate), so the block is not signed
off as a whole. The hand-off views in `views/` (LEF abstract and Liberty
models) and those that `make views` writes (GDS, netlists, SPEF, SDC) are
run 49's.

Release 1.1 was commit 2c0799e, run 48, not signed off (setup -0.013 ns,
port register skew 0.546 ns, and the same three own checks;
runs/22_tmcc_hold_run_48.rst).
Release 1.0 was commit d9b887b, run 42, also not signed off (setup -0.710
ns, clock pin slew, macro pin slew and capacitance; runs/21_long_drives_run_42.rst).

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, Icarus Verilog and KLayout, with the IHP SG13G2 PDK in
`$PDK_ROOT`. `build/` holds every result and can be a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make test

`make signoff` builds the synthesized netlist, the routed database and its
GDS, runs `signoff run signoff/isdbt_sync.toml` and then the own checks
(`make own_checks`: utilization, scan shift and capture, clock gating, reset,
macro enables and routed power). In run 48, at 10 threads (`THREADS`),
global placement took 7 minutes, placement 3, the tree 11, global routing
20 and detailed routing 23; in run 49 the first route repair round took
43 minutes and the second 21. Run 49's sign-off took 57 minutes at 8
jobs (`SIGNOFF_JOBS`, 4 by default), nearly all of it in its DRC deck with
the kit's extra rules, and the own checks 44 minutes after it, most of
them in the routed power check's simulations; the release run
(`--release`, which leaves those rules out) took 38 minutes at 6
jobs beside the own checks. Every stage's stamp holds the thread count, so a `make`
call with another `THREADS` builds again from the floorplan. `make test`
took 51 minutes from a clean clone at 4 threads and 3 jobs (`THREADS=4
FUNCTION_JOBS=3`) beside other runs.

`make signoff` also builds the hand-off views (`make views`: GDS, LEF abstract, Liberty
models per corner, netlists with and without supplies, SPEF per corner and
the SDC of each mode in `build/views`), and `make views_check`, part of the
own checks, reads each of them back. The LEF abstract and Liberty models are
committed in `views/`, and sign-off holds them equal to the ones just built.

From the final database, `make integration_tables` writes the pin and supply
tables of `doc/integration_pins.rst` and the port slacks of
`doc/integration_slack.rst`, and `make power_summary` writes
`doc/power_summary.rst` from the full-seg, one-segment and idle runs on the
routed netlist with its SPEF.

Documents: `doc/specification.rst` (the design), `doc/interface.rst` (ports,
registers and word formats), `doc/integration.rst` (notes for chip
integration) and `doc/design_review.rst`. Runs are recorded in
`runs/`.
