# isdbt_sync

`isdbt_sync` is the synchronizer of an ISDB-T Mode 3 demodulator in IHP
SG13G2 at 115 MHz. It resamples and derotates the tuner's 16.25 MS/s samples
for the FFT neighbor, finds symbol timing and the fractional frequency offset
with a guard-interval correlator, tracks timing and frequency on the pilots of
the returned bins, decodes TMCC, and time-interpolates the scattered-pilot
channel estimates for the equalizer. It is one flat block of about 49,800
placed cells and 16 single-port 512x64 SRAM macros on a 2529.6 by 1576.3 um
core.

![routed layout, run 48](runs/22_final.png)

## Targets and results

Figures are those of run 48 (runs/22_tmcc_hold_run_48.rst): commit 2c0799e
built from an empty build folder by `make views` and `make signoff` at 10
threads, and `signoff run signoff/isdbt_sync.toml --release` on the same
build at commit 908050e, which renews runs/signoff.csv and signoff/pending
from that run and changes no build input. Both sign-off runs ended SIGNOFF
FAIL; every miss is listed in signoff/pending.

| target | limit | measured | run |
|---|---|---|---|
| carrier path throughput (cycles per symbol) | at most 11,300 | 11,232 | run 48, sign-off bench |
| testbench runs | at most 12, all passing | 11, all passing | run 48, sign-off bench |
| testbench on the synthesized and routed netlists | every run, four starts | 22 of 22 (11 runs each, synthesized and routed) | run 48, sign-off gatesim |
| line and branch coverage | 90% and 90% | 98.1% and 97.0% | run 48, sign-off coverage |
| mutants caught, all and control | 85% and 70% | 26 of 30 (86.7%) and 17 of 20 (85.0%) | run 48, sign-off mutants |
| testbench runs, time of all runs | under 40 s | 127 s, open | run 48, sign-off bench |
| placed cells (FARROW_TAPS = 3, the smallest) | about 31,000 | 37,370 synthesized, 49,765 routed | run 48, sign-off size and placement |
| setup WNS, slow corner, func | at least 0 | -0.013 ns, 1 endpoint, open | run 48, sign-off slack |
| hold WNS, func and shift | at least 0 | +0.015 ns (fast corner, func) | run 48, sign-off slack |
| port register skew, clk | at most 0.5 ns | 0.546 ns (slow corner), 1 of 163 port registers over, open | run 48, sign-off clocks |
| slew, capacitance and fanout | Liberty and SDC limits | no pin over at any corner; no fanout over 8 | run 48, sign-off electrical |
| clock pin slew, typical corner | at most 150 ps | 146.2 ps, no pin over | run 48, sign-off clocks |
| antenna ratio | kit rule | no net over | run 48, sign-off antenna |
| router violations | none | none | run 48, sign-off routing |
| static IR drop | at most 1.6% | 0.103% (1.23 mV, VDD) | run 48, sign-off ir |
| power on the workload, typical corner | none | 4.40 mW, of which the clock network 1.51 mW and the macros 1.02 mW | run 48, sign-off power |
| DRC and LVS | no violation | none; the macros are black boxes in LVS, and density was not checked | run 48, sign-off drc, lvs |
| die area | at most 4,017,100 um2 | 4,017,074 um2 | run 48, sign-off goals |
| block utilization | 50 to 60% per region, 53% at freeze | block 52.1%; channel B 63.7% and the bin interface 49.6%, open; the other regions 54.0 to 58.8% | run 48, scripts/check_floorplan.tcl |
| flip-flops behind a clock gate | at least 90% | 99.5% (routed netlist) | run 48, scripts/gating |
| always-clocked flip-flops | at most 50 | 29 (routed netlist) | run 48, scripts/gating |
| idle standard-cell power / full-seg | at most 15% | 20.0% (estimate, 0.689 of 3.452 mW), open | run 48, scripts/power |
| one-segment power / full-seg | at most 65% | 63.2% (estimate, 2.182 of 3.452 mW) | run 48, scripts/power |
| data and pilot macros enabled in one segment | at most 2 and 1 | 1 and 1 | run 48, scripts/macro_enable |
| control outputs known after reset | no X | none | run 48, scripts/reset |
| scan chains, shift through every chain | 16, balanced within one flop | 16 chains of 368 to 369 flops, imbalance 1, no mismatch, no unknown capture | run 48, scripts/scan |

