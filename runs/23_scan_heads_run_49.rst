Scan chain heads and hold cells in the route repair (run 49), channel B at 180 um (runs 50 and 51)
==================================================================================================

Run 48 left two sign-off misses in timing, both inside the route repair
(``flow/route_eco.tcl``), and three own-check misses. Run 49 changes only
the route repair (commit b5d996f): make built its two rounds and the final
stage again on run 48's detailed route, at 10 threads, in a build folder
copied from run 48's. Runs 50 and 51 tried a taller channel B for the
region utilization and were stopped at placement, run 52 a larger share
for the bin interface, stopped at global routing, and run 53 held channel
B's cells through the timing-driven placement pass, which diverged.

Port registers behind the test ports
------------------------------------

Sign-off counted 163 ``clk`` registers on budgeted port paths in run 48,
and the route repair balanced the 154 on the functional ports. The one
over the limit, ``u_interp.pilot_rdata[28]`` (0.546 ns before the mean at
the slow corner), is the head of scan chain 7: sign-off times
``scan_in[7]`` to its ``SCD`` pin in func (1.489 ns of setup slack), under
the input budget that the SDC gives ``scan_in``. On run 48's final
database with its extraction, the flow found these registers behind the
test ports (probe in OpenROAD with the flow's own procedures):

=============  =====================  ============================
port           registers behind it    of them on ``clk``
=============  =====================  ============================
``scan_in``    16                     13
``scan_out``   16                     16
``rst_n``      6                      2 (u_core_rst.stage1, stage2)
=============  =====================  ============================

The ``clk`` ones lay from -0.573 ns (pilot_rdata[28]) to +0.440 ns from
the mean at the slow corner. The 6,085 registers that ``scan_en`` reaches
do not count, since func holds it by case analysis. The route repair now
balances the union of the functional and test port registers, 185 in all,
31 of them reached from the test ports only: an early one takes a
``sg13g2_dlygate4sd1_1`` on its clock pin, as the functional ones did. The
tree stage's balance (``flow/cts.tcl``) still takes the functional ports
only, and the route repair makes up the rest.

A hold cell on an input's setup path
------------------------------------

Run 48's worst setup path ran from ``fft_bin_valid`` through
``hold26763``, a ``sg13g2_dlygate4sd3_1`` that the hold repair put at the
port (0.688 ns at the slow corner), to the enable of
``u_fft.u_capture_gate``, whose clock comes 1.49 ns before the mean
register arrival that the input budget counts from. The cell drives one
nand whose fan-out reaches four endpoints. On run 48's final database, each
size in turn (flow's extraction, func):

=======================  ================================  ==========================
cell at hold26763        hold, fast corner, worst of four  setup at the gate enable
=======================  ================================  ==========================
sg13g2_dlygate4sd3_1     +0.21 ns (fft_bin_ready D)        +0.06 ns
sg13g2_dlygate4sd2_1     +0.09 ns                          +0.38 ns
sg13g2_dlygate4sd1_1     +0.05 ns                          +0.47 ns
sg13g2_buf_2             -0.00 ns                          +0.63 ns
sg13g2_buf_1             +0.01 ns                          +0.58 ns
=======================  ================================  ==========================

The repair had left 0.18 ns more hold than its margin on every endpoint
behind the cell. After the last functional hold repair of each round, the
route repair now resizes every hold cell (``hold*`` or the repair's own
``*_hold_*``) on a path within 0.15 ns of a setup miss to the size that
gives the most setup slack through it while every hold path through it
keeps 0.08 ns: more than the repair's 0.03 ns, for shift mode, which times
the same input budgets, and for the routes that follow. Run 49's first
round took ``hold26763`` to ``sg13g2_dlygate4sd2_1``:

::

    7_route_eco_hold_cells: hold26763 sg13g2_dlygate4sd3_1 -> sg13g2_dlygate4sd2_1, setup -0.005 -> +0.312 ns, hold +0.225 -> +0.101 ns
    7_route_eco_hold_cells: 1 hold cells on near-failing setup paths, 1 resized
    7_route_fix_hold_cells: 0 hold cells on near-failing setup paths, 0 resized

Run 49 by stage
---------------

Slack in ns from each stage's own report, setup at the slow corner and hold
at the fast corner in func; the flow's extraction at sign-off's corners
after each detailed route, estimates after each repair. The stages up to
the detailed route are run 48's. Cell area is placed standard-cell area
without the macros and fill. Time is wall time at 10 threads.

==========================  ================  =========  ==========  ========
stage                       setup WNS / TNS   hold WNS   cell area   time (s)
                                                         (mm2)
==========================  ================  =========  ==========  ========
detailed route, extracted   +0.095 / 0.000    -0.238     0.821
first repair, estimate      +0.312 / 0.000    +0.030     0.827       2,551
first repair, extracted     +0.264 / 0.000    -0.024     0.827
second repair, estimate     +0.264 / 0.000    +0.030     0.828       1,278
final, extracted            +0.213 / 0.000    +0.003     0.828       12
==========================  ================  =========  ==========  ========

The first round gave 118 port registers a delay cell (run 48: 109), resized
5 clock drivers, split 3 clock nets, buffered 20 macro input and 37 macro
output nets and changed 1,084 cells; its antenna rounds found 40, 3 and 2
nets. The second round gave 17 more delay cells, buffered 3 macro input and
8 macro output nets and changed 312 cells; its antenna rounds found 3, 1
and then no nets. Every detailed route ended with no violation. The final
stage's balance report:

::

    8_final: port registers -0.129 to +0.474 ns from the mean, macros within 0.476 ns of their capture registers

Run 49: sign-off
----------------

``make signoff THREADS=10 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on commit
e0a3897 (run 49's views committed and the pending rows for setup and port
skew removed), 57 minutes, nearly all of it in the DRC deck (3,429 s):

::

    PASS  slack        42 of 42 items passed, 349 s
    PASS  clocks       16 of 16 items passed, 672 s
    PASS  drc          3 of 3 items passed, 3429 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS isdbt_sync: 30 passed; not applicable: frozen, levels, faults, record

The items that run 48 failed, and the thinnest:

::

    setup/func/slow_1p08V_125C: 0.21304 ns (at least 0), u_interp.u_data_mem_9.u_macro/A_DOUT[24] to u_interp.data_rdata[600]$_DFFE_PN0N_/D
    setup/func/typ_1p20V_25C: 1.2608 ns (at least 0), fft_bin_valid to u_fft.u_capture_gate.u_cell/GATE
    hold/func/fast_1p32V_m40C: 0.002954 ns (at least 0), u_interp.data_keep[369]$_DFF_PN0_/Q to u_interp.u_data_mem_9.u_macro/A_DIN[29]
    hold/shift/fast_1p32V_m40C: 0.013874 ns (at least 0), u_seq.phase_sum_3[2]$_DFF_PN0_/Q to u_interp.data_rdata[600]$_DFFE_PN0N_/SCD
    port_skew/func/slow_1p08V_125C/clk: 0.45157 ns (at most 0.5), u_fft.fft_smp_q[7]$_DFF_PN0_/CLK at 4.795, mean 4.343; 0 of 163 port registers over
    port_skew/func/typ_1p20V_25C/clk: 0.26537 ns (at most 0.5), u_fft.fft_smp_q[7]$_DFF_PN0_/CLK at 2.984, mean 2.719; 0 of 163 port registers over
    port_skew/func/fast_1p32V_m40C/clk: 0.21025 ns (at most 0.5), u_interp.data_keep[35]$_DFF_PN0_/CLK at 2.022, mean 1.812; 0 of 163 port registers over
    slew/func/typ_1p20V_25C: 145.62 ps (at most 150), u_interp.data_rdata[683]$_DFFE_PN0N_/CLK; 0 of 5897 pins over

The flow's final extraction read setup at +0.213 ns and hold at +0.003 ns,
the same figures as sign-off's to the ps; run 48's gap of 78 ps lay on the
input path through the hold cell, which is no longer among the worst. Hold
at +0.003 ns is met with little to spare: the route repair's last hold
repair ends at its 0.03 ns margin on the global-route estimate, and the
route of the repaired nets took the rest.

Other figures of the run: 49,805 placed cells, 0.828 mm2 of standard-cell
area, 3.27 m of wire, no router violation, antenna or DRC marker; LVS
compared 114,969 instances and 50,713 nets with no fault; static IR drop
0.103% (1.23 mV) on VDD and 0.101% (1.21 mV) on VSS; power on the workload
4.42 mW, of which the clock network 1.52 mW and the macros 1.02 mW (typical
corner); every slew, capacitance and fanout item passed (worst macro input
A_DIN[18] of data macro 10 at 0.474 ns against 0.595 ns, worst net
u_interp.u_data_mem_1.write at 298.6 fF against 300 fF).

The release run, ``signoff run signoff/isdbt_sync.toml --release -j 6``,
ran on the same build at commit cc7ff9d (runs/signoff.csv renewed from the
sign-off above), beside the own checks, in 38 minutes:

::

    PASS  drc          3 of 3 items passed, 1465 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS isdbt_sync: 31 passed; not applicable: frozen, levels, faults

Own checks (``make own_checks``, inside ``make signoff``, 44 minutes):
scan shift through 16 chains of 368 to 369 flops with 3 lockup latches, no
mismatch and no unknown, and scan capture passed; gating (99.5% of flops
behind a gate, 29 always clocked), reset (no unknown control output) and
macro enables (one data and one pilot macro in the one-segment run) passed,
and every view in build/views was read back (``make views_check_damaged``
on run 49's views then failed each damaged copy: ``check_views failed the
damaged views on every damage``). Utilization failed on channel
B (63.8%) and the bin interface (49.6%); the time domain lay at 56.5%,
channel A at 54.0%, channel C at 58.8% and the block at 52.2%. The power
check failed on the idle ratio:

::

    FIGURE full_stdcell_power_mw 3.4684 (estimate: typical corner (1.20 V, 25 C), zero-delay simulation of the netlist build/pnr/8_final.v with parasitics build/pnr/8_final.spef)
    FIGURE idle_power_ratio_pct 20.2 (estimate, limit at most 15)
    FIGURE oneseg_power_ratio_pct 63.3 (estimate, limit at most 65)
    POWER CHECK FAIL

The idle clock tree draws 0.603 mW; its largest parts, by cell name on the routed netlist
(``checks/power/routed/idle/instances.json``, estimate):

=====================================================  =====  ==========
cells                                                  count  idle (mW)
=====================================================  =====  ==========
clk trunk: root, repair buffer, north trunk, passages  12     0.275
balancing delay cells (``clock_delay_*``)              1,021  0.112
delay cells ahead of gates (``clock_enable_delay_*``)  22     0.090
tuner_clk tree buffers                                 103    0.044
clock gates and their drive buffers                    195    0.034
port register delay cells (``*balance_*``)             145    0.014
=====================================================  =====  ==========

The port register delay cells drew under 1 uW in run 48's idle run (120
cells); in run 49 they draw 0.014 mW, which is the idle power's rise from
0.689 to 0.702 mW. All of it is in four cells, two in series on the clock
pin of each of the core reset synchronizer's registers
(``u_core_rst.stage1`` and ``stage2``, on the always-clocked branch
``clock_regs_0``), which the balance now takes as ``rst_n``'s registers.

``make power_summary INTEGRATION_RUN="run 49" POWER_ARGS=--reuse-activity``
wrote ``doc/power_summary.rst`` from the same activity files.

Runs 50 and 51: channel B at 180 um
-----------------------------------

Channel B (between macro rows 3 and 4) ended run 48 at 63.7% and the bin
interface at 49.6%. Both trials took channel B from 166 to 180 um, 4 um
from channel A (80 to 76) and 10 from the north band, and set channel B's
placement shares so that it keeps run 48's cells (0.47 and 0.432 of its
free area in place of 0.51 and 0.47). On run 48's final cells that gives
channel B about 58.7%, channel A 56.0%, the time domain 58.6% and the bin
interface 54 to 56%. Each ran from an empty build folder at 8 threads,
beside run 49, through placement (commits c08399c and d2b1e6e).

