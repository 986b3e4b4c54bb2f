# isdbt_sync

`isdbt_sync` is the synchronizer of an ISDB-T Mode 3 demodulator in IHP
SG13G2 at 115 MHz. It resamples and derotates the tuner's 16.25 MS/s samples
for the FFT neighbor, finds symbol timing and the fractional frequency offset
with a guard-interval correlator, tracks timing and frequency on the pilots of
the returned bins, decodes TMCC, and time-interpolates the scattered-pilot
channel estimates for the equalizer. It is one flat block of about 50,500
placed cells and 16 single-port 512x64 SRAM macros on a 2529.6 by 1576.3 um
core.

![routed layout, run 42](runs/21_final.png)

## Targets and results

Figures are those of run 42 (runs/21_long_drives_run_42.rst): commit
d9b887b built from an empty build folder by `make views` and `make signoff`
at 10 threads, and `signoff run signoff/isdbt_sync.toml --release` on the
same build. Both sign-off runs ended SIGNOFF FAIL; every miss is listed in
signoff/pending. The full run renewed runs/signoff.csv with `--record`.

| target | limit | measured | run |
|---|---|---|---|
| carrier path throughput (cycles per symbol) | at most 11,300 | 11,232 | run 42, sign-off bench |
| testbench runs | at most 12, all passing | 11, all passing | run 42, sign-off bench |
| testbench on the synthesized and routed netlists | every run, four starts | 22 of 22 (11 runs each, synthesized and routed) | run 42, sign-off gatesim |
| line and branch coverage | 90% and 90% | 98.1% and 97.0% | run 42, sign-off coverage |
| mutants caught, all and control | 85% and 70% | 26 of 30 (86.7%) and 17 of 20 (85.0%) | run 42, sign-off mutants |
| testbench runs, time of all runs | under 40 s | 122 s, open | run 42, sign-off bench |
| placed cells (FARROW_TAPS = 3, the smallest) | about 31,000 | 37,373 synthesized, 50,533 routed | run 42, sign-off size and placement |
| setup WNS, slow corner, func | at least 0 | -0.710 ns, 5 endpoints, open | run 42, sign-off slack |
| hold WNS, func and shift | at least 0 | +0.011 ns (fast corner, both modes) | run 42, sign-off slack |
| port register skew, clk | at most 0.5 ns | 0.294 ns (slow corner), no port register over | run 42, sign-off clocks |
| slew, capacitance and fanout | Liberty and SDC limits | 4 slew and 11 capacitance pins over at the slow corner, 3 and 1 capacitance pins at typical and fast, open; no fanout over 8 | run 42, sign-off electrical |
| clock pin slew, typical corner | at most 150 ps | 167.9 ps, 3 of 5,855 pins over, open | run 42, sign-off clocks |
| antenna ratio | kit rule | no net over | run 42, sign-off antenna |
| router violations | none | none | run 42, sign-off routing |
| static IR drop | at most 1.6% | 0.104% (1.248 mV, VSS) | run 42, sign-off ir |
| power on the workload, typical corner | none | 4.42 mW, of which the clock network 1.51 mW and the macros 1.02 mW | run 42, sign-off power |
| DRC and LVS | no violation | none; the macros are black boxes in LVS, and density was not checked | run 42, sign-off drc, lvs |
| die area | at most 4,017,100 um2 | 4,017,074 um2 | run 42, sign-off goals |
| block utilization | 50 to 60% per region, 53% at freeze | block 52.6%; channel B 63.9% and the bin interface 49.5%, open; the other regions 54.2 to 58.0% | run 42, scripts/check_floorplan.tcl |
| flip-flops behind a clock gate | at least 90% | 99.5% (routed netlist) | run 42, scripts/gating |
| always-clocked flip-flops | at most 50 | 29 (routed netlist) | run 42, scripts/gating |
| idle standard-cell power / full-seg | at most 15% | 20.1% (estimate, 0.696 of 3.468 mW), open | run 42, scripts/power |
| one-segment power / full-seg | at most 65% | 62.6% (estimate, 2.172 of 3.468 mW) | run 42, scripts/power |
| data and pilot macros enabled in one segment | at most 2 and 1 | 1 and 1 | run 42, scripts/macro_enable |
| control outputs known after reset | no X | none | run 42, scripts/reset |
| scan chains, shift through every chain | 16, balanced within one flop | 16 chains, imbalance 1, no mismatch, no unknown capture | run 42, scripts/scan |

Power figures from scripts/power are estimates (typical corner, zero-delay
simulation of the netlist). The routed figures use the extracted parasitics
of the final database.

## Status

Not signed off. Run 42, on commit d9b887b, is the release 1.0 build below.
Its sign-off passed 26 checks and failed on:

