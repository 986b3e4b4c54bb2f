Band trees and a second route repair (run 34)
=============================================

Run 34 took run 31's placement (its scripts and RTL up to placement are
unchanged since) through the tree, global routing, detailed routing, two
rounds of route repair and sign-off, with the three changes below. The tree
and global routing ran under make at 6 threads. Detailed routing and both
repair rounds ran alone at 10 threads from the same scripts, with the stamps
that make writes for them, and make then ran the final stage, the GDS, the
views, the sign-off (12 jobs) and the own checks.

Band trees
----------

In run 31 the tree builder skipped every band buffer:

::

    [WARNING CTS-0105] Net "clock_band_42_net24810" already has clock buffer clock_band_4224911. Skipping...

The band buffers were ``sg13g2_buf_8``, which is in the builder's own buffer
list, and it builds no tree on a net that one of its buffers drives. Each
band buffer drove its sinks directly, up to 126 of them, and sign-off
counted 53 fanout pins and 572 clock pins over the typical-corner slew
limit. The band buffers are now ``sg13g2_buf_16``, outside the list, and
the builder gives each of them a tree. Run 33 had shown this on the same
placement, and stopped in the global route stage, below.

EST-0104 in the tuner_clk balance
---------------------------------

Run 33's global route stage stopped in its tuner_clk balance:

::

    tuner_clk round 0: +1.134 ns from the clk mean
    [ERROR EST-0104] inconsistent parasitics state

The balance made one delay cell smaller (``replace_cell``) and then removed
another (``remove_buffers``). A master swap leaves the parasitics of the
changed nets marked invalid, and each resizer command checks for such nets
when it starts. A global route of run 33's tree followed by the balance
alone reproduced the stop in 12 minutes. The balance now removes cells
first, then resizes, then estimates again, and the same reproduction
balanced to -0.056 ns. The port-register step that af2c71a took out of this
stage stopped with the same message after an ``insert_buffer``, and has not
been tried again.

Second route repair
-------------------

Run 31's route repair read +0.075 ns setup and +0.030 ns hold on its own
estimate, and its final database read -0.213 and -0.006 ns. It had routed
1,645 nets again, on global routes, and they came out longer. A second
round (stage ``7_route_fix``) now extracts the first round's database and
repairs on that. In run 34 the first round routed 227 nets again, and the
second round found setup +0.015 ns and hold +0.010 ns, padded 15 hold
endpoints to the 0.03 ns margin with two cells, and routed 26 nets again.

The second round's ``repair_design`` stopped twice on the same net:

::

    [WARNING EST-0026] Missing route to pin place18143/A in net net18146.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18146/X' and net 'net18146' at grid (75600, 738000): found route to 7 pins, expected 8

The stored global routes of four nets no longer reach all their pins. Two
of those pins are on clock buffers that the first round's slew step resized
from ``sg13g2_buf_8`` to ``sg13g2_buf_16`` outside an incremental global
route, one (``place18143``) is on a buffer that its repair resized and
legalization moved, and the tuner_clk balance at global routing left the
fourth (``tuner_clk_delay_1``). A full ``global_route`` on the routed database did
nothing in 4 s, also with the stored routes cleared. The second round
therefore leaves design rules to the first and repairs only timing. The
cause is left open: those edits belong inside an incremental global route.

The first round of run 34 ran with the script of commit 056af7a. Commits
dc8cc86 and fe1ef1f change only what the second round repairs, and the
stamp of the first round was written again for them.

Results
-------

The flow's figures by stage, run 31 against run 34 (slack at the slow
corner for setup and the fast corner for hold, func mode):

======================================  =================  =================
figure                                  run 31             run 34
======================================  =================  =================
tree setup / hold (ns)                  -0.132 / -0.002    +0.178 / +0.008
port registers from the clk mean, tree  -0.165 to +0.500   -0.051 to +0.166
GR setup / hold, raw (ns)               -1.730 / -0.352    -1.246 / -0.700
GR stage setup / hold (ns)              -0.277 / -0.094    -0.228 / +0.001
GR overflow                             0                  0
routed, extracted setup / hold (ns)     -0.096 / -0.163    -0.054 / -0.123
clock pins over 0.22 ns (slow), routed  1,526              9
port registers from the mean, routed    -0.632 to +0.601   -0.396 to +0.364
nets routed again, first repair round   1,645              227
first round's own estimate (ns)         +0.075 / +0.030    +0.027 / +0.030
first round, extracted (ns)             -0.213 / -0.006    +0.015 / +0.010
final database (ns)                     -0.213 / -0.006    +0.015 / +0.023
======================================  =================  =================

