#############################################################
hsdsch_harq Release 1.0
#############################################################

=============
1 Release
=============

Release 1.0 of ``hsdsch_harq`` is commit ``e837b07`` on main. It is **not
signed off**: ``make signoff`` at that commit ends in SIGNOFF FAIL, on the
record check alone besides the open electrical item, and the items left
open are listed in section 4. The release delivers run r14
(flow variant ``base``), built by ``make`` from the frozen RTL, in a fresh
clone with an empty build folder, on the 3,190 by 3,077 um outline with
every SRAM at an outer edge of the L.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Release commit                  e837b07
RTL                             frozen at commit 0a8edd7
Run                             r14, flow variant ``base``
Lanes                           3
Outline                         3,190 by 3,077 um, notch 1,276 by 1,384 um
Die area                        9.816 mm2
Verdict of ``make signoff``     SIGNOFF FAIL (29 passed; failed: record;
                                open: electrical)
Time of ``make signoff``        55 minutes (flow stages found current)
==============================  ==============================================

The specification, the interface specification, the integration notes and
the design review describe this release. Commits after ``e837b07`` carry
documents, records and the flow fix for the SRAM read-net detour (section
4), which needs a rebuild from the floorplan and has not been built.

==============================
2 Sign-off Verdict
==============================

``make signoff`` rebuilds the block to GDS where a stage's inputs changed,
builds the hand-off views, runs the whole ``signoff run`` in the func and
shift modes at the ss, tt and ff corners, and then the project's own checks
on the final database: the four-state reset simulation, the scan shift
simulation, the clock check and the floorplan check. The block is signed
off only when the sign-off command gives SIGNOFF PASS and every own check
passes.

It ran at ``e837b07`` in the build clone of run r14, a fresh clone whose
build folder began empty at ``fc8944e``. Synthesis, floorplan and placement
were built there at ``fc8944e``, and the tree, global routing, detailed
routing and finishing with the flow of ``2236bc7``; no flow input changed
between ``2236bc7`` and ``e837b07``. ``make signoff`` found each stage
current by its content stamp, rewrote only the final report and the GDS
merge, and used the hand-off views built from the same database (``make
handoff``). The record of run r14 gives every step. The verdict:

::

   SIGNOFF FAIL hsdsch_harq (not signed off): 29 passed; failed: record;
   open: electrical; not applicable: frozen, levels, faults

The record check failed on one figure: the cell area recorded in
``runs/signoff.csv`` was 675,195 um2 (run r10), against 738,746 um2 on run
r14, whose repair at global routing added 1,963 shift-hold delay cells,
1,216 design-repair and 492 hold buffers, and resized 8,916 cells. The
figures were recorded for the release from ``signoff run --only
slack,exceptions,constrained --record``,
which measures no cell area; the placement check's figures were recorded
from run r14 in a later commit. Electrical is open on the pending list
(section 4). Every other check passed: lock, rebuilt, design, size,
structure, bench (18 of 18), equiv, coverage, placement, crossings (9 of
9), parasitics, grid, corners, slack (42 of 42), gatesim (24 of 24),
antenna, power (82.95 mW on the workload), macros, exceptions, clocks (16
of 16), constrained, sdc, routing, ir (3.64 mV, 0.20%), mutants, lvs (10 of
10), rtl, drc (no violation) and goals.

Own checks: the four-state reset simulation and the scan shift simulation
pass (8 chains, longest 1,276 flops); the clock check, with the sign-off
run's SPEF, misses only insertion at ss (4.932 ns; 1.763 ns at ff; skew
0.532 and 0.169 ns; trunk 0.232 and 0.074 ns; clock-pin slew 134 ps at tt);
the floorplan check misses utilization on the final database (46.090%) and
three region boxes.

The release run, ``signoff run signoff/hsdsch_harq.toml --release``, was
run once on the same database; its verdict is in section 6.

==============================
3 Targets
==============================

