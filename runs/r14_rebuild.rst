======================================================================
Run r14: a rebuild from an empty build folder, the regional stage rule
======================================================================

Run r12's database was lost with the machine that built it, so run r14
rebuilt the block from synthesis in a fresh clone with an empty build
folder, at twelve threads. The clone began at commit fc8944e (the
single-route flow with the margins of design review DR-43). After the
first tree, the regional balance rule was changed (commit 2236bc7, below)
and the tree stage ran again; the content stamps kept synthesis,
floorplan and placement. Global routing, detailed routing and finishing
ran with the flow of 2236bc7, which the release commit e837b07 keeps.

=========================  ========  ===================================
Stage                      Time      Note
=========================  ========  ===================================
Synthesis and floorplan    15 min    67,044 cells after synthesis
Placement                  40 min    global placement 33 min
Tree                       16 min    each of the two trees
Global routing             73 min    hook 68 min (repair 43 min)
Detailed routing           69 min    route 48 min, three antenna rounds
Finishing                  6 min     fill, final report, GDS merge
=========================  ========  ===================================

Tree
----

The first tree of r14 repeated run r11's balance. Its regional rounds
(``4_1_cts.log``, placement parasitics, ss):

::

   round  intake              readout             combine             output              free
   3      4.893 .. 5.052      4.859 .. 5.153      4.980 .. 5.166      4.994 .. 5.129      4.831 .. 4.931
          0.100 ns early: 1 buffer                                                        0.191 ns early: 1 buffer
   4      5.116 .. 5.276      4.859 .. 5.153      4.980 .. 5.166      4.994 .. 5.129      5.046 .. 5.146

The rule added at least one clkbuf_4 stage (0.22 ns) to any region more
than 0.1 ns short of the target, so the intake got a whole stage for a
shortfall of 0.100 ns and became the latest region by 0.11 ns. Run r12's
tree was built by the same rule and read 0.738 ns of skew at ss on
extracted wires, with the intake region latest (4.97 to 5.14 ns against
4.40 to 4.83 ns elsewhere). Each round now adds the nearest whole number of
0.25 ns stages, so a shortfall under 0.125 ns gets none.

``make clock-check`` on each tree (placement parasitics):

=====================  ==================  ==================
Figure                 first tree          tree at 2236bc7
=====================  ==================  ==================
Insertion ss / ff      5.263 / 2.018 ns    5.153 / 2.018 ns
Skew ss / ff           0.417 / 0.165 ns    0.306 / 0.215 ns
Trunk spread ss        0.159 ns            0.159 ns
Clock-pin slew tt      130 ps              130 ps
=====================  ==================  ==================

Global routing
--------------

Global route: 6,068,377 um, no overflow. The hook gave 1 register on a net
between tree levels a clkbuf_2, 30 synchronizer first stages and 1,963
register inputs with shift hold under 0.25 ns a delay cell each (37 inputs
left, all SRAM address pins, which are not register inputs). The design
repair at slew and load margins of 50% and 20% found 9,289 slew violations
(8,616 cells resized, 1,180 buffers, 43 minutes); the hold repair at a
margin of 0.25 ns over every endpoint found 573 endpoints and inserted 492
buffers. Antenna repair: five rounds, 846 + 55 + 3 + 1 jumpers and 3,346 +
1,199 + 397 + 144 + 67 diodes, one net left; the diodes brought 359 pins
over the slew margin, which a last design repair mended (300 resized, 36
buffers). The hook took 68 minutes. Its report (``grt_repair.txt``,
global-route parasitics, func):

::

   clock sinks      1 registers taken off nets between tree levels
   synchronizers    30 first stages given a delay cell
   shift hold       1963 register inputs given a delay cell, 37 left (margin 0.25 ns)
   slew after diodes 52 pins before the last design repair
   setup  slack slow     4.556 ns
   hold   slack slow     1.312 ns
   setup  slack fast     6.896 ns
   hold   slack fast     0.479 ns
   slew violations  52
   cap violations   63

The 63 capacitance violations are the read pins of TTI bank 1 and IR bank
5, whose global routes detour (design review DR-40); the read nets are kept
from repeaters.

