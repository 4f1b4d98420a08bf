===========================================================================
Run r18: utilization trials on run r16's floorplan
===========================================================================

Run r18 is a set of three trials, judged at global routing and not routed
further. They test two ways to bring the cell area of the final database
down to the 45% of the L that the floorplan check holds: timing-driven
placement without the buffers it keeps, and a denser placement target. Each
trial started from run r16's synthesis and floorplan results (t1, t3, t4)
in a worktree of ``fcb7f31``, with the settings below given on the make
command line. The driver script and the two measuring scripts are on branch
``trial-r18`` (commit ``9abacdc``). Main still builds run r16's layout.

Where the area comes from
-------------------------

Utilization is cells, taps and macros over the L-shaped core (7,943,660
um2, of which the macros take 2,845,385 um2). At 45% the cells may take
729,262 um2. Run r16's databases, counted by class with
``trial/cell_classes.tcl``, give the following areas in um2.

==========  ===========  =========  =========  =============  =========
Class       Floorplan    Placement  Tree       Global route   Final
==========  ===========  =========  =========  =============  =========
logic       238,424      255,787    255,843    278,928        278,928
buffers     31,029       92,255     102,304    119,216        119,216
flops (1)   273,557      275,996    276,175    301,070        301,070
clock       11,530       716        16,970     19,705         19,705
delay       0            1,341      2,410      2,120          2,120
diodes      0            0          0          13,043         13,591
taps        77,125       77,125     77,125     77,125         77,125
ties        450          420        420        420            420
Total       632,115      703,640    731,247    811,627        812,175
Utilization 43.777%      44.677%    45.025%    46.037%        46.044%
==========  ===========  =========  =========  =============  =========

(1) With the delay cells that the repair at global routing puts on shift
and synchronizer inputs (1,862 and 30 in r16), which the count takes for
flops by their name.

Synthesis maps some buffers to clkbuf cells, and global placement removes
3,505 synthesized buffers before it places; the clock cells after the tree
are those of the trunk and the trees. Placement adds 61,226 um2
of buffers and 17,363 um2 of upsizing. Timing-driven global placement
keeps the repairs of its two timing iterations (47,073 um2, 7.8% of the
movable area, at overflows of 0.63 and 0.19). Global routing adds 80,380
um2: the repair to 0.5 ns of slew (a margin of 50% on the 1 ns limit)
resized 8,649 cells and inserted 1,149 buffers, and the shift-hold,
synchronizer and antenna cells come on top.

The slew margin is not spare. With run r16's sign-off SPEF at ss
(``trial/r16_slews.tcl``), pins over each limit on the final database::

   limit 1.0 ns: 0 pins over
   limit 0.9 ns: 30 pins over
   limit 0.8 ns: 124 pins over
   limit 0.7 ns: 419 pins over
   limit 0.6 ns: 1402 pins over
   limit 0.5 ns: 11679 pins over

The repair at global routing works to 0.5 ns on its own estimate and ended
with no net left to repair, yet extraction (with the diodes of the routing
session) takes the worst pins to within 0.1 ns of the limit. A smaller
margin would leave pins over 1 ns at sign-off, as run r12 did without one
(556 pins, worst 1.287 ns). The
margin trial planned as t2 was therefore not run.

Trials
------

The settings, given to ``trial/run_trial.sh`` after the variant name:

* t1: ``GPL_KEEP_OVERFLOW=0``. Both timing iterations of global placement
  become virtual (the placer weights nets by slack but drops the buffers),
  and the design repair after placement buffers the final placement once.
* t3: ``PLACE_DENSITY=0.70`` in place of 0.55, to shorten the nets that
  the repairs buffer.
* t4: both.

Trials t1 and t3 ran at five threads and t4 at four, side by side; r16 ran
at twelve. Figures at placement and tree stage come from ``make
check-floorplan`` and ``scripts/clock_check.sh`` on the stage's database
(placement parasitics), those at global routing from the floorplan check
and the hook's summary (``grt_repair.txt``).

