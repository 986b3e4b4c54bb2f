# isdbt_sync

`isdbt_sync` is the synchronizer of an ISDB-T Mode 3 demodulator in IHP
SG13G2 at 115 MHz. It resamples and derotates the tuner's 16.25 MS/s samples
for the FFT neighbor, finds symbol timing and the fractional frequency offset
with a guard-interval correlator, tracks timing and frequency on the pilots of
the returned bins, decodes TMCC, and time-interpolates the scattered-pilot
channel estimates for the equalizer. It is one flat block of about 51,000
placed cells and 16 single-port 512x64 SRAM macros on a 2529.6 by 1576.3 um
core.

![routed layout](runs/07_final.png)

## Targets and results

Sign-off figures are still those of the first full pass (run 12, from
`make signoff` on the routed database, runs/07_full_pass.rst). Run 15
(commit c1dfe36, runs/12_closure_run.rst) is the first run with the closure
changes. It reached detailed routing, and its figures are the flow's own
estimates at the stage named. Run 20 (commit 19d0a9f,
runs/18_closure_run_20.rst) stopped after global routing. Earlier figures
name their run.

| target | limit | measured | run |
|---|---|---|---|
| carrier path throughput (cycles per symbol) | at most 11,300 | 11,232 | run 12, sign-off bench |
| testbench runs | at most 12, all passing | 11, all passing | run 12, sign-off bench |
| testbench on the synthesized and routed netlists | every run, four starts | 22 of 22 (11 runs each, synthesized and routed) | run 12, sign-off gatesim |
| line and branch coverage | 90% and 90% | 97.9% and 96.8% | run 12, sign-off coverage |
| mutants caught, all and control | 85% and 70% | 26 of 30 and 14 of 20 | run 12, sign-off mutants |
| testbench runs, time of all runs | under 40 s | 146 s, open | run 12, sign-off bench |
| placed cells (FARROW_TAPS = 3, the smallest) | about 31,000 | 46,340 placed, 51,468 routed; 53,502 at global route in run 15 | run 12; run 15 |
| setup WNS, slow corner, func | at least 0 | -1.701 ns, 239 endpoints, open; -1.565 ns at global route in run 15 and -11.759 ns in run 20 (estimates at maximum RC) | run 12, sign-off slack; runs 15 and 20 |
| hold WNS, fast corner, func | at least 0 | met at every corner | run 12, sign-off slack |
| hold WNS in shift | at least 0 | -0.621 ns (slow corner), 66 endpoints, open | run 12, sign-off slack |
| slew and capacitance | Liberty and SDC limits | 177 slew and 120 capacitance pins over (slow corner), open | run 12, sign-off electrical |
| clock pin slew, typical corner | at most 150 ps | 440 ps, 153 pins over, open | run 12, sign-off clocks |
| antenna ratio | kit rule | 11 nets over (ratio up to 288), open | run 12, sign-off antenna |
| router violations | none | 75 after the route repair; sign-off counts 85 Metal4 and 9 Via4 shorts, on five nets over two macros, open; run 15: 342 after 15 of 24 detailed-route passes, mostly Metal4 shorts against the new macro obstruction | run 12, sign-off routing; run 15 |
| static IR drop | at most 1.6% | 0.187% (2.25 mV) | run 12, sign-off ir |
| power on the workload, typical corner | none | 5.48 mW, of which the clock network 3.38 mW | run 12, sign-off power |
| DRC and LVS | no violation | 5,580 DRC (680 M4.b, 4,900 NW.b1) and 1 LVS short, open; back-to-back macros now 1.86 um apart, not yet checked | run 12, sign-off drc, lvs |
| block utilization | 50 to 60% per region, 53% at freeze | block 52.9%; regions 47.1 to 63.8%, three outside, open; run 15 at global route: block 54.0%, bin interface 48.1%, channel B 65.4%, time domain 60.1%; run 20 at global route: block 54.2%, channel B 66.5%, the other regions inside | run 12, runs 15 and 20, scripts/check_floorplan.tcl |
| flip-flops behind a clock gate | at least 90% | 99.5% (routed netlist) | run 12, scripts/gating |
| always-clocked flip-flops | at most 50 | 29 (routed netlist) | run 12, scripts/gating |
| idle standard-cell power / full-seg | at most 15% | 41.7% (estimate), open; 17.3% on run 15's global-route netlist without wire (estimate) | run 12, run 15, scripts/power |
| one-segment power / full-seg | at most 65% | 72.1% (estimate), open; 61.3% on run 15's global-route netlist without wire (estimate) | run 12, run 15, scripts/power |
| data and pilot macros enabled in one segment | at most 2 and 1 | 1 and 1 | run 12, scripts/macro_enable |
| control outputs known after reset | no X | none | run 12, scripts/reset |
| scan chains, shift through every chain | 16, balanced within one flop | 16 chains, imbalance 1, no mismatch, no unknown capture | run 12, scripts/scan |

