Closure runs 20 and 25
======================

Run 20 took the main flow at commit 19d0a9f (the Horner split in the
resampler and the lighter vertical adjustments of runs/16_gap_routing.rst)
from an empty build folder at 8 threads, with ``make cts`` and then ``make
gds``. It was stopped after global routing, before the detailed router
started, because the global route ended with 1,450 overflow and setup near
-12 ns. Detailed routing on such a route only repeats run 15's shorts.

Results
-------

Slack is the flow's estimate at the slow corner for setup and the fast corner
for hold. Area is placed standard-cell area without the macros. Run 15 is the
same flow before the Horner split and with the placement adjustments.

==========================  ===============  ===============
figure                      run 15           run 20
==========================  ===============  ===============
placement setup (ns)        -0.552 / -3.22   -0.460 / -3.01
placement hold (ns)         -0.700           -0.701
tree setup (ns)             -0.775 / -7.07   -0.827 / -8.84
tree hold (ns)              -0.295           -0.659
hold buffers at the tree    1,067            2,032
tree area (mm2)             0.837            0.829
GR overflow                 810              1,450
Metal4 overflow             175              854
nets over the macros        35               56
GR setup, raw (ns)          -2.523           -9.074
GR setup, after repair      -1.565 / -318    -11.759 / -1,285
GR hold, after repair       -0.323           -6.751
GR area (mm2)               0.856            0.861
GR stage time (s)           2,902            7,103
==========================  ===============  ===============

At global route the floorplan check puts the regions at 57.8% (time domain),
57.3% (bin interface), 59.1% (channel A), 66.5% (channel B, over the 60%
ceiling) and 56.8% (channel C), block 54.2%, 52,024 cells. Port registers
read -0.367 to +0.213 ns from the mean clk arrival of 4.569 ns, and tuner_clk
averages 5.021 ns.

Cause
-----

Run 20 places more of u_interp and its repair buffers across the macro rows
than run 15. Nets whose pins lie in two bands east of x = 876 um number 519
at placement and 577 after the tree, against 455 and 503 in run 15. The
placer counts a straight line over the macros, while the route has to reach
a column gap. u_interp's ``stage_1`` and ``stage_2`` registers stand in the
north band over column E, clocked from channel A, and repair buffers in
channel B drive loads in channel A. The east gap overflows, 56 nets are
routed over the east macros (vertical overflow over E1 and E2, x = 2000 to
2500 um), and the other crossing nets take long detours. A two-pin net
from channel B to above row 3 at x = 830 um carried 642 fF on its route::

     2    0.642    9.587    6.183   15.214 ^ _53684_/Y (sg13g2_o21ai_1)

After the repairs, the antenna rounds and their jumpers, the last estimate
still has such nets. The worst path ends at a 966 fF net driven by a
two-input NOR, and the paths after it through u_interp's time interpolation
give each small gate 60 to 140 fF of wire::

    Startpoint: u_interp.u_select_gate.enable$_DFF_PN0_
    Endpoint: u_interp.data_addr[3]$_DFFE_PN0P_
         7    0.454    2.338    1.945    8.267 v place21047/X (sg13g2_buf_1)
         1    0.966   12.267    6.831   16.602 ^ _48204_/Y (sg13g2_nor2_1)
                                       -11.759   slack (VIOLATED)

The hold buffers doubled at the tree. Most of the new ones stand at u_interp
registers (50 in run 15, 335 here) and at u_fft and u_pilot, and about 540 in
both runs at the macros' data inputs, whose Liberty hold is 0.386 ns at the
fast corner while the macros are clocked about 0.3 ns after the registers
that launch into them.

The congestion map (``18_congestion.png``) shows the whole north band over
columns C and E, channel A, and both gaps at rows 2 and 3 near capacity.

Next
----

Cells have to stay on the side of a row where their connections are, and
the clock trunk and branch buffers too, before routing can converge. Both
are tried on their own branches from run 20's placement. The pilot
extractor's entry read is now registered (runs/15_pilot_read.rst), which
takes its 8.7 ns path apart, and run 24 takes that RTL through the flow.

Run 25
------

Run 25 took commit a65ff3d from an empty build folder at 8 threads: the
registered pilot entry read (runs/15_pilot_read.rst) and the row refinement
of runs/17_row_refinement.rst, run after global placement, after each repair
of the placement stage and after the tree's repairs. The clock trunk by band
(runs/14_clock_rows.rst) was not in it. It was stopped after the first global
route of its global route stage.

==========================  ===============  ===============
figure                      run 20           run 25
==========================  ===============  ===============
placement setup (ns)        -0.460 / -3.01   -0.616 / -35.79
placement hold (ns)         -0.701           -0.714
tree setup (ns)             -0.827 / -8.84   -1.088 / -80.09
tree hold (ns)              -0.659           -0.483
hold buffers at the tree    2,032            644
tree area (mm2)             0.829            0.830
GR overflow                 1,450            1,441
Metal2 / Metal4 overflow    372 / 854        703 / 512
nets over the macros        56               71
GR setup, raw (ns)          -9.074 / -757    -7.397 / -1,243
GR hold, raw (ns)           -1.962           -1.190
==========================  ===============  ===============

The registered entry read removed the path from the entry select into the
final sum. The worst path is now the entry update, u_pilot.sel[0] through
the entry read and the 24-bit add into the 13 entries' ``sum_im[23]``
(-0.616 ns at placement, -1.088 ns at the tree). The refinement moved 76,
12 and 22 cells at placement and almost none after the tree, where the bands
stood at 60 to 74% of their free area. It does not change the traffic that
the macro rows carry. Counted by the stage's own report, the nets whose pins
lie on both sides of a row group are:

==================  =========  =======  ===========================
row group           placement  tree     away from a passage (tree)
==================  =========  =======  ===========================
row 1               250        291      176
rows 2 and 3        492        624      409
rows 4 and 5        150        155      67
row 6               34         34       0
==================  =========  =======  ===========================

Rows 2 and 3 stand back to back for 383 um, and the traffic between channels
A and B must pass them in the two 80 um gaps or at the west edge. Slots W1
and W2 are empty, which opens the west part of row 1 and of row 2 but not of
row 3, where the correlator memory stands. A pair of empty slots one above
the other in rows 2 and 3 would open a 784 um passage between channels A
and B. That floorplan, and register stages where a bus crosses a row group,
are the next trials.

Run 28
------

Run 28 ran the tree stage of the merged flow (commit 9f12ba9: the clock
trunk by band of runs/14_clock_rows.rst with the row refinement after the
tree's repairs) on run 25's placement, at 8 threads in its own build
folder. Its first attempt stopped in the refinement::

    Error: cts.tcl, 701 expected integer but got "3429925.664"

The tree stage defines its own ``pin_point`` in micrometres, which replaced
the refinement's procedure of the same name in database units. The
refinement's procedure is renamed, and the second attempt ran through in
2,122 s.

==================================  ===============  ===============
figure                              run 25           run 28
==================================  ===============  ===============
tree setup (ns)                     -1.088 / -80.09  -1.149 / -89.98
tree hold (ns)                      -0.483           -0.004
hold buffers at the tree            644              1,981
tree area (mm2)                     0.830            0.834
clock nets across bands, east       84               64
nets away from a passage            639              603
rows 2 and 3, away from a passage   409              386
row 1, away from a passage          176              162
port registers from the mean (ns)   -0.141 / +0.163  -0.133 / +0.285
==================================  ===============  ===============

The global route of this tree was not run.

Not run in any of these runs: detailed routing, the route repair, the final stage,
sign-off and the own checks, so no miss in signoff/pending is cleared or
changed by them.
