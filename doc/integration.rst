isdbt_sync integration notes
============================

``isdbt_sync`` is delivered as one hard block for IHP SG13G2. It sits between
the tuner on its west edge, the FFT neighbor on its north edge and the
equalizer on its east edge, and takes its test ports on the south edge. The
block is placed as drawn (orientation R0), with its origin at the south-west
corner of the die. Ports, registers and word formats are specified in
``doc/interface.rst``, and the units and their timing in
``doc/specification.rst``.

The block is not signed off. Figures in these notes that come from a run name
it, and the generated tables name the database they were taken from.

Outline and layers
------------------

=========================  ==================================================
item                       value
=========================  ==================================================
die                        2536.32 by 1583.82 um (4.017 mm2)
core                       2529.60 by 1576.26 um, offset 3.36 um (x) and
                           3.78 um (y) from the die origin
signal routing             Metal1 to Metal5
signal pins                Metal2 on the north and south edges, Metal3 on the
                           west and east edges
block power grid           Metal1 rails, Metal5 over the macro rows,
                           TopMetal1 stripes from the north edge to the south
                           edge
supply pins                TopMetal1, six per rail
free for the chip          TopMetal2 over the whole block
=========================  ==================================================

No signal of the block uses TopMetal1, and the block draws nothing on
TopMetal2. The chip's supply straps can therefore cross the block anywhere on
TopMetal2, and they connect to the block only at the supply taps.

The 16 macros (RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 by 191.34 um) stand in
three columns of six rows, and the two western slots of the top two rows are
left to the time-domain logic. A macro blocks Metal1 to Metal4 over its
outline, so signals cross the macro rows only on Metal5 and through the 80 um
gaps between the columns. The macro positions of the database are in the
table Macros below.

Pins, taps and macros
---------------------

The tuner pins run from the foot of the second macro row to the north end of
the west edge, and the equalizer pins lie along the channel between the third
and fourth rows, so both groups move when a row or a channel moves. The north
and south pins, the supply taps and the macro columns follow the core width
alone. The tables must be generated again from the database that is handed
over.

.. include:: integration_pins.rst

Antennas
--------

Inside the block, each macro input on a driven net and each cell input that
a macro output drives has an ``sg13g2_antennanp`` diode on its net beside
it (``flow/diodes.tcl``), since the router's antenna check counts neither a
macro's own wire behind an input nor that a macro output joins its net only
on the pin layer. Pins of one net that lie together share a diode, as do
the inputs of two macros that face each other across channel C. Macro
inputs tied to a constant have no diode: the tied pins of one macro edge
that take the same constant share a tie cell beside them, within 40 um and
at most eight pins to a cell (``flow/place.tcl``). The final GDS, with the
macros' and cells' layouts merged in, is checked by ``scripts/antenna`` with
a copy of the kit's antenna deck in which a diode or driver counts only from
the layer that joins it. On run 78 it found no net of the block over the
limit of 200.

The LEF abstract carries no antenna values for the block's pins, so the
chip's own antenna check sees neither the gates behind the block's inputs nor
that an output's driver joins the chip's net only on the pin layer. The chip
should put a diode beside each input pin of the block and beside each gate
that an output of the block drives, and check its GDS with the block's GDS
merged in.

Clocks
------

=============  ==========  ===================  ================  ==================================
clock          port        ``func`` period      ``shift`` period  source
=============  ==========  ===================  ================  ==================================
``clk``        north       8.695 ns (115 MHz)   40 ns (25 MHz)    the chip's core clock, which also
                                                                  clocks the FFT neighbor and the
                                                                  equalizer
``tuner_clk``  west        61.538 ns            40 ns (25 MHz)    the tuner's sample clock
                           (16.25 MHz)
=============  ==========  ===================  ================  ==================================

``tuner_clk`` is asynchronous to ``clk``. Samples cross into ``clk`` through
a Gray-pointer FIFO inside the block, so the chip needs no relation between
the two clocks in functional operation.

