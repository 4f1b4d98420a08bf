====================================================================
Run r12: repair at global routing, one detailed route
====================================================================

Run r11's final database failed the routing check (2,016 met3
minimum-area shapes) after the routing session's repair, second route and
antenna rounds (design review DR-38). Run r12 moves every fix that session
made to the global-routing stage and routes once.

Build
-----

Flow variant ``base`` in the build clone of run r11 (a fresh clone whose
build folder began empty at commit ffab4db). Synthesis, floorplan,
placement and tree are run r11's: their content stamps equal those of
ffab4db, since no input of those stages changed, so ``make`` kept them and
reran global routing (``make global-route``), detailed routing and
finishing (``make final``), all at twelve threads. The commits that r12 was
built and signed off on were lost with the machine that held them and did
not land; their flow changes stand in commit fc8944e, together with the
changes listed at the end of this record, which r12 did not build.

Trial of the new global-routing hook
------------------------------------

The hook (``flow/post_global_route.tcl``) was first run as the global
routing stage on a copy of run r11's tree (variant ``grtx``). Two faults
showed and were fixed before the run:

* ``insert_buffer -location`` stopped the session with SIGFPE in
  ``dpl::Opendp::pointOffMacro``, because the legalizer's grid exists only
  after a placement call in the session. The hook now calls
  ``detailed_placement`` once before its first insertion.
* The shift-mode clock was created ideal. The hook then found no shift hold
  path, and the resizer afterwards found 9,560 slew violations and resized
  5,412 cells, against 106 and 74 with the clock propagated (run r12 and
  run r11). The clock is now propagated. The cause of the 9,560 was not
  traced further; a count of slew violations by the timer stayed at 278
  through the same steps in a separate session (``sta::max_slew_violation_count``
  on r11's tree after global routing), so the figure comes from the
  resizer's own view.
* The antenna repair stopped with ODB-0373 on a read net held dont_touch.
  The read nets are now free while the antenna repair runs.

A separate session on run r11's global route applied the shift mode's clock
and case values and listed 268 register and SRAM inputs with shift hold
under 0.1 ns at ff (17 at ss), among them the synchronizer first stages
(worst -0.707 ns) and the u_ctrl register window (worst -0.158 ns at
u_ctrl.table_base[75]/D, -0.023 ns at sign-off on r11); all had func setup
slack of 6.7 ns or more.

Global routing
--------------

Global route: 6,068,446 um, no overflow. Hook report
(``reports/.../grt_repair.txt``, global-route parasitics, func):

::

   clock sinks      1 registers taken off nets between tree levels
   synchronizers    30 first stages given a delay cell
   shift hold       246 register inputs given a delay cell, 1 left (margin 0.10 ns)
   slew after diodes 567 pins before the last design repair
   setup  slack slow     4.194 ns
   hold   slack slow     0.528 ns
   setup  slack fast     6.743 ns
   hold   slack fast     0.171 ns
   slew violations  52
   cap violations   63

The one input left is an SRAM address pin (IR bank 3 addr0[3]), not a
register input, with positive slack. The repair found 106 slew violations
(74 resized, 53 buffers) and one hold endpoint (one buffer) at a hold margin
of 0.1 ns over every endpoint. Antenna repair: five rounds, 921 + 73 + 7 + 3
jumpers and 3,697 + 1,383 + 488 + 198 + 117 diodes, 4 nets left; the diodes
brought 29 nets over the slew limit, which a last design repair mended (14
resized, 15 buffers). The 63 capacitance violations are SRAM dout pins on
read nets that the hook keeps from repeaters (design review DR-40). The
hook took 531 s.

Detailed routing
----------------

One detailed route, 3,978 s at twelve threads: 64,398 violations after the
first pass, none after the ninth, 4,816,902 um of wire. The routing
session's report (``route_figures.txt``, kit's extraction rules, flow's
timer, func):

::

   antennas         1 repair rounds, 180 nets left, round 1 taken back: ODB-0373

   figure                               routed antenna rounds
   setup slack slow (ns)                 1.102      1.102
   hold slack slow (ns)                  0.082      0.082
   setup slack fast (ns)                 4.293      4.293
   hold slack fast (ns)                 -0.021     -0.021
   setup endpoints failing                   0          0
   hold endpoints failing                    2          2
   slew violations                         556        556
   capacitance violations                   51         51

The first antenna round stopped with ODB-0373: the SRAM read nets still
carried the dont_touch that global routing gave them, and a diode may not
join such a net. The round was taken back whole, as the hook does with a
round that fails, and 180 nets were left over the antenna rules. The hook
now frees the read nets before its rounds (commit fc8944e).

The two hold misses at ff, read in a separate OpenROAD session with the
flow's func constraints and the sign-off run's SPEF: a removal check of the core reset into
``u_tti_buffer.g_bank[0].u_bank.p0_reading`` (-0.02 ns; capture clock 1.82
ns against a launch at 1.52 ns) and the scan input of
``u_beat_fifo.read_binary[2]`` (-0.01 ns, func mode). The global-route
estimate had put the worst hold slack at ff at +0.171 ns, so extraction took
up to 0.19 ns from it; the margin at global routing is now 0.25 ns (commit
fc8944e). The slew count went from 52 at global routing to 556 extracted;
slew and load margins of 50% and 20% are added there (commit fc8944e).

