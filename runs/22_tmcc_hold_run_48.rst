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
