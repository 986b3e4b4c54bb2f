# isdbt_sync

`isdbt_sync` is the synchronizer of an ISDB-T Mode 3 demodulator in IHP
SG13G2 at 115 MHz. It resamples and derotates the tuner's 16.25 MS/s samples
for the FFT neighbor, finds symbol timing and the fractional frequency offset
with a guard-interval correlator, tracks timing and frequency on the pilots of
the returned bins, decodes TMCC, and time-interpolates the scattered-pilot
channel estimates for the equalizer. It is one flat block of about 55,000
placed cells and 16 single-port 512x64 SRAM macros on a 2529.6 by 1576.3 um
core.

![routed layout, run 78](runs/32_final.png)

## Targets and results

The figures are those of run 78, with its views committed
(runs/32_shared_ties_runs_77_78.rst). Run 78 is run 77 with one more stage
(7_route_idle, commit 33d98d2), which gives the ungated clock nets smaller
buffers on run 77's routed database. Run 77 is the run of the RTL and flow
at commit 4c2ef54 with 8 threads. It reused the synthesis, floorplan and
global placement of run 74, whose inputs had not changed, and rebuilt every
stage from placement on.

Run 78's sign-off (the command of `make signoff` with 7 sign-off jobs and
`--record`) ended SIGNOFF PASS, 30 checks passed. The own checks of
`make own_checks`, run on the same database, passed but for two floorplan
regions and the idle power ratio.

Commit 33d98d2 sits on a branch from 4c2ef54 that is merged into main.
Main's commit 7e86737, beside it, changes only comments in
flow/diodes.tcl, which the stages from global routing on read. The rest of
main's later commits change views and documents.

| target | limit | measured | run |
|---|---|---|---|
| carrier path throughput (cycles from the take of carrier 0 to the take of carrier 5616) | at most 11,300 | 11,232 (11,492 per symbol back to back, with the gap after carrier 5616) | run 78, sign-off bench |
| testbench runs | at most 12, all passing | 12, all passing | run 78, sign-off bench |
| testbench on the synthesized and routed netlists | every run, four starts | 24 of 24 (12 runs each, synthesized and routed) | run 78, sign-off gatesim |
| line and branch coverage | 90% and 90% | 98.4% and 97.7% | run 78, sign-off coverage |
| mutants caught, all and control | 85% and 70% | 28 of 30 (93.3%) and 16 of 20 (80.0%) | run 78, sign-off mutants |
| testbench runs, time of all runs | under 40 s | 122 s beside other work, open | run 78, sign-off bench |
| synthesized logic cells, buffers and ties aside (FARROW_TAPS = 3, the smallest) | at most 46,500, 1.5 times the planned 31,000 | 37,565 (39,940 with buffers and ties) | run 78, sign-off size |
| placed cells | about 31,000 (planned) | 51,807 routed, 2,326 antenna diodes and 585 tie cells among them | run 78, sign-off placement |
| setup WNS, slow corner, func | at least 0 | +0.198 ns (u_interp.stage_4[27] to u_interp.u_queue.entries[107]) | run 78, sign-off slack |
| hold WNS, func and shift | at least 0 | +0.043 ns (fast corner: func u_loops.win_step[3] to u_fft.step_value[3], shift +0.043 ns) | run 78, sign-off slack |
| port register skew, clk | at most 0.5 ns | 0.354 ns (slow corner), none of 164 port registers over | run 78, sign-off clocks |
| slew, capacitance and fanout | Liberty and SDC limits | no pin over at any corner, func and shift | run 78, sign-off electrical |
| clock pin slew, typical corner | at most 150 ps | 131.3 ps (u_interp.u_data_mem_10.read), no pin over | run 78, sign-off clocks |
| antenna ratio | kit rule | no net over | run 78, sign-off antenna |
| antenna ratio on the GDS with the macros' own wires and gates, a diode or driver counted from the layer that joins it | 200 (technology LEF); up to 220 may stand with this count | no net over 200 | run 78, scripts/antenna |
| router violations | none | none | run 78, sign-off routing |
| static IR drop | at most 1.6% | 0.262% (3.14 mV, VSS) | run 78, sign-off ir |
| power on the workload, typical corner | none | 4.92 mW, of which the clock network 1.82 mW and the macros 1.02 mW | run 78, sign-off power |
| DRC and LVS | no violation | none; the macros are black boxes in LVS, and density was not checked | run 78, sign-off drc, lvs |
| die area | at most 4,017,100 um2 | 4,017,074 um2 | run 78, sign-off goals |
| block utilization | 50 to 60% per region, 53% at freeze | block 54.2%; channel B 65.9% and the time domain 61.2%, open; channel C 55.6%, the bin interface 55.9% and channel A 50.3% (antenna diodes counted) | run 78, scripts/check_floorplan.tcl |
| flip-flops behind a clock gate | at least 90% | 99.4% (routed netlist) | run 78, scripts/gating |
| always-clocked flip-flops | at most 50 | 39 (routed netlist) | run 78, scripts/gating |
| idle standard-cell power / full-seg | at most 15% | 24.7% (estimate, 0.981 of 3.973 mW), open | run 78, scripts/power |
| one-segment power / full-seg | at most 65% | 64.1% (estimate, 2.547 of 3.973 mW) | run 78, scripts/power |
| data and pilot macros enabled in one segment | at most 2 and 1 | 1 and 1 | run 78, scripts/macro_enable |
| control outputs known after reset | no X | none | run 78, scripts/reset |
| scan chains, shift through every chain | 16, balanced within one flop | 16 chains of 380 to 381 flops, imbalance 1, no mismatch, no unknown | run 78, scripts/scan |

