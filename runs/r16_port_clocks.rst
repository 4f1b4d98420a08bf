======================================================================
Runs r15 and r16: straight SRAM read nets, clock muxes at their pins
======================================================================

Run r14 left two electrical items open: 52 SRAM read-data pins of TTI bank
1 and IR bank 5 over their load limit, and 52 pins over the 1 ns slew limit
at ss. Run r15 rebuilt the block from the floorplan with the macro tops
lifted to 0.7 um above a global-route gcell line (design review DR-40,
commit e4c0ab4) and the clk_dmd and hclk muxes placed at their pins (commit
09ee7da). Synthesis came from run r14 by its content stamp. Run r16 took
r15's placement and rebuilt from the tree with the muxes held at their pins
and a repeater chain to each tree root (commits e2d0cd4 and da8c721). Both
ran at twelve threads in fresh clones.

=========================  ========  ========  ======================================
Stage                      r15       r16       Note
=========================  ========  ========  ======================================
Floorplan and placement    n/a       shared    global placement began in an earlier session
Tree                       16 min    17 min    the first r16 tree stopped on DPL-0033
Global routing             62 min    51 min
Detailed routing           61 min    39 min    antenna rounds: two in r15, three in r16
Finishing                  6 min     4 min
=========================  ========  ========  ======================================

SRAM read nets
--------------

With the tops lifted, the read-net report of the global-routing hook reads
(``grt_repair.txt`` of run r15)::

   read nets        0 of 402 with guides over 100 um, longest 55.2 um

against guides of up to 393 um on run r14's placement. ``signoff run
--only electrical,antenna,routing`` on r15's final database passed every
capacitance item at ss, tt and ff, where r14 had 52 read pins up to 166.8
fF. The slew items still failed on 54 pins, all on one net.

The clk_dmd port net
--------------------

All 52 slew pins of run r14 (1.072 ns at ss) and all 54 of run r15 (1.106
ns) lie on the clk_dmd port net: the net from the pin to the clk_dmd test
mux, with the antenna diodes hung on it. The mux stood where placement
pulled it, 1.36 mm from the pin, so the port's driver saw the whole wire.
A clock net is not buffered by the repair, and the antenna repair at
global routing gave up on it after five rounds of diodes
(``GRT-0243 Unable to repair antennas on net with diodes``).

Run r15 placed the mux at its pin before the tree, but the mux came back
to (753, 1227) um in the tree stage. A trial session on r15's placement
showed the tree builder moving each driver of the nets it is given to the
root of its tree (the clk_dmd mux from 921 to 650 um in x and from 11 to
1,227 um in y, the hclk mux by 0.5 mm). With the muxes held at their pins
the builder puts its root buffer among the sinks, 1.37 mm away, and the
mux then drove that wire with 1.36 ns of slew at ss (placement
parasitics). The flow now holds the muxes with the gates once the trunk is
legalized, and the balance hook lays a chain of clkbuf_16 repeaters, one
per 800 um from beside the mux, to each tree root; in the same trial the
root buffer's input read 0.27 ns. Run r16's tree hook::

   [INFO FLW-0964] u_clocks.u_mux_dmd.u_cell drives clkbuf_0_clk_dmd_root/A over 1374 um through 2 repeaters
   [INFO FLW-0964] u_clocks.u_mux_hclk.u_cell drives clkbuf_0_hclk_root/A over 658 um through 1 repeaters

The first r16 tree held the muxes straight after placing them, before
legalization; the clk_dmd mux overlapped a tap cell and the stage stopped
with ``DPL-0033 detailed placement checks failed``.

Run r16
-------

The tree of run r16 reads, with placement parasitics (``make clock-check``
on ``4_cts``): insertion 5.170 / 2.010 ns at ss / ff, skew 0.283 / 0.183
ns, trunk spread 0.161 / 0.156 ns, clock-pin slew 127 ps at tt. Run r15's
tree read 5.169 ns and 0.283 ns at ss.

The global-routing hook (48 minutes; design repair 34 minutes, 9,297 slew
violations, 8,649 cells resized and 1,149 buffers; 443 hold endpoints;
five antenna rounds with 3,249 + 1,115 + 526 + 202 + 120 diodes) wrote::

   clock sinks      1 registers taken off nets between tree levels
   synchronizers    30 first stages given a delay cell
   shift hold       1862 register inputs given a delay cell, 32 left (margin 0.25 ns)
   slew after diodes 0 pins before the last design repair
   read nets        0 of 402 with guides over 100 um, longest 55.2 um
   setup  slack slow     4.565 ns
   hold   slack slow     1.282 ns
   setup  slack fast     6.898 ns
   hold   slack fast     0.417 ns
   slew violations  0
   cap violations   0

Run r15's report at the same point read 54 slew violations, all on the
clk_dmd port net. The hold repair ended with ``RSZ-0064 Unable to repair
all hold checks within margin`` in both runs: the last endpoints stayed
0.22 to 0.24 ns above zero against the 0.25 ns margin.

One detailed route, 27 minutes at twelve threads, ended with no violation.
The antenna rounds of the routing hook found 143, 6 and 1 nets over the
rule and added 207, 11 and 1 diodes; none was left.

Sign-off
--------

