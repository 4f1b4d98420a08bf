#############################################################
hsdsch_harq Release 1.0
#############################################################

.. The release commit, the verdict of make signoff from a clean checkout at
   that commit and the release run's verdict are entered once they exist.
   Until then this page gives the state of the candidate.

=============
1 Release
=============

Release 1.0 of ``hsdsch_harq`` has not been made. Its candidate is run r11
(flow variant ``base``), built by ``make final`` from the frozen RTL in a
fresh clone with an empty build folder, on the 3,190 by 3,077 um outline with
every SRAM at an outer edge of the L. The run record names the commits that
built each stage.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Release commit                  not made
RTL                             frozen at commit 0a8edd7
Candidate run                   r11, flow variant ``base``
Lanes                           3
Outline                         3,190 by 3,077 um, notch 1,276 by 1,384 um
Die area                        9.816 mm2
==============================  ==============================================

The specification, the interface specification, the integration notes and
the design review describe this release.

==============================
2 Sign-off Verdict
==============================

``make signoff`` rebuilds the block to GDS (the repair after detailed
routing runs inside the routing stage), builds the hand-off views, runs the
whole ``signoff run`` in the func and shift modes at the ss, tt and ff
corners, and then the project's own checks on the final database: the
four-state reset simulation, the scan shift simulation, the clock check and
the floorplan check. The block is signed off only when the sign-off command
gives SIGNOFF PASS and every own check passes.

``make signoff`` has not yet run from a clean checkout. The last whole
sign-off run was on run r10, through the same script on a working build:

::

   SIGNOFF FAIL hsdsch_harq (not signed off): 22 passed; failed: rtl, grid,
   ir, rebuilt; open: antenna, slack, clocks, electrical

The release run (``signoff run signoff/hsdsch_harq.toml --release``) has not
been run.

==============================
3 Targets
==============================