Power figures from scripts/power are estimates (typical corner, zero-delay
simulation of the netlist). The routed figures use the extracted parasitics
of the final database.

## Status

Run 78 ended SIGNOFF PASS, but the block is not signed off as a whole,
since the own checks fail on three items:

* channel B at 65.9%, over the 60% ceiling;
* the time-domain region at 61.2%, over the 60% ceiling;
* the idle power ratio at 24.7% against 15% (estimate).

The other own checks pass:

* the antenna count of the GDS with the macros' own wires and gates, with
  no net over 200;
* scan shift and capture through all 16 chains;
* clock gating, root enable cones and reset;
* macro enables in one segment;
* the one-segment power ratio, 64.1% (estimate);
* the view read-back.

Each open item stands in signoff/pending with its cause. The idle ratio is
traced by cell in the specification (Clocks, resets and test, Idle budget,
from run 71).

Against run 74, the layout before these runs:

* Channel C is back under its ceiling, 55.6% against 61.9%.
* Channel B is 65.9% against 67.7%.
* The time domain is 61.2% against 61.4%.
* The idle ratio is 24.7% against 25.2% (estimate).
* Release 1.2 (run 49) had channel B at 63.8%, the time domain at 56.5% and
  the idle ratio at 20.2% (estimate), so run 78 is still worse on those
  three.

What runs 77 and 78 change:

* Tie cells at the macros are shared: the tied pins of one macro edge that
  take the same constant share one cell within 40 um, up to eight pins.
  This gives 579 cells for 3,420 pins, where there was one cell a pin.
* Antenna diodes at the macros are shared by pins of a net that lie
  together, so each group of pins has one. A diode that legalization takes
  out of reach goes back to its pin, and a new one is added only where none
  can. This gives 2,131 diodes from the flow, against 2,440, and 195 from
  the router's repair.
* The row refinement no longer moves cells that drive the clock network.
* Run 77 alone read an idle ratio of 25.6%, worse than run 74, because its
  ungated clk trunk had routes with more capacitance. The last stage of
  run 78 gives the five sg13g2_buf_16 repair buffers on the ungated nets
  sg13g2_buf_8, within the slew limit and the flow's hold margin.

