#############################################################
hsdsch_harq Release 1.0
#############################################################

.. Every FILL-IN below is a figure of run r10 that is entered once the run
   and its sign-off have ended.

=============
1 Release
=============

Release 1.0 of ``hsdsch_harq`` is the block built by run r10 (flow variant
``base``) from the frozen RTL, on the 3,190 by 3,077 um outline with every
SRAM at an outer edge of the L. Its identity is listed below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Commit                          FILL-IN
RTL                             frozen at commit 0a8edd7
Run                             r10, flow variant ``base``
Lanes                           3
Outline                         3,190 by 3,077 um, notch 1,276 by 1,384 um
Cells after synthesis           FILL-IN
==============================  ==============================================

The specification, the interface specification, the integration notes and
the design review describe this release.

==============================
2 Sign-off Verdict
==============================

``make signoff`` rebuilds the block from a clean checkout to GDS, runs the
whole ``signoff run`` in the func and shift modes at the ss, tt and ff
corners, and then the project's own checks on the final database: the
four-state reset simulation, the scan shift simulation, the clock check and
the floorplan check. The block is signed off only when the sign-off command
gives SIGNOFF PASS and every own check passes. The lines that run r10's
``make signoff`` printed are below.

::

   FILL-IN (SIGNOFF line of signoff run)
   FILL-IN (signoff-all line)

==============================
3 Targets
==============================

The targets of the specification are listed below with the figures of run
r10 and, for comparison, those of run r09 on the first outline. Timing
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
     - FILL-IN
     - 3 (bench, commit 0a8edd7)
   * - Drain of a 7,298-bit block
     - 2,566 cycles
     - FILL-IN
     - 2,477 (bench, commit 0a8edd7)
   * - First triple after the first TTI-buffer read, largest of all runs
     - 12 cycles
     - FILL-IN
     - 10 (bench, commit 0a8edd7)
   * - Setup, every clock, func and shift
     - no violation
     - FILL-IN
     - -2.79 ns (func, ss)
   * - Hold, every clock, func and shift
     - no violation
     - FILL-IN
     - -0.12 ns (func), -4.05 ns (shift)
   * - clk_core insertion delay at ss
     - 3.5 ns
     - FILL-IN
     - 6.119 ns
   * - clk_core skew at ss and ff
     - 0.6 ns
     - FILL-IN
     - 0.649 and 0.321 ns
   * - Trunk arrivals at the four gates, ss
     - within 0.3 ns
     - FILL-IN
     - 0.363 ns
   * - Gating coverage
     - 90% of clk_core flops, all 20 SRAM clock pins
     - FILL-IN
     - 99.4% of 7,667 flops, 20 of 20 pins
   * - Gate enables, setup and hold at ss and ff
     - no violation, no exception
     - FILL-IN
     - worst +5.796 and +5.254 ns at ss, +10.430 and +1.763 ns at ff
   * - Clock-pin slew at tt
     - 150 ps
     - FILL-IN
     - 517.63 ps
   * - Port skew under scan_clk, shift
     - 1.5 ns
     - FILL-IN
     - 4.21 ns
   * - Slew, capacitance and fanout
     - no violation
     - FILL-IN
     - 1,018 pins over slew, 252 over capacitance
   * - Static IR drop per rail
     - 3% (54 mV)
     - FILL-IN
     - 3.54 and 3.49 mV (supply ECO)
   * - Utilization over the L
     - 45%
     - FILL-IN
     - 47.4%
   * - Die area
     - 9.72 to 9.91 mm2
     - FILL-IN
     - 9.33 mm2
   * - Cells after synthesis
     - at most 70,000
     - FILL-IN
     - 66,645
   * - Antenna rules
     - no violation
     - FILL-IN
     - 1,261 nets
   * - DRC and LVS
     - pass
     - FILL-IN
     - pass (3 of 3, 10 of 10)
   * - Scan shift through every chain
     - pass
     - FILL-IN
     - pass, 8 chains, longest 1,277 flops
   * - Four-state reset simulation
     - no unknown control output
     - FILL-IN
     - pass (RTL, commit 0a8edd7)
   * - Notch pins accepted by the owner of the turbo decoder
     - accepted
     - FILL-IN
     - no acceptance recorded

The power on the workload was FILL-IN mW in run r10, against 81.96 mW in run
r09 (tt, 1.80 V).

==============================
4 Open Items
==============================

Each miss that remains after run r10 stands in the pending list of the
sign-off configuration with its figure. They are listed below with their
causes.

==============================  ==============  ==============================================
Item                            Run r10         Cause
==============================  ==============  ==============================================
FILL-IN                         FILL-IN         FILL-IN
==============================  ==============  ==============================================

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
the floorplan database. The check line of run r10's hand-off is below.

::

   FILL-IN (HANDOFF line of make handoff)
