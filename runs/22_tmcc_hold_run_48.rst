TMCC cells held in channel A, macro pin buffers (runs 44 to 48)
================================================================

Run 48 is the full run on commit ce957eb, from an empty build folder
through every stage under make at 10 threads (``make views THREADS=10``),
then ``make signoff``. Runs 44 and 45 decided its placement on run 43's
power grid, run 46 tried a larger share for the bin interface and was
stopped at global routing, and run 47 tried the new route repair steps on
run 42's routes.

Why the TMCC multiply crossed macro row 1
-----------------------------------------

Run 43 (the TMCC operand register of commit 90c1a5b) still split the
product registers across macro row 1. Its global placement database shows
the cause: 920 of the 1,444 cells in the fan-in of ``u_tmcc.prod_re`` and
``u_tmcc.prod_im`` (flops, resets and placement buffers left out) lay in
the north band, above row 1, while every operand register and the vote lay
in channel A.

The fenced first pass had placed all of them in channel A, whose group they
all belong to. The placer's own log gives the reason they left:

::

    [INFO GPL-0014] Region name: channel_a.
    [INFO GPL-0015] Region area:                785828.237 um^2
    [INFO GPL-0017] Fixed instances area:       653706.547 um^2
    [INFO GPL-0018] Movable instances area:      91803.781 um^2
    [INFO GPL-0019] Utilization:                    69.484 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density 0.7000.

Channel A, between macro rows 1 and 2, holds 69.5% of its free area after
the region shifts hand it cells from column W and channel B. The fenced pass
raised its target to 0.7. The timing-driven pass that follows has no regions
and spreads every bin to the uniform 0.6, so it pushed channel A's cells out
over the macro rows, and the TMCC multiply, at the top of the channel, went
north.

Runs 44 and 45: two answers, on run 43's grid
----------------------------------------------

Both started from run 43's ``3_pdn.odb`` with the same region shifts, at 6
threads each, through the placement stage.

- Run 44: the timing-driven pass at a uniform target density of 0.7.
- Run 45: the cells of u_tmcc (named, and unnamed ones by neighbour votes)
  that the fenced pass put in channel A held (FIRM) during the timing-driven
  pass, then released; 1,894 cells.

Slack is the placement stage's own report (slow corner setup, fast corner
hold); "north" counts the product fan-in cells above row 1 after global
placement. Area is placed standard-cell area in each region after
placement, in um2.

======  ==========  ========  =====  ===========  =========  ==========  =========
run     setup (ns)  hold      north  time domain  channel A  channel B   bin intf.
======  ==========  ========  =====  ===========  =========  ==========  =========
43      +0.122      -0.698    920    309,397      82,764     238,793     43,005
44      -0.138      -0.706    45     323,185      96,375     256,828     31,770
45      +0.231      -0.712    0      303,807      82,544     240,943     41,826
======  ==========  ========  =====  ===========  =========  ==========  =========

Run 44 kept the multiply in channel A too, but the denser pass drew 18,000
um2 more cells into channel B and time domain placement and emptied the bin
interface, and its placement missed setup. Run 45 was taken (commit
86be4dc) and carried on through the tree and global routing at 4 threads:

==========================  ==================  ================  ========
stage                       setup WNS / TNS     hold WNS (ns)     overflow
==========================  ==================  ================  ========
clock tree                  +0.194 / 0.000      -0.056
global route, raw           -0.854 / -17.76     -0.420            5
global route stage          -0.038 / -0.094     -0.055
==========================  ==================  ================  ========

Run 43 had read -3.560 ns raw and -0.504 ns at the same stage. The worst
endpoints at the stage are no longer in u_tmcc: the resampler's Horner term
(``u_farrow.u_path_i.horner[1].next_term.term_reg[12]``, -0.04 ns),
``u_loops.phase_step[3]`` and ``u_pilot.mac_term[28]``, each within 40 ps.

The bin interface lost about a tenth of its fenced cells to the unfenced
pass in run 45 (41.8k um2 after placement against 45.7k fenced), and run
42 had ended it at 49.5% of its free area, under the 50% floor. The north
band's west part therefore hands it four points of its free area (commit
e5d045b), instead of the one point of commit 86be4dc. Run 46 took that
commit from an empty build folder (10 threads): its placement read +0.182
ns, but its global routing overflowed.

Run 46: four points for the bin interface
-----------------------------------------

::

    Metal2          362593        125379           34.58%             1 /  2 / 378
    Metal3          365110        216034           59.17%             2 /  1 / 1016
    Metal4          430305         50838           11.81%             1 /  1 / 206
    Metal5          444800        139711           31.41%             2 /  1 / 187
    Total          1602808        531962           33.19%             6 /  5 / 1787
    [INFO GRT-0018] Total wirelength: 4888987 um

