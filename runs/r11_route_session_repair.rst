====================================================================
Run r11: repair in the routing session, from a clean checkout
====================================================================

Flow variant ``base`` was built by ``make final`` in a fresh clone of the
repository, with an empty build folder, at twelve threads. The clone started
at commit ffab4db, which carries the flow inputs up to the tree: the hresetn
bound (design review DR-31), a buffer at each scan port (DR-32) and the
regional balance stages counted at 0.25 ns (DR-33). After the tree stage,
the build was stopped as global routing began and restarted at commit
173a123, which adds the repair in the routing session (DR-34 to DR-37); the
content stamps kept synthesis, floorplan, placement and tree, and global
routing, detailed routing and finishing ran at 173a123. Figures are at ss
unless a line says otherwise.

Tree
----

``make clock-check`` on ``4_cts.odb`` (placement parasitics) in the clone:

::

   CLOCK insertion ss FAIL: 5.263 ns over 7682 sinks, 0 without arrival (limit 3.5)
   CLOCK skew      ss PASS: 0.417 ns (limit 0.6)
   CLOCK trunk     ss PASS: 0.159 ns spread over 4 gates (limit 0.3)
   CLOCK gating    ss PASS: 99.4% of 7662 flops (limit 90%), 20 of 20 SRAM clock pins, 0 untraced
   CLOCK enable    ss PASS: worst setup 7.382 ns, worst hold 4.256 ns, 0 untimed
   CLOCK insertion ff PASS: 2.018 ns over 7682 sinks, 0 without arrival (limit 3.5)
   CLOCK skew      ff PASS: 0.165 ns (limit 0.6)
   CLOCK trunk     ff PASS: 0.156 ns spread over 4 gates (limit 0.3)
   CLOCK gating    ff PASS: 99.4% of 7662 flops (limit 90%), 20 of 20 SRAM clock pins, 0 untraced
   CLOCK enable    ff PASS: worst setup 10.985 ns, worst hold 1.527 ns, 0 untimed
   CLOCK slew      tt PASS: 130 ps worst, 0 of 7682 sinks over, 0 without arrival (limit 150 ps)

Against run r10 (5.381 ns, skew 0.478 ns) the regional balance no longer
overshoots, and insertion fell by 0.118 ns; it still misses 3.5 ns.

``make check-floorplan`` on the same database: utilization over the L is
45.03%, within 45% and 0.047 points. The intake (321 x 1,507 um), readout
(1,122 x 1,746 um) and combine (1,785 x 2,171 um) flops still exceed the
1.1 mm box; the output region (291 x 781 um) fits.

Routed-database ECO on run r10
------------------------------

Before run r11, the repair after routing was tried as a new session on run
r10's routed database (the former ``make eco-route``), at three and six
threads. Each attempt extracted the database with the kit's rules, repaired
(107 resized, 89 buffers, 50 hold buffers), legalized only new and resized
cells and removed the wires of the 569 touched nets:

* with moved cells abutting locked ones, pin access left a locked cell's
  RESET_B pin without an access point and the route stopped (DRT-1231);