Sign-off (12 jobs) took about 85 minutes, nearly all of it in the DRC
deck, and ended SIGNOFF FAIL with 25 checks passed.

=====================================  ========================  ========================
item                                   run 31                    run 34
=====================================  ========================  ========================
setup, func, slow (ns)                 -0.213, 1 endpoint        +0.015
hold, both modes, fast (ns)            -0.006, 2 endpoints       +0.023
port skew, clk, slow (ns)              0.731, 24 of 164 over     0.431, none over
clock pin slew, typical (ps)           343, 572 pins over        258, 4 pins over
fanout over 8                          53 pins                   none
slew, slow corner                      8 pins                    8 pins
capacitance, slow / typical            8 / 1 pins                6 / 1 pins
antenna                                no net                    1 net (ratio 438.7)
DRC, LVS, router violations            none                      none
static IR drop                         0.113%                    0.114% (1.363 mV)
workload power (mW)                    4.43 (clock 1.51)         4.53 (clock 1.62)
placed cells                           50,714                    50,591
=====================================  ========================  ========================

Setup, hold, port skew and fanout are cleared. The four slow clock pins are
on a net that a wire buffer of the resizer (``wire24962``, an
``sg13g2_buf_16``) drives over 1.1 mm to five registers of the pilot
memories' read and write ports. The slew pins are the address pins 1, 2
and 4 of data macros 9 and 1, which one ``sg13g2_buf_4`` drives together
with a buffer across rows 2 and 3 (0.787 ns against 0.595 ns), and
``A_DIN[19]`` of data macros 10 and 7. The antenna net
``u_interp.u_queue.entries[60]`` reaches an output buffer over Metal2 at a
ratio of 438.7; three rounds of diode repair in each route repair round
left it. The record check fails on power and setup slack against run 31's
runs/signoff.csv, which was not renewed.

What was not run or is left
---------------------------

- runs/signoff.csv was not renewed with ``--record``. A second full
  sign-off takes about 85 minutes, nearly all of it DRC, and did not fit in
  the session, so the command's record check fails on power and setup
  slack, and both items are listed in signoff/pending.
- The stale stored routes behind RSZ-0074 are not removed. A trial on the
  routed database of run 34 resized three clock buffers inside
  ``global_route -start_incremental`` and ``-end_incremental``, and their
  nets then had complete routes, but the ``repair_design`` after it stopped
  on EST-0104. The resizes of the route repair's slew step, its antenna
  diodes and the tuner_clk balance at global routing still edit outside an
  incremental route, and the second round leaves design rules alone for
  that reason.
- The floorplan check (``scripts/check_floorplan.tcl``) had stopped at its
  count of signal wires above Metal5 on every routed database (``dbWire``
  has no ``getShapes`` in Tcl), so its scan chain and legal placement checks
  had not run at the final stage since run 12. It now walks each wire by
  path. The own checks of run 34's ``make signoff`` ran the old script and
  stopped there; the new one, run afterwards on the same final database,
  passes every item except channel B at 63.3%, and fails on a copy of the
  database with one TopMetal1 segment added.
- The one-hot entry select (commit 64bf4c5) and the exact comparison of the
  status word's angles in the testbench (commit 521848b) passed the function
  checks, and no layout has been built from them.
- Detailed routing and both route repair rounds ran outside make at 10
  threads, and the first repair round's stamp was written again for a
  script that differs from the one it ran with only in the second round's
  conditions. A release run from an empty build folder was not made.
- Power ratios (scripts/power, routed netlist with SPEF, typical corner,
  estimates): full-seg standard cells 3.587 mW (run 31 3.482), idle 22.4%
  (23.5%), one segment 63.3% (65.4%), which now passes. The band trees add
  clock power in full-seg. What switches in idle was traced by instance on
  both runs; on run 34 it is the clk trunk (13 buffers, 0.349 mW), 22 delay
  cells ahead of clock gates whose enables come from the north ports and
  from u_corr (0.112 mW), 30 delay cells that bring the always-clocked
  registers of u_core_rst, u_tuner and u_fft to the clk mean (0.138 mW), and
  the tuner_clk tree (0.051 mW). The 15% limit is 0.538 mW, so the trunk and
  the two kinds of always-running delay cells have to be designed again.