Fill at global placement (the placement regions' cell area over their free
area, ``reports/unit_regions.txt``) and the placement stage's slack:

============================  =======  =======  =======
                              run 48   run 50   run 51
============================  =======  =======  =======
north band, west              51.0%    51.0%    51.0%
column W                      44.0%    44.0%    46.9%
bin interface                 48.7%    53.3%    53.3%
channel A                     57.7%    67.8%    60.4%
channel B                     47.0%    43.2%    43.2%
channel C                     59.4%    58.6%    58.6%
setup after placement (ns)    +0.231   -0.607   -4.197
setup TNS (ns)                0.000    -1.878   -534.2
============================  =======  =======  =======

In run 50 the north band's west part held 8,667 um2 of cells less than in
run 48, column W passes on all above its share, and channel A took 10,965
um2 more (101,547 against 90,582 um2). Its worst path ran from data macro 1's
``A_DOUT[51]`` through six wire buffers and a ``sg13g2_mux2_2`` that drove
183 fF with a 0.573 ns edge to ``u_interp.data_rdata[115]``. Run 51 kept
those cells in column W (share 0.469 in place of 0.44), which put channel A
back at run 48's cells, and ended 3.6 ns worse. The fenced pass read channel
A at 73.4% of its free area, and the placer raised the target density to
0.74 (run 48: 69.5% and 0.7). Its worst paths lay in channel B: from
``u_seq.car_k[12]`` through u_interp's pilot address logic to
``u_interp.u_pilot_mem_1.read`` (-4.197 ns), whose gates the timing-driven
pass placed at x = 2,414 to 2,530 um and y = 654 to 805 um, the channel's
whole height at its east end, where run 48 had them at x = 1,773 to 1,910
um in a 30 um strip; the first gate, an ``sg13g2_o21ai_1``, took 1.78 ns on
a 730 um net down from the north band. u_pilot's accumulators
(``u_pilot.g_entry[7].sum_re[23]``, -3.478 ns) spread over x = 12 to 650
um, against 385 to 630 um in run 48.