Detailed routing
----------------

One detailed route, 2,867 s at twelve threads: 64,796 violations after the
first pass, none after the tenth. The routing hook then wrote the route
(``5_2_route_first.odb``), freed the read nets and ran antenna rounds
(repair_antennas, then the router on the changed nets):

=====  ==================  ============  =====================
Round  Nets over the rule  Diodes added  Router violations left
=====  ==================  ============  =====================
1      155                 218           0
2      12                  18            0
3      3                   4             0
after  0                   n/a           n/a
=====  ==================  ============  =====================

The routing stage took 69 minutes; nothing in it extracts parasitics
(design review DR-38).

Sign-off checks on the final database
-------------------------------------

Before ``make signoff``, ``signoff run --only`` ran on r14's final database
in two groups (each with its own output folder), and ``--record`` wrote
``runs/signoff.csv`` from the first:

::

   FAIL  slack        42 of 43 items passed, 357 s
           fail pending/*: nothing fails under the pending row hsdsch_harq:slack: remove the row
   PASS  exceptions   3 of 3 items passed, 750 s
   PASS  constrained  19 of 19 items passed, 750 s
   FAIL  antenna      1 of 2 items passed, 160 s
           fail pending/*: nothing fails under the pending row hsdsch_harq:antenna: remove the row
   OPEN  electrical   11 of 19 items passed, 445 s
   PASS  clocks       16 of 16 items passed, 690 s
   FAIL  routing      6 of 7 items passed, 868 s
           fail pending/*: nothing fails under the pending row hsdsch_harq:routing: remove the row
   PASS  lvs          10 of 10 items passed, 1541 s
   FAIL  drc          3 of 4 items passed, 2550 s
           fail pending/*: nothing fails under the pending row hsdsch_harq:drc: remove the row

Slack, antenna, routing and drc failed only on the pending rows left from
run r12, which were removed in the release commit (the drc row before the
kit's deck had finished on this database). Worst slack per mode and corner (ns):

======  ======  =======  ==========================================================
Mode    Corner  Setup    Hold and removal
======  ======  =======  ==========================================================
func    ss      +1.219   hold +0.484, removal +1.089
func    tt      +3.597   hold +0.213, removal +0.515
func    ff      +4.167   hold +0.101 (IR bank 2 read data into u_output.store scan input), removal +0.337
shift   ss      +19.949  +0.484
shift   tt      +20.881  +0.186
shift   ff      +21.420  +0.096 (u_ahb.creg_wdata[3] into u_ctrl.table_base[51])
======  ======  =======  ==========================================================

Electrical, the one open item:

* slew: 52 pins over 1 ns at ss, worst 1.072 ns at ANTENNA_948/DIODE and
  ANTENNA_946/DIODE, diodes from the routing session's antenna rounds on
  nets that the repair at global routing had left near the limit;
* capacitance: 52 SRAM read-data pins over 27.56 fF at ss (51 at ff),
  worst 166.8 fF at IR bank 5's dout1[18], the detour of design review
  DR-40.

Own checks on the final database, the clock check with the extracted SPEF
of ``make handoff`` (maximum, minimum and nominal rules):

::

   CLOCK insertion ss FAIL: 4.932 ns over 7682 sinks, 0 without arrival (limit 3.5)
   CLOCK skew      ss PASS: 0.533 ns (limit 0.6)
   CLOCK trunk     ss PASS: 0.232 ns spread over 4 gates (limit 0.3)
   CLOCK insertion ff PASS: 1.761 ns over 7682 sinks, 0 without arrival (limit 3.5)
   CLOCK skew      ff PASS: 0.168 ns (limit 0.6)
   CLOCK trunk     ff PASS: 0.074 ns spread over 4 gates (limit 0.3)
   CLOCK slew      tt PASS: 134 ps worst, 0 of 7682 sinks over, 0 without arrival (limit 150 ps)

Gating (99.4% of 7,662 flops, 20 of 20 SRAM clock pins) and the gate
enables (+7.603 / +3.771 ns at ss) pass. The floorplan check passes all
but four items: utilization over the L 46.090% (cells 815,871 um2; 45.027%
and 731,425 um2 after the tree) and the intake, readout and combine flop
boxes (321 x 1,507, 1,122 x 1,746 and 1,785 x 2,171 um).

Before and after
----------------

==========================  ===================  ===================
Figure                      Run r12              Run r14
==========================  ===================  ===================
Routing rules, DRC          2,056 met3 shapes    none
Antenna nets                180                  0
Worst setup, func ss        +1.102 ns            +1.219 ns
Worst hold, func ff         -0.006 ns            +0.101 ns
Worst removal, func ff      -0.021 ns            +0.337 ns
Worst hold, shift ff        -0.018 ns            +0.096 ns
Slew pins at ss             556                  52
SRAM read pins over limit   51, 173.4 fF         52, 166.8 fF
Insertion ss (extracted)    5.138 ns             4.932 ns
Skew ss / ff (extracted)    0.738 / 0.256 ns     0.533 / 0.168 ns
Utilization, final          45.268%              46.090%
==========================  ===================  ===================

Cause of the read-net detour
----------------------------

Global routes of r14's placement, with the flow's pin access and layer
settings in a separate session, reproduced the detour of TTI bank 1 and IR
bank 5 (mean guide length per read net about 600 um against 60 to 80 um at
the other banks) and traced it to the SRAM abstract (design review DR-40).
Moving the global router's grid origin (0.22 and 0.70 um) or removing the
met5 strap above the macros left the routes unchanged; moving every SRAM
0.1 um down, so that the tops lie 0.7 um above a gcell line, made both
banks route straight (longest guide span 55 um against 393 um) and left
the other banks as they were. That change moves the macros and needs a
rebuild from the floorplan, so run r14 carries the detour.

Not run on r14 before ``make signoff``: the function, logic, grid, power
and IR checks.

Sign-off: ``make signoff``
--------------------------

``make signoff`` ran in the build clone at the release commit e837b07 (the
flow of 2236bc7, run r14's timing models and pending list, and the figures
recorded above). It found every flow stage current by its stamp (it rewrote
only the final report and the GDS merge) and the hand-off views current by
theirs, regenerated the supply feed points (equal to the committed copy),
and ran the whole sign-off at six jobs and the own checks. It took 55
minutes. The verdict line:

::

   SIGNOFF FAIL hsdsch_harq (not signed off): 29 passed; failed: record; open: electrical; not applicable: frozen, levels, faults

Failed and open items:

* record: ``cell_area_um2: 7.3875e+05, recorded as 6.752e+05 (within
  1.35e+04)``. The recorded area was run r10's; the ``--record`` run above
  measured slack, exceptions and endpoints only. The repair at global
  routing added 1,963 shift-hold delay cells, 1,216 design-repair and 492
  hold buffers. The placement figures were recorded afterwards from this
  database (``signoff run --only placement --record``).
* electrical: as above, 52 slew pins and 52 SRAM read pins.

Everything else passed, among them slack (42 of 42), drc (no violation),
lvs (10 of 10), routing, antenna, ir (3.64 mV, 0.20%), power (82.95 mW on
the workload), crossings (9 of 9), gatesim (24 of 24) and rebuilt (3 of 3).

Own checks:

::

   xcheck           XCHECK PASS: 15 control bits known in 2440 of 2440 samples after 4 reset releases, 0 transfer faults
   scan-shift       SCAN SHIFT PASS: 8 chains, longest 1276 flops, 1292 shifts of 0011
   clock-check      CLOCK CHECK FAIL: 10 of 11 checks passed on build/flow/results/sky130hd/hsdsch_harq/base/6_final.odb; missed: insertion/ss
   floorplan-check  FLOORPLAN CHECK FAILED: 4

With the sign-off run's SPEF the clock check reads insertion 4.932 / 1.763
ns, skew 0.532 / 0.169 ns and trunk 0.232 / 0.074 ns at ss / ff, within 2
ps of the figures above with the hand-off SPEF.

``make handoff-compare`` on the hand-off views: 180 port arcs within
0.050 ns, largest difference 0.035 ns (demodulator inputs at ss).

