Runs 77 and 78: shared tie cells and antenna diodes at the macros, smaller ungated clock buffers
==================================================================================================

Run 77 builds main's RTL and flow at commit 4c2ef54 (8 threads). The
synthesis, floorplan and global placement of run 74 are reused: their
inputs did not change. Everything from placement on is rebuilt. Against
run 74 it changes three things:

* It shares tie cells and antenna diodes at the macros.
* It keeps the row refinement off the clock network.
* It keeps diodes that a route repair leaves serving no pin.

Runs 75 and 76 were the attempts before it, and run 78 adds one stage
to it. Run 78's layout is the one handed off.

Channel C
---------

The floorplan check on run 74's final database read 61.9% for channel C,
against the 60% ceiling. It read 57.8% without its antenna diodes.

By cell name, channel C held on that database:

* 42,040 um2 of flip-flops;
* 9,181 um2 of tie cells (1,265 sg13g2_tiehi and sg13g2_tielo);
* 5,846 um2 of antenna diodes (1,074);
* 6,476 um2 of clock buffers;
* 3,364 um2 of hold cells;
* 7,210 um2 of repair buffers.

The flow had placed diodes as follows on that database:

* 798 diodes in channel C at global routing, one for each pin.
* 226 more in the route stages. Each of these stages gave a new diode to a
  pin whose diode had been legalized more than 40 um away, or whose net a
  repair buffer had split.
* 50 from the router's own antenna repair.

On the same database, 393 flow diodes of the whole block served no pin,
118 of them in channel C.

Each tied macro input had a tie cell of its own: 3,420 in all, about 211
to a macro. The pins of one data bit (BIST data, BIST mask, bit mask)
repeat every 11.2 um along the pin edge.

Attempts
--------