With 3.6 ns between two trials that differ in one share, placement on this
floorplan was not stable enough to take into a full run, and commit
9e158dc went back to run 48's band heights and shares. Run 51 was stopped
in its clock tree stage. The first guess at the cause, for a next attempt,
is the timing-driven pass, which has no regions and spreads every bin to
one target density, so that a region's share no longer decides where its
cells end.

Run 52: one point of the north band for the bin interface
---------------------------------------------------------

Run 52 started from an empty build folder at 5 threads, beside run 49's
sign-off, with run 48's floorplan and one change: the north band's west
part hands cells to the bin interface until it holds 50% of its free area,
in place of 51%. It ran to global routing:

==========================  ================  =========  ========  ==========
stage                       setup WNS / TNS   hold WNS   overflow  cell area
                                                                   (mm2)
==========================  ================  =========  ========  ==========
placement                   +0.127 / 0.000    -0.701               0.740
clock tree                  +0.202 / 0.000    +0.005               0.822
global route, raw           -1.121 / -43.31   -0.554     1,213
==========================  ================  =========  ========  ==========

The bin interface held 50.7% at global placement (run 48: 48.7%), and
placement and the tree stayed near run 48's (+0.231 and +0.194 ns). Global
routing overflowed 1,213 times (run 48: 5), 848 of them on Metal3, with
4.58 m of wire against 4.13 m, and the run was stopped there. Run 46's four
points had overflowed 1,787 times. The thread count differs from run 48's
(5 against 10), which changes the placer's result by itself, so run 52 does
not separate the share's effect from the thread count's.