``make handoff`` wrote the views of r16's final database (HANDOFF PASS,
5 minutes), and their Liberty models were committed (cb15cd8). ``make
signoff`` then ran at cb15cd8 in the same clone with ``SIGNOFF_ARGS="-j 8
--record"``. It found every flow stage current by its stamp (it rewrote only
the final report and the GDS merge), regenerated
the supply feed points (equal to the committed copy) and took 35 minutes.
The verdict line::

   SIGNOFF FAIL hsdsch_harq (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

Every electrical item passed: no pin over the 1 ns slew limit (worst 0.763
ns at IR bank 4's addr1[6] at ss) and no pin over its load limit (the worst
SRAM read pin 9.3 fF at tt against 27.56 fF). The check failed only on the
pending row left from run r14, ``nothing fails under the pending row
hsdsch_harq:electrical: remove the row``; the row was removed (691549a).
The record check wrote the 17 figures of this run to ``runs/signoff.csv``
and compared none.

Worst slack per mode and corner (ns):

======  ======  =======  =====
Mode    Corner  Setup    Hold
======  ======  =======  =====
func    ss      +1.164   +0.585
func    tt      +4.245   +0.277
func    ff      +4.798   +0.142
shift   ss      +20.372  +0.464
shift   tt      +21.593  +0.186
shift   ff      +22.093  +0.064
======  ======  =======  =====

Everything else passed, among them drc (236 rules, no violation), lvs (10
of 10), routing (no violation, short or open), antenna, ir (3.51 mV on VDD,
0.19%), power (82.6 mW on the workload), clocks (16 of 16; port skew
0.213 ns on clk_core, 0.051 ns on clk_dmd, 0.035 ns on hclk at ss) and
gatesim (24 of 24).

Own checks::

   xcheck           XCHECK PASS: 15 control bits known in 2440 of 2440 samples after 4 reset releases, 0 transfer faults
   scan-shift       SCAN SHIFT PASS: 8 chains, longest 1276 flops, 1292 shifts of 0011
   clock-check      CLOCK CHECK FAIL: 10 of 11 checks passed on build/flow/results/sky130hd/hsdsch_harq/base/6_final.odb; missed: insertion/ss
   floorplan-check  FLOORPLAN CHECK FAILED: 4

The clock check with the sign-off run's SPEF::

   CLOCK insertion ss FAIL: 4.903 ns over 7682 sinks, 0 without arrival (limit 3.5)
   CLOCK skew      ss PASS: 0.468 ns (limit 0.6)
   CLOCK trunk     ss PASS: 0.277 ns spread over 4 gates (limit 0.3)
   CLOCK enable    ss PASS: worst setup 7.601 ns, worst hold 3.885 ns, 0 untimed
   CLOCK insertion ff PASS: 1.770 ns over 7682 sinks, 0 without arrival (limit 3.5)
   CLOCK skew      ff PASS: 0.159 ns (limit 0.6)
   CLOCK trunk     ff PASS: 0.062 ns spread over 4 gates (limit 0.3)
   CLOCK slew      tt PASS: 128 ps worst, 0 of 7682 sinks over, 0 without arrival (limit 150 ps)

Gating covers 99.4% of 7,662 flops and 20 of 20 SRAM clock pins. The
floorplan check misses utilization over the L on the final database
(46.044%, cells 812,174 um2) and the intake, readout and combine flop
boxes (337 x 1,534, 1,124 x 1,782 and 1,790 x 2,271 um); the output box
fits (349 x 781 um). Utilization after the tree was not measured on r16.

The trunk spread at ss rose from 0.232 ns (r14) to 0.277 ns against the
0.3 ns limit, with the same trunk and balance rule; the cause was not
looked for.

Before and after
----------------

==========================  ===================  ===================
Figure                      Run r14              Run r16
==========================  ===================  ===================
Slew pins over 1 ns at ss   52 (1.072 ns)        0 (0.763 ns)
SRAM read pins over limit   52 (166.8 fF)        0
clk_dmd pin capacitance     0.248 pF             0.004 pF
Worst setup, func ss        +1.219 ns            +1.164 ns
Worst hold, ff (any mode)   +0.096 ns            +0.064 ns
Insertion ss / ff           4.932 / 1.763 ns     4.903 / 1.770 ns
Skew ss / ff                0.532 / 0.169 ns     0.468 / 0.159 ns
Trunk spread ss / ff        0.232 / 0.074 ns     0.277 / 0.062 ns
Shift-hold delay cells      1,963                1,862
Utilization, final          46.090%              46.044%
Power, workload             82.95 mW             82.60 mW
==========================  ===================  ===================

``make handoff-compare`` on r16's hand-off views: ``HANDOFF COMPARE PASS:
180 arcs within 0.050 ns``, largest difference 0.004 ns (a demodulator
input at ss), against 0.035 ns on run r14.

Release run and CI
------------------

After the stale pending row was removed and r16's figures were recorded
(691549a), ``signoff run signoff/hsdsch_harq.toml --release -j 8`` ran
once on the same database in the build clone and took 32 minutes::

   SIGNOFF PASS hsdsch_harq: 31 passed; not applicable: frozen, levels, faults

The record check compared the 19 recorded figures and passed. ``make
signoff`` was not run again at 691549a; its own checks would miss the same
three targets as above. ``bash .ci/run`` in a fresh clone at 691549a with
an empty HOME and ``NUM_CORES=3``, beside the release run: "ci: 6 passed,
0 failed" in 16 minutes.