Run 45 had 5 overflows at 27.53% usage and 4,127,400 um of wire; the raw
global-route slack went from -0.854 to -2.463 ns. The four points were
taken from the border of the north band's west part, and 361 of the cells
there were u_loops (run 45: 114), whose other cells go to column W (340)
and stay in the north band: the loop unit was cut three ways. The commit
was reverted (ce957eb) and run 46 stopped; the one-point shift of run 45
stands, and the bin interface's floor stays open.

Run 47: macro pins and delay cells, a third repair round on run 42
------------------------------------------------------------------

Run 42's sign-off left three kinds of design-rule misses that the route
repair did not touch. The flow's own extraction of run 42's final database
gives the same figures as sign-off, so they are not a correlation matter:

- address inputs A_ADDR[4] and A_ADDR[2] of data macros 9 and 1 at up to
  0.709 ns against the 0.595 ns of the macro's slow Liberty: one
  sg13g2_buf_4 at (1757, 1223) drove both macros, 380 um east, and a
  buffer across rows 2 and 3 (0.33 pF). The first round's design-rule
  repair had taken these pins from 0.724 to 0.709 ns only;
- data outputs A_DOUT of data macros 8 and 4 and pilot macro 2 at up to
  80.9 fF against the SDC's 64 fF: each drives one read gather mux up to
  232 um away on 80 fF of wire. The resizer left them in both rounds;
- three clock pins of u_tuner at 168 ps (typical) behind a
  sg13g2_dlygate4sd2_1 of the tree, which comes in one drive strength, so
  the clock step could neither resize it nor buffer it.

Commit 26cc03e adds two steps to the route repair. A macro input whose
slow-corner edge is over 80% of its limit (the repair's 20% design-rule
margin) gets a sg13g2_buf_4 at the centre of the slow macro pins of its
net, which then drives them alone; a macro output whose net carries more
than 80% of 64 fF at the slow corner gets one beside the pin, which takes
the whole net. Both run before the setup repair and again after the hold
repairs. A tree delay cell that drives a slow clock pin gets a sg13g2_buf_8
beside it, which takes its net.

Run 47 ran the repair stage of that commit (before the second macro pin
check was added) as a third round on run 42's final routes (3 threads,
3,419 s), then the flow's extraction of its result:

::

    clock slew round 1: 3 pins over 0.22 ns, 0 drivers resized, 0 gates buffered, 1 delay cells buffered, 0 nets split
    clock slew round 2: 0 pins over 0.22 ns, 0 drivers resized, 0 gates buffered, 0 delay cells buffered, 0 nets split
    7_route_fix2_macro_pins: 7 macro input nets and 47 macro output nets given a buffer

===========================================  ==========  ==========
pin (slow corner, flow extraction)           run 42      run 47
===========================================  ==========  ==========
data macro 9 A_ADDR[4], edge                 0.709 ns    0.115 ns
data macro 1 A_ADDR[2], edge                 0.618 ns    0.113 ns
data macro 8 A_DOUT[26], net load            80.9 fF     10 fF
pilot macro 2 A_DOUT[6], edge                0.240 ns    0.071 ns
data macros 8 and 4 A_ADDR[3], edge          under 0.50  0.598 ns
setup WNS / TNS                              -0.710 /    -0.713 /
                                             -1.984 ns   -2.025 ns
hold WNS                                     +0.011 ns   +0.011 ns
===========================================  ==========  ==========

Every pin of run 42's misses ended well inside its limit, and the buffers
cost 3 ps of setup. Two address pins of data macros 8 and 4 that had been
under 0.5 ns went to 0.598 ns, over the limit, in the round's own setup
repair and new routes; so the macro pins are checked once more after the
hold repairs, on the repaired nets' estimates. A session on run 47's
database found four input nets and five output nets over the margin on the
first check and none on the second. The round took three antenna rounds (2,
3 and 0 nets), whose detailed routes took most of its time.

Run 48: the second repair round stopped on EST-0104
---------------------------------------------------

Run 48's first pass through the route repair (commit ce957eb) ended its
first round with setup at +0.063 ns and hold at -0.024 ns on the round's
extraction, and stopped early in the second round:

::

    clock slew round 1: 5 pins over 0.22 ns, 1 drivers resized, 0 gates buffered, 0 delay cells buffered, 0 nets split
    clock slew round 2: 0 pins over 0.22 ns, 0 drivers resized, 0 gates buffered, 0 delay cells buffered, 0 nets split
    7_route_fix_routed: port registers -0.153 to +0.474 ns from the mean, macros within 0.476 ns of their capture registers
    [ERROR EST-0104] inconsistent parasitics state
    Error: route_eco.tcl, 283 EST-0104

