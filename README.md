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

The figures are those of run 49, the build of release 1.2, and of run 54,
which built the same inputs from an empty build folder into a
byte-identical final database with the same figures
(runs/23_scan_heads_run_49.rst). Both ended SIGNOFF PASS. Three own checks
fail, listed in signoff/pending. The size row is main's.

| target | limit | measured | run |
|---|---|---|---|
| carrier path throughput (cycles from the take of carrier 0 to the take of carrier 5616) | at most 11,300 | 11,232 (11,492 per symbol back to back, with the gap after carrier 5616) | runs 49 and 54, sign-off bench |
| testbench runs | at most 12, all passing | 11, all passing | runs 49 and 54, sign-off bench |
| testbench on the synthesized and routed netlists | every run, four starts | 22 of 22 (11 runs each, synthesized and routed) | runs 49 and 54, sign-off gatesim |
| line and branch coverage | 90% and 90% | 98.1% and 97.0% | runs 49 and 54, sign-off coverage |
| mutants caught, all and control | 85% and 70% | 26 of 30 (86.7%) and 17 of 20 (85.0%) | runs 49 and 54, sign-off mutants |
| testbench runs, time of all runs | under 40 s | 112 s in run 49 and 111 s in run 54, open (143 s in the release run beside other work) | runs 49 and 54, sign-off bench |
| synthesized logic cells, buffers and ties aside (FARROW_TAPS = 3, the smallest) | at most 46,500, 1.5 times the planned 31,000 | 37,519 (39,826 with buffers and ties) | run 61, synthesis of main's RTL |
| placed cells | about 31,000 (planned) | 49,805 routed | runs 49 and 54, sign-off placement |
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

The block is not signed off. The figures above are those of release 1.2
(run 49, commit ed666f4). Main now holds the RTL mends of the pilot
products, the phase search, cut symbols, the resampler's evaluation
spacing, the timing NCO's pending steps and the tracking mean at a mode
change, with release 1.2's clock tree. Its full run, run 61, reached a
final database with no router or antenna violation but misses setup by
0.285 ns (u_pilot's operand select and multiplier) and hold by 0.007 ns.
Sign-off was run on it only in part, and the own checks and the power
ratios were not (runs/26_defect_mends_run_61.rst). On run 61 the
synthesized netlist has 37,519 logic cells. The bench has 12 runs, all
passing on main (219 s together beside other work, against 40 s). Each miss stands in
signoff/pending with its figure and cause: setup and hold (sign-off on
run 61: -0.284 ns and -0.007 ns), clock pin slew (166 ps against 150 ps at
the typical corner), channel B
(68.1%), the time-domain region (60.8%) and channel C (61.6%) on run 61,
and the idle power ratio (20.2% on run 49). The root cluster clock tree,
which aims at the idle ratio, was built only to its tree stage (runs 58
and 59) and is at commit 410fb89. The history of the runs and releases is
kept in runs/README.rst.

## Release

Release 1.2 is commit ed666f4, built as run 49 (SIGNOFF PASS in the
sign-off and in the release run, not signed off as a whole for the three
own checks above). The hand-off views in `views/` (LEF abstract and
Liberty models) and those that `make views` writes (GDS, netlists, SPEF,
SDC) are run 49's.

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
default), and each stage's stamp holds the thread count, so a `make` call
with another `THREADS` builds again from the floorplan. `SIGNOFF_JOBS` (4
by default) sets the sign-off's jobs. At 10 threads the flow's stages took
about two hours in runs 48 and 49, the sign-off 57 minutes at 8 jobs and
the own checks 44 minutes. `make test` took 51 minutes from a clean clone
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