Figures of run r14 (extracted parasitics, 5% OCV), from ``signoff run
--only`` and the own checks on its final database before ``make signoff``,
which gave the same verdicts (section 2), and of run r12, the release
candidate before it, whose database was lost.

.. list-table::
   :header-rows: 1
   :widths: 28 20 26 26

   * - Target
     - Limit
     - Run r14
     - Run r12
   * - Lanes
     - 3 to 6
     - 3 (bench)
     - 3 (bench)
   * - Drain of a 7,298-bit block
     - 2,566 cycles
     - 2,477 (bench)
     - 2,477 (bench)
   * - First triple after the first TTI-buffer read, largest of all runs
     - 12 cycles
     - 10 (bench)
     - 10 (bench)
   * - Setup and recovery, every clock, func and shift
     - no violation
     - met; func ss +1.219 ns
     - met; func ss +1.102 ns
   * - Hold and removal, func
     - no violation
     - met; hold +0.101 ns, removal +0.337 ns at ff
     - removal -0.021 ns (ff), -0.001 ns (tt); hold -0.006 ns (ff)
   * - Hold, shift
     - no violation
     - met; +0.096 ns at ff
     - -0.018 ns at ff (3 endpoints)
   * - clk_core insertion delay at ss
     - 3.5 ns
     - 4.932 ns (extracted)
     - 5.138 ns (extracted)
   * - clk_core skew at ss and ff
     - 0.6 ns
     - 0.533 and 0.168 ns (extracted)
     - 0.738 and 0.256 ns (extracted)
   * - Trunk arrivals at the four gates, ss
     - within 0.3 ns
     - 0.232 ns
     - 0.236 ns
   * - Gating coverage
     - 90% of clk_core flops, all 20 SRAM clock pins
     - 99.4% of 7,662 flops, 20 of 20 pins
     - 99.4% of 7,662 flops, 20 of 20 pins
   * - Gate enables, setup and hold at ss
     - no violation, no exception
     - worst +7.603 and +3.771 ns
     - worst +7.579 and +3.949 ns
   * - Clock-pin slew at tt
     - 150 ps
     - 134 ps (clock check); sign-off's clocks check passes
     - 136 ps
   * - Slew and capacitance
     - no violation
     - 52 pins over slew (antenna diodes, worst 1.072 ns); 52 SRAM read pins over capacitance, up to 166.8 fF
     - 556 and 51 pins
   * - Utilization over the L
     - 45%
     - 45.027% after the tree; 46.090% final
     - 45.03% after the tree; 45.268% final
   * - Die area
     - 9.72 to 9.91 mm2
     - 9.816 mm2
     - 9.816 mm2
   * - Cells after synthesis
     - at most 70,000
     - 67,044
     - 67,044
   * - Antenna rules
     - no violation
     - none
     - 180 nets
   * - Routing rules
     - no violation
     - none
     - 2,056 met3 minimum-area shapes
   * - Static IR drop per rail
     - 3% (54 mV)
     - 3.64 mV (0.20%)
     - 3.62 mV (0.20%)
   * - DRC, LVS
     - pass
     - no violation; 10 of 10
     - 2,056 met3 shapes; 10 of 10
   * - Scan shift through every chain
     - pass
     - pass, 8 chains, longest 1,276 flops
     - pass, 8 chains, longest 1,276 flops
   * - Four-state reset simulation
     - no unknown control output
     - pass
     - pass
   * - Notch pins accepted by the owner of the turbo decoder
     - accepted
     - no acceptance recorded
     - no acceptance recorded

==============================
4 Open Items
==============================

Each item below stands in the pending list of the sign-off configuration
with its figure.

===========================  ======================  ==================================================
Item                         Run r14                 Cause and state
===========================  ======================  ==================================================
SRAM read-pin capacitance    52 pins, 166.8 fF       a met3 strip of the SRAM abstract closes the
                                                     gcell edge above TTI bank 1 and IR bank 5
                                                     (DR-40); fixed at e4c0ab4, not built