Channel B's cells on run 49's final database
--------------------------------------------

For the next attempt, the cells whose centre lies in channel B on run 49's
final database, by name (a probe on ``8_final.odb``; fill and taps left
out), in um2:

==========================================================  ========
cells                                                       area
==========================================================  ========
named cells of the units (``u_*``)                          151,693
unnamed logic cells (``_NNN_``)                             70,598
repair buffers (``place*``, ``rebuffer*``, ``wire*``, ...)  20,762
clock tree, gates and balance cells                         18,541
hold cells                                                  5,944
in all                                                      268,250
==========================================================  ========

The placement regions gave channel B 188,420 um2 of logic at global
placement; 222,291 um2 of logic lies there at the end, so that the
timing-driven pass and the repairs' resizing brought in about 34,000 um2,
and repair, clock and hold cells another 45,000. The ceiling of 60% allows
about 252,000 um2.

The placement stage already shows most of it. On run 48's placement
database ``scripts/check_floorplan.tcl`` (``STAGE=5_place``) read channel B
at 240,943 um2 (57.4%), 52,500 um2 over its assignment at global placement.

Run 53: channel B's cells held through the timing-driven pass
--------------------------------------------------------------

Run 53 started from run 48's power grid (``3_pdn.odb``, copied with its
stamps) at 10 threads and held channel B's cells FIRM during the
timing-driven pass, as run 48 holds the TMCC decoder's cells in channel A;
it was not committed. Both variants stopped in that pass:

::

    held in channel A for the timing-driven pass: 10355 cells
    [INFO GPL-1013] Total timing-driven delta area: 83356.19 (+17.38%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN). This is often caused by numerical instability or high placement density. Consider reducing placement density to potentially resolve the issue.

The first variant held every cell that the regions gave channel B, the
second only those with a unit of u_pilot or u_interp (10,353 cells held with
u_tmcc's, since the neighbour votes give almost every cell a unit); the
second diverged the same way (+17.62% timing-driven area). With a
fifth of the movable cells held, the pass did not converge, and channel
B's intruders are to be kept out another way: a smaller held set (the
named cells only), or more of channel B's assignment handed to channel A
at global placement.

Run 54: the same flow from an empty build folder
------------------------------------------------

Run 54 is ``make signoff THREADS=10 SIGNOFF_JOBS=8`` on commit a2c75e0 from
an empty build folder, started after run 49 had been recorded. Its
synthesized netlist and its databases came out byte-identical (md5) to run
48's, on which run 49 stands:

::

    0b6f90c3005531666df2e9c97b23fee5  synth/isdbt_sync.v    (run 48 and run 54)
    5c7886cb30ba34234d69b9fdbdff3115  pnr/2_floorplan.odb
    598b1dd7b8e865a9ea7e7b5c52b8d719  pnr/3_pdn.odb
    8d9324f82976b51e886eb54fc9d1a40d  pnr/4_global_place.odb
    467b88edf081532641c2d7a6d8fcc896  pnr/5_place.odb
    ab13eee6ba874e1c70322927e468e9d9  pnr/6_cts.odb

Its global route database (``7_global_route.odb``) differs from run 48's in
its bytes (b3f0090c... against a0ba9333...) from the same stamp, while every
figure that the stage reports is the same: setup -0.854 / -17.757 ns and
hold -0.420 ns on the raw routes, -0.038 / -0.094 ns and -0.055 ns after its
repair, 3,223,113 um2 of design area and 5 overflows. Where the bytes differ
was not traced. Its detailed route database (``7_route.odb``,
675d2bda28a7378fb4b2019ea3227758) is byte-identical to run 48's again, so
run 49's repair rounds started from the database that an empty build folder
gives. It was stopped in its first route repair round and resumed from its
saved stages at 10 threads on commit 2e3fa0e, whose build inputs are those
of a2c75e0 (the commits between change only records). Both repair rounds and
the final database came out byte-identical to run 49's:

::

    c0c0454f967004d1916894c4493be1c0  pnr/7_route_eco.odb   (run 49 and run 54)
    b5e2fc8877f656c9d57eaac878ee20cb  pnr/7_route_fix.odb
    b5e2fc8877f656c9d57eaac878ee20cb  pnr/8_final.odb

The GDS differs in its bytes, since KLayout writes the time into it. The
sign-off (``SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``) took 45 minutes and
ended:

