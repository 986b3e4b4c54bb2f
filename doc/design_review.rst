Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each row below is a fault that was shown
with a failing case, with the fix taken and the test or run that covers it.
Rows R14 to R17 come from a second reading of the plan. Rows R18 to R27 come
from a reading of the clock structure (specification, sections Clock structure
and Idle budget) against the requirements alone, after the tree of
runs/08_clock_structure.rst. Rows R28 to R30 come from a reading of the
split of the north band at 70% of the width (run 55 in
runs/23_scan_heads_run_49.rst) against the requirements and the
specification. Rows CR1 to CR3 come from a reading of the revised clock
structure (specification, sections Clock structure, Latency and Idle budget)
against the pin table, the Liberty and the constraints, and rows CR4 to CR7
from a reading of the specification's revised sections against the
requirements and the Liberty alone. The revised clock structure of rows
R19 to R24, R26 and CR1 to CR7 was built only to its tree stage (runs 58 and
59, runs/24_root_cluster_run_58.rst), and the flow builds release 1.2's tree
again (run 61), so those rows stay open. A run named in the
last column is a testbench run (``+test=NAME``) or a flow run in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A data word read, captured and rewritten before the next carrier's read takes three cycles per carrier, 16,851 cycles per symbol.
     - Reads and writes in alternate cycles; carrier k is written after carrier k+1 is read.
     - ``workload``: symbol_cycles and every carrier word checked
   * - R2
     - high
     - When the carrier is a pilot in the current symbol, the stored pair does not bracket the output symbol.
     - The new estimate is forwarded into the interpolation in the same pass.
     - ``workload``: the estimate of every word over 12 or more symbols
   * - R3
     - high
     - With one segment the slope across segment sums has one point and the timing loop never corrects a tuner offset; carrier 5616 falls outside the 13 entries.
     - Entries are 13 sub-bands of segment 0 in one-segment reception; carrier 5616 is in entry 12.
     - ``oneseg`` with a sampling-clock offset; ``workload`` checks entry 12
   * - R4
     - high
     - The north band is overfilled (106 to 109%).
     - Regions sized at 50 to 60% from their own units; u_pilot and u_interp in channel B.
     - floorplan check at every placement
   * - R5
     - medium
     - Retaking the window at every correlator peak turns a one-sample step into a large phase step.
     - Window held after acquisition, timing tracked through the resampler phase.
     - ``tracking``
   * - R6
     - high
     - A cross-domain reset through a plain synchronizer lets transfers into a domain in reset and misses short resets.
     - The tuner side is reset by either reset pin at once; the core never sees the tuner reset asynchronously (R16).
     - ``core_reset``, ``tuner_reset``
   * - R7
     - high
     - Unwritten macro contents reach the sums, the NCOs and the equalizer.
     - Fill count per entry gates sums, loop updates, words and estimate validity.
     - four-state reset simulation; ``workload``, ``phase``
   * - R8
     - medium
     - A guard change leaves old products in the running correlation sum.
     - A guard change is a reacquisition.
     - ``acquire``
   * - R9
     - medium
     - North bin capture registers take the neighbor's unknown memory output in a capture cycle.
     - They hold in test mode, as the macro capture registers do.
     - scan capture check (scripts/scan): no flop captures X with the macro outputs and north bin inputs unknown
   * - R10
     - high
     - Ungated port registers break the idle budget.
     - Port registers behind gates opened by their own transfer.
     - synthesis power estimate (runs/02_power_estimate.rst); gating count script (38 always-clocked flops); routed power not yet run
   * - R11
     - medium
     - North-south buses overflow two 40 um gaps.
     - Write words formed beside their macros; 80 um gaps.
     - first placement and global route: overflow 1,691 with a central read mux, 39 after the per-channel gather (runs/01_first_placement.rst, runs/README.rst)
   * - R12
     - medium
     - Time-domain root gates open for a whole sample period, so one-segment power fails.
     - Root gates open only in cycles in which data moves; two-branch resampler.
     - synthesis power estimate after the derotator, correlator and resampler changes (runs/02_power_estimate.rst); routed power not yet run
   * - R13
     - medium
     - Ungated port registers arrive early and fail the port-skew rule.
     - Port registers at the same gate depth, balanced by the clock tree.
     - clock tree balance in the flow (port registers within 0.5 ns of the mean, runs/03_clock_tree.rst); sign-off clocks check not yet run
   * - R14
     - high
     - The scattered-pilot phase (symbol index mod 4) is unknown after reset, so products of data carriers enter the sums and estimates from data are flagged.
     - Pilot phase search every symbol; an index correction restarts every fill count and the loops wait for the index.
     - ``phase``: starts at frame symbols 0 to 3, in full-seg and one-segment reception
   * - R15
     - medium
     - The pilot slope measures only changes of timing, so a constant bias drifts the window out of the guard.
     - The correlator keeps searching after lock, and its averaged offset corrects the resampler phase slowly or steps the window.
     - ``tracking``: the window starts 12 samples early and must step once by +7 after the sixteenth position report, with the moved symbol restarting the carrier words
   * - R16
     - high
     - A tuner reset clears clk-side FIFO flops asynchronously while the core runs.
     - tuner_rst_n reaches no clk flop; its state is synchronized and the read pointer follows the static write pointer.
     - ``tuner_reset``
   * - R17
     - medium
     - A window move restarts the fill counts on bins taken with the old window, because the FFT has latency.
     - One moved flag per window is queued through the FFT latency and popped at carrier 0.
     - ``acquire``: a reacquisition seen through an FFT three windows deep marks only the new window's bins
   * - R18
     - high
     - On the tree-stage netlist idle is 15.2% of full-seg, and the trunk wire that the no-parasitics figure leaves out adds about 0.21 mW, so the routed ratio passes only if the branch wire adds at least 1.28 mW to full-seg.
     - Estimate the branch wire from the placed tree and hold the idle target as missed until a routed run meets it.
     - routed power check, not yet run on this tree (runs/12_closure_run.rst)
   * - R19
     - high
     - The root gates sit at the centroids of their loads, so the trunk that runs in every cycle carries 1.3 pF of wire, 88% of its power.
     - The revised structure puts every gate that clk drives, except u_fft's capture and data gates, in a cluster within about 100 um of the root buffer at the clk port, with each root enable a flop beside its gate computed one cycle early, so that no enable check carries the units' latency. Long nets run below the gates as ``sg13g2_buf_16`` spines, and the routed trunk wire is held to about 0.15 pF (specification, Clock structure).
     - routed idle power by part and sign-off slack on the root enable paths, on the first run of the revised clock structure; open (trial 2 in runs/08_clock_structure.rst failed its enable checks by up to 4.3 ns with combinational enables)
   * - R20
     - high
     - 29 delay cells run in every cycle (11 ahead of u_fft's gates, 18 below the register buffer), a third of idle power, and the register branch's delay is also taken out of every gating check.
     - No delay cell lies between the trunk and a gate. The always-clocked registers get no balancing delay and the hold of paths from them is repaired. Only the north port registers and the core reset synchronizer take delay cells, to reach the mean (CR2), and balancing delay sits below the gates.
     - routed idle power by part and hold at the fast corner, on the first run of the revised clock structure; open
   * - R21
     - medium
     - The north outputs that the FFT neighbor uses leave 2.78 ns for clock latency, clock to output and wire, and the specification gives no latency target for the north port registers.
     - The north port registers target the clk mean (at most 2.5 ns at the slow corner), within 0.15 ns at the tree stage and 0.5 ns at sign-off. The north input keeps 2.30 ns from pin to register and the north output 2.64 ns from register to pin (specification, Latency).
     - sign-off clocks (port registers) and slack, on the first run of the revised clock structure; open
   * - R22
     - medium
     - Balancing to the latest 1% of register arrivals states no skew limit or corner, and between units nearly all insertion delay is uncommon, which 5% OCV turns into about 0.1 ns per nanosecond.
     - The mean clk arrival is at most 2.5 ns at the slow corner, 2.43 ns for the farthest group by the stages of the specification (estimate). Branches are balanced at the slow corner to within 0.15 ns of the target, so registers differ by at most 0.3 ns at a crossing between units, and the 5% OCV on about 2.1 ns of uncommon clock, about 0.2 ns a path, is counted in the slack. Hold is repaired at the fast corner.
     - sign-off clocks and slack at every corner, on the first run of the revised clock structure; open
   * - R23
     - medium
     - The specification gives no one-segment power figure for the new tree, so the 65% limit cannot be checked from it.
     - Full-seg and one-segment by unit from run 49's routed power, with the revised structure's always-running power in place of run 49's: one-segment about 60.4% of about 3.20 mW (specification, Idle budget, estimate).
     - routed power check, on the first run of the revised clock structure; open
   * - R24
     - medium
     - The tuner_clk padding bounds nothing at a chain crossing, and the specification's clocking sections do not name the lockup latches.
     - The clocking section names the lockup latches (``scan_lockup_N``, one ``sg13g2_dllrq_1`` on each chain that passes from tuner_clk flops into clk flops, open while tuner_clk is low). tuner_clk is padded at its root only, to the new clk mean, so less padding runs in every tuner cycle.
     - scan shift check (scripts/scan) and sign-off hold in shift, on the first run of the revised clock structure; open
   * - R25
     - low
     - Neither document gives the clock-pin slew limit, and size-1 clock drivers among the macros can meet the fanout rule and fail slew.
     - State the slew limit at flop, gate and macro clock pins and size every clock driver to it.
     - sign-off clocks check, not yet run on this tree
   * - R26
     - low
     - The text and the table disagree on the number of trunk buffers, and the idle list leaves out the FIFO write-pointer synchronizer branch.
     - Idle is listed by part with the rate of each (the FIFO synchronizer's spine at half rate among them), about 0.448 mW in all. Cell counts of the new tree will come from its run.
     - routed idle power by part, on the first run of the revised clock structure; open
   * - R27
     - low
     - The specification does not say whether the macro and north bin capture registers shift while they hold in test_mode.
     - State that they are on the chains and hold only in capture cycles.
     - scan shift and capture checks (scripts/scan); specification not yet changed
   * - R28
     - medium
     - The specification sized channel B from run 12's routed area (61.6% at 166 um, 59.9% with about 4.6 um more), but run 49's routed cells fill it to 63.8% (268,005 um2), which needs about 10.5 um more for 60%. The 70% split gives the time domain room for most of it. On run 49's routed cells the bin interface reaches 60% at about 9.3 um (channel B then 60.4%), and on run 55's cells after the tree, with run 49's growth from the tree to the route added, the time domain reaches 60% at about 9.7 um (channel B about 60.7%).
     - Channel B is sized from run 49's routed cells. It can take about 9 um from the north band, and the rest must come from less tree and repair area in channel B, where the lower latency of the revised clock structure needs less balancing delay (specification, Floorplan). The height is not yet changed in the flow.
     - floorplan check after the route of a run with the taller channel B; open
   * - R29
     - low
     - The floorplan check divides a region's cells, counted by their centre, by its area less the macros inside it, keep-outs included (bin interface 97,187 um2 at two thirds, 87,469 um2 at 70%). The placement regions subtract the keep-outs as well (93,985 and 84,433 um2). Run 49's 49.6% is 48,232 um2 on the check's basis, while the run 55 record gives 46,600 um2, which is 49.6% of the placement basis, and its 55.2% at 70% is 46,600 over 84,433 um2 (55.1% on the check's basis).
     - The specification states the floorplan check's basis and that the limits hold on it; the placement fill is a guide for the region shares (specification, Floorplan).
     - floorplan check (scripts/check_floorplan.tcl) on run 55's tree database: 45,692 of 87,469 um2, 52.2%
   * - R30
     - low
     - The specification gave the time domain as the north band west of two thirds. At 70% its free area grows by 9,719 um2 to 589,672 um2 on the check's basis (9,552 um2 on the placement basis, less the keep-out of macro E1), so run 49's routed cells (56.5%) would fill about 55.6%. The north band's west part hands cells to the bin interface only until it holds 51% of its own free area, so at 70% it keeps more of them (113 cells handed against 163), and run 55's time domain held 57.7% after the tree against run 54's 56.0% at two thirds.
     - The specification gives the time domain as the north band west of 70% with slots W1, W2 and channel A west of the first gap, with run 49's fill at the new split (55.6%) and run 55's after the tree (57.7%), both within 50 to 60%.
     - floorplan check after the route of a run at 70% (run 55 stopped in its second route repair round); open
   * - CR1
     - high
     - u_fft's bin gates in the root cluster would stand 720 to 920 um from the bin pins (2,084 to 2,090 um). ``fft_bin_valid`` arrives 5.65 ns after a 2.5 ns mean (8.15 ns), and a cluster gate clocked at 0.4 ns keeps 0.41 ns with OCV against 0.55 to 0.7 ns of input buffer, wire and enable AND (-0.14 to -0.3 ns). A registered u_fft root enable would capture north inputs 2.1 ns before the mean, outside the 0.5 ns window of the port registers.
     - u_fft's capture and data gates stand at the bin pins on an ungated north leg (clocked at about 0.62 ns, 0.15 to 0.3 ns of slack, estimate). u_fft's root enable stays combinational from its registered take bits, and no root enable flop takes a north input (specification, Clock structure and Latency).
     - sign-off slack (func, slow) on the ``fft_bin_valid`` to gate-enable paths and sign-off clocks (port registers), on the first run of the revised clock structure; open
   * - CR2
     - medium
     - ``fft_bin_ready`` and the bin take bit run in every cycle while ready is high (all of idle), and the core reset synchronizer takes ``rst_n``, so all are port registers. On the trunk they would arrive 0.4 to 0.65 ns after the edge, 1.85 to 2.1 ns before a 2.5 ns mean at the slow corner, and excused from the window, ``fft_bin_ready``'s output hold fails by about 0.8 ns at the fast corner.
     - They hang on the north leg (the reset synchronizer in the cluster beside the root) behind delay cells that bring them to the mean, about 1.8 and 2.1 ns, counted in the idle budget. The east queue and the sample-side handshakes sit behind gates with registered enables.
     - sign-off clocks (port registers within 0.5 ns of the mean at every corner), hold at the fast corner and routed idle power by part, on the first run of the revised clock structure; open
   * - CR3
     - medium
     - A spine from the cluster to channel C straight over rows 1 to 5 (about 1,150 um) has no route: Metal5 runs east to west and carries the grid's stripes, and TopMetal1 carries no signal.
     - Spines cross the macro rows only in the two column gaps or through the empty slots W1 and W2, with their tracks counted in the gap budget beside the buses, scan chains and resets.
     - global route of the revised tree: overflow and the congestion map in the gaps, on the first run of the revised clock structure; open
   * - CR4
     - high
     - A root enable cannot be formed inside its unit when another unit's strobe opens the gate. u_derot's gate must open in the cycle in which ``in_valid`` is high, and ``in_valid`` is u_farrow's ``out_valid``, loaded at the edge that starts that cycle, so nothing in u_derot can set its enable flop in time. A one-segment packet between samples gives a ``mask_change`` that u_farrow sees in that cycle only.
     - Each unit exports the next-cycle value of every register that another unit's enable needs (``*_next``, ``gate_open ? load : q``), and each enable flop takes the OR of its own next-cycle terms and those exports (specification, Clock structure). u_fft's and u_interp's root enables stay combinational from their registers.
     - ``make enables``: 14 induction proofs that each enable flop equals the former combinational enable in every cycle out of reset, with the other units' exports assumed and proved by their own units, and a damaged copy of each kind failing; all 11 bench runs pass with 11,232 cycles per symbol. The enable inputs' timing is open (tree stage of run 58, runs/24_root_cluster_run_58.rst)
   * - CR5
     - high
     - The latency table understated its stages. With the table's own loads, the slow Liberty and distributed wire delay, the band buffer driving 830 um and four tree buffers takes 0.29 to 0.36 ns and the tree buffer after it 0.33 to 0.35 ns, so the farthest group arrives at about 2.7 to 3.0 ns, and the bin gates' ``fft_bin_valid`` budget falls from 0.69 ns to 0.30 to 0.53 ns against a 0.40 to 0.55 ns path.
     - The tree stage measures every register group's latency and the bin gates' enable slack (runs/24_root_cluster_run_58.rst). A bin gate whose enable misses takes delay cells from below it to its clock input, so that its registers keep their arrival (specification, Clock structure).
     - tree stage report of the latency per group and of the bin gates' enable slack, and sign-off slack on the ``fft_bin_valid`` paths; tree stage of run 58, sign-off open
   * - CR6
     - high
     - u_interp's loads include the capture and write-word registers of the column W macros in rows 3 to 6, up to about 1,690 um west of the east gap, so the farthest capture register lies about 3.5 mm of route from the root and not 2.6 mm, and one band buffer per band would drive a tree across the whole channel.
     - Each band's loads are cut by position into groups at most 400 um wide, each with its own band buffer, and a channel's groups hang on chains that run down the nearest gap and along the channel both ways (specification, Clock structure).
     - tree stage latency report for the capture registers of every macro; tree stage of run 58
   * - CR7
     - medium
     - The macro's slow Liberty gives A_DIN and A_BM a hold of 0.99 to 1.05 ns and A_ADDR 0.85 to 0.97 ns, so a write-word register clocked 0.4 ns after its macro misses hold at the slow corner by about 0.3 ns unless padded.
     - Hold is signed off at every corner, the slow one included. Run 54's sign-off met hold at the slow corner with +0.631 ns at worst over every endpoint, the macro inputs among them, so the fault does not occur on the built design. The tree now clocks the macros 1.2 ns ahead of their capture registers (slow corner), which adds to the slow-corner hold margin at their inputs, and keeps the same hold repair.
     - sign-off hold at the slow corner (run 54: +0.631 ns worst, met); open for the revised clock structure