One port register arrived 0.153 ns early against the 0.150 ns target, and
the insert_buffer of its delay cell stopped. ``estimate_parasitics`` puts
the estimator's database callbacks on, and only the end of a resizer
command (insert_buffer, repair_timing and the like) takes them off. While
they are on, ``replace_cell`` marks the cell's nets for estimation, and the
next resizer command refuses to start while any net is marked. The first
round had buffered a clock gate, a resizer command, before its resizes; the
second round's first edit was the resize of a clock driver.

The smallest case, on the first round's database (7_route_eco.odb) with the
stage's own loading and estimate: ``replace_cell`` of one clock buffer
(clkbuf_4_3__f_u_interp.u_data_mem_6.capture_clk, sg13g2_buf_16), then
``insert_buffer`` of a delay cell on one register's clock pin, stopped with
EST-0104. With ``repair_clock_nets -max_wire_length 100000`` between the
estimate and the resize, a resizer command that changed nothing (49,750
instances before and after, setup +0.0634 ns before and after), the same
``insert_buffer`` passed.

A first fix, a new estimate after the clock slew rounds (commit 940844c),
stopped at the same point: a new estimate puts the callbacks on again and
leaves marked nets marked. A probe buffer put in and taken out again was
tried in a test script and crashed (signal 11 in ``remove_buffers``: the
buffer took a name other than the one given, and the removal matched no
instance). Commit 25b47da runs the clock net repair that changes nothing
right after the stage's estimate, and fails the stage if it changes the
design. A resize changes no wire, so the resized cell's nets keep their
extracted parasitics. The route repair stage was run again from the
detailed route for run 48.

Run 48 by stage
---------------

Slack in ns, from each stage's own report: setup at the slow corner and
hold at the fast corner in func; estimates up to global routing, the flow's
extraction at sign-off's corners after each detailed route. Time is the
stage's wall time at 10 threads.

==========================  ================  =========  ========  ==========  ========
stage                       setup WNS / TNS   hold WNS   overflow  cell area   time (s)
                                                                   (mm2)
==========================  ================  =========  ========  ==========  ========
global placement                                                               437
placement                   +0.231 / 0.000    -0.712               0.735       174
clock tree                  +0.194 / 0.000    -0.056               0.809       648
global route, raw           -0.854 / -17.76   -0.420     5
global route stage          -0.038 / -0.094   -0.055     5         0.821       1,174
detailed route, extracted   +0.095 / 0.000    -0.238               0.821       1,384
first repair, estimate      -0.005 / -0.005   +0.030               0.826       2,054
first repair, extracted     +0.065 / 0.000    -0.015               0.827
second repair, estimate     -0.016 / -0.016   +0.031               0.827       1,145
final, extracted            +0.065 / 0.000    +0.015               0.827       16
==========================  ================  =========  ========  ==========  ========

The detailed route ended with no violation (20 minutes), and so did the
route of each repair round. The first repair round buffered 109 port
registers' clock pins toward the mean arrival, resized 5 clock drivers and
split 3 clock nets, and changed 1,059 cells; its three antenna rounds found
40, 4 and 1 nets. The second round changed 241 cells, gave 4 macro input
nets and 7 macro output nets a buffer, and its antenna rounds found 2 and
then no nets. A repair round's time includes its detailed routes and
antenna rounds.

The floorplan and grid stages were run once more, by a ``make`` call with
another thread count, while the run stood at its views; their databases
came out byte-identical (md5) to the run's, and the stamps were put back, so
that nothing after them was rebuilt.

Run 48: sign-off
----------------

``make signoff THREADS=10 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on commit
2c0799e (the views of run 48 committed), about 60 minutes, 59 of them in
the DRC deck:

::

    FAIL  electrical   19 of 21 items passed, 323 s
    FAIL  clocks       15 of 17 items passed, 600 s
    PASS  drc          3 of 3 items passed, 3520 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL isdbt_sync (not signed off): 27 passed; failed: clocks, electrical; open: slack; not applicable: frozen, levels, faults, record

The items behind them:

::

    setup/func/slow_1p08V_125C: -0.013466 ns (at least 0), fft_bin_valid to u_fft.u_capture_gate.u_cell/GATE; 1 of 13086 endpoints miss, by 0.01347 ns in all
    port_skew/func/slow_1p08V_125C/clk: 0.54604 ns (at most 0.5), u_interp.pilot_rdata[28]$_DFFE_PN0N_/CLK at 3.798, mean 4.344; 1 of 163 port registers over
    pending/slew/*: nothing fails under the pending row isdbt_sync:clocks:slew/*: remove the row
    pending/slew/*: nothing fails under the pending row isdbt_sync:electrical:slew/*: remove the row
    pending/capacitance/*: nothing fails under the pending row isdbt_sync:electrical:capacitance/*: remove the row

Every slew, capacitance and fanout item passed at every corner (worst
macro input A_DIN[18] of data macro 10 at 0.510 ns against 0.595 ns; worst
net u_seq.car_class[0] at 296.7 fF against 300 fF), and so did the clock pin
slew at typical (146.2 ps against 150 ps, u_interp.data_rdata[683]). Run
42's three rows for these were removed from signoff/pending (commit
908050e). Hold: +0.015 ns (func, fast corner); shift +0.017 ns.

The worst setup path, an input port's budget into a clock gate's enable:

::

    u_pilot.g_entry[4].sum_im[15]$_DFF_PN0_/CLK (reference pin)   4.5610
    input external delay                              5.6500   10.2110
    fft_bin_valid (in)                                         10.2233
    hold26763/X (sg13g2_dlygate4sd3_1)                0.6879   10.9112
    _45719_/Y (sg13g2_nand2_2)                        0.1431   11.0544
    place18923/X (sg13g2_buf_8)                       0.1860   11.2404
    _45720_/Y (sg13g2_nor2_2)                         0.1338   11.3742
    u_fft.u_capture_gate.u_cell/GATE (sg13g2_slgcp_1)          11.3748   data arrival
    u_fft.u_capture_gate.u_cell/CLK, after six clock_enable_delay cells   11.7647
    clock uncertainty -0.2600, library setup time -0.1433      11.3613   data required
    slack (VIOLATED)                                           -0.0135

The hold repair put a delay cell of 0.69 ns on the port, whose hold
counts from a budget of 0 ns at the same reference. The flow's own final
extraction timed this path at +0.065 ns, 78 ps better than sign-off; the
correlation goal of 50 ps is missed on it. ``u_interp.pilot_rdata[28]`` is
the head of scan chain 7: scan_in[7] reaches its scan data pin with a func
input budget, so sign-off counts it among the port registers, while the
route repair balances only the 154 registers on the functional ports
(-0.148 to +0.474 ns from the mean in the flow's last balance).

Other figures of the run: 49,765 placed cells, 0.827 mm2 of standard-cell
area, 3.27 m of wire, no router violation, antenna or DRC marker; LVS
compared 114,960 instances and 50,672 nets with no fault; static IR drop
0.103% (1.23 mV) on VDD and 0.100% on VSS; power on the workload 4.40 mW,
of which the clock network 1.51 mW and the macros 1.02 mW (typical corner).

Global routing's five overflows, from its congestion report, all lie in
one column of tiles at x = 1735 to 1742 um, between y = 1217 and 1274 um,
each one track over its capacity.

The release run, ``signoff run signoff/isdbt_sync.toml --release -j 6``,
ran first beside the full sign-off on the same build, before the pending
rows and runs/signoff.csv were renewed:

::

    SIGNOFF FAIL isdbt_sync (not signed off): 27 passed; failed: slack, clocks, electrical, record; not applicable: frozen, levels, faults

Its record check held the setup slack against run 42's figure (-0.710 ns)
and passed the other 15 figures. It was run again at commit 908050e, with
the renewed csv and pending rows:

::

    FAIL  slack        41 of 42 items passed, 277 s
    FAIL  clocks       15 of 16 items passed, 553 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL isdbt_sync (not signed off): 29 passed; failed: slack, clocks; not applicable: frozen, levels, faults

The release bars leave nothing open, so the two listed misses fail it.

Own checks (``make own_checks``, inside ``make signoff``): scan shift
through 16 chains of 368 to 369 flops with 3 lockup latches, no mismatch
and no unknown, and scan capture passed; gating (99.5% of flops behind a
gate, 29 always clocked), reset (no unknown control output) and macro
enables (one data and one pilot macro in the one-segment run) passed, and
the view read-back passed on every view. ``make views_check_damaged`` on
run 48's views (a removed shift SDC, a fast model cut short, a pin taken
from the abstract) failed each damaged copy: ``check_views failed the
damaged views on every damage``. Utilization failed on channel B
(63.7%) and the bin interface (49.6%); the other regions lay at 54.0 to
58.8% and the block at 52.1%. The power check failed on the idle ratio:

::

    FIGURE full_stdcell_power_mw 3.4516 (estimate: typical corner (1.20 V, 25 C), zero-delay simulation of the netlist build/pnr/8_final.v with parasitics build/pnr/8_final.spef)
    FIGURE idle_power_ratio_pct 20.0 (estimate, limit at most 15)
    FIGURE oneseg_power_ratio_pct 63.2 (estimate, limit at most 65)
    POWER CHECK FAIL

What stays open, each in signoff/pending: setup (-0.013 ns, one input
path), port register skew (0.546 ns, one scan chain head), channel B and
bin interface utilization, and the idle power ratio.