::

    PASS  drc          3 of 3 items passed, 2662 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS isdbt_sync: 30 passed; not applicable: frozen, levels, faults, record

The record wrote the same 14 figures as run 49's release run, so
runs/signoff.csv did not change (setup +0.213043 ns, hold +0.002954 ns,
4.42058 mW, 828,001 um2 of cells). The bench's runs took 111 s. The own
checks then failed on the same three rows as run 49's and passed the rest:

::

    FAIL utilization  bin_interface at 49.6%
    FAIL utilization  channel_b at 63.8%
    SCAN CHECK PASS on build/checks/scan/8_final.v
    CAPTURE CHECK PASS on build/checks/scan/8_final.v
    GATING CHECK PASS
    RESET CHECK PASS
    MACRO ENABLE CHECK PASS
    FIGURE idle_power_ratio_pct 20.2 (estimate, limit at most 15)
    FIGURE oneseg_power_ratio_pct 63.3 (estimate, limit at most 65)
    POWER CHECK FAIL

``make signoff`` therefore ended with the own checks' failure (exit 2). The
view check was not part of this run.

Run 55: the bin interface in the east 30% of the north band
-----------------------------------------------------------

The bin interface's routed cells (46,600 um2 in run 49) filled 49.6% of
the east third of the north band. Run 55 moves the split between the time
domain and the bin interface from two thirds to 70% of the core width
(branch run55, commit beaf742), which sizes the bin interface at 55.2% on
run 49's area; the time domain gains 9,552 um2 and would fill about 55.6%.
A reading of the change against the requirements and the specification
found no fault in the bin interface's figures and three in the documents
around it (channel B's height, the free-area basis and the time domain's
fill), kept with the branch as rows R28 to R30. The run started from run
54's netlist at 6 threads beside run 54.

Global placement gave the bin interface 54.3% of its new free area
(84,433 um2) against 48.7% of the east third. The north band's west part
handed 113 cells to it against 163. Unlike runs 48 and 54, whose
timing-driven pass diverged and went back to its iteration 318 (overflow
0.207), run 55's pass converged to an overflow of 0.099, with 9% more wire.

==========================  ================  ================  ==========================
stage                       run 54            run 55            note on run 55
==========================  ================  ================  ==========================
bin interface, placement    43.3%             46.2%
bin interface, tree         48.5%             52.2%
channel B, tree             62.2%             62.7%
placement (ns)              +0.231 / -0.712   +0.186 / -0.713   setup / hold
tree (ns)                   +0.194 / -0.056   +0.199 / +0.017
global route, raw (ns)      -0.854 / -0.420   -1.472 / -0.485   160 overflows (run 54: 5)
global route (ns)           -0.038 / -0.055   -0.050 / -0.056
extracted (ns)              +0.095 / -0.238   -1.028 / -0.431   no router violation
first repair round (ns)     +0.264 / -0.024   +0.255 / +0.002   extracted after it
==========================  ================  ================  ==========================

The extracted miss (-1.028 ns, TNS -3.326 ns) came from two sg13g2_nor2_1
cells of u_pilot's entry select driving 0.210 and 0.160 pF (2.65 and 2.02 ns
of slew), which the first route repair round buffered. Detailed routing
ended with no violation.

The second repair round stopped at its start:

::

    [WARNING EST-0026] Missing route to pin clock_delay_87424350/A in net clknet_0_clock_band_37_net23285.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'clkbuf_0_clock_band_37_net23285/X' and net 'clknet_0_clock_band_37_net23285' at grid (2307600, 1242000): found route to 1 pins, expected 2
    Error: route_eco.tcl, 132 RSZ-0074

