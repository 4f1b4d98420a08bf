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

Repair after detailed routing
-----------------------------

FILL-IN