Slew                         52 pins, 1.072 ns       antenna diodes of the routing session, after the
                                                     last repair
clk_core insertion at ss     4.932 ns                spines to IR clock pins 1.4 to 3.0 mm away
Utilization, final           46.090%                 shift-hold delay cells, repair and diodes after
                                                     the tree
Region flop boxes            3 of 4 over 1.1 mm      SRAM-side registers follow their macros
Notch pins accepted          not accepted            needs the turbo decoder's owner
===========================  ======================  ==================================================

The items below were known before run r14 and still stand.

* The clk_core insertion budget spans 3.3 to 3.8 ns against the limit of
  3.5 ns, so the limit is not assured (specification, section 7.4).
* Every timing figure through an SRAM and the SRAM power rest on the
  typical SRAM model and are estimates (integration notes, section 9).

==============================
5 Hand-off Views
==============================

The hand-off views are built from the final database of the run by the
command below, after ``make signoff`` or ``make final``.

::

   make handoff

It writes the views into ``build/handoff/base`` and checks that each is
present and complete, ending with HANDOFF PASS. ``HANDOFF_ESTIMATE=1``
accepts a placed database for trials and is not used for a release. The
views are listed below.

==============================  ==================================================
File                            Contents
==============================  ==================================================
hsdsch_harq.gds                 layout, the final GDS of the run
hsdsch_harq.lef                 abstract with the notch left open (integration
                                notes, section 7)
hsdsch_harq_slow.lib            timing model at ss, 100 C, 1.60 V
hsdsch_harq_fast.lib            timing model at ff, -40 C, 1.95 V
hsdsch_harq_typ.lib             timing model at tt, 25 C, 1.80 V
hsdsch_harq_slow.spef           parasitics extracted with the maximum rules
hsdsch_harq_fast.spef           parasitics extracted with the minimum rules
hsdsch_harq_typ.spef            parasitics extracted with the nominal rules
hsdsch_harq.v                   netlist without physical-only cells
hsdsch_harq_func.sdc            functional constraints of the final database
constraints/                    common.sdc, func.sdc and shift.sdc of both modes
hsdsch_harq_trunk.rpt           clk_core trunk as built (integration notes,
                                section 10)
==============================  ==================================================

The pin list of the integration notes is written by ``make pin-list`` from
the floorplan database. The views of this release were built by ``make
handoff`` from run r14's final database, ending in HANDOFF PASS; the timing
models in ``liberty/`` are those views, committed at ``e837b07``, and the
sign-off's rebuilt check found them equal.

==============================
6 Release Run
==============================

``signoff run signoff/hsdsch_harq.toml --release`` was first started at
the same time as ``make signoff``, in a clone at ``e837b07`` on a copy of
run r14's build folder. The machine ran out of memory after 524 s, with two
sign-off runs of about 12 GB each beside a DRC and CI, and the kernel killed
it (exit 137) after nine checks had passed. It was started once more after
``make signoff`` had finished, and took 42 minutes. Under the release bars
an item on the pending list fails as well, so electrical fails with record:

::

   SIGNOFF FAIL hsdsch_harq (not signed off): 29 passed; failed:
   electrical, record; not applicable: frozen, levels, faults

The record check failed there on the cell area, as in ``make signoff``.

==============================
7 Continuous Integration
==============================

``bash .ci/run`` in a fresh clone at ``e837b07`` with an empty HOME, at
``NUM_CORES=3`` beside ``make signoff`` and the release run: "ci: 6 passed,
0 failed" in 26 minutes. Commit ``e4c0ab4`` changes the macro snapping and
the floorplan check's offset to match it, which CI's placement and
floorplan check run on; ``bash .ci/run`` in a fresh clone at ``e4c0ab4``
with an empty HOME, at ``NUM_CORES=3``: "ci: 6 passed, 0 failed" in 26
minutes. Later commits change documents, records and the pending list.
