===========================================================================
Run r24: release 1.2 ECO with the flags and distant data taps buffered
===========================================================================

Run r24 is ``make eco NUM_CORES=12`` on run r20's routed database, with
``eco/saturation_eco.tcl`` as committed at ``f9f8dc3``. It adds one rule
to run r23's patch: a data tap (D1 to D4 of a value) whose driver is a
logic gate, not a buffer, more than 50 um from the value's bit-0 register
is read through a ``buf_2`` beside that gate. Run r23's sign-off run had
failed the electrical check on such a tap (D3 of stream 0, lane 0, from an
``a21oi_1`` 185 um away). The route is run r22's held-wire route (record
``r22_saturation_eco_route.rst``).

Patch and route
---------------

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
Patch and placement                    35 cells: nine each of buf_2 (flag),
(``eco/saturation_eco.tcl``)           nor4_1 and a21o_1, and eight buf_2 at
                                       tap drivers (stream 0 lane 0 bits 1
                                       and 3, stream 0 lane 1 bits 2 to 4,
                                       stream 1 lane 0 bits 1 to 3); 3,342
                                       fillers taken out, 89 nets without
                                       wires
Round 1 (``eco/hold_route.py``)        46 released nets crossing a new cell
                                       on li1 or met1 rerouted from the start,
                                       135 nets: 16 violations, 11 held nets
                                       among them
Round 2                                146 nets: 1 violation, 1 held net
Round 3                                147 nets: no violation
Antennas                               four routed nets over the rule; nine
                                       diodes added (two on
                                       ``clock_tree_output_l0_3_net``, one on
                                       ``clock_tree_combine_l0_77_net``),
                                       routed with no violation and no antenna
                                       left
Splice (``eco/splice_eco.tcl``)        147 nets drawn again, nine diodes
                                       placed, no antenna violation on the
                                       routed nets
=====================================  ==========================================

The 147 routed nets are 89 changed nets and 58 released ones, five of them
clock leaf nets (``clock_tree_output_l0_1_net``, ``clock_tree_output_l0_3_net``,
``clock_tree_combine_l0_75_net``, ``clock_tree_combine_l0_77_net``,
``clock_tree_combine_l0_88_net``). The whole ``make eco`` took 34
minutes at twelve threads, of which about 20 beside run r23's sign-off run at
eight jobs.

Hand-off views and the clk_core trunk
-------------------------------------

``make eco-handoff`` at twelve threads took 8.7 minutes (HANDOFF PASS),
and ``make eco-liberty`` copied the models to ``eco/liberty`` (committed
at ``f9f8dc3``). Against release 1.1's views (``make handoff`` on run
r20), every trunk and gate figure is equal except:

============================  ==================  ==================
Figure                        Release 1.1 (r20)   Release 1.2 (r24)
============================  ==================  ==================
Combine region sinks          2,088               2,089
Output region sinks           452                 454
Combine region min, ss / ff   2.890 / 1.042 ns    2.889 / 1.041 ns
Output region min, ss / ff    4.694 / 1.664 ns    4.693 / 1.663 ns
Output region max, ss / ff    4.821 / 1.711 ns    4.820 / 1.710 ns
============================  ==================  ==================

The gate arrivals spread over 0.277 ns at ss and 0.063 ns at ff in both
releases, and every gate's trunk arrival is equal. No clock cell was
added, moved or changed. The added sinks match the antenna diodes on the
clock leaf nets (one on ``clock_tree_combine_l0_77_net``, two on
``clock_tree_output_l0_3_net``), the only loads added behind those gates,
and the 1 ps shifts follow from the five rerouted clock leaf nets and
those diodes.

Sign-off
--------

``signoff run signoff/hsdsch_harq_eco.toml -D variant=eco -j 12
--record`` at ``f9f8dc3`` on run r24's database took 58 minutes (drc
alone 57)::

   SIGNOFF PASS hsdsch_harq_eco: 31 passed; not applicable: levels,
   faults, record

Its [frozen] figures: cells_added 35, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 144 (of the 147 nets that the script routed;
which three it leaves out was not looked up). Among the 31: bench (18 of 18), equiv (6 of 6), frozen (8 of 8), goals
(11 of 11), electrical (19 of 19), slack (42 of 42), drc (3 of 3), lvs
(10 of 10), antenna, rebuilt (3 of 3), gatesim (24 of 24) and power (82.6
mW on the workload). Its ``--record`` wrote 17 figures to
``runs/signoff.csv`` (rows hsdsch_harq_eco).

The electrical check, which failed in runs r22 and r23, passes with 19 of
19 items. [frozen] passes with the bounds of the configuration's goals.
Worst slack over the paths of the run's timing reports (``setup.rpt``,
``hold.rpt`` of each mode and corner):

=====  ======  ==========  ==========
Mode   Corner  Setup (ns)  Hold (ns)
=====  ======  ==========  ==========
func   ss      +1.164      +0.584
func   tt      +4.247      +0.277
func   ff      +4.799      +0.142
shift  ss      +20.374     +0.464
shift  tt      +21.594     +0.186
shift  ff      +22.094     +0.064
=====  ======  ==========  ==========

Release 1.1 read +1.164, +4.245 and +4.798 ns of setup in func and hold
of +0.585, +0.277 and +0.142 ns in func and +0.464, +0.186 and +0.064 ns
in shift (run r16): the patch leaves the worst paths as they were.

The project's own checks on run r24's database: xcheck PASS on the
patched design, scan shift PASS (8 chains), floorplan check PASSED
(utilization 46.047%, reported), clock check 10 of 11 with the run's SPEF,
insertion at ss 4.903 ns as release 1.1 (the listed miss).
