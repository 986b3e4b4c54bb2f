# isdbt_sync

`isdbt_sync` is the synchronizer of an ISDB-T Mode 3 demodulator in IHP
SG13G2 at 115 MHz. It resamples and derotates the tuner's 16.25 MS/s samples
for the FFT neighbor, finds symbol timing and the fractional frequency offset
with a guard-interval correlator, tracks timing and frequency on the pilots of
the returned bins, decodes TMCC, and time-interpolates the scattered-pilot
channel estimates for the equalizer. It is one flat block of about 54,300
placed cells and 16 single-port 512x64 SRAM macros on a 2529.6 by 1576.3 um
core.

![routed layout, run 67](runs/28_final.png)

## Targets and results

The figures are those of run 62, the full run of the RTL and flow at commit
c0c1912 with the views and bench of commit b1b3686
(runs/27_pilot_selects_run_62.rst). Its whole sign-off ended SIGNOFF
FAIL on two checks: electrical, whose misses were then listed, and clocks,
which failed only on a stale pending row that was then removed. With the
pending list of that time, clocks passed and electrical and slack were open
(`--only clocks,electrical,slack` on the same build). Run 67, main's layout, meets setup and the electrical limits (Status).

| target | limit | measured | run |
|---|---|---|---|
| carrier path throughput (cycles from the take of carrier 0 to the take of carrier 5616) | at most 11,300 | 11,232 (11,492 per symbol back to back, with the gap after carrier 5616) | run 62, sign-off bench |
| testbench runs | at most 12, all passing | 12, all passing | run 62, sign-off bench |
| testbench on the synthesized and routed netlists | every run, four starts | 24 of 24 (12 runs each, synthesized and routed) | run 62, sign-off gatesim |
| line and branch coverage | 90% and 90% | 98.4% and 97.7% | run 62, sign-off coverage |
| mutants caught, all and control | 85% and 70% | 27 of 30 (90.0%) and 16 of 20 (80.0%) | run 62, sign-off mutants |
| testbench runs, time of all runs | under 40 s | 162 s beside other work, open | run 62, sign-off bench |
| synthesized logic cells, buffers and ties aside (FARROW_TAPS = 3, the smallest) | at most 46,500, 1.5 times the planned 31,000 | 37,449 (39,766 with buffers and ties) | run 62, sign-off size |
| placed cells | about 31,000 (planned) | 54,252 routed | run 62, sign-off placement |
| setup WNS, slow corner, func | at least 0 | -0.160 ns at 2 endpoints (u_pilot.product[22] and [23]); run 67: +0.125 ns | run 62, sign-off slack |
| hold WNS, func and shift | at least 0 | +0.043 ns (fast corner, func); shift +0.043 ns | run 62, sign-off slack |
| port register skew, clk | at most 0.5 ns | 0.459 ns (slow corner), none of 162 port registers over | run 62, sign-off clocks |
| slew, capacitance and fanout | Liberty and SDC limits | 6 pins over the slew limit (worst 2.59 ns against 2.507 ns) and 2 over 300 fF (worst 316.3 fF), slow corner; no fanout over 8; run 67: none over | run 62, sign-off electrical |
| clock pin slew, typical corner | at most 150 ps | 123.1 ps, no pin over | run 62, sign-off clocks |
| antenna ratio | kit rule | no net over | run 62, sign-off antenna |
| router violations | none | none | run 62, sign-off routing |
| static IR drop | at most 1.6% | 0.200% (2.40 mV, VDD) | run 62, sign-off ir |
| power on the workload, typical corner | none | 4.96 mW, of which the clock network 1.89 mW and the macros 1.02 mW | run 62, sign-off power |
| DRC and LVS | no violation | none; the macros are black boxes in LVS, and density was not checked | run 62, sign-off drc, lvs |
| die area | at most 4,017,100 um2 | 4,017,074 um2 | run 62, sign-off goals |
| block utilization | 50 to 60% per region, 53% at freeze | block 56.0%; channel B 68.8%, the time domain 60.9% and channel C 61.8%, open; the bin interface 58.2% and channel A 53.8% | run 62, scripts/check_floorplan.tcl |
| flip-flops behind a clock gate | at least 90% | 99.4% (routed netlist) | run 62, scripts/gating |
| always-clocked flip-flops | at most 50 | 39 (routed netlist) | run 62, scripts/gating |
| idle standard-cell power / full-seg | at most 15% | 26.4% (estimate, 1.061 of 4.021 mW), open | run 62, scripts/power |
| one-segment power / full-seg | at most 65% | 65.0% (estimate, 2.613 of 4.021 mW), at the limit | run 62, scripts/power |
| data and pilot macros enabled in one segment | at most 2 and 1 | 1 and 1 | run 62, scripts/macro_enable |
| control outputs known after reset | no X | none | run 62, scripts/reset |
| scan chains, shift through every chain | 16, balanced within one flop | 16 chains of 377 to 378 flops, imbalance 1, no mismatch, no unknown | run 62, scripts/scan |

