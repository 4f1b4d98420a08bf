===========================================================================
Run r19: rebuild on a new machine, and express lines in the clock tree
===========================================================================

Run r19 has two parts. The first is ``make final`` from an empty build
folder at ``4f5ae90`` (twelve threads), because the build folders of the
earlier runs were gone, followed by ``make signoff`` on that build. The
second is three measurements on r19's tree-stage database that test one
more way to shorten the clk_core insertion at ss: a lower bound for the
floorplan as placed, express lines from each region root to the first level
above the leaves (trials x1 and x2), and the stages of each branch's latest
leaves before and after. The trial code is on branch ``trial-r19`` (commits
``97901bd`` and ``a51f310``). Main still builds run r16's layout.

Rebuild
-------

The checkout was laid anew on a replaced machine, with none of the earlier
build folders. ``make final NUM_CORES=12`` rebuilt every stage from the
committed files in 128 minutes (synthesis 4.5 minutes, global placement
20, tree 9.5, global routing with its repair 45, detailed routing with the
antenna rounds 40; the router ended with 0 violations and 4,814,693 um of
wire). The tree hook's figures equal run
r16's: insertion at ss with placement parasitics 5.170 ns, skew 0.283 ns.

``make signoff SIGNOFF_ARGS="-j 6"`` at ``334c321`` on that build took 42
minutes, with the hand-off views built again and the supply feed points
equal to the committed copy::

   SIGNOFF PASS hsdsch_harq: 31 passed; not applicable: frozen, levels, faults
   clock-check      CLOCK CHECK FAIL: 10 of 11 checks passed on build/flow/results/sky130hd/hsdsch_harq/base/6_final.odb; missed: insertion/ss
   floorplan-check  FLOORPLAN CHECK FAILED: 4
   signoff-all: 6 passed, 2 failed

(The hand-off step ran this time, because the views did not exist, and
counts as a sixth pass; at ``1267e83`` the views were current and the
summary read 5 passed, 2 failed for the same checks.) Every figure equals run r16's:

======================================  ====================  ====================
Figure                                  Run r16               Run r19
======================================  ====================  ====================
Setup func ss / tt / ff (ns)            +1.164 / +4.245 /     +1.164 / +4.245 /
                                        +4.798                +4.798
Hold func ss / tt / ff (ns)             +0.585 / +0.277 /     +0.585 / +0.277 /
                                        +0.142                +0.142
Setup shift ss / tt / ff (ns)           +20.372 / +21.593 /   +20.372 / +21.593 /
                                        +22.093               +22.093
Hold shift ss / tt / ff (ns)            +0.464 / +0.186 /     +0.464 / +0.186 /
                                        +0.064                +0.064
clk_core insertion ss / ff (ns)         4.903 / 1.770         4.903 / 1.770
Skew ss / ff (ns)                       0.468 / 0.159         0.468 / 0.159
Trunk spread ss / ff (ns)               0.277 / 0.062         0.277 / 0.062
Clock-pin slew at tt                    128 ps                128 ps
Utilization over the L                  46.044%               46.044%
Cells (synthesis)                       67,044                67,044
======================================  ====================  ====================

So ``make`` rebuilds run r16's layout from the committed files on a new
machine at twelve threads, and the figures that the README gives for r16
stand for r19 too.

Lower bound at the floorplan as placed
--------------------------------------

``trial/insertion_floor.tcl`` takes one leaf at a time off r19's tree and
feeds it from the clk_core mux by a line that carries nothing else: a copy
of its branch's gate beside the mux, then ``clkbuf_16`` repeaters at a
fixed spacing along the L that keeps clear of the SRAMs. The latest arrival
at the leaf's sinks is read at ss with placement parasitics and the
constraints' derate, and the leaf goes back on its tree before the next
(the first leaf reads 5.054 ns before and after). It ran on the three
leaves of each branch farthest from the mux and on all twenty SRAM leaves,
at four spacings. The latest of each branch (ns):

=========  =========  =======  =======  =======  =======  ========
Branch     Distance   Tree     1000 um  1600 um  2400 um  3400 um
=========  =========  =======  =======  =======  =======  ========
intake     1,674 um   5.054    2.318    2.318    2.101    2.101
readout    2,515 um   4.956    2.843    2.623    2.623    2.395 (1)
combine    3,715 um   5.140    3.461    3.246    3.042    3.042
output     2,964 um   4.962    3.014    2.803    2.803    2.567 (1)
free       1,737 um   5.181    2.214    2.214    1.997    1.997
=========  =========  =======  =======  =======  =======  ========

