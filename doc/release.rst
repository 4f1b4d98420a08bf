#############################################################
hsdsch_harq Release 1.1
#############################################################

=============
1 Release
=============

Release 1.1 of ``hsdsch_harq`` is commit ``691549a`` on main. It delivers
run r16 (flow variant ``base``), built by ``make`` from the frozen RTL in a
fresh clone, on the 3,190 by 3,077 um outline with every SRAM at an outer
edge of the L. Its release run of the sign-off command gives SIGNOFF
PASS. The project's own checks still miss the clk_core insertion at ss,
the utilization on the final database and three region boxes (section 4),
so the block does not meet every target of the specification.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Release commit                  691549a
RTL                             frozen at commit 0a8edd7
Run                             r16, flow variant ``base``
Lanes                           3
Outline                         3,190 by 3,077 um, notch 1,276 by 1,384 um
Die area                        9.816 mm2
Verdict of the release run      SIGNOFF PASS (31 passed)
Verdict of ``make signoff``     at ``cb15cd8``: SIGNOFF FAIL (29 passed;
                                failed: electrical, on a stale pending row
                                only); not run at ``691549a``
==============================  ==============================================

Release 1.0 was commit ``e837b07`` (run r14). Release 1.1 differs from it in
the flow, the timing models, the recorded figures and the pending list: the SRAM tops are placed 0.7 um above
a global-route gcell line (design review DR-40), and the clk_dmd and hclk
test muxes stand at their pins with a clkbuf_16 chain to each tree root
(DR-45, DR-46). The specification, the interface specification, the
integration notes and the design review describe this release.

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

Run r16 was built in a fresh clone: synthesis from run r14's build folder
and floorplan and placement from run r15's, each reused by its content
stamp, and the tree, global routing, detailed routing and finishing at
``da8c721``. No flow input changed after ``da8c721``. ``make handoff`` built
the views of its final database, whose timing models were committed at
``cb15cd8``. ``make signoff`` ran there at eight jobs with ``--record``,
found each stage current, and took 35 minutes. The record of run r16 gives
every step. The verdict:

::

   SIGNOFF FAIL hsdsch_harq (not signed off): 29 passed; failed:
   electrical; not applicable: frozen, levels, faults, record

Every electrical item passed. The check failed on its pending row, which
run r14's open item had left and which no longer matched a failure; the
row was removed at ``691549a``, together with the 17 figures that the
``--record`` run wrote to ``runs/signoff.csv``. Every other check passed:
lock, rebuilt, design, size, structure, bench (18 of 18), equiv, coverage,
placement, crossings (9 of 9), parasitics, grid, corners, slack (42 of 42),
gatesim (24 of 24), antenna, power (82.6 mW on the workload), macros,
exceptions, clocks (16 of 16), constrained, sdc, routing, ir (3.51 mV,
0.19%), mutants, lvs (10 of 10), rtl, drc (no violation) and goals.

Own checks: the four-state reset simulation and the scan shift simulation
pass (8 chains, longest 1,276 flops); the clock check, with the sign-off
run's SPEF, misses only insertion at ss (4.903 ns; 1.770 ns at ff; skew
0.468 and 0.159 ns; trunk 0.277 and 0.062 ns; clock-pin slew 128 ps at tt);
the floorplan check misses utilization on the final database (46.044%) and
three region boxes.

The release run, at ``691549a`` on the same database, is in section 6.

==============================
3 Targets
==============================

Figures of run r16 (extracted parasitics, 5% OCV) from ``make signoff`` at
``cb15cd8`` and its own checks, and of run r14, the database of Release
1.0.

.. list-table::
   :header-rows: 1
   :widths: 28 20 26 26

   * - Target
     - Limit
     - Run r16
     - Run r14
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
     - 9 (bench)
     - 10 (bench)
   * - Setup and recovery, every clock, func and shift
     - no violation
     - met; func ss +1.164 ns
     - met; func ss +1.219 ns
   * - Hold and removal, func
     - no violation
     - met; hold +0.142 ns at ff
     - met; hold +0.101 ns, removal +0.337 ns at ff
   * - Hold, shift
     - no violation
     - met; +0.064 ns at ff
     - met; +0.096 ns at ff
   * - clk_core insertion delay at ss
     - 3.5 ns
     - 4.903 ns (extracted)
     - 4.932 ns (extracted)
   * - clk_core skew at ss and ff
     - 0.6 ns
     - 0.468 and 0.159 ns (extracted)
     - 0.533 and 0.168 ns (extracted)
   * - Trunk arrivals at the four gates, ss
     - within 0.3 ns
     - 0.277 ns
     - 0.232 ns
   * - Gating coverage
     - 90% of clk_core flops, all 20 SRAM clock pins
     - 99.4% of 7,662 flops, 20 of 20 pins
     - 99.4% of 7,662 flops, 20 of 20 pins
   * - Gate enables, setup and hold at ss
     - no violation, no exception
     - worst +7.601 and +3.885 ns
     - worst +7.603 and +3.771 ns
   * - Clock-pin slew at tt
     - 150 ps
     - 128 ps (clock check); sign-off's clocks check passes
     - 134 ps
   * - Slew and capacitance
     - no violation
     - none; worst slew 0.763 ns at ss
     - 52 pins over slew (clk_dmd port net, worst 1.072 ns); 52 SRAM read pins over capacitance, up to 166.8 fF
   * - Utilization over the L
     - 45%
     - 46.044% final (after the tree not measured)
     - 45.027% after the tree; 46.090% final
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
     - none
   * - Routing rules
     - no violation
     - none
     - none
   * - Static IR drop per rail
     - 3% (54 mV)
     - 3.51 mV (0.19%)
     - 3.64 mV (0.20%)
   * - DRC, LVS
     - pass
     - no violation; 10 of 10
     - no violation; 10 of 10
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
Item                         Run r16                 Cause and state
===========================  ======================  ==================================================
clk_core insertion at ss     4.903 ns                spines to IR clock pins 1.4 to 3.0 mm away
Utilization, final           46.044%                 shift-hold delay cells, repair and diodes after
                                                     the tree
Region flop boxes            3 of 4 over 1.1 mm      SRAM-side registers follow their macros
Notch pins accepted          not accepted            needs the turbo decoder's owner
===========================  ======================  ==================================================

Release 1.0 also had 52 SRAM read pins over their load limit and 52 slew
pins on the clk_dmd port net; run r16 has neither (design review DR-40,
DR-45 and DR-46).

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
handoff`` from run r16's final database, ending in HANDOFF PASS; the timing
models in ``liberty/`` are those views, committed at ``cb15cd8``, and the
sign-off's rebuilt check found them equal.
``make handoff-compare`` on them passed 180 port arcs within 0.050 ns,
the largest difference 0.004 ns (0.035 ns on run r14).

==============================
6 Release Run
==============================

``signoff run signoff/hsdsch_harq.toml --release`` ran once at ``691549a``
in run r16's build clone, after ``make signoff``, at eight jobs, and took
32 minutes. Under the release bars an item on the pending list fails as
well, and nothing may be open. The verdict:

::

   SIGNOFF PASS hsdsch_harq: 31 passed; not applicable: frozen, levels,
   faults

==============================
7 Continuous Integration
==============================

``bash .ci/run`` in a fresh clone at ``691549a`` with an empty HOME, at
``NUM_CORES=3`` beside the release run: "ci: 6 passed, 0 failed" in 16
minutes. Later commits change documents and records only.