Power figures from scripts/power are estimates (typical corner, zero-delay
simulation of the netlist). The routed figures use the extracted parasitics
of the final database.

## Status

Not signed off. The RTL is frozen (doc/specification.rst, section RTL
freeze), and each change since names the report that called for it: the
pilot extractor's rotation over two cycles, the resampler's own copy of
`oneseg` (runs/11_oneseg_copy.rst), the three-tap resampler's Horner steps
over two more cycles (runs/13_horner_split.rst), the pilot extractor's
registered entry read with the loops' two-sum frequency integral
(runs/15_pilot_read.rst), and the entry read registered ahead of the entry
update add (commit 1adf94f). The last complete sign-off is run 12's, which
ended SIGNOFF FAIL, and every miss stands in signoff/pending with its figure.

Runs 15 to 28 showed that routing was decided by the traffic across the
macro rows, which block Metal1 to Metal4, so that nets between bands cross a
row only in the two 80 um column gaps or at the edges
(runs/18_closure_run_20.rst). Two causes were traced and removed
(runs/19_regions_run_30.rst). The placer had spilled u_pilot over the
correlator memory into the empty slot W2, which put about 280 nets across
rows 2 and 3, and the unit regions of runs/10_regions.rst now fence a first
global placement. The tree builder spanned each gate's sinks with straight
wires over the rows, which the router took around them, and each gate whose
loads lie in several bands now drives one buffer a band, in the column gap
nearest its loads. Together they took the first global route from 896
overflow to none.

Run 31 took the current flow and RTL from an empty build folder at 6
threads. At global routing it reads -0.277 ns of setup (TNS -1.427 ns) and
-0.094 ns of hold (estimates), with no overflow, 224 hold buffers at the tree
against 1,980 in run 28, and every region inside 50 to 60% except channel B
at 61.8%. Its detailed routing and later stages are in progress and are
recorded with their figures when they end.

The committed LEF abstract and Liberty models in `views/` come from run 12's
final database, which is not signed off.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, Icarus Verilog and KLayout, with the IHP SG13G2 PDK in
`$PDK_ROOT`. `build/` holds every result and can be a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make test

`make signoff` builds the synthesized netlist, the routed database and its
GDS, runs `signoff run signoff/isdbt_sync.toml` and then the own checks
(`make own_checks`: utilization, scan shift and capture, clock gating, reset,
macro enables and routed power). It took about four hours in run 12, with
the flow at 8 threads (`THREADS`) and the command at 10 jobs (`SIGNOFF_JOBS`).
It also builds the hand-off views (`make views`: GDS, LEF abstract, Liberty
models per corner, netlists with and without supplies, SPEF per corner and
the SDC of each mode in `build/views`), and `make views_check`, part of the
own checks, reads each of them back. The LEF abstract and Liberty models are
committed in `views/`, and sign-off holds them equal to the ones just built.

From the final database, `make integration_tables` writes the pin and supply
tables of `doc/integration_pins.rst`, and `make power_summary` writes
`doc/power_summary.rst` from the full-seg, one-segment and idle runs on the
routed netlist with its SPEF.

Documents: `doc/specification.rst` (the design), `doc/interface.rst` (ports,
registers and word formats), `doc/integration.rst` (notes for chip
integration) and `doc/design_review.rst`. Runs are recorded in
`runs/`.