Sign-off: ``make signoff``
--------------------------

``make signoff`` ran in the build clone at a commit that did not land (flow
inputs as built, and the timing models of this run committed there). It found every flow
stage current by its stamp (it rewrote only the final report and the GDS
merge) and the hand-off views current by theirs, regenerated the supply
feed points (equal to the committed copy), and ran the whole sign-off and
the own checks. It took 61 minutes. The verdict line:

::

   SIGNOFF FAIL hsdsch_harq (not signed off): 25 passed; failed: antenna, drc, record; open: routing, slack, electrical; not applicable: frozen, levels, faults

Passed: lock, design, bench (18 of 18), coverage, mutants, gatesim (24 of
24), size, equiv, rtl, structure, crossings (9 of 9, with the delay cells
before the synchronizers), placement, macros, grid, power (82.72 mW on the
workload), ir (3.62 mV, 0.20%), lvs (10 of 10), corners, parasitics, clocks
(16 of 16, clock-pin slew and port skew), sdc, constrained, exceptions,
rebuilt (3 of 3 timing models), goals.

Worst slack per mode and corner (ns; removal where it is the worst min
check):

======  ======  =======  ==========================================================
Mode    Corner  Setup    Hold
======  ======  =======  ==========================================================
func    ss      +1.102   +0.212 (removal +0.082)
func    tt      +3.793   +0.048 (removal -0.001, core reset into TTI bank 0's p0_reading)
func    ff      +4.293   -0.006 (u_beat_fifo.read_binary[2]/SCD); removal -0.021
shift   ss      +20.232  +0.141
shift   tt      +21.066  +0.016
shift   ff      +21.540  -0.018 (u_ahb.creg_wdata[3] to u_ctrl.table_base[75]/D, 3 endpoints)
======  ======  =======  ==========================================================

Failed and open items:

* antenna: 180 nets over the antenna rules (the routing session's round
  taken back, above).
* routing and drc: 2,056 met3 minimum-area shapes (m3.6 in the kit's deck,
  Min_Area in the check of the LEF rules), the same shapes in both.
* electrical: 556 pins over the 1 ns slew limit at ss (worst 1.287 ns at
  IR bank 0's din0[3]); 51 SRAM dout pins over 27.56 fF at ss, worst 173.4
  fF at TTI bank 1's dout1[16] (design review DR-40: the read nets were kept
  from repeaters, and their routes still detour).
* slack: the four items in the table above.
* record: the figures recorded in ``runs/signoff.csv`` were run r10's
  (setup -0.481 ns, hold -0.303 ns, 15 exceptions); they were recorded
  again from this run by ``signoff run --only slack,exceptions,constrained
  --record`` (below).

Own checks on the final database:

::

   xcheck           XCHECK PASS: 15 control bits known in 2440 of 2440 samples after 4 reset releases, 0 transfer faults
   scan-shift       SCAN SHIFT PASS: 8 chains, longest 1276 flops, 1292 shifts of 0011
   clock-check      CLOCK CHECK FAIL: 9 of 11 checks passed on build/flow/results/sky130hd/hsdsch_harq/base/6_final.odb; missed: insertion/ss skew/ss
   floorplan-check  FLOORPLAN CHECK FAILED: 4

The clock check ran with the sign-off run's SPEF (the first time on
extracted wires): insertion 5.138 / 1.848 ns at ss / ff, skew 0.738 /
0.256 ns, trunk spread 0.236 / 0.052 ns, gating 99.4% of 7,662 flops and
20 of 20 SRAM clock pins, enables +7.579 / +3.949 ns at ss, tt clock-pin
slew 136 ps. The floorplan check: utilization over the L 45.268% (cells
750,546 um2 with taps, diodes and repair), and the intake (321 x 1,507 um),
readout (1,122 x 1,746 um) and combine (1,785 x 2,171 um) flop boxes over
1.1 mm; outline, notch, die area, layers, scan chains and the output box
pass.

Cause of the minimum-area shapes
--------------------------------

Run r11's record put them on the routing session's second route. Run r12
routed once and still had them, so two tests were run on r12's first route
as the router wrote it (``5_2_route_first.odb``, written first thing in the
routing hook):

* ``signoff run --only routing`` on ``5_2_route_first.odb``: the routing
  rules pass (the only failure is the stale pending row);
* the same database read in a new session, ``extract_parasitics`` with the
  kit's maximum rules, written again: 2,056 met3 Min_Area, the same count
  as the final database;
* read in a new session, ``repair_antennas`` (268 diodes), written again:
  no Min_Area violation (180 nets open, since the repair removes the wires
  of the nets it gives diodes).

So OpenRCX's extraction rewrites the routed wires and loses the router's
minimum-area fixes, and the database written after it carries the
shapes. Run r11's hook had extracted before its repair, and r12's before
its antenna round. The routing hook no longer extracts (commit fc8944e);
the finishing stage extracts only after writing its database and DEF.
Design review DR-38 is amended with this cause.

Changes for the next run
------------------------

Changed after this run's ``make signoff``, not built by it (all in commit
fc8944e):

* hold margin 0.25 ns at global routing; read nets freed for
  diodes in the routing session;
* slew and load margins of 50% and 20% at global routing;
* no extraction in the routing session;
* shift-hold margin 0.25 ns at global routing.