No stage of the flow became unused, so no ECO script was set aside. Run 75
(the diodes alone, estimated at 60.7% in channel C from its global route,
stopped in its first route repair) and run 76 (the first full try, stopped
when its tree stage's refinement moved a clock drive buffer) are recorded
with runs 77 and 78.

The bench:

* The 12 bench runs pass at FARROW_TAPS 3 in run 78's sign-off.
* They also pass at 4, 5 and 6, in runs of the sign-off command's bench
  check on copies of the tree with the parameter changed.
* The bench takes 122 s against 40 s (79 s in run 77's sign-off).

The root cluster clock tree, which aims at the idle ratio, was built only to
its tree stage (runs 58 and 59) and is at commit 410fb89. The history of the
runs and releases is kept in runs/README.rst.

## Release

Release 1.2 is commit ed666f4, built as run 49 (SIGNOFF PASS in the
sign-off and in the release run, not signed off as a whole for three own
checks). Its views are at that commit. The hand-off views in `views/`
(LEF abstract and Liberty models) and those that `make views` writes (GDS,
netlists, SPEF, SDC) are now run 78's, which is not a release.

## Tools

The project needs the installed `signoff` command (the project's
sign-off), OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout, with
the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow's platform files
in `$FLOW_HOME`. The make files and checks also use make, jq and Python 3
with NumPy.

## Building and testing

`build/` holds every result and can be a link to a cache folder. The test
command, which CI runs through `.ci/run`:

    make test

`make signoff` builds the synthesized netlist, the routed database, its GDS
and the hand-off views, runs `signoff run signoff/isdbt_sync.toml` and then
the own checks. The make targets:

| target | what it builds or checks |
|---|---|
| `synth` | netlist and cell count per unit (`build/synth`) |
| `floorplan` | outline, macros, pins, scan flops and power grid (`build/pnr`) |
| `global_place` | global placement and scan chains |
| `place` | repair and detailed placement, with a picture |
| `cts` | clock tree, port register balance and repair |
| `global_route` | global route, repair on routed parasitics, antennas and fill |
| `route` | detailed route, two repair rounds on extracted parasitics, a clock stage that splits clock nets whose pins the repaired routes leave slow, a third repair round on its extraction, a larger drive for each driver that the last routes leave over a slew or capacitance limit, and sg13g2_buf_8 for the sg13g2_buf_16 buffers on the ungated clock nets |
| `final` | final database, DEF, netlist, extracted timing and a picture |
| `gds` | GDS streamed by KLayout from the final DEF |
| `views` | hand-off views in `build/views` (GDS, LEF abstract, Liberty models, netlists, SPEF, SDC) |
| `signoff` | the whole sign-off on the final database and GDS, then `own_checks` |
| `own_checks` | antenna count of the GDS with the macros' own wires and gates, utilization, scan, gating, reset, macro enables, root enable cones and power of the final database and routed netlist |
| `enables` | proofs of the registered root enables, and their input cones in the synthesized netlist |
| `congestion` | global route of the placed design, for overflow and timing |
| `check`, `check_damaged` | floorplan and scan check of the placed design, and of a damaged copy, which must fail |
| `views_check`, `views_check_damaged` | every hand-off view read back, and damaged views, which must fail |
| `early` | `signoff run --early` on the globally placed database |
| `ci` | the flow through global placement, `early` and `check` |
| `clean` | removes `build/synth` and `build/pnr` |

Every openroad stage runs with `THREADS` threads (8 by
default), and each stage's stamp holds the thread count and the names of
its input files as make sees them, so a `make` call with another `THREADS`,
or with `BUILD` written another way (an absolute path for a relative
link), builds again from the floorplan. `SIGNOFF_JOBS` (4
by default) sets the sign-off's jobs. At 10 threads the flow took 2 hours
50 minutes from synthesis to the views in run 62, and its sign-off 74
minutes at 8 jobs beside other work. `make test` took 51 minutes from a clean clone
at `THREADS=4 FUNCTION_JOBS=3`, beside other runs.

The LEF abstract and Liberty models are committed in `views/`, and
sign-off holds them equal to the ones just built. From the final database,
`make integration_tables` writes the pin and supply tables of
`doc/integration_pins.rst` and the port slacks of
`doc/integration_slack.rst`, and `make power_summary` writes
`doc/power_summary.rst` from the full-seg, one-segment and idle runs on the
routed netlist with its SPEF.

## Documents

`doc/specification.rst` describes the design, `doc/interface.rst` the
ports, registers and word formats, `doc/integration.rst` the notes for
chip integration, and `doc/design_review.rst` the review of the plan. Runs
are recorded in `runs/`.