* with one site of padding around moved cells, pin access passed, and the
  route stopped after its first pass with DRT-1010 ("Unsupported
  non-orthogonal wire") on 80 nets that the repair had not touched. Each of
  their wires has a path that turns into a point with an extension, which
  the router reads back as one diagonal segment; 1,459 nets of the block
  hold such a point;
* with the wires of all such nets removed beforehand (1,316 after repair),
  the first pass ended with 879,623 violations (512,718 shorts on met2) and
  the second pass was not converging; the attempt was stopped.

The ECO script was removed, and the repair moved into the routing session
(design review, DR-35).

Check of the routing-session hook on run r10
--------------------------------------------

The hook (``flow/post_detail_route.tcl``) was run once in the routing stage
on a copy of run r10's global route, with ``DETAILED_ROUTE_END_ITERATION=1``
so that the first route stops early. It extracted, took one clk_dmd flop off
a net between tree levels, gave 30 synchronizer first stages a delay cell,
repaired (104 resized, 89 buffers, 6 hold buffers), removed the wires of 583
touched nets, routed a second time in the same session without DRT-1010,
and began its first antenna round (130 nets, 285 diodes legalized). That
check was stopped there; its violation counts are those of an unfinished
route and say nothing of the result.

Detailed routing and repair in the routing session
--------------------------------------------------

The first attempt routed for 94 minutes (0 violations after 14 passes) and
extracted the result. Its figures at that point, func mode with scan_en and
test_mode free, are below.

::

   setup slack slow (ns)                 1.104
   hold slack slow (ns)                 -0.148
   setup slack fast (ns)                 3.825
   hold slack fast (ns)                 -0.073
   setup endpoints failing                   0
   hold endpoints failing                   16
   slew violations                         884
   capacitance violations                   42

The setup miss of run r10 at hresetn is gone with the new bound. The hook
then took one clk_dmd flop off a net between tree levels, gave 30
synchronizer first stages a delay cell, and repaired (115 resized, 108
buffers, 52 hold buffers, 191 cells added in all, 649 nets unwired), and
the incremental global route stopped with GRT-0029 ("Pin
load_slew28447/X does not have geometries below the max routing layer
(met4)"). The stage failed, and its database was not written. That buffer
was added in the placement stage; its output pin has shapes on li1. The
cause was not found: no standard cell of the kit has a signal pin without
shapes at or below met4, and a repair on run r10's routed database without
the dont-use list routed incrementally without error. The hook now sets the
dont-use list and the flow's routing layers, writes the first route as a
checkpoint, and on such a stop reports the cell and routes globally in
whole. The second attempt ran ``make final`` from commit 82ed8dd in the same
clone; global routing and the stages before it were kept by their stamps.
While its first route ran, the clone was moved to commit 59acfe2, whose hook
adds the report and the whole global route on such a stop, so the hook ran
as committed there. The route stage's stamp still names the hook of 82ed8dd,
so a later ``make`` in that clone routes again. The first route again ended
with 0 violations after 14 passes, with the figures above. The incremental
global route passed this time (no FLW-0991), the second route ended with 0
violations, and three antenna rounds placed 276, 45 and 7 diodes on 182, 13
and 3 nets and left none. The hook's report:

::

   clock sinks      1 registers taken off nets between tree levels
   synchronizers    30 first stages given a delay cell
   margins          setup 0.0 ns, hold 0.05 ns (func, scan_en and test_mode free)
   cells            191 added, 115 resized
   rerouted nets    649
   antennas         3 repair rounds, 0 nets left

   figure                           first route   repaired
   setup slack slow (ns)                 1.104      0.312
   hold slack slow (ns)                 -0.148      0.213
   setup slack fast (ns)                 3.825      3.590
   hold slack fast (ns)                 -0.073      0.050
   setup endpoints failing                   0          0
   hold endpoints failing                   16          0
   slew violations                         884        134
   capacitance violations                   42         30

These figures are the flow's own timer on its own extraction, in func mode
only. The finishing stage then wrote ``6_final.odb`` and ``6_final.gds``
(``layout_final.png``); global routing had no overflow.

Sign-off checks on the final database
-------------------------------------

In the build clone (commit 59acfe2), ``signoff run signoff/hsdsch_harq.toml
--only slack,clocks,electrical,antenna,constrained,exceptions,routing,placement,parasitics
-j 12 --out build/signoff/r11_partial``:

::

   FAIL  antenna      1 of 2 items passed, 286 s
           fail pending/*: nothing fails under the pending row hsdsch_harq:antenna: remove the row
   PASS  placement    4 of 4 items passed, 308 s
   OPEN  electrical   11 of 19 items passed, 915 s
           fail slew/func/ss_100C_1v60: 134 pins over; worst ANTENNA_1208/DIODE 1.288 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 30 pins over; worst u_ir_buffer.g_bank[5].u_bank.u_macro/dout1[13] 143.4 fF (at most 27.56)
           (and the same two at tt and ff, and in shift)
   PASS  parasitics   3 of 3 items passed, 919 s
   OPEN  slack        41 of 42 items passed, 920 s
           fail hold/shift/ff_n40C_1v95: -0.022925 ns (at least 0), u_ahb.creg_wdata[3]$_DFFE_PN0P_/Q to u_ctrl.table_base[75]$_DFFE_PN0P_/D; 9 of 21802 endpoints miss, by 0.1299 ns in all
   PASS  exceptions   3 of 3 items passed, 1224 s
   PASS  constrained  19 of 19 items passed, 1224 s
   FAIL  clocks       16 of 17 items passed, 1224 s
           fail pending/*: nothing fails under the pending row hsdsch_harq:clocks: remove the row
   FAIL  routing      5 of 7 items passed, 1617 s
           fail rules/Min_Area/met3: 2016 in .../routing/violations.txt: _000374_ at 1808.362 1448.740 um, _000382_ at 1763.283 1196.460 um, _000391_ at 2012.398 1305.260 um and 2013 more
           fail rules/NS_Metal/met1: 1 in .../routing/violations.txt: net22862 at 1559.365 1206.865 um
   SIGNOFF FAIL hsdsch_harq (not signed off): 4 passed; failed: routing, antenna, clocks; open: slack, electrical; not run: (every other check)

antenna and clocks fail only on their pending rows from run r10, removed
after this run. The routing check fails on 2,016 met3 minimum-area shapes
that the router's own last pass did not report; run r10, routed in one
pass, had none. The router's checker (``drt::check_drc``, each database
read in a new session at six to eight threads) found 36 violations on the
first route, ``5_2_route_first.odb`` (29 metal spacing, 7 NS metal), and on
``5_2_route.odb``, after the second route and the antenna rounds, 10,000
each of metal spacing, minimum area and short (where its report stops
counting), 137 minimum width, 75 minimum hole and 43 NS metal. The second
route in the session is therefore what breaks the rules, and r11's final
database is not a clean layout. The worst slack of each mode and corner, from the run's
setup and hold reports:

======  ======  ==========  =========
Mode    Corner  Setup (ns)  Hold (ns)
======  ======  ==========  =========
func    ss      +0.312      +0.213
func    tt      +2.577      +0.070
func    ff      +3.590      +0.037
shift   ss      +17.615     +0.121
shift   tt      +19.849     +0.011
shift   ff      +20.837     -0.023
======  ======  ==========  =========

The shift hold miss is on hclk register data into clk_core registers (the
core register window), which func mode treats as a crossing that the
request and acknowledge hold stable; only synchronizer first stages got
delay cells. The slew misses sit at antenna diodes that the routing
session's antenna rounds added after its repair, and the capacitance misses
at read-data pins of IR bank 5 and TTI bank 1, the two banks whose pins face
a channel and whose read buffers were lost before global routing, as in run
r10.

``make clock-check`` on ``6_final.odb`` (placement parasitics, no SPEF):
insertion 5.340 / 2.041 ns at ss / ff, skew 0.357 / 0.170 ns, trunk 0.228 /
0.162 ns, tt clock-pin slew 133 ps. ``make check-floorplan`` on the same
database: utilization over the L 45.302% (repair after routing and 328
antenna diodes added 21,792 um2 of cells), region boxes as after the tree.

Not run on r11: the function, logic, grid, power, IR, DRC, LVS and rebuilt
checks, ``make handoff``, and ``make signoff`` as a whole.

Later finding
-------------

Run r12 showed that the minimum-area shapes come from the parasitic
extraction in the routing hook, which rewrites the routed wires, and not
from the second route (``r12_single_route.rst``, design review DR-38).
