Routing through the column gaps
===============================

Run 15's detailed route stood at 342 violations after 15 of 24 passes,
nearly all Metal4 and Metal5 shorts over the east macros against the hard
Metal4 obstruction. The global route had sent nets there. These trials
route run 15's clock tree database (``6_cts.odb``) globally with the stage's
own commands at 3 threads and change only the layer adjustments, to find
how the gaps can carry the traffic. Each is judged on the router's overflow
and on the entries of its congestion report whose capacity is zero, which
are edges over a macro.

Cause
-----

The macros obstruct Metal1 to Metal4, so Metal2 and Metal4, the vertical
layers, have no capacity over a macro row. A net between channel A and the
north band or channel B crosses a row only in a column gap, at the west edge
where slots W1 and W2 are empty, or in the 8 um strip at the east edge.
Counting nets whose pins lie on both sides of a row and east of x = 876 um
gives the traffic that the gaps carry:

=====================================  =========  ===============
nets between                           placement  global route
=====================================  =========  ===============
channel A and north band               117        187 (33 clock)
channel A and channel B                208        about 230
=====================================  =========  ===============

The tree and the repairs add about 90 such nets, mostly buffers placed on
the far side of a row and clock nets whose trunk buffer stands in channel A
while its loads are in the north band (``clock_trunk_2`` at (1920, 1262)
drives the u_fft data gate at (2090, 1561)). The gaps themselves are nearly
empty of cells: the blocked stretches hold 35 cells at placement and 194 at
global route (3,398 of 122,458 um2). When the east gap is full, the router
takes the shorter path over the macro, and only 35 nets account for the
overflow there::

    violation type: Horizontal congestion
        srcs: net:u_interp.stage_0\[26\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1821.6000, 1375.2000) - (1828.8000, 1382.4000) on Layer -

Trials
------

========================================================  ========  ==============  ==========  ==========  ==========
adjustments (Metal2, Metal3, Metal4, Metal5)              overflow  on zero edges   nets over   M4 overflow raw WNS (ns)
========================================================  ========  ==============  ==========  ==========  ==========
run 15: 0.25, 0.25, 0.1, 0.1                              810       825 of 919      35          175         -2.523
run 21: as run 15, gaps at 0 by region                    756       678 of 756      34          253         -3.93
run 22: as run 21, channel A Metal3 0.1, Metal5 0, 60 it. 1,852     1,662 of 1,852  71          918         -2.52
run 23: 0.1, 0.25, 0.0, 0.1                               449       369 of 449      16          47          -1.61
========================================================  ========  ==============  ==========  ==========  ==========

Run 15's overflow is the log's. Its report file counts 919, and why it
differs from the log was not traced. Region
adjustments did not add capacity. With an adjustment of zero over the gaps
the router's resource table still lost capacity on Metal2 and Metal4
(Metal2 derated 26.8% against 25.7%), and the channel A adjustments of run
22 took Metal3 from 28.9% to 31.1% derated and doubled the overflow. A
fourth trial, global adjustments of zero on Metal2 and Metal4 with 0.25 and
0.1 by region outside the gaps, derated Metal2 by 36.8% and Metal4 by 23.3%,
and it was stopped after its resource table.

Lighter global adjustments on the vertical layers (run 23) halved the
overflow and left 16 nets over the macros, so the global route stage and
the route repair take them. Metal3, which the macros also obstruct, now
holds most of the rest: a net that climbs over a macro takes its
horizontal run there too.

Not done
--------

The remaining 16 nets still reach the detailed router over the macros. The
structural fix is to keep the clock trunk and the repair buffers on the side
of a row where their loads are, which is tried on its own branch. The
detailed route time at the lighter adjustments is measured in run 20.
