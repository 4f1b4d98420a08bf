=====================================================
Run r09: the full flow on the routing floorplan
=====================================================

Flow variant ``base`` ran ``make place``, ``make cts`` and ``make final`` at
eight threads, from the RTL of commit d023830 with the clock hooks of commit
3b98cdc. It is the first run of the floorplan of run r07 through timing
repair, the own clock trunk and trees, and routing.

Placement
---------

The timing- and routability-driven global placement took 48 minutes, and the
resizer's design repair 10 minutes more. Synthesis gave 66,645 cells.

Clock
-----

The trunk hook placed the test mux at the clk_core pin (823.4, 12.2 um) and
the gates at their sinks' centroids:

::

   intake   u_clocks.u_gate_intake.u_cell      644 sinks, centroid  1020.5   278.6
   readout  u_clocks.u_gate_readout.u_cell    4661 sinks, centroid  1993.4   578.3
   combine  u_clocks.u_gate_combine.u_cell    1882 sinks, centroid  1755.9  1403.2
   output   u_clocks.u_gate_output.u_cell      452 sinks, centroid  2590.8  1456.5

Each branch has one trunk buffer. The leaf balance added 368 delay cells and
the regional balance about 20 stages more. The first two attempts stopped
and were fixed before this run: the resizer could not buffer the gate enables
while the gates were dont_touch (RSZ-3006), and the post-tree legalization
could not place 18 repair buffers on wires across the arm's blocked end
(DPL-0036).

After the tree and its repair (the tree step's own report, both corners
loaded, placement parasitics):

::

   clk_core insertion at ss over 7687 sinks: min 5.900 max 6.345 skew 0.445 ns
   clk_core  slow   setup    0.579  hold    0.125
   clk_core  fast   setup    3.839  hold    0.043
   clk_dmd   slow   setup    4.878  hold    0.385
   hclk      slow   setup     2.54  hold    0.506
   hclk      fast   setup    6.482  hold    0.083

``make clock-check`` on ``4_cts.odb`` (one corner a session, placement
parasitics) passed 8 of 10 checks:

::

   CLOCK insertion ss FAIL: 6.345 ns over 7687 sinks, 0 without arrival (limit 3.5)
   CLOCK skew      ss PASS: 0.445 ns (limit 0.6)
   CLOCK trunk     ss FAIL: 0.510 ns spread over 4 gates (limit 0.3)
   CLOCK gating    ss PASS: 99.4% of 7667 flops (limit 90%), 20 of 20 SRAM clock pins, 0 untraced
   CLOCK enable    ss PASS: worst setup 6.138 ns, worst hold 5.286 ns, 0 untimed
   CLOCK insertion ff PASS: 2.450 ns over 7687 sinks, 0 without arrival (limit 3.5)
   CLOCK skew      ff PASS: 0.244 ns (limit 0.6)
   CLOCK trunk     ff PASS: 0.280 ns spread over 4 gates (limit 0.3)

The trunk hook balances the gates with both corners loaded and saw them
within 0.40 ns, the check with ss alone sees 0.51 ns. The balance can only
slow the late branch's delay cells down to faster ones, and the output
branch, the latest, has none, so the early branches stay early.

``make scan-shift`` on the same database shifted 0011 through all eight
chains (8,224 scan flops, 1,276 to 1,277 a chain), after the trace was taught
to pass the hold cells that repair now puts on the chains.

``make check-floorplan`` on the database before this tree (first attempt):
utilization over the L 47.1%, standard cells and taps 713,101 um2, macros
2,845,385 um2, L core 7,551,706 um2.