Power figures from scripts/power are estimates (typical corner, zero-delay
simulation of the netlist). The routed figures use the extracted parasitics
of the final database.

## Status

The block is not signed off. The figures above are run 62's, the last
layout that reached sign-off. Main has changed since: u_pilot's multiplier
operands and u_loops' phase-step difference are registered a cycle ahead
(the same values at the ports), the second route repair round repairs
design rules on the first round's extraction, channel C is 56.04 um, and
the bench's alignment search and one-segment change hold at
FARROW_TAPS = 6. The 12 bench runs pass at FARROW_TAPS 3, 4, 5 and 6 on
main's RTL. Run 67 lays out main's RTL and flow (commit c96011e, 8
threads, from an empty build folder), and the views in `views/` are now
its. In its sign-off, which had not finished at the time of writing, slack
and electrical passed but for their stale pending rows, now removed: setup
+0.125 ns (slow corner, func), hold +0.034 ns (fast corner, func and
shift), no slew, capacitance or fanout pin over its limit; so did lock,
design, size, structure, antenna, grid, crossings, placement, parasitics,
equiv, corners, bench, routing, macros, power, exceptions, clocks,
constrained, sdc, coverage, IR, LVS and gatesim (24 of 24); rebuilt failed
only until its views were committed; DRC and mutants had not reported. The
own power check on its routed netlist gives idle 26.9% (1.101 of 4.098 mW)
and one segment 65.3%, over its 65% limit (estimates). The
floorplan check on its final database: channel B 67.5%, the time domain
62.1% and channel C 61.2%, over the 60% ceiling, the bin interface 56.4%,
channel A 54.3%, the block 55.9% (runs/28_operand_registers_run_67.rst).
The table above stays run 62's until run 67's sign-off and own checks are
complete.
The open items stand in signoff/pending with their causes: channel B,
the time-domain region, channel C, the idle power ratio (traced by cell in
the run record) and the one-segment power ratio. The bench takes 162 s and more against 40 s. The root cluster clock tree, which aims at the idle ratio, was built only to its
tree stage (runs 58 and 59) and is at commit 410fb89. The history of the
runs and releases is kept in runs/README.rst.

## Release

Release 1.2 is commit ed666f4, built as run 49 (SIGNOFF PASS in the
sign-off and in the release run, not signed off as a whole for three own
checks). Its views are at that commit. The hand-off views in `views/`
(LEF abstract and Liberty models) and those that `make views` writes (GDS,
netlists, SPEF, SDC) are now run 67's, which is not a release.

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
| `route` | detailed route, then two repair rounds on extracted parasitics |
| `final` | final database, DEF, netlist, extracted timing and a picture |
| `gds` | GDS streamed by KLayout from the final DEF |
| `views` | hand-off views in `build/views` (GDS, LEF abstract, Liberty models, netlists, SPEF, SDC) |
| `signoff` | the whole sign-off on the final database and GDS, then `own_checks` |
| `own_checks` | utilization, scan, gating, reset, macro enables, root enable cones and power of the final database and routed netlist |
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
