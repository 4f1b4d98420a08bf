=====================================================
Runs of hsdsch_harq
=====================================================

Each run below made a database or a figure that decided something. Slack is
at ss after the stage named, in ns, with the func SDC and ideal clocks before
the tree; hold (at ff) and overflow (overflowing global-route cells) are given
once the stage produces them. Run r06 gives clk_core's slack after the tree.
Run r09 gives the sign-off figures on the routed database (setup at ss,
hold in func at ff, DRC as the detailed router's violation count). Run r10
gives the figures of the flow's own report after the repair at global
routing, and the router's count.

Area is the utilization over the L (cells, taps and macros over the
L-shaped core) where the record gives it, and otherwise the area that the
record gives. The stage follows the figure: synth (standard cells after
synthesis), place (after the repair that follows placement), GP (global
placement legalized without repair), tree, GRT (after the repair at global
routing) and final. Runs r00 to r09 used the first outline, with an L of
7.552 mm2, and later runs the L of 7.944 mm2. Run r00 gives the resizer's
design area of cells, taps and macros.

=====  ==================  ========  ========  ======  =========  =====  ================  ===========================================
Run    Stage reached       WNS       TNS       Hold    Overflow   DRC    Area              Decided
=====  ==================  ========  ========  ======  =========  =====  ================  ===========================================
r00    placement           -3.52     -1652.5   n/a     n/a        n/a    3.625 mm2 place   pipeline the read-out and dematch2
r01    synthesis           n/a       n/a       n/a     n/a        n/a    0.474 mm2 synth   LANES = 3
r02    RTL bench           n/a       n/a       n/a     n/a        n/a    n/a               three lanes also remove the drain loss
r03    placement           -0.94     -17.22    n/a     n/a        n/a    46.8% place       placement inside 5% on clk_core
r04    placement           -1.86     -28.81    n/a     n/a        n/a    not recorded      register the combiner's readiness
r05    placement           -0.73     -9.76     n/a     n/a        n/a    47.1% place       setup met; recovery left
r06    global route (r03)  -0.002    n/a       0.051   12,925     n/a    not recorded      floorplan blocks routing
r07    global route (GP)   n/a       n/a       n/a     10         n/a    45.6% GP          spread logic, clear channels
r08    tree trials (ck)    n/a       n/a       n/a     n/a        n/a    not recorded      own shallow trees, mux at pin
r09    routed, signoff     -2.79     -91.95    -0.119  0          0      47.4% final       repair after routing needed
r10    routed (GRT fig.)   -0.68     n/a       0.05    0          0      45.047% tree      compact logic; insertion 5.38 ns
r10b   tree (r10 place)    n/a       n/a       n/a     n/a        n/a    not recorded      gates at box corner: 6.43 ns
r10c   tree (inward IR)    n/a       n/a       n/a     n/a        n/a    not recorded      inward banks: 5.64 ns, not routed
r11    routed, signoff*    +0.312    0         -0.023  0          2,017  45.302% final     repair in the routing session
r12    routed, signoff     +1.102    0         -0.021  0          2,056  45.268% final     repair at global route; extraction breaks wires
r14    routed, signoff     +1.219    0         +0.096  0          0      46.090% final     rebuilt; slack met; SRAM strip closes gcells
r15    routed, --only      +1.164    0         +0.092  0          0      44.677% place     read nets straight; tree builder moves muxes
r16    routed, signoff     +1.164    0         +0.064  0          0      46.044% final     muxes held at pins; electrical met
r17    tree trials (r16)   n/a       n/a       n/a     n/a        n/a    not recorded      Liberty levels: 5.00 ns; boxes triple wire
r18    GRT trials (r16)    +0.111    n/a       +0.061  0          n/a    46.29% GRT        placement levers leave utilization over 46%
r19    routed, signoff     +1.164    0         +0.064  0          0      46.044% final     rebuilt on a new machine; express lines 5.18 ns
r20    routed, signoff     +1.164    0         +0.064  0          0      46.044% final     rebuilt release 1.1; starting utilization met
r21    ECO placement       n/a       n/a       n/a     n/a        n/a    18 cells added    ECO route stops with DRT-1231 off the patch
r22    ECO, signoff        +1.164    0         +0.064  n/a        0      18 cells ECO      held-wire ECO route; one flag net over limits
r23    ECO, signoff        n/a       n/a       n/a     n/a        n/a    27 cells ECO      flags buffered; one data tap over limits
r24    ECO, signoff        +1.164    0         +0.064  n/a        0      35 cells ECO      taps buffered; release 1.2 SIGNOFF PASS
r25    make signoff        +1.164    0         +0.064  0          0      46.044% final     release 1.2 rebuilt from a clean clone
r26    routed, signoff     +1.158    0         +0.099  0          0      46.050% final     release 1.3 from the RTL; SIGNOFF PASS
r27    ECO, signoff        +1.206    0         +0.086  n/a        0      3 cells resized   clock stages resized; insertion 4.861 ns
r28    release run         +1.206    0         +0.086  n/a        0      3 cells resized   release 1.4 SIGNOFF PASS; SRAM pin chains
r29    release run         +1.206    0         +0.086  n/a        0      3 cells resized   release 1.5 SIGNOFF PASS; bench test TBS 136
=====  ==================  ========  ========  ======  =========  =====  ================  ===========================================

Records: ``r00_first_placement.rst``, ``r01_first_synthesis.rst``,
``r02_drain_hiccups.rst``, ``r03_placement_three_lanes.rst``,
``r04_placement_window.rst``, ``r05_placement_current_rtl.rst``,
``r06_clock_tree_and_global_route.rst``, ``r05_logic_checks.rst``,
``r07_routability.rst``, ``r08_clock_trials.rst``, ``r09_base_flow.rst``,
``r10_compact_floorplan.rst`` (r10, r10b and r10c),
``r11_route_session_repair.rst``, ``r12_single_route.rst``,
``r14_rebuild.rst``, ``r16_port_clocks.rst`` (r15 and r16),
``r17_clock_trials.rst`` (trials t1 to t9). The r11 row gives the ``signoff run
--only`` figures on its final database (setup func ss, hold shift ff, and
the routing check's rule violations); the whole sign-off has not run on it.
The r12 row gives the figures of ``make signoff`` (setup func ss, the worst
hold or removal at ff, and the met3 minimum-area shapes that the routing
check and the kit's DRC both find).
The r14 row gives the figures of ``signoff run --only`` on its final
database (setup func ss, the worst hold at ff over both modes, and the
routing check's violations); run r13 was started on r12's tree and not
finished, and decided nothing.
The r15 row gives the figures of ``signoff run --only slack`` and ``--only
electrical,antenna,routing`` on its final database; the r16 row those of
``make signoff``. Runs r15 and r16 share one placement, whose area was
counted on r16's databases in run r18. Run r16 reads 43.777% after the
floorplan, 44.677% after placement, 45.025% after the tree, 46.037% after
global routing and 46.044% final.
The r17 row gives the best tree trial's insertion at ss with placement
parasitics (t5; run r16 read 5.17 ns on the same placement); no r17 trial
was routed.
The r18 row gives the lowest utilization over the L after global routing
of its trials (t1), with the worst setup at ss and hold at ff of the
flow's estimates among them (t1 and t4); run r16 read 46.037% at the same
stage. Records of r18: ``r18_utilization_trials.rst`` (trials t1, t3 and
t4).
The r19 row gives the figures of ``make signoff`` on r19's rebuild (setup
func ss, the worst hold at ff over both modes); its express-line trials
read 5.179 ns of insertion at ss with placement parasitics, against 5.170
ns for r19's own tree. Record: ``r19_rebuild_express_lines.rst``.
The r20 row is ``make final`` at ``7be3f5e`` from an empty build folder
at twelve threads. Its router ended with no violation, and ``make
utilization-report`` reads the figures of run r16 at every stage. Record:
``r20_rebuild_release_1_1.rst``. The r21 row is the release 1.2 ECO on
r20's database: its patch cells were placed and its route stopped
(record ``r21_saturation_eco.rst``).
Rows r22 to r24 are the release 1.2 ECO on r20's database, routed with
every released wire held in a scratch session (``make eco`` at
``866acea``, ``ec58d2a`` and ``f9f8dc3``), each with the ECO's sign-off
run on its database (setup func ss, the worst hold at ff over both modes;
r23's run was stopped before its end, so its slack is not recorded here);
area as the cells that the ECO adds. Records:
``r22_saturation_eco_route.rst``, ``r23_saturation_eco_flag_buffers.rst``,
``r24_saturation_eco_tap_buffers.rst``.
Row r25 is ``make signoff`` at ``3a9b980`` in a fresh clone (release 1.1
rebuilt, the release 1.2 ECO applied, the sign-off command and the own
checks run on both); its figures are
release 1.1's sign-off run (record ``r25_make_signoff_release_1_2.rst``).
Row r26 is the first layout of release 1.3, ``make final`` at ``981ddba``
from an empty build folder and ``make signoff`` at ``1ab2cf6`` (setup
func ss, the worst hold at ff over both modes; record
``r26_release_1_3.rst``).
Row r27 is release 1.4, ``make clock-eco`` on the database that ``make
final`` rebuilt at ``d57cda4`` (equal to run r26's), and its release run
(setup func ss, the worst hold at ff over both modes; record
``r27_release_1_4.rst``).
Row r28 is the sign-off command on run r27's database, with ``--record``
started at ``ebcfc13``, and as the release run at ``50f8430``, and ``make
signoff`` at ``a165f15`` (setup func ss, the worst hold at ff over both
modes; record ``r28_release_1_4_signoff.rst``).
Row r29 is release 1.5, the release run at ``9db5948`` on release 1.4's
database rebuilt from an empty build folder by ``make final`` and ``make
clock-eco`` (setup func ss, the worst hold at ff over both modes; record
``r29_release_1_5.rst``).