=====================================  ===========  ===========  ===========  ===========
Figure                                 r16          t1           t3           t4
=====================================  ===========  ===========  ===========  ===========
HPWL at the end of global placement    3.434e6 um   3.120e6 um   3.689e6 um   3.075e6 um
Routability inflation                  +37.2%       +37.1%       +94.4%       +47.7%
Timing-driven area kept                +7.76%       0            +4.85%       0
Repair after placement: buffers        255          4,270        485          3,993
Utilization after placement            44.677%      44.780%      45.090%      44.710%
Utilization after the tree             45.025%      45.150%      45.470%      45.080%
Utilization after global routing       46.037%      46.290%      46.490%      46.300%
Buffers after global routing (um2)     119,216      122,559      148,706      118,969
Wire after global routing              6.038e6 um   5.903e6 um   6.321e6 um   5.762e6 um
Setup slack at ss, global route        +4.565 ns    +0.111 ns    +4.668 ns    +0.440 ns
Hold slack at ff, global route         +0.417 ns    +0.492 ns    +0.356 ns    +0.061 ns
Insertion at ss after the tree (1)     5.170 ns     5.551 ns     5.105 ns     5.501 ns
Trunk spread at ss after the tree (1)  0.161 ns     0.154 ns     0.338 ns     0.157 ns
Combine flop box after the tree (mm)   1.79 x 2.27  1.91 x 2.45  1.80 x 1.72  1.90 x 2.44
=====================================  ===========  ===========  ===========  ===========

(1) Placement parasitics.

t1 shortened the wire by 9% and kept none of the placer's buffers, but the
one repair on the final placement inserted 4,270 buffers (98,000 um2 of
buffers, against 92,255 um2 in r16) and resized 4,527 cells. The tree and
global routing then added 119,966 um2, against 107,987 um2 in r16. Its
setup slack at global routing fell from +4.565 to +0.111 ns at ss. The
repair after placement mends slew and load only, so the critical nets no
longer get the buffers that the placer's timing iterations had kept.

t3 did not pack the logic. The placer answered the higher target with
routability inflation of 94% of the cell area, against 37%, so the cells
spread as before and the wire grew by 7%. The buffer area after global
routing rose by 29,490 um2.

t4 gave the shortest wire (HPWL 3.075e6 um, and 5% less wire than r16
after global routing), but the repair after placement again buffered the
final placement in full (3,993 buffers), and the repair at global routing
resized 11,010 cells for slew against r16's 8,649. Its setup slack at
global routing fell to +0.440 ns at ss, and hold slack stayed at +0.061 ns
at ff, under the hook's 0.25 ns margin.

Result
------

No trial reduced the final cell area. The three move utilization after
global routing by +0.25 to +0.45 points against r16, and global routing
adds 80,996 to 97,141 um2 in the trials (80,380 um2 in r16), because it is
set by the slew limit on the long nets between the macros at the edges
of the L and the logic between them, by the shift-hold delay cells and by
the antenna diodes. The utilization row in ``signoff/pending`` stays open
with r16's 46.044%.

What was not done
-----------------

No trial was routed, extracted or signed off, and the GRT figures are the
flow's own estimates. The planned trial t2 (a smaller slew margin at
global routing) was dropped on the slew figures above. The driver script
was edited while t4 was in global routing, so its log ends with a false
failure after the stage had written its database; t4's figures at global
routing were taken afterwards with the same two commands. Synthesis for area
was not tried: the flow already maps with ABC's area script.

Router probe on the routed database
-----------------------------------

The routed-database repair has been off since run r11, where a new
session on the routed block could not route (DRT-1231, then DRT-1010 on
untouched nets). The probe ``trial/eco_probe.tcl`` (branch ``trial-r18``,
commit ``d9b6672``) tried it again with the installed router on run r16's
``5_route.odb`` at eight threads. It removed the fillers, resized twenty
``buf_2`` cells to ``buf_4`` with every other cell locked, legalized them,
removed the wires of their 40 nets and routed. The first route stopped 70%
into its first pass::

   [ERROR DRT-1231] Pin u_combine.write_row\[24\]$_DFFE_PN0P_/RESET_B does not have access point

That flop was neither resized nor moved. The probe then removed the wires
of the pin's net and routed again, as the tool notes advise. The second
route started over on the whole block: its violation counts after the
first three passes (64,907, 43,298 and 41,078) follow those of run r16's
own first route (64,457, 43,946 and 40,707). It stalled at 221 after
its eighth pass and ended after 64 passes (42 minutes) with 219
violations, where run r16's route had reached 0::

   Viol/Layer        met1   met2   met3
   Metal Spacing        0      5    167
   Short               21     13     13

So a repair on the routed database still cannot be routed clean in a new
session, and the repair stays at global routing with its margins. The
probe wrote no database.
