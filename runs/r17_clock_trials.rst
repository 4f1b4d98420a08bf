===========================================================================
Run r17: tree and region trials on run r16's placement
===========================================================================

Run r17 is a set of trials, judged at the tree stage and not routed. They
test two more ways to shorten the clk_core insertion at ss: tree levels and
SRAM spines sized from the Liberty (t1 to t6), and flops of each gated
region held in a box of at most 1.05 mm (t7 to t9). Each trial started
from run r16's results in a fresh clone of ``ec1d499`` with the changes
listed below in the working copy. The changes are kept on branch
``trial-r17`` (commit ``e9240b8``); trials t1 to t3 ran before the spine
root was added there. Main still builds run r16's layout.

Beside the first trials, ``make signoff`` ran at ``ec1d499`` on run r16's build
(29 minutes, ``SIGNOFF_ARGS="-j 6"``). Every flow stage was current by its
stamp, and the supply feed points equalled the committed copy::

   SIGNOFF PASS hsdsch_harq: 31 passed; not applicable: frozen, levels, faults
   clock-check      CLOCK CHECK FAIL: 10 of 11 checks passed on build/flow/results/sky130hd/hsdsch_harq/base/6_final.odb; missed: insertion/ss
   floorplan-check  FLOORPLAN CHECK FAILED: 4
   signoff-all: 5 passed, 2 failed

The clock and floorplan figures are those of run r16 (insertion 4.903 /
1.770 ns at ss / ff, utilization 46.044%, three region boxes).

Where the insertion goes
------------------------

With the sign-off SPEF, the latest combine path of run r16 at ss reads::

   port to mux output                     0.468
   trunk, 1 cells                         0.755
   gate                                   0.527
   clock_tree_combine_root                0.646  clkbuf_16
   clock_tree_combine_l2_0                0.776  clkbuf_16
   clock_tree_combine_l1_3                0.644  clkbuf_16
   clock_leaf_pad_225                     0.478  clkdlybuf4s15_2
   clock_leaf_pad_358                     0.216  clkbuf_2
   clock_tree_combine_l0_12               0.349  clkbuf_16

Each level above the leaves takes 0.64 to 0.84 ns, where the ss Liberty
gives 0.26 ns for an unloaded clkbuf_16 and about 1.09 ns per pF. The level
nets were cut at 0.45 pF, and the estimate counted every level pin at 1.8
fF, the flop clock pin, where a clkbuf_16 input is 7.5 fF. The SRAM clock
pins of the combine region hang on spines with a repeater every 800 um from
the region root, up to four repeaters for bank 0 at 2,994 um.

Trials t1 to t6
---------------

The changes: level pins counted at 7.5 fF, the level load limit and the
spine spacing as settings, a spine root of its own beside the region root
on the gate output (so the spine heads no longer load the region root),
and the trunk repeater spacing. Figures are the tree hook's insertion at ss
before repair, and ``make clock-check`` on the tree stage's database, both
with placement parasitics; r16 is the reference on the same placement.

=======  ======  =======  ==========  ======  ==========  =============  ==================
Trial    Level   Spine    Spine root  Trunk   Threads     Hook, ss (ns)  Clock check ss
         load    spacing              stages
=======  ======  =======  ==========  ======  ==========  =============  ==================
r16      0.45    800 um   no          1       12          5.170          5.170, skew 0.283
t1       0.25    1600 um  no          1       4           5.151          5.142, skew 0.283
t2       0.18    1600 um  no          1       4           5.712          not run
t3       0.25    800 um   no          1       4           5.637          not run
t4       0.45    1600 um  yes         1       4           5.059          5.059, skew 0.357
t5       0.25    1600 um  yes         1       4           5.002          5.002, skew 0.268
t6       0.25    1600 um  yes         2       6           5.265 (1)      not run
=======  ======  =======  ==========  ======  ==========  =============  ==================

(1) Stopped after the regional delay; the gates' trunk arrivals had risen
from 0.99 to 1.53 ns to 1.26 to 1.92 ns.

Lighter levels moved the delay into the region root rather than removing
it. At 0.25 pF the combine root drove five level buffers spread over the
region and took 0.967 ns (t1) against 0.639 ns, and readout gained a
fourth level. At 0.18 pF (t2) both got worse again. Spines at 800 um with
the lighter root (t3) arrived 0.5 ns later than at 1600 um (t1). The spine
root gave the best trial, t5, 0.168 ns below r16 on the same placement.
Two trunk repeaters per branch (t6) delayed every gate by 0.27 to 0.39 ns
and gained less at the gates than that.