(1) One stage over the whole distance: the slew at the leaf input reaches
0.840 and 0.996 ns against the constraints' 1.0 ns, and 1.037 to 1.136 ns
on four combine SRAM leaves at this spacing, so 3,400 um is not a usable
spacing. "Tree" is the same leaf's arrival on r19's tree.

The farthest sink is IR bank 6's ``clk1`` leaf, 3,715 um from the mux, and
no line reaches it before 3.042 ns. That figure has no branching at all: a
real tree hangs 7,682 sinks on such lines, and each level that shares a
line adds a loaded stage. Design review DR-19 put the ideal tree at 3.6 ns
(3.8 ns with the derate) from 0.53 to 0.59 ns per mm; the probe agrees with
it once one local level of about 0.6 ns is added to 3.042 ns. The 3.5 ns
limit is therefore about 0.46 ns above the best that a line alone gives at
this floorplan.

Express lines (trials x1 and x2)
--------------------------------

``trial/leaf_paths.tcl`` reports, for each branch, the leaves that arrive
latest before their balance pads, with the clock arrival at the input of
each cell above them. On r19's tree (rows from the combine and readout
branches, arrival at each cell's input, ns at ss):

=======================  ======  ======  ======  ======  ======  ======
Path                     Gate    Delay   Root    Level2  Level1  Sinks
=======================  ======  ======  ======  ======  ======  ======
combine, l0_38           1.395   n/a     1.959   2.598   3.435   5.045
readout, l0_144          1.556   1.846   2.100   2.618   3.627   5.032
=======================  ======  ======  ======  ======  ======  ======

Every level spans its region: the level-2 buffer takes 0.64 and 0.52 ns,
the level-1 buffer with its leaf 1.61 and 1.41 ns. The trials replaced the
levels above the first with express lines: each first-level buffer farther
than 600 um from its region root is fed by its own chain of ``clkbuf_16``
from beside the root, one per 2,400 um (``HARQ_EXPRESS_SPACING``), and the
nearer ones hang on the root. Readout got 9 lines and 10 loads on its root,
combine 4 and 7, free 1 and 1. Trial x1 also set the SRAM spines to one
repeater per 2,400 um; an integer division in that setting gave the two
spines over 2,715 and 2,994 um one repeater where they needed two. Trial x2
corrected it (commit ``97901bd``). Both ran ``make cts`` from a copy of
r19's placement at four threads, and ``make clock-check`` then read the
tree-stage database with placement parasitics.

=======================  ======  ======  ======  ======  ======  ======
Path (trial x1)          Gate    Delay   Root    Line    Level1  Sinks
=======================  ======  ======  ======  ======  ======  ======
combine, l0_60           1.395   n/a     1.975   2.829   3.859   5.107
readout, l0_168          1.565   1.860   2.119   3.044   3.890   5.039
=======================  ======  ======  ======  ======  ======  ======

The root now drives the line heads and the near first-level buffers over
up to 600 um and takes 0.85 to 0.93 ns, the line stage takes 0.85 to 1.03
ns, and the first level with its leaf 1.15 to 1.25 ns. What the lines save
in levels, the loaded root and the long line stage spend again.

==========================  =========  ========  =========  =========
Clock check, ss             r19 tree   x1        x2         Limit
==========================  =========  ========  =========  =========
Insertion (ns)              5.170      5.179     5.179      3.5
Skew (ns)                   0.283      0.327     0.327      0.6
Trunk spread (ns)           0.161      0.170     0.170      0.3
Latest per branch before    5.164      5.143     5.143
regional delay (ns)
==========================  =========  ========  =========  =========

Both trials pass every other clock check (ff insertion 2.003 ns, tt
clock-pin slew 127 ps) and miss insertion by the same margin as r19's tree.
The x2 tree was not taken to routing. What limits it: with real loads a
``clkbuf_16`` stage takes 0.5 to 1.0 ns at ss, the gates see the clock
1.4 to 1.6 ns after the port, and a gate, a root, one spanning stage, a
first level and a leaf remain below each gate whatever carries the
distance, so a tree for this floorplan lands near 5 ns with placement
parasitics (4.9 ns extracted in r16). Reaching 3.5 ns would need the
farthest clk_core sinks within about 3 mm of the clk_core pin (DR-19) and
fewer loaded stages than this sink count allows at ss.
