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

Routing
-------

Global routing with the layer adjustments 0.20, 0.20, 0.10 and 0.10 on met1
to met4 converged with no overflow in 19 extra iterations. Antenna repair
with diodes stopped the flow, because the diodes and some repair buffers
beside the SRAM pin edges could not be legalized:

::

   [INFO GRT-0012] Found 2481 antenna violations.
   [INFO GRT-0302] Inserted 1274 jumpers for 1109 nets.
   [INFO GRT-0012] Found 1475 antenna violations.
   [INFO DPL-0034] Detailed placement failed on the following 206 instances:
   [ERROR DPL-0036] Detailed placement failed.

The repair now places jumpers only (1,467 violations left at global route)
and none after detailed routing. Because the RTL had changed after this
run's synthesis, the route was resumed from ``4_cts.odb`` with the flow's
own ``do-route``, ``do-finish`` and ``do-gds`` steps, which skip the stage
stamps; ``make`` from a clean checkout rebuilds every stage.

Detailed routing started with 71,892 violations, mostly met1 shorts
(44,587), and ended with none:

::

   iteration   0       1       2       3       4      5      6     ...  last
   violations  71,892  53,422  50,274  10,215  1,589  409    236   ...  0

It took 74 minutes at eight threads (5.2 GB). A trial with the adjustments
0.45 and 0.35 on met1 and met2 (variant ``b3``) ended global routing with two
overflowing cells, both at SRAM output pins on a macro's top edge, where the
routing cell has no vertical capacity; the antenna repair then stopped on
that congestion.

Sign-off
--------

The whole ``signoff run signoff/hsdsch_harq.toml -j 12 --record`` ran on the
routed database and GDS of this run, in func and shift at the ss, tt and ff
corners. Checks that passed: lock, design, size, bench, structure,
coverage, equiv, crossings, placement, macros, gatesim (24 runs), parasitics,
corners, power, routing, mutants, constrained, exceptions and sdc. Checks
that failed:

::

   FAIL  antenna      1261 nets break an antenna rule
   FAIL  grid         1556 supply pins are on no net of their kind
   ERROR ir           the current of clock_leaf_pad_17, ... and 386 more cannot be counted
   FAIL  electrical   slew/func/ss: 1018 pins over; worst _112224_/A 16.7 ns
                      capacitance/func/ss: 252 pins over; worst .../u_macro/dout0[22] 206.5 fF
   FAIL  slack        setup/func/ss: -2.7885 ns, u_combine.busy to u_combine.alloc_ptr[5]
                      hold/func/ff: -0.11883 ns, u_readout.ring_dense[89] to ...p0_rdata[4]/SCD
                      hold/shift/ss: -4.0549 ns, u_beat_fifo.write_gray[0] to ...sync_q[0]/D
                      output_hold/shift/ss: -2.9557 ns to scan_out[0]
   FAIL  clocks       slew/func/tt: 517.63 ps (at most 150); 3530 of 8237 pins over
                      port_skew/shift/ss/scan_clk: 4.2052 ns (at most 1.5)

drc passed 3 of 3 (SRAMs as the kit's black boxes, density not checked,
2,681 s) and lvs 10 of 10; power on the workload was 81.96 mW. The verdict:

::

   SIGNOFF FAIL hsdsch_harq (not signed off): 22 passed; failed: rtl, grid,
   antenna, ir, slack, clocks, electrical; not applicable: frozen, rebuilt,
   levels, faults, record

Causes, as read from the reports:

* The delay cells of the leaf and regional balance were set dont_touch
  before global_connect, which skips such cells, so 389 of them have no
  supply net. The hooks now tie open supply pins directly. ``make
  eco-supplies`` ties them on this routed database without changing a
  wire (variant ``base_eco``, 1,556 open pins before, none after).
* The flow runs no repair after global or detailed routing. The worst setup
  path crosses the combine region through buffers that drive 200 to 340 fF
  of routed wire with slews of about 1 ns. The SRAM outputs drive up to
  206 fF against 27.56 fF.
* The inverter _112118_ drives 22 loads unbuffered with a 16.7 ns slew at
  ss. Its input is held constant by the flow's case analysis, so the
  resizer never saw it.
* In shift mode scan_clk reaches the clk_dmd and hclk trees (about 1.9 ns
  deep) and the clk_core tree (about 6 ns). Paths from one to the other,
  such as the Gray pointers into the synchronizers' first stages, then miss
  hold by up to 4 ns, and the dmd port registers lie 4.2 ns from the mean.
* Clock-pin slew at tt exceeds 150 ps on 3,530 pins. The own leaf buffers
  drive 32 sinks over clusters up to a few hundred micrometres wide.

On the supply ECO of this run (``make eco-supplies``, variant ``base_eco``)
with the feed points regenerated from the current floorplan, signoff's grid
passes 7 of 7 and ir passes, with a static drop of 3.54 mV (0.20%) on VDD
and 3.49 mV (0.19%) on VSS. lvs passed 10 of 10 in the whole run; rtl found
19 of 8,706 registers differing, all in the intake, since the layout is
older than the frozen RTL.

The own checks on the routed database:

::

   CLOCK insertion ss FAIL: 6.119 ns over 7687 sinks, 0 without arrival (limit 3.5)
   CLOCK skew      ss FAIL: 0.649 ns (limit 0.6)
   CLOCK trunk     ss FAIL: 0.363 ns spread over 4 gates (limit 0.3)
   CLOCK gating    ss PASS: 99.4% of 7667 flops (limit 90%), 20 of 20 SRAM clock pins, 0 untraced
   CLOCK enable    ss PASS: worst setup 5.796 ns, worst hold 5.254 ns, 0 untimed
   CLOCK insertion ff PASS: 2.238 ns over 7687 sinks, 0 without arrival (limit 3.5)
   CLOCK skew      ff PASS: 0.321 ns (limit 0.6)
   CLOCK trunk     ff PASS: 0.187 ns spread over 4 gates (limit 0.3)
   CLOCK enable    ff PASS: worst setup 10.430 ns, worst hold 1.763 ns, 0 untimed
   SCAN SHIFT PASS: 8 chains, longest 1277 flops, 1293 shifts of 0011
   HANDOFF PASS: views in build/handoff/base
   PASS  utilization over the L 47.4% <= 55.0%

The clock figures use signoff's extracted parasitics; make xcheck passed on
the frozen RTL (15 control bits known in 2,440 of 2,440 samples).

Next: repair after routing (setup, hold and the SRAM output loads) as a
scripted stage on the routed database, the test_mode fan-out buffered, the
clk_dmd and hclk trees delayed to the clk_core insertion so that scan_clk
arrives alike in every domain, smaller leaves for the clock-pin slew, and
antenna diodes with a wider legalization reach.
