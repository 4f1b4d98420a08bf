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
only; shift mode and the sign-off's checks are not in them. The finishing
stage and the sign-off run had not ended when this record was written.
