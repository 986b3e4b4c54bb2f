Band trees and a second route repair (run 34)
=============================================

Run 34 took run 31's placement (the same flow and RTL up to placement, built
again it gives the same database) through the tree, global routing, detailed
routing, two rounds of route repair and sign-off, with the three changes
below. Stages to global routing ran under make at 6 threads; detailed
routing and both repair rounds ran alone at 10 threads from the same scripts,
with the stamps that make writes for them, and make then ran the final
stage, the GDS, the views, the sign-off (12 jobs) and the own checks.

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

The stored global routes of five nets no longer reach all their pins. The
first round resizes clock buffers and adds antenna diodes outside an
incremental global route, so the routes of the nets on those cells are not
renewed, and the tuner_clk balance at global routing leaves one more
(``tuner_clk_delay_1``). A full ``global_route`` on the routed database did
nothing in 4 s, also with the stored routes cleared. The second round
therefore leaves design rules to the first and repairs only timing. The
cause is left open: those edits belong inside an incremental global route.

The first round of run 34 ran with the script of commit 5d48f6b and
056af7a; commits dc8cc86 and fe1ef1f change only what the second round
repairs, and the stamp of the first round was written again for them.

Results
-------

RESULTS_TABLE

What was not run or is left
---------------------------

LEFT_TEXT
