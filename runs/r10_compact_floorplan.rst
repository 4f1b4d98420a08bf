=====================================================
Run r10: the 10.1 outline with every SRAM at an edge
=====================================================

Flow variant ``base`` was built by ``make`` from the frozen RTL at eight
threads, on the outline of specification section 10.1 (box 3,190 x 3,077
um, notch 1,276 x 1,384 um). Variants ``b`` and ``c`` share its synthesis
and branch off at the tree and at the floorplan, to measure two other clock
structures. Figures are at ss with placement parasitics unless a line says
otherwise.

Floorplan and placement
-----------------------

The SRAMs stand at the outer edges of the L: the TTI column on the south
half of the west edge, three IR banks in the arm (two on its north edge,
one below the second) and four on the south and east edges of the band
under the notch. Halos are 20 um, with soft blockages over the channels and
the strips between macros and core edges, and the placement density is
0.55. Synthesis gave 67,054 cells. Global placement took 56 minutes and the
resizer's repair 9 more. The logic lies in one area of about 1.7 x 1.9 mm
between the macros (``layout_place.png``).

``make check-floorplan`` on ``4_cts.odb`` passes every outline, notch,
macro, pin and scan check, and fails four:

::

   FAIL  utilization over the L 45.047% is 45.0% within 0.047 points
   INFO  region    flops srams  other                  flop box (um)    width   height
   INFO  intake      636     3      0                635 16 987 1542      352     1526
   INFO  readout    4658     3      0              640 215 1806 2010     1166     1795
   INFO  combine    1868    14      0              605 188 2329 2358     1724     2171
   INFO  output      452     0      0            1610 1148 1904 1972      293      824
   INFO  free         48     0      0              636 245 1410 1575      775     1330

The intake, readout and combine flops exceed the 1.1 mm box, because their
read-data and write-side registers follow the macros, which stand at the
edges 1 to 2 mm apart. Only the output region, which owns no macro, fits.
Utilization is held on the routed database; the figure above is after the
tree.

Clock
-----

Three trees were built on this placement and one on the inward bank plan.
The figures are from each tree stage's own report (r10 first attempt, r10b,
r10c) or from ``make clock-check`` (r10 final).

=====================  ==========  ========  ===========  ============================================
Tree                   Insertion   Skew      Trunk        Structure
=====================  ==========  ========  ===========  ============================================
r10, first attempt     5.954       0.424     2.13-2.22    gates at the centroids, trunk pads in the trunk hook
r10b                   6.430       0.315     1.29-1.38    gates at the sink box corner nearest the pin
r10, final             5.381       0.478     1.40-1.56    gates at the centroids, trunk trimmed after the trees
r10c                   5.639       0.346     1.45-1.60    IR banks inward, final r10 hooks
=====================  ==========  ========  ===========  ============================================

In the first attempt the gates' trunk arrivals rose from 1.28-1.54 ns to
1.61-2.17 ns once the trees hung on them. Only the branches that the trunk
hook had padded moved, so the pads were taken out and the trim in the
balance hook alone balances the gates after the trees. That lowered every
gate to 1.40-1.56 ns and the insertion by 0.57 ns. Moving the gates to the
point of each region's box nearest the clock pin (r10b) shortened the trunk
to 1.3 ns but lengthened every tree below it, for 0.48 ns more. The inward
bank plan (r10c: five IR banks in two columns in the band's south-east, two
across the arm's south half, every IR clock pin within about 3 mm of the
clk_core pin) was placed again and given the final hooks. Its latest sink
before the regional balance came at 5.474 ns against 5.144 ns on r10, so it
was not routed. Its placement and tree were stopped after the tree's balance
report; neither was checked further.

The final tree, stage by stage for the combine region's latest sink
(``make clock-check`` on ``4_cts.odb``):

::

   combine  stages to u_ir_buffer.g_bank[3].u_bank.u_macro/clk0, 5.131 ns
     port to mux output                     0.489
     trunk, 1 cells                         0.907
     gate                                   0.569
     clock_tree_combine_root                0.640  clkbuf_16
     clock_spine_combine_25                 0.622  clkbuf_16
     clock_spine_combine_26                 0.492  clkbuf_16
     clock_leaf_pad_121                     0.995  clkdlybuf4s50_2
     clock_leaf_pad_309                     0.194  clkbuf_2
     clock_tree_combine_l0_sram13           0.224  clkbuf_8

and the check's verdicts:

::

   CLOCK insertion ss FAIL: 5.381 ns over 7682 sinks, 0 without arrival (limit 3.5)
   CLOCK skew      ss PASS: 0.478 ns (limit 0.6)
   CLOCK trunk     ss PASS: 0.159 ns spread over 4 gates (limit 0.3)
   CLOCK gating    ss PASS: 99.4% of 7662 flops (limit 90%), 20 of 20 SRAM clock pins, 0 untraced
   CLOCK enable    ss PASS: worst setup 7.369 ns, worst hold 4.378 ns, 0 untimed
   CLOCK slew      tt PASS: 122 ps worst, 0 of 7682 sinks over, 0 without arrival (limit 150 ps)

Ten of eleven checks pass. Balance cells make up much of each latest path:
1.19 ns of leaf pads on the combine path above, and eight clkbuf_4 stages
(1.89 ns) after the output gate, whose path is the latest at 5.381 ns.
That regional step was sized at 0.2 ns a stage against the 0.23 to 0.25 ns
measured here, so the output and intake regions overshoot their
target (about 5.06 ns) by about 0.3 ns. Without its balance cells the output path takes
3.49 ns; the combine path to the far IR clock pins, through spines of two to
four clkbuf_16 from the region root, sets the target that the rest are
padded to. The scan-leg delay put the clk_dmd and hclk trees under scan_clk
0.071 and 0.058 ns ahead of the clk_core mean at ss, with seven delay cells.

Global route
------------

Global routing converged with no overflow in 15 extra iterations. The first
attempt stopped in the project's repair hook, because repair_design could
not buffer ahead of the dont_touch SRAM read-data buffers (RSZ-3006); they
are now freed while it runs. The repair then fixed 122 slew and 62
capacitance violations (278 buffers) and 27 hold endpoints. After repair:

::

   worst slack max -0.68
   worst slack min 0.05

The one setup endpoint is ``u_core_sees_resets.sync_q[0]``, fed from the
hresetn port with 11 ns of input delay against a one-period bound. About
40 SRAM read-data pins of one TTI and one IR bank, whose pins face a
channel, still load 0.10 to 0.14 pF against 0.0276 pF: their buffers did
not survive to this stage, and repair placed its own 80 um away. Antenna
repair inserted 145 diodes and 969 jumpers, and left 2 nets (4 pins).

Detailed route
--------------

Detailed routing ended with no violation after 101 minutes at eight threads
(5.2 GB), while other runs shared the machine:

::

   iteration   0       1       2       3      4     5     6    7    8    9
   violations  63,342  42,298  40,757  7,721  894   109   12   10   10   0

The antenna check after routing found 164 nets (170 pins), against 1,261
nets on run r09, where diodes were not placed at all.