Run 75 (commit e6a9178, diodes only, on run 74's clock tree stage):

* The pins of a net that lie together share a diode. Each pin must lie
  within 30 um of the diode; this holds for the inputs of two macros that
  face each other across channel C, 56 um apart.
* A flow diode that serves none of its net's pins goes to one of them that
  has none, before any new diode is added.
* Diodes left serving no pin are removed.
* At global routing this gave 1,968 diodes, against 2,040, and 726 in
  channel C, against 798. The stage's floorplan check read channel C at
  58.4% (run 74's global route: 58.7%).
* The diodes that run 74 added after global routing, 226 in channel C, put
  channel C about 3.2 points higher at its final database. Counting that
  growth less the removed re-adds, run 75's final figure would have been
  about 60.7% (an estimate from the global-route stage).
* Its first route repair stopped in the router's run after the antenna
  repair (DRT-0297, ANTENNA_117 not found). The stray diodes had been
  removed inside that stage's incremental route. The run was left there.

Run 76 (commit 331809f, run 75's diodes and shared tie cells, from placement):

* The tied pins of one macro edge that take the same constant share a tie
  cell, within 40 um of the first pin and at most eight pins to a cell.
  This gave 579 tie cells for the 3,420 tied macro pins.
* At placement, channel C read 42.6% (run 74: 48.0%).
* At global routing the stage's report put u_interp.u_data_mem_7's clock
  2.7 ns late (A_CLK at 6.365 ns, slow corner), and hold missed by
  1.610 ns before repair (run 74: 0.749 ns). The hold repair filled
  channel C with 417 more delay cells, so channel C read 57.1%.
* The cause was the row refinement of the tree stage (refine_rows
  cts_repair_design). With less fill in channel C it moved 8 cells across
  macro rows (run 74: none, 8 refused by band fill), among them the band
  drive buffer of u_interp.u_data_slice_7's macro gate. That buffer went
  446 um away from the gate into channel C. The gate then drove 0.380 pF
  with 1.961 ns of slew (global-route estimate).
* The refinement had kept still only cells whose output net reached a
  clock pin. A band drive buffer's output net reaches only other buffers.
* The run was stopped in detailed routing.

Run 77
------

Run 77 is run 76 with two more commits:

* Commit 504d433 traces the clock network up from the nets that reach a
  clock pin, through buffers, delay cells and clock gates: 3,320 nets,
  against 3,206 so marked. The row refinement moves no cell that drives
  one of them, and does not count their wires. The place and tree stages
  now name flow/row_refine.tcl among their inputs.
* Commit 4c2ef54 keeps, in the route repair stages, a diode that a repair
  leaves serving no pin.

Its tree stage moved 3 cells across macro rows (71 um2), none on the clock
network. At global routing the macros lay within 1.406 ns of their capture
registers (run 74: 1.463 ns), and the port registers within -0.313 to
+0.448 ns of the mean.

Diodes:

* The global-route stage placed 1,968 diodes for the 2,040 pins.
* The route stages then added 138, 16, 0, 8 and 1 diodes, and moved 7, 6,
  5, 5 and 5 diodes that legalization had taken out of reach back to their
  pins. The 138 of the first repair stand beside the new nets that its
  buffers put between macro and load. The diodes they replace stay on the
  load side, serving no pin: 161 of them on the final database.
* The router's repair added 195 more.
* In all: 2,326 diodes, 888 in channel C (4,834 um2), where run 74 had
  2,629 and 1,074.

Tie cells: 585 in all, 579 of them at the macros, 1,568 um2 in channel C
(run 74: 9,181 um2).

Floorplan check on each final database (scripts/check_floorplan.tcl;
limits 50 to 60%):

==============  ======  ======
region          run 74  run 77
==============  ======  ======
time domain     61.4%   61.2%
bin interface   56.1%   55.9%
channel A       53.0%   50.3%
channel B       67.7%   65.9%
channel C       61.9%   55.6%
block           55.7%   54.2%
==============  ======  ======

Channel C by cell name on run 77's final database, in um2:

* flip-flops 42,040;
* logic 12,919;
* clock buffers 6,476;
* repair buffers 7,338;
* antenna diodes 4,834;
* hold cells 3,021;
* tie cells 1,568;
* delay cells 615.

Sign-off
--------

The command of ``make signoff`` with 7 jobs and ``--record`` on run 77's
final database ended SIGNOFF PASS, 30 checks passed.

* Setup: +0.198 ns, slow corner, u_interp.stage_4[27] to
  u_interp.u_queue.entries[107].
* Hold: +0.051 ns, fast corner, func and shift, u_interp.u_queue.entries[113]
  to entries[243] (scan input).
* Port register skew of clk: 0.344 ns (slow), 0.201 ns (typical) and
  0.136 ns (fast); in shift, 0.516 ns (limit 1.2).
* Clock pin slew: 131.3 ps (typical corner, u_interp.u_data_mem_10.read).
* Static IR drop: 0.262% (3.15 mV) on VSS, 0.228% on VDD.
* Power on the workload: 4.96 mW, of which the clock network 1.87 mW and
  the macros 1.02 mW.
* 51,807 placed cells, no router violation, DRC and LVS clean (the macros
  are black boxes).
* Bench runs: 79 s in all. Mutants caught: 28 of 30 and 16 of 20.
  Coverage: 98.4% of lines and 97.7% of branches.

Own checks (scripts run by hand with the commands of ``make own_checks``,
on the same database):

* The strict antenna count of the GDS, with the macros merged in, gave no
  result: no net over 200.
* Floorplan: the time domain (61.2%) and channel B (65.9%) fail; every
  other item passes.
* Power (estimate): idle 25.6% of full-seg (1.029 of 4.022 mW), which
  fails against 15%; one-segment 64.5%.
* Scan shift and capture through 16 chains, gating (99.4% gated, 39
  always-clocked), root enable cones, reset, macro enables in one segment
  (1 data, 1 pilot) and the view read-back all pass.

The idle standard-cell power is 0.014 mW above run 74's. By instance name
on both runs' idle activity, the change is on the ungated clk trunk:

* the clock passage buffers, +0.0065 mW;
* the trunk's wire and max_length repair buffers, +0.0076 mW.

Their routes changed with the placement.

The bench passes at FARROW_TAPS 4, 5 and 6. Each was run with the sign-off
command's bench check (``--only bench``) on a copy of the tree at commit
97a9f74, with the parameter set in rtl/isdbt_sync.v and
tb/signal_source.svh. The runs took 105, 100 and 103 s.

Run 78
------

Run 77's idle ratio, 25.6%, was worse than run 74's 25.2%. Run 78 adds one
stage to run 77's flow: 7_route_idle, commit 33d98d2 (flow/route_idle.tcl),
after the drive stage. Everything up to the drive stage is run 77's.

What the stage does:

* It reads the extraction of the drive stage's routes.
* It finds the buffers on the ungated clock nets: from the clk and
  tuner_clk ports down to the first gate or register.
* Each sg13g2_buf_16 among them becomes sg13g2_buf_8, unless that breaks
  the slew limit at its output or takes the worst setup or hold slack
  below its value before or below the flow's margins (0 ns and 0.03 ns).

It resized all five such buffers:

* max_length22145 and wire22144, on the root net;
* max_length22148, wire22147 and max_length22146, on the always-clocked
  net.

The stage's worst hold went from +0.051 ns to +0.047 ns, and setup stayed
at +0.198 ns. It routed 7 nets again, with no router violation and no
antenna violation.

Sign-off of run 78 (the command of ``make signoff``, 7 jobs,
``--record``): SIGNOFF PASS, 30 checks passed.

* Setup: +0.198 ns (the same path as run 77).
* Hold: +0.043 ns at the fast corner, in func from u_loops.win_step[3] to
  u_fft.step_value[3], and in shift from u_tuner.u_fifo.storage[152] to
  u_farrow.u_path_i.doubled[12].
* Port register skew of clk: 0.354 ns (slow), 0.207 ns (typical) and
  0.141 ns (fast); in shift, 0.517 ns.
* clk mean latency: 4.641 ns at the slow corner, against 4.579 ns in
  run 77.
* Clock pin slew: 131.3 ps.
* IR drop: 0.262% (3.14 mV).
* Power: 4.92 mW, with the clock network at 1.82 mW.
* 51,807 placed cells. Mutants and coverage as in run 77.
* The bench runs took 122 s beside the rehearsal of CI.

Own checks of run 78, run by hand with the commands of
``make own_checks``:

* The strict antenna count gave no result.
* The floorplan is as in run 77 (the time domain at 61.2%, 359,059 um2).
* Idle power: 24.7% of full-seg (0.981 of 3.973 mW, estimate), down from
  run 77's 25.6% and run 74's 25.2%.
* One-segment power: 64.1%.
* Everything else passes as in run 77.

By instance name, the five resized buffers take 0.0427 mW less in idle.
The clock root buffer and clock_regs_0, which drive them, take 0.0055 mW
less.
