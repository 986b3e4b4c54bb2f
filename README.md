# isdbt_sync

`isdbt_sync` is the synchronizer of an ISDB-T Mode 3 demodulator in IHP
SG13G2 at 115 MHz. It resamples and derotates the tuner's 16.25 MS/s samples
for the FFT neighbor, finds symbol timing and the fractional frequency offset
with a guard-interval correlator, tracks timing and frequency on the pilots of
the returned bins, decodes TMCC, and time-interpolates the scattered-pilot
channel estimates for the equalizer. It is one flat block of about 51,000
placed cells and 16 single-port 512x64 SRAM macros on a 2529.6 by 1576.3 um
core.

![routed layout, run 34](runs/20_final.png)

## Targets and results

Figures are those of run 34 (runs/20_band_trees_run_34.rst), run 31's
placement through the current flow and `make signoff`, which ended SIGNOFF
FAIL with the misses listed in signoff/pending. runs/signoff.csv still holds
run 31's figures, because a second sign-off with `--record` did not fit in
the session. Earlier figures name their run.

| target | limit | measured | run |
|---|---|---|---|
| carrier path throughput (cycles per symbol) | at most 11,300 | 11,232 | run 34, sign-off bench |
| testbench runs | at most 12, all passing | 11, all passing | run 34, sign-off bench |
| testbench on the synthesized and routed netlists | every run, four starts | 22 of 22 (11 runs each, synthesized and routed) | run 34, sign-off gatesim |
| line and branch coverage | 90% and 90% | 98.0% and 97.0% | run 34, sign-off coverage |
| mutants caught, all and control | 85% and 70% | 26 of 30 (86.7%) and 14 of 20 (70.0%) | run 34, sign-off mutants |
| testbench runs, time of all runs | under 40 s | 165 s, open | run 34, sign-off bench |
| placed cells (FARROW_TAPS = 3, the smallest) | about 31,000 | 37,002 synthesized, 50,591 routed | run 34, sign-off size and placement |
| setup WNS, slow corner, func | at least 0 | +0.015 ns | run 34, sign-off slack |
| hold WNS, func and shift | at least 0 | +0.023 ns (fast corner, both modes) | run 34, sign-off slack |
| port register skew, clk | at most 0.5 ns | 0.431 ns (slow corner), no port register over | run 34, sign-off clocks |
| slew, capacitance and fanout | Liberty and SDC limits | 8 slew and 6 capacitance pins over at the slow corner, 1 capacitance pin at typical, open; no fanout over 8 | run 34, sign-off electrical |
| clock pin slew, typical corner | at most 150 ps | 258 ps, 4 of 5,838 pins over, open | run 34, sign-off clocks |
| antenna ratio | kit rule | 1 net over (ratio 438.7 against 200), open | run 34, sign-off antenna |
| router violations | none | none | run 34, sign-off routing |
| static IR drop | at most 1.6% | 0.114% (1.363 mV) | run 34, sign-off ir |
| power on the workload, typical corner | none | 4.53 mW, of which the clock network 1.62 mW and the macros 1.02 mW | run 34, sign-off power |
| DRC and LVS | no violation | none; the macros are black boxes in LVS, and density was not checked | run 34, sign-off drc, lvs |
| block utilization | 50 to 60% per region, 53% at freeze | block 52.5%; channel B 63.3%, open; the other regions 50.9 to 58.6% | run 34, scripts/check_floorplan.tcl |
| flip-flops behind a clock gate | at least 90% | 99.5% (routed netlist) | run 34, scripts/gating |
| always-clocked flip-flops | at most 50 | 29 (routed netlist) | run 34, scripts/gating |
| idle standard-cell power / full-seg | at most 15% | 22.4% (estimate, 0.803 of 3.587 mW), open | run 34, scripts/power |
| one-segment power / full-seg | at most 65% | 63.3% (estimate, 2.272 of 3.587 mW) | run 34, scripts/power |
| data and pilot macros enabled in one segment | at most 2 and 1 | 1 and 1 | run 34, scripts/macro_enable |
| control outputs known after reset | no X | none | run 34, scripts/reset |
| scan chains, shift through every chain | 16, balanced within one flop | 16 chains, imbalance 1, no mismatch, no unknown capture | run 34, scripts/scan |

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
update add (commit 1adf94f) and its one-hot select (commit 64bf4c5). The last complete sign-off is run 34's, which ended SIGNOFF FAIL,
and every miss stands in signoff/pending with its figure.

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

Run 31 took the flow and RTL of commit 26c3757 from an empty build folder
through `make signoff`, which ended SIGNOFF FAIL on one setup endpoint
(-0.213 ns), two hold endpoints (-0.006 ns), 24 late port registers, and the
clock slew and fanout of the band buffers, whose nets the tree builder had
skipped (CTS-0105). Run 34 (runs/20_band_trees_run_34.rst) took run 31's
placement through the current flow: band buffers of a size outside the
builder's list, so that each gets a tree, a tuner_clk balance at global
routing that no longer stops on EST-0104, and a second route repair round
on the extraction of the first. Its sign-off cleared setup, hold, port skew
and fanout, and ended SIGNOFF FAIL on what signoff/pending now lists: 4
clock pins over the slew limit at the typical corner (258 ps), 8 slew and 7
capacitance pins at macro inputs and long nets, one antenna net, and the
record of runs/signoff.csv, which was not renewed. Routing, DRC and LVS are
clean. Of the own checks, channel B stays above its ceiling at 63.3% and
the idle power ratio at 22.4%, and the one-segment ratio now passes at
63.3%.

In run 34 the tree, global route and their checks ran under make at 6
threads, detailed routing and both route repair rounds ran alone at 10
threads from the same scripts with the stamps that make writes for them, and
make then ran the final stage, the views, the sign-off and the own checks.
A release run from an empty build folder on one commit has not been made.

The pilot extractor's 13:1 entry read now selects with a one-hot copy of
`sel` (commit 64bf4c5, for run 31's setup miss), and the testbench compares
the status word's angles exactly (commit 521848b), which the function checks
pass (bench, coverage 98.0% and 97.0%, mutants 26 of 30 and 14 of 20). No
layout has been built from this RTL yet: run 34 is on commit fe1ef1f, which
has neither.

The floorplan check (`scripts/check_floorplan.tcl`) had stopped at its count
of wires above Metal5 on every routed database since run 12, so its scan
chain and placement items never ran at the final stage. It now runs to the
end, and on run 34's final database only channel B fails.

The committed LEF abstract and Liberty models in `views/` come from run 34's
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
macro enables and routed power). In run 31 the stages to placement took
about 15 minutes at 6 threads (`THREADS`). In run 34 the tree took 21
minutes and global routing 19 at 6 threads, detailed routing 36 minutes and
each route repair round 36 minutes at 10 threads, and the command about 85
minutes at 12 jobs (`SIGNOFF_JOBS`, 4 by default), nearly all of it in its
DRC deck.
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