The first round left a tree delay cell's pin outside the stored global
route of its clock net, and the second round's ``repair_clock_nets``, which only
clears the estimator's callbacks, builds every clock net's tree from those
routes. The route repair counts such stale nets but does not route them
again, because doing so caused EST-0104 in run 42's first round. Run 34's
second round met RSZ-0074 as well. The fix is to route the stale clock nets again
in their own incremental global route before the first resizer command, or
to take the callbacks off by a command that reads no clock route. A probe
on run 55's first-round database tried the first: the route repair's own
count found 11 nets whose stored routes miss a pin, and the failing clock
net was not among them, since its pins lie inside its guides while the
stored route reaches only one of them. Taking each counted net's pin off and
on again inside an incremental global route left all 11 as they were, and
``repair_clock_nets`` stopped again at RSZ-0074 on the same net. The count
therefore needs the router's own connectivity rather than the guides'
boxes, and that was not tried. Run 55 was stopped there and the split stays on its branch,
so the bin interface row in signoff/pending stays open.

Run 56: cells handed out of channel B held in place
---------------------------------------------------

Channel B's share is handed to channels C and A at global placement, and the
timing-driven pass pulls much of it back. Run 56 (branch run56, on run 55's
split) held the 1,211 cells handed out of channel B (653 to channel C, 558
to channel A) through that pass, as the TMCC decoder's cells are held in
channel A.

============================  =========  =========  =========
figure                        run 54     run 55     run 56
============================  =========  =========  =========
channel B, placement          57.4%      56.9%      51.8%
channel C, placement          48.1%      48.5%      65.9%
channel B, tree               62.2%      62.7%      57.7%
channel C, tree               57.7%      57.7%      77.5%
placement setup (ns)          +0.231     +0.186     -0.637
tree setup (ns)               +0.194     +0.199     -0.639
tree hold (ns)                -0.056     +0.017     -0.857
============================  =========  =========  =========

Channel C (54 um) kept the 653 held cells and still took the cells that the
pass spreads into it, so it went from 48.5% to 65.9% at placement. After
the tree the worst path ran from ``eq_ready`` to the enable of a clock gate
of u_interp's output queue (-0.639 ns), and hold was -0.857 ns at the fast
corner after the tree stage's repair. The run was stopped after the tree.

Run 57 (branch run57) held only the 558 cells handed from channel B to
channel A, and let the 653 cells handed to channel C move in the pass.
Channel B handing nothing to channel C was not tried, because channel A
(54.5% at global placement) cannot take the rest of channel B's share.

============================  =========  =========  =========
figure                        run 55     run 56     run 57
============================  =========  =========  =========
channel B, placement          56.9%      51.8%      55.9%
channel C, placement          48.5%      65.9%      48.7%
channel B, tree               62.7%      57.7%      62.7%
channel C, tree               57.7%      77.5%      58.0%
bin interface, tree           52.2%      56.2%      57.8%
placement setup (ns)          +0.186     -0.637     -0.693
tree setup (ns)               +0.199     -0.639     +0.200
tree hold (ns)                +0.017     -0.857     -0.116
============================  =========  =========  =========

Channel B gained one point at placement and none after the tree, because
the tree and the placement repair put back what the held cells left, so the
run was stopped there. Holding cells at the region borders does not lower
channel B's fill after the tree unless channel C keeps them, which it
cannot at 54 um.

What stays open
---------------

- Utilization: channel B 63.8% (ceiling 60%) and the bin interface
  49.6% (floor 50%). Runs 50 to 53 and 55 to 57 are the latest attempts;
  each row in signoff/pending lists every attempt, with its best figure and
  cause.
- The idle power ratio, 20.2% against 15% (estimate), which needs a change
  to the clock structure (signoff/pending).
- Hold is met at +0.003 ns in func at the fast corner, with little to spare.
- The tree stage's port register balance still takes the functional ports
  only; the route repair adds the test ports' registers.
- The route repair's second round fails with RSZ-0074 when the first
  round leaves a clock net's pin outside its stored global route (run 55).
  Runs 49 and 54 did not meet it.
- The bench's runs took 112 s in all (111 s in run 54), against the 40 s
  that the bench aims at (a target, not a sign-off check).

CI rehearsal: ``bash .ci/run`` from a clean clone of commit cc7ff9d with an
empty HOME, at ``THREADS=4 FUNCTION_JOBS=3`` beside run 53 and the release
run, passed (``EXIT=0``) in 3,030 s. The later commits change only
documents and pending rows.
