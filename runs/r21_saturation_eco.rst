===========================================================================
Run r21: release 1.2 saturation ECO on run r20's routed database
===========================================================================

Run r21 applies ``eco/saturation_eco.tcl`` (``make eco``) to run r20's
``6_final.odb``, which is release 1.1's layout. The patch itself is
described in the release notes, section 2.2.

Patched synthesis and logic
---------------------------

``make eco-synth`` synthesized the patched RTL with the flow's own settings
in the variant ``eco``: 67,087 cells against release 1.1's 67,044. Before
any layout, the patch script was run on release 1.1's synthesized netlist
(``1_synth.odb``) and compared with that synthesis by ``signoff run --only
equiv`` on a scratch configuration::

   PASS  equiv        6 of 6 items passed, 45 s

The unpatched netlist against the same synthesis failed, and its list of
unproved points names exactly the nine patched registers::

   differs registers u_combine.cmb_value[0]
   differs registers u_combine.cmb_value[5]
   ...
   differs registers u_combine.cmb_value[40]

Placement
---------

On the routed database the script took out 1,457 fillers within 20 um of
the nine bit-0 registers, locked every released cell, and legalized the 18
patch cells beside their registers (the combine logic at about x 1,670 to
1,950 um, y 1,515 to 1,700 um) with one free site on each side. The
legalizer placed all of them, and 72 nets lost their wires: the five D nets
and the erased flag of each value, and the two new nets.

Routing
-------

The detailed route stopped in its first pass::

   [INFO DRT-0164] Number of unique instances = 384.
   [INFO DRT-0157] Number of guides:     650314
       Completing 50% with 363 violations.
       Completing 60% with 363 violations.
   [ERROR DRT-1231] Pin u_combine.write_row\[24\]$_DFFE_PN0P_/RESET_B does not have access point

This is the pin on which run r18's router probe stopped, on a different
change (twenty buffers resized) and on run r16's database. The flop
(``sdfrtp_2`` at 1,777, 987 um, on the 51-pin reset net ``net22824``) lies
660 um from the nearest patch cell, and nothing near it was moved. The
cause is therefore not the patch but the new session itself. The router
reads the released wires back and, in its first pass, rips up and routes
again the nets next to the violations that it finds among them (363 by
half of the pass, where the changed nets alone cannot account for them).
The reset net is among those, and in the new session's pin access that
flop's reset pin has no access point, although the routing session that
made the database routed it. Routing a change on this database in a new
session can therefore not avoid this net.

Two ways round it were tried:

===================================  ===========================================
Attempt                              Result
===================================  ===========================================
``detailed_route -no_pin_access``,   crash in ``GuideProcessor::coverPins``
to reuse the released access         (vector index): the database keeps no
                                     access points to reuse
The reset net's wire removed with    stops later in the first pass (599
the changed nets (the sign-off       violations at 80%) with DRT-1231 on
command's notes on ECOs)             ``u_readout.g_stream[0].head[2]``
                                     RESET_B, another untouched reset pin
===================================  ===========================================

Both stops are on the reset pin of an untouched ``sdfrtp`` or ``dfrtp``
flop, so the fault is general: in a new session the router finds several
hundred violations in the released wires that the routing session did not
report, rips up the nets beside them, and the reset pins of some flops have
no access point in that session. Removing one net at a time does not
converge. The next attempt is the held-wire route of the sign-off command's
notes on ECOs: in a scratch session from the DEF, every released net made
special with its wires as special wires, only the changed nets routed, and
their wires spliced into the patched database. It was not started, for lack
of time in this session.

Not done in this run: the ECO database, its sign-off run, its hand-off
views and ``make signoff`` from a clean checkout. Release 1.2 therefore has
no routed database yet.
