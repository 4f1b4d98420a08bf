===========================================================================
Run r23: release 1.2 ECO with the erased flags buffered
===========================================================================

Run r23 is ``make eco NUM_CORES=12`` at ``ec58d2a`` on run r20's routed
database. It differs from run r22 in one point of the patch: run r22's
sign-off run failed the electrical check on the erased flag of stream 2,
lane 2, whose ``sdfxtp_1`` drove a new branch of about 250 um to the patch
(107.8 fF against 102.5 fF, slew 1.573 ns against 1 ns at ss). Each patch
now reads its erased flag through a ``buf_2`` placed beside the flag's
register, so that the register's net gains one buffer input, and the
buffer drives the long branch. The route is run r22's held-wire route
(record ``r22_saturation_eco_route.rst``).

Patch and route
---------------

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
Patch and placement                    27 cells (nine each of buf_2, nor4_1,
(``eco/saturation_eco.tcl``)           a21o_1), 3,115 fillers taken out within
                                       20 um of the 18 anchor registers, 81
                                       nets without wires
Round 1 (``eco/hold_route.py``)        37 released nets crossing a new cell on
                                       li1 or met1 rerouted from the start, 118
                                       nets, 20 passes: 8 violations, six held
                                       nets among them
Round 2                                124 nets, 20 passes: no violation
Antennas                               four routed nets over the rule; ten
                                       diodes added (two on the clock leaf net
                                       ``clock_tree_output_l0_3_net``), routed
                                       with no violation and no antenna left
Splice (``eco/splice_eco.tcl``)        124 nets drawn again, ten diodes placed,
                                       no antenna violation on the routed nets
=====================================  ==========================================

The 124 routed nets are 81 changed nets and 43 released ones, four of them
clock leaf nets (``clock_tree_output_l0_1_net``, ``clock_tree_output_l0_3_net``,
``clock_tree_combine_l0_75_net``, ``clock_tree_combine_l0_88_net``). The
whole ``make eco`` took 19 minutes at twelve threads: placement to 11:25,
round 1 to 11:31, round 2 to 11:35, splice to 11:37, and the flow's fill,
report and GDS to 11:42.

Hand-off views and the clk_core trunk
-------------------------------------

``make eco-handoff`` at twelve threads took 8.5 minutes (HANDOFF PASS),
and ``make eco-liberty`` copied the models to ``eco/liberty``. Against
release 1.1's views (``make handoff`` on run r20), every trunk and gate
figure is equal except:

============================  ==================  ==================
Figure                        Release 1.1 (r20)   Release 1.2 (r23)
============================  ==================  ==================
Output region sinks           452                 454
Output region min, ss / ff    4.694 / 1.664 ns    4.693 / 1.663 ns
Output region max, ss / ff    4.821 / 1.711 ns    4.820 / 1.710 ns
Combine region min, ss / ff   2.890 / 1.042 ns    2.889 / 1.041 ns
============================  ==================  ==================

The gate arrivals spread over 0.277 ns at ss and 0.063 ns at ff in both
releases. No clock cell was added, moved or changed. The output region's two more
sinks match the two antenna diodes on its leaf net
``clock_tree_output_l0_3_net``, the only loads added behind that gate, and
the 1 ps shifts follow from the four rerouted clock leaf nets and those
diodes.

Sign-off
--------

``signoff run signoff/hsdsch_harq_eco.toml -D variant=eco -j 8 --record``
at ``ec58d2a`` on run r23's database: the flag net passes now, and the
electrical check fails at ss in both modes on another tap, D3 of stream 0,
lane 0 (the D net of ``u_combine.cmb_value[3]``), which an ``a21oi_1``
185 um from the patch drives::

   FAIL  electrical   15 of 19 items passed
         slew: 3 pins over; worst eco_sat_s0_l0_detect/C 1.522 ns (at most 1)
         capacitance: 1 pins over; worst _100196_/Y 46.22 fF (at most 44.87)

Every check that had finished when run r24's build replaced the database
passed: lock, rebuilt, design, size, bench (18 of 18), structure, coverage,
antenna, equiv (6 of 6), crossings, gatesim (24 of 24), frozen (8 of 8),
placement, grid, parasitics, slack (42 of 42), macros, corners, power,
mutants, clocks, exceptions, constrained, sdc, ir and routing. The run
was stopped in its drc check, after run r24's build had replaced the
database, so it gave no verdict line. Run r24 buffers the distant
gate-driven data taps as well.