The north and east budgets count from the mean arrival of ``clk`` at the
block's registers, not from the ``clk`` port. The chip's clock tree must
therefore clock the FFT neighbor's and the equalizer's port registers at the
block's mean arrival, which is the block's insertion delay after its ``clk``
port. The same holds for the tuner and ``tuner_clk``. Run 78's sign-off gave
the following means. Every ``clk`` port register lay within the limit of
0.5 ns of the mean, at most 0.354 ns (slow corner), 0.207 ns (typical) and
0.141 ns (fast), and in ``shift`` the scan chains' heads and tails lay
within 0.517 ns (slow corner, limit 1.2 ns).

=============  =============  =============  ============
clock          slow (ns)      typical (ns)   fast (ns)
=============  =============  =============  ============
``clk``        4.641          2.904          1.939
``tuner_clk``  4.372          2.735          1.842
=============  =============  =============  ============

In ``shift`` both clock ports carry the tester's 25 MHz clock and are timed
as one clock. The block pads the root of its ``tuner_clk`` tree to the mean
latency of ``clk``, so the chip must drive both ports from the same shift
clock with equal arrival at the block's edge. Any skew between the two ports
adds directly to the hold of every path between the two clocks in ``shift``.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a ``reset_sync`` in its own domain, so the chip can drive them from
an asynchronous source and in any order. Either reset may be asserted alone
at any time.

=================  ==============================================  ==============================================
reset              what it clears                                  what the ports show
=================  ==============================================  ==============================================
``rst_n``          every core register, the equalizer queue, the   ``fft_bin_ready``, ``fft_smp_valid``,
                   sample skid buffer, a configuration packet in   ``fft_window`` and ``eq_valid`` low until one
                   progress, and the tuner side of the FIFO with   cycle after the release, and ``tuner_ready``
                   its pointers                                    low from the assertion until the tuner side
                                                                   is released
``tuner_rst_n``    ``tuner_ready`` and the tuner side's start      ``tuner_ready`` low. The core keeps running
                   flag only. The FIFO's pointers are left as      and sees a gap in the samples, after which
                   they are, and the read side discards every      the time-domain path reacquires
                   sample written before the release
=================  ==============================================  ==============================================

No port accepts a transfer while the logic behind it is in reset. A word
offered on the north or east link in the first cycle after the release of
``rst_n`` is taken when the block's ready is high in that cycle. The tuner
starts again in the first ``tuner_clk`` cycle in which ``tuner_ready`` is high
after the release. ``tuner_rst_n`` never reaches a ``clk`` register.

In ``test_mode`` the reset synchronizers are bypassed and both reset ports
drive their registers directly. The tester must hold them inactive while the
chains shift.

Test mode and scan
------------------

=========  =============  ===========  ==========================================
mode       ``test_mode``  ``scan_en``  use
=========  =============  ===========  ==========================================
``func``   0              0            functional operation
``shift``  1              1            the chains shift at 25 MHz on both clocks
capture    1              0            capture cycles between shifts
=========  =============  ===========  ==========================================

The constraints time ``func`` and ``shift``. Capture cycles are not timed as a
mode of their own. In ``func`` the chip must hold ``scan_en`` and
``test_mode`` low. The ``scan_out`` ports are the outputs of the last flops of
their chains and toggle in functional operation too.

Every flop is a scan flop on one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, balanced within one flop. The chains are stitched by
placement and reordered by clock arrival after the clock tree, so their
lengths and their order belong to a database, and the table Scan chains
gives them. A chain that passes from ``tuner_clk`` flops to
``clk`` flops does so through a ``sg13g2_dllrq_1`` lockup latch, which is
open while ``tuner_clk`` is low.

``scan_en`` is the scan enable of every flop and the test enable of every
clock gate, so every gate is open in shift. ``test_mode`` does the following:

* bypasses the reset synchronizers,
* holds the A_MEN pin of every macro low,
* holds the capture register at each macro's output and the north bin capture
  registers at their value.

