===========================================================================
Run r22: release 1.2 saturation ECO routed with the released wires held
===========================================================================

Run r22 is ``make eco NUM_CORES=12`` at ``866acea`` on run r20's routed
database (release 1.1, rebuilt from an empty build folder). It replaces
run r21's route, which stopped with DRT-1231 on untouched reset pins. The
patch and its placement are run r21's (release notes, section 2.2); the
route is new.

Cause of run r21's stops
------------------------

Two trials on r20's database, both with the patch placed as in run r21,
narrowed the cause:

=========================================  ==================================================
Trial                                      Result
=========================================  ==================================================
Every filler taken out before the route    the first pass stopped with DRT-1231 on
(the released routing session ran before   ``u_combine.write_row[24]`` RESET_B at 60%, with
fill), incremental route of the 72         363 violations, exactly as run r21: the fillers
changed nets, 4 threads                    are not the cause
Every signal wire destroyed, the stored    the router restarted on the whole block (64,194,
guides kept (the sign-off command's notes  42,976 and 41,082 violations after three passes,
on ECOs), 8 threads                        as in the released routing); stopped once the
                                           held-wire route below had routed clean
=========================================  ==================================================

A router started on the routed database reads every released wire as its
own and routes the whole block again in its first pass, ripping up nets
where it reads violations; some reset pins have no access point in that
session and stop it. The fix is to give it no released wire to route.

Held-wire route
---------------

``eco/hold_route.py`` is a scratch session opened from the patched
database's DEF. It takes the fillers out, turns every net except the nets
to route into a special net whose wires and vias become fixed special
shapes (79,469 nets, 1,252,349 shapes, 20 s), and routes only the nets to
route, with the flow's routing layers and global-route adjustments.

* A first trial held every net but the 72 changed ones. It ended with 13
  violations that 64 passes did not remove, 12 of them met1 shorts at the
  new cells' pins, where held met1 wires of other nets (the clock leaf net
  ``clock_tree_combine_l0_88_net`` among them) left the new pins no via
  landing, and one met1 spacing violation beside a changed pin. Nets whose
  li1 or met1 wires cross a new cell are therefore rerouted from the start
  (24 in this run, three clock leaf nets among them), and held nets named
  in a round's violations are rerouted in the next.
* Releasing a held net within the same session gave guides that the
  router called unconnected (DRT-0218), so each round is a session of its
  own, which the Makefile repeats while the script asks for it.

The rounds of run r22:

=====  ===========  ======  ==============  ========================================
Round  Nets routed  Passes  Violations      Then
=====  ===========  ======  ==============  ========================================
1      96           20      6               four held nets among them
                                            (``_015784_``, ``_053321_``,
                                            ``net18311``,
                                            ``clock_tree_output_l0_1_net``),
                                            rerouted in round 2
2      100          20      0               antenna check of the routed nets
=====  ===========  ======  ==============  ========================================

Two rerouted released nets then broke the antenna rule, which their old
wires had met: ``clock_tree_output_l0_3_net`` (met3 side area 598 against
400) and ``net20154`` (met2 side area 1,684 against 400). A trial of the
router's jumper repair (``repair_antennas -jumper_only``) inserted three
jumpers and left both. The flow's own antenna repair (the settings of
``flow/antennas.tcl``) added six ``diode_2`` cells in free sites, moved no
cell, and a second detailed route connected them with no violation and no
antenna left. The splice then placed the diodes where the scratch session
put them (after the fillers there), drew the 100 nets again from the
scratch session's DEF, found no antenna violation on them, and placed
1,462 fillers.

==================================  ======================================
Step (log)                          Time at twelve threads
==================================  ======================================
Patch and placement (5_eco_place)   about 1.5 min
Round 1 (5_eco_hold_route_1)        about 3.5 min
Round 2 and diodes                  about 4 min
Splice and fill (5_eco_splice)      about 1 min
Fill, report, GDS (eco-finish)      about 5.5 min
Whole ``make eco``                  15.6 min
==================================  ======================================

Figures of the sign-off command's [frozen] check (``signoff run --only
frozen`` on run r22's database, against run r20's ``6_final.odb``)::

   pass ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   fail logic: 9 changes: u_combine.cmb_value[0] (its logic differs from
        eco_sat_s0_l0_detect.Y on), ... and 4 more
   figures: cells_added=18 cells_removed=0 cells_resized=0 cells_moved=0
            nets_rerouted=99

The nine logic changes are the nine patched registers, now listed under
[frozen] except with their reason, and the figures are the bounds of the
configuration's goals. The check counts 99 rerouted nets where the script
routed 100; which net it left out was not looked up.

Hand-off views and the clk_core trunk
-------------------------------------

``make eco-handoff`` (7.9 min at four threads) gave HANDOFF PASS. The
trunk as built against release 1.1's (``make handoff`` on run r20):

==========================  ===================  ===================
Figure                      Release 1.1 (r20)    Release 1.2 (r22)
==========================  ===================  ===================
Gate arrivals spread, ss    0.277 ns             0.277 ns
Gate arrivals spread, ff    0.063 ns             0.063 ns
Output region sinks         452                  454
Output region max, ss       4.821 ns             4.820 ns
Combine region min, ss      2.890 ns             2.889 ns
Every other figure          equal                equal
==========================  ===================  ===================

No clock cell moved or changed. The output region counts two more loads:
the two antenna diodes on its leaf net ``clock_tree_output_l0_3_net``. The
picosecond differences come from the three rerouted clock leaf nets and
those diodes. The timing models differ from release 1.1's in the last
digits of their tables.

Sign-off
--------

``signoff run signoff/hsdsch_harq_eco.toml -D variant=eco -j 3 --record``
at ``866acea`` on run r22's database took 67 minutes::

   SIGNOFF FAIL hsdsch_harq_eco (not signed off): 30 passed; failed:
   electrical; not applicable: levels, faults, record

Every other check passed, among them equiv (6 of 6, the ECO netlist
against the patched RTL's synthesis), frozen (8 of 8), bench, slack (42 of
42, setup +1.164 ns, hold +0.064 ns), drc, lvs, antenna and rebuilt. The
electrical check failed at ss in both modes on one net: the erased flag of
stream 2, lane 2 (``u_combine.taken_sum[98]``, driven by an
``sdfxtp_1``), whose new branch runs about 250 um to the patch at its
bit-0 register::

   capacitance: u_combine.taken_sum[98]$_SDFF_PP0_/Q 107.8 fF (at most 102.5)
   slew: 7 pins over; worst eco_sat_s2_l2_detect/D 1.573 ns (at most 1)

Run r23 buffers each patch's erased flag beside its register. The figures
that this run's ``--record`` wrote to ``runs/signoff.csv`` were not kept.
