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

At ff the same tree gives 2.036 ns of insertion, 0.177 ns of skew and a
trunk spread of 0.156 ns, all passing.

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

Sign-off
--------

``SIGNOFF_ARGS="-j 12 --record" bash scripts/signoff_all.sh`` (the script
behind ``make signoff``) ran on this build: ``make final`` found every
stage current, the supply feed points regenerated from ``6_final.odb`` equal
the committed ones (only the generator line changed), and the whole
``signoff run`` followed in func and shift at ss, tt and ff. Its items
against run r09:

==========================================  ==============================  ==============================
Item                                        r09                             r10
==========================================  ==============================  ==============================
Setup, func, ss                             -2.79 ns, 148 endpoints         -0.481 ns, 1 endpoint
Hold, func, ss / tt / ff                    -0.12 ns, 87 endpoints (ff)     -0.059 / -0.048 / -0.042 ns (1 / 6 / 17)
Hold, shift, ss / tt / ff                   -4.05 ns, 544 endpoints         -0.303 / -0.176 / -0.140 ns (9 / 13 / 28)
Slew over 1 ns at ss                        1,018 pins                      587 pins
SRAM dout over 27.56 fF                     252 pins                        43 pins
Antenna nets                                1,261                           164
Clock-pin slew at tt over 150 ps            3,530 of 8,237 pins             1 of 8,232 (234 ps, clk_dmd tree)
Port skew, shift                            4.21 ns                         passes
Supply pins on no net, IR drop              1,556 pins; not computed        pass; pass
RTL against the final netlist               19 registers differ             pass
==========================================  ==============================  ==============================

DRC passed 3 of 3 (SRAMs as the kit's black boxes, density not checked)
after 69 minutes, and LVS 10 of 10. Power on the workload is 82.41 mW. The
verdict line:

::

   SIGNOFF FAIL hsdsch_harq (not signed off): 22 passed; failed: rtl, grid, ir, rebuilt; open: antenna, slack, clocks, electrical

rtl, grid and ir failed only on their pending rows from r09 ("nothing fails
under the pending row"), which were then removed, and rebuilt because the
Liberty models were committed after the run started. No run has confirmed
those four since.

The one setup endpoint is the hresetn path named above. The shift-mode hold
misses are into the first stages of the descriptor and intake FIFO pointer
synchronizers, which the scan-leg balance brought from -4.05 ns to -0.30 ns.
The new electrical item is port_buffers: scan_in[1] and scan_out[1] reach
logic with no buffer between.

Repair on the routed database
-----------------------------

``make eco-route`` with sign-off's ss and ff parasitics read the figures
above exactly (setup -0.480 ns at ss, hold -0.059 and -0.042 ns, 587 slew
and 43 capacitance violations), then resized 107 cells, inserted 89 buffers
in 201 nets and 6 hold buffers. Its detailed route stopped at once:

::

   [ERROR DRT-1231] Pin u_readout.g_stream\[0\].head_hot\[22\]$_DFF_PN0_/RESET_B does not have access point

That pin's net was not touched by the repair. The known cure is to destroy
the wires of such nets as well and route again; it has not been run, so no
repaired figure exists for r10.