The targets of the specification are listed below with the figures of run
r10's sign-off and, for comparison, those of run r09 on the first outline.
Run r11's figures are in its run record and the README. Timing
figures are at ss for setup and at ss and ff for hold, with extracted
parasitics and 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 28 20 16 36

   * - Target
     - Limit
     - Run r10
     - Run r09
   * - Lanes
     - 3 to 6
     - 3 (bench, commit 0a8edd7)
     - 3 (bench, commit 0a8edd7)
   * - Drain of a 7,298-bit block
     - 2,566 cycles
     - 2,477 (bench, commit 0a8edd7)
     - 2,477 (bench, commit 0a8edd7)
   * - First triple after the first TTI-buffer read, largest of all runs
     - 12 cycles
     - 10 (bench, commit 0a8edd7)
     - 10 (bench, commit 0a8edd7)
   * - Setup, every clock, func and shift
     - no violation
     - -0.481 ns (func, ss, one endpoint: hresetn into the core's synchronizer)
     - -2.79 ns (func, ss)
   * - Hold, every clock, func and shift
     - no violation
     - func -0.059 ns (ss), -0.042 ns (ff); shift -0.303 ns (ss), -0.140 ns (ff)
     - -0.12 ns (func), -4.05 ns (shift)
   * - clk_core insertion delay at ss
     - 3.5 ns
     - 5.381 ns (placement parasitics)
     - 6.119 ns
   * - clk_core skew at ss and ff
     - 0.6 ns
     - 0.478 and 0.177 ns (placement parasitics)
     - 0.649 and 0.321 ns
   * - Trunk arrivals at the four gates, ss
     - within 0.3 ns
     - 0.159 ns
     - 0.363 ns
   * - Gating coverage
     - 90% of clk_core flops, all 20 SRAM clock pins
     - 99.4% of 7,662 flops, 20 of 20 pins
     - 99.4% of 7,667 flops, 20 of 20 pins
   * - Gate enables, setup and hold at ss and ff
     - no violation, no exception
     - worst +7.369 and +4.378 ns at ss
     - worst +5.796 and +5.254 ns at ss, +10.430 and +1.763 ns at ff
   * - Clock-pin slew at tt
     - 150 ps
     - 122 ps before routing; routed, one pin of 8,232 at 234 ps
     - 517.63 ps
   * - Port skew under scan_clk, shift
     - 1.5 ns
     - passes
     - 4.21 ns
   * - Slew, capacitance and fanout
     - no violation
     - 587 pins over slew, 43 over capacitance
     - 1,018 pins over slew, 252 over capacitance
   * - Static IR drop per rail
     - 3% (54 mV)
     - 3.41 and 3.55 mV (0.19% and 0.20%)
     - 3.54 and 3.49 mV (supply ECO)
   * - Utilization over the L
     - 45%
     - 45.047% after the tree
     - 47.4%
   * - Die area
     - 9.72 to 9.91 mm2
     - 9.816 mm2
     - 9.33 mm2
   * - Cells after synthesis
     - at most 70,000
     - 67,044 (sign-off figure)
     - 66,645
   * - Antenna rules
     - no violation
     - 164 nets
     - 1,261 nets
   * - DRC and LVS
     - pass
     - pass (3 of 3, 10 of 10)
     - pass (3 of 3, 10 of 10)
   * - Scan shift through every chain
     - pass
     - pass, 8 chains, 8,219 scan flops
     - pass, 8 chains, longest 1,277 flops
   * - Four-state reset simulation
     - no unknown control output
     - pass (RTL, commit 0a8edd7)
     - pass (RTL, commit 0a8edd7)
   * - Notch pins accepted by the owner of the turbo decoder
     - accepted
     - no acceptance recorded
     - no acceptance recorded

The power on the workload was 82.41 mW in run r10, against 81.96 mW in run
r09 (tt, 1.80 V).

==============================
4 Open Items
==============================

Each miss of run r10's sign-off stands in the pending list of the sign-off
configuration with its figure. Run r11 carries a fix for each of them except
the clock insertion and the region boxes (design review, cases DR-31 to
DR-37); its sign-off has not run.

==============================  ====================  ==============================================
Item                            Run r10               Cause
==============================  ====================  ==============================================
Setup, func, ss                 -0.481 ns, 1 path     hresetn's port budget left 0.26 ns for the wire
                                                      into the core's synchronizer (DR-31)
Hold, func and shift            -0.059 / -0.303 ns    no repair after routing; crossings into
                                                      synchronizer first stages in shift (DR-36)
Slew and capacitance            587 / 43 pins         no repair on extracted parasitics (DR-35)
Antennas                        164 nets              detours of detailed routing, no repair after it
Clock-pin slew at tt            1 pin, 234 ps         a flop on a net between tree levels (DR-34)
Port buffers                    scan_in[1],           stitching after port buffering (DR-32)
                                scan_out[1]
clk_core insertion at ss        5.381 ns              spines to IR clock pins 1.4 to 3.0 mm away
Region flop boxes               3 of 4 over 1.1 mm    SRAM-side registers follow their macros
Notch pins accepted             not accepted          needs the turbo decoder's owner
==============================  ====================  ==============================================

The items below were known before run r10 and are settled by its figures.

* The clk_core insertion budget spans 3.3 to 3.8 ns against the limit of
  3.5 ns, so the limit is not assured (specification, section 7.4). With
  the IR banks at the outer edges, the combine region's SRAM branches were
  estimated at 2.4 to 3.0 ns below the gate (specification, section 7.5).
* The clock hooks cut leaves by sink count and hang each SRAM clock pin on
  the nearest leaf of its region with no limit on the distance
  (specification, section 7.8), so the tt slew limit and the 0.5 mm rule
  hold only where the placement keeps leaves compact.
* Every timing figure through an SRAM and the SRAM power rest on the
  typical SRAM model and are estimates (integration notes, section 9).
* The notch pins wait for the acceptance of the turbo decoder's owner.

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
hsdsch_harq_slow.spef           parasitics extracted with the maximum rules
hsdsch_harq_fast.spef           parasitics extracted with the minimum rules
hsdsch_harq.v                   netlist without physical-only cells
hsdsch_harq_func.sdc            functional constraints of the final database
constraints/                    common.sdc, func.sdc and shift.sdc of both modes
hsdsch_harq_trunk.rpt           clk_core trunk as built (integration notes,
                                section 10)
==============================  ==================================================

The pin list of the integration notes is written by ``make pin-list`` from
the floorplan database. The views have not yet been built from the
candidate; the committed timing models in ``liberty/`` are run r10's.