So no macro output and no output of the FFT neighbor's memory reaches a flop
unknown in capture. The macros' BIST ports are tied off inside the block, and
the chip has no test access to the memories through the block's ports.

Port budgets
------------

Each link's budget is given to the block's constraints as the delay outside
the block, counted from the mean clock arrival described under Clocks. The
neighbor must meet that external delay, and the block keeps the rest of the
period. For an input the external delay covers the neighbor's clock to
output, its logic and the wire to the pin. For an output it covers the wire,
the neighbor's logic and its setup. The minimum external delay is 0 ns on
every port, so the neighbor's shortest path to or from a pin must meet its own
hold with no help from the block.

=========================  =============  ===============  =============  ============
link                       clock          external delay   block's share  period
=========================  =============  ===============  =============  ============
west, tuner                ``tuner_clk``  27.7 ns (45%)    33.838 ns      61.538 ns
north, FFT neighbor        ``clk``        5.65 ns (65%)    3.045 ns       8.695 ns
east, equalizer            ``clk``        3.5 ns (40%)     5.195 ns       8.695 ns
resets, test and scan      ``clk``        4.35 ns (50%)    4.345 ns       8.695 ns
every port in ``shift``    tester         20 ns (50%)      20 ns          40 ns
=========================  =============  ===============  =============  ============

The budgets assume that every input is driven by ``sg13g2_buf_4`` and that
every output drives 15 fF. A weaker driver or a larger load must be timed
again against the block's share.

The worst port slacks of each link are given in the table Port slacks,
which ``make integration_tables`` generates from the final database. The
north input with the least setup slack is ``fft_bin_valid``, which reaches
the enable of the clock gate of the ``fft_bin_re`` and ``fft_bin_im``
capture registers (``u_fft.u_data_gate``).

.. include:: integration_slack.rst

North link
----------

The FFT neighbor is reused unchanged. It drives bins straight from its output
memory, and it uses ``fft_bin_ready`` and ``fft_window`` combinationally in
the cycle in which they are seen. Both therefore leave flops placed at the
north edge (``u_fft.fft_bin_ready`` and ``u_fft.fft_window``) and reach the
pins within the block's 3.045 ns, which leaves the neighbor its 5.65 ns for
that logic and its own setup. Every north input is captured by a flop at the
north edge, and the bin capture registers load only at a take.

No output of the block depends combinationally on any input, so the
neighbor's combinational use of ``fft_bin_ready`` cannot close a loop through
the block. ``fft_bin_ready`` is low in the cycle after every take, so bins are
taken at most every second cycle, and ``fft_smp_valid`` is low for one cycle
after each sample is taken.

Supply
------

Each rail (VDD and VSS) enters at six TopMetal1 taps, three on the north
edge and three on the south edge, at one sixth, one half and five sixths of
the core width, where the chip's TopMetal2 straps cross the block. A tap is
the end of a 5 um TopMetal1 stripe that runs from the north edge to the south
edge, and its pin shape reaches 10 um into the die. The VSS stripe of each
pair lies 10 um west of its VDD stripe. The table Supply taps gives the
positions.

Inside the block, pairs of TopMetal1 stripes stand at every twelfth of the
core width, Metal5 stripes run east to west across the macro rows at a 38 um
pitch and reach the macros' Metal4 supply pins, and the standard cells take
Metal1 rails.

The chip must connect all six taps of each rail. The block's static drop is
measured with the six taps as ideal sources, so the drop of the chip's own
straps up to the taps adds to it, and the chip must budget that part itself.
The block's limit and its derivation are in ``doc/specification.rst``,
section Static IR drop.

Power
-----

The specification limits the block's standard-cell power in idle to 15% and
in one-segment reception to 65% of its full-seg power, and allows at most two
interpolator data macros and one pilot macro to be enabled in one-segment
reception. The summary below is generated by ``make power_summary`` from the
testbench's ``workload``, ``oneseg`` and ``idle`` runs on the routed netlist.

.. include:: power_summary.rst