Power figures from scripts/power are estimates (typical corner, zero-delay
simulation of the netlist). The routed figures use the extracted parasitics
of the final database.

## Status

Not signed off. Run 48, on commit 2c0799e, is the release 1.1 build below.
Its sign-off passed 27 checks and failed on:

- setup in func at the slow corner, -0.013 ns on one endpoint: the input
  `fft_bin_valid` to the enable of the FFT capture's clock gate
  (`u_fft.u_capture_gate`). The hold repair put a 0.69 ns delay cell at
  the port, and the gate, at the top of its branch, is clocked 1.49 ns
  before the mean register arrival that the north input budget counts
  from. The flow's final extraction read this path at +0.065 ns;
- port register skew, 0.546 ns against 0.5 ns at the slow corner, on one
  register: `u_interp.pilot_rdata[28]`, the head of scan chain 7, which
  `scan_in[7]` reaches under a func input budget. The route repair
  balances the registers on the functional ports only and gave it no
  delay cell;
- and stale rows of signoff/pending (clock pin slew, macro pin slew and
  capacitance), which nothing fails under any more and have now been
  removed.

Routing, antennas, DRC, LVS, IR, power, electrical limits, clock pin slew
and hold pass, and the TMCC decoder's product, run 42's setup miss, now
meets timing. Of the own checks, channel B (63.7%) and the bin interface
(49.6%) lie outside the 50 to 60% band, and the idle power ratio stays
above its limit.

Run 48 held the TMCC decoder's cells in channel A through the
timing-driven placement pass (commit 86be4dc), which kept its product out
of the north band (runs 44 and 45), and the route repair buffered macro
pins over their design-rule margin and tree delay cells on slow clock nets
(commit 26cc03e, run 47). Its second repair round first stopped on
EST-0104 after resizing a clock driver; commit 25b47da ends one resizer
command that changes nothing before any edit, and the repair stages were
run again from the detailed route.

Runs 15 to 28 showed that routing was decided by the traffic across the
macro rows, which block Metal1 to Metal4, so that nets between bands cross a
row only in the two 80 um column gaps or at the edges
(runs/18_closure_run_20.rst). Runs 30 to 34 removed the two causes found
(runs/19_regions_run_30.rst, runs/20_band_trees_run_34.rst): unit regions
fence a first global placement, and each clock gate whose loads lie in
several bands drives one buffer a band in the column gap nearest its loads.

## Release 1.1

Release 1.1 is commit 2c0799e, built as run 48 (`make views` and `make
signoff`, 10 threads, 8 sign-off jobs). The run started from an empty build
folder on commit ce957eb; commit 25b47da changed only the route repair
script, so make built the repair stages and those after them again, and
2c0799e adds the views that run built. It was followed by
`signoff run signoff/isdbt_sync.toml --release` run on the same build at
commit 908050e (6 jobs), which renews runs/signoff.csv and
signoff/pending. The block is not signed off: the release run ended SIGNOFF FAIL
with 29 checks passed and slack and clocks failed, on the first two misses listed
here; its record check passed. The misses that remain listed are setup in func (-0.013 ns, one endpoint), port register
skew (0.546 ns, one register), and of the own checks channel B (63.7%),
the bin interface (49.6%) and the idle power ratio (20.0%,
estimate). `make own_checks` on run 48 passed scan shift and capture,
gating, reset, macro enables and the view read-back (`make views_check`),
which also failed on damaged copies of run 48's views on every damage
(`make views_check_damaged`).
The hand-off views in `views/` (LEF abstract and Liberty models) and those
that `make views` writes (GDS, netlists, SPEF, SDC) are run 48's.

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
20, detailed routing 23, the first route repair round 34 and the second 19;
the sign-off took about 60 minutes at 8 jobs (`SIGNOFF_JOBS`, 4 by
default), 59 of them in its DRC deck with the kit's extra rules, and the
release run (`--release`, which leaves those rules out) 35 minutes at 6
jobs beside it. Every stage's stamp holds the thread count, so a `make`
call with another `THREADS` builds again from the floorplan. `make test`
took 54 minutes from a clean clone at 3 threads and 2 jobs beside a flow
run.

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