In t5 every region still ends at 4.90 to 5.00 ns with placement
parasitics, and its levels still take 0.45 to 0.85 ns each. The tree spans
the region, and a region that owns SRAMs spans 1.5 to 3 mm, so the wire of
each level stays large whatever the cut. A gain of 0.17 ns (about 4.73 ns
extracted, judged from r16's 0.27 ns gap between the two parasitics) does
not decide the 3.5 ns target, so t5 was not taken to routing.

Trials t7 and t8
----------------

The flops of each gated region were held to one box: intake (753, 483) to
(1253, 1483), combine (1263, 483) to (2313, 1483), readout (753, 1493) to
(1803, 2103) and output (1813, 1493) to (2437, 1683) um, disjoint and
inside the logic area between the macro columns, with the SRAM-side
registers of each region inside its box.

Trial t7 gave the boxes to global placement as inclusive regions, each
with a group of its flops. Global placement stopped at once::

   [INFO GPL-0015] Region area:                500000.000 um^2
   [INFO GPL-0017] Fixed instances area:       2314812.589 um^2
   [INFO GPL-0019] Utilization:                    -0.969 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan. Re-run with a smaller init_density_penalty value.

The placer counts fixed cells outside a region against the region's area,
so every region reads a negative utilization. This is a limit of the
installed placer's region support, not of the boxes.

Trial t8 worked around it. From run r16's global placement, each region's
flops were folded linearly into their box (the 1st to 99th percentile of
their spread mapped to the box) and held, and the rest was to be placed
again around them by a timing-driven global placement from its present
positions. Its first timing-driven repair had not finished after 35
minutes and was stopped. Without timing drive the placement never reached
its overflow target (0.127 at a density penalty of 1e19), because the
folded flops overlapped one another and could not move.

Trial t9 (commit e9240b8, ``flow/region_fold.tcl``) put the folded flops
into the rows of their box, in the order of their folded position and
without overlap, held them and the 402 SRAM read buffers, and placed the
rest again without timing drive. The boxes then went to legalization as
inclusive regions. The floorplan check on that global placement::

   INFO  region    flops srams  other                  flop box (um)    width   height
   INFO  intake      636     3      0              755 487 1018 1349      263      862
   INFO  readout    4658     3      0             755 1496 1764 2097     1009      601
   INFO  combine    1868    14      0             1265 487 2150 1333      885      846
   INFO  output      452     0      0            1815 1496 2359 1673      544      177

Every box fits, but the placement around them does not work, as the table
shows (figures from each stage's log).

=====================================  ===================  ===================
Figure                                 Run r16              Trial t9
=====================================  ===================  ===================
HPWL at the end of global placement    3.434e6 um           1.145e7 um
Routability inflation of cell area     +37.2%               +291.0%
Design repair after placement          255 buffers, 330     7,023 buffers and
                                       resized, 7.7 min     6,896 resized at
                                                            67,000 of 74,617
                                                            nets, stopped
                                                            after 29 min
=====================================  ===================  ===================

The wire more than triples. Each region's SRAM-side registers leave their
macros for a box up to 2 mm away, and the read, address and write nets of
ten macros with two ports each now cross the block. Logic shared by the
regions is pulled between four disjoint boxes. A second try took the
unrepaired placement to legalization, which was stopped after 37 minutes
without finishing (run r16's took 1.5 minutes), so no tree was built on t9
and its insertion was not measured.

Trunk spread
------------

The trunk spread at ss rose from 0.232 ns (r14) to 0.277 ns (r16) against
the 0.3 ns limit. The tree hooks of both runs leave the combine gate early
after the trim::

   r14  trunk trim round 1: gate arrivals at ss intake 1.459, readout 1.566, combine 1.406, output 1.536, free 1.505
   r16  trunk trim round 1: gate arrivals at ss intake 1.456, readout 1.565, combine 1.404, output 1.532, free 1.509

The combine gate is 0.16 ns short of the latest, more than the 0.08 ns the
trim allows, but the fastest trim cell (clkbuf_4) adds more than the
shortfall plus 0.03 ns, so the trim takes none. With the sign-off SPEF the
combine gate reads 1.214 ns (r14) and 1.223 ns (r16) and the readout gate
1.446 and 1.500 ns; the rise comes from the readout leg, which routed
differently. A trim step finer than one buffer would close this, and was
not tried.

What was not done
-----------------

No trial was routed or signed off. The t5 tree changes and the t8 boxes
stand on branch ``trial-r17`` only; the flow on main is that of run r16.