- setup in func at the slow corner, -0.710 ns on 5 endpoints, all in the
  TMCC decoder's product (`u_interp.channel_select` and `tm_old` to
  `u_tmcc.prod_im`), a multiply of the interpolator's selected TMCC values
  in one cycle, with part of its logic in channel A and its register in the
  north band across macro row 1;
- 3 clock pins at 167.9 ps against 150 ps at the typical corner, on one net
  that a `sg13g2_dlygate4sd2_1` delay cell drives to three registers of
  u_tuner;
- 4 slew pins (address pins 2 and 4 of data macros 9 and 1, up to 0.709 ns
  against 0.595 ns) and 11 capacitance pins, all data outputs of data macros
  4 and 8 and pilot macro 2 that drive their read gather, up to 80.9 fF
  against 64 fF;
- the antenna row of signoff/pending, which no longer has a net under it
  and has now been removed;
- and, in the release run, the record, which held run 31's figures until
  the full run renewed it.

Routing, antennas, DRC, LVS, IR, power, the port skew and hold pass. Of the
own checks, channel B (63.9%) and the bin interface (49.5%) lie outside the
50 to 60% band, and the idle power ratio stays above its limit.

The setup miss is new. Run 34 had met setup on the RTL before the pilot
extractor's registered operand selects (commit eb5868d) and the unit
spreading of commit 023855a; run 42 placed part of u_tmcc's product across
row 1 and the product's single-size xors drove the wire across it. The
route repair now buffers such drivers (commit 9c16b23), which took the
routed miss from -2.389 to -0.710 ns, and the TMCC decoder now registers
its operands ahead of the multiply (commit 90c1a5b), which is newer than
release 1.0 and has no sign-off. Run 43 on that commit met setup at
placement and the tree (+0.122 and +0.179 ns), but its global route stage
ended at -0.504 ns, hold -0.032 ns and one overflow: the product registers
are still split across row 1, with their upper bits in the north band, and
that placement is what has to be fixed next (runs/21_long_drives_run_42.rst).

Runs 15 to 28 showed that routing was decided by the traffic across the
macro rows, which block Metal1 to Metal4, so that nets between bands cross a
row only in the two 80 um column gaps or at the edges
(runs/18_closure_run_20.rst). Runs 30 to 34 removed the two causes found
(runs/19_regions_run_30.rst, runs/20_band_trees_run_34.rst): unit regions
fence a first global placement, and each clock gate whose loads lie in
several bands drives one buffer a band in the column gap nearest its loads.

## Release 1.0

Release 1.0 is commit d9b887b, built as run 42 from an empty build folder
(`make views` and `make signoff`, 10 threads, 6 sign-off jobs), with
`signoff run signoff/isdbt_sync.toml --release` run on the same build. The
block is not signed off: the release run ended SIGNOFF FAIL with 26 checks
passed and antenna (the stale pending row), slack, clocks, electrical and
record failed, as listed above and in signoff/pending. The misses that
remain listed are setup in func (-0.710 ns), clock pin slew at typical
(167.9 ps on 3 pins), macro pin slew (4 pins) and capacitance (11 pins at
the slow corner), and of the own checks channel B (63.9%), the bin
interface (49.5%) and the idle power ratio (20.1%, estimate). `make
own_checks` on run 42 passed scan shift and capture, gating, reset, macro
enables and the view read-back (`make views_check`), which also failed on
damaged copies of every damaged view (`make views_check_damaged`). In run 42 the first
route repair round was not rebuilt by make for commit 68597d7, which changed
only what the second round does (runs/21_long_drives_run_42.rst). The hand-off
views in `views/` (LEF abstract and Liberty models) and those that
`make views` writes (GDS, netlists, SPEF, SDC) are run 42's.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, Icarus Verilog and KLayout, with the IHP SG13G2 PDK in
`$PDK_ROOT`. `build/` holds every result and can be a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make test

`make signoff` builds the synthesized netlist, the routed database and its
GDS, runs `signoff run signoff/isdbt_sync.toml` and then the own checks
(`make own_checks`: utilization, scan shift and capture, clock gating, reset,
macro enables and routed power). In run 42, at 10 threads (`THREADS`),
global placement took 10 minutes, placement 4, the tree 11, global routing
13, detailed routing 21, the first route repair round 21 and the second 12;
the sign-off took about 65 minutes at 6 jobs (`SIGNOFF_JOBS`, 4 by
default), 57 of them in its DRC deck with the kit's extra rules, and the
release run (`--release`, which leaves those rules out) 41 minutes at 5
jobs. `make test` took 33 minutes from a clean clone at 4 threads and 4
jobs beside a flow run.
It also builds the hand-off views (`make views`: GDS, LEF abstract, Liberty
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
