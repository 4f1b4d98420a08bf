===========================================================================
Run r27: release 1.4, clock ECO on release 1.3's database
===========================================================================

Run r27 lowers clk_core insertion at ss on the layout of release 1.3 by an
ECO, and measures what sky130hd drivers reach at the SRAM address and mask
pins. It has four parts: trials on a copy of run r26's database with its
sign-off SPEF, ``make final NUM_CORES=12`` at ``d57cda4`` (release 1.3's
flow, whose SDC changed in a comment only), ``make clock-eco`` on that
database, and ``make signoff`` on both releases.

Cause
-----

The clock check of run r26 on its sign-off extraction read::

   clock: intake      636    4.810    4.926      3    4.805    4.931
   clock: readout    4659    4.524    4.925      3    4.598    4.749
   clock: combine    1868    4.421    4.767     14    4.407    4.793
   CLOCK insertion ss FAIL: 4.931 ns over 7683 sinks, 0 without arrival (limit 3.5)

The tree hook pads each region to the latest one with regional delay
stages, sized from placement parasitics (``flow/clock_balance.tcl``). It
gave the intake region two clkbuf_4 stages and the readout region one, and
on the extracted layout these two regions ended 0.13 ns after the combine
region that they were padded to.

Trials
------

Each trial read run r26's database, the sign-off SPEF of one corner and
the mode's SDC in a session of its own, changed the stages, and read the
worst slack and the arrival at the two latest sinks of r26 (the intake
SRAM's clk0 and the readout flop ``u_issue.offset[63]``). Parasitics of
the changed nets are those of run r26, which is exact for a resize and
leaves out the merged net for a removal.

=================================  ==========  ==========  =============  =============
Change                             Intake ss   Readout ss  Hold func ff   Hold shift ff
=================================  ==========  ==========  =============  =============
None (run r26)                     4.931       4.925       +0.169         +0.099
Stages removed, one per region     4.687       4.691       +0.178         +0.025
All three stages as clkbuf_8       4.884       4.901       +0.174         +0.093
All three stages as buf_4          4.844       4.881       +0.186         +0.084
All three stages as buf_8          4.791       4.860       +0.192         +0.080
Intake buf_8, readout buf_16       4.791       4.903       +0.194         +0.099
=================================  ==========  ==========  =============  =============

Removing a stage moves the mean register arrival of clk_core, to which
the port budgets of both modes are tied, and the shift-mode port hold at
ff fell to 0.025 ns (dmd_llr[0] to u_dmd_if). A larger stage drives the
region root no faster, since its input loads the gate more. Resizing the
three stages to buf_8 was chosen: it keeps every net and sink and changes
three cells.

ECO trials
----------

``make clock-eco-run`` on a copy of run r26's database (variant
``clock_eco_trial``, four threads) took 15 minutes: the stages resized
and legalized (403 fillers taken out near them; the stages moved 6.9 to
11.0 um along their rows, one of them to the next row), the five nets on their pins routed in the scratch session with
three released nets that crossed a resized stage, a second round with
three more that blocked a changed net, 11 diodes on one rerouted net, and
the splice.

The sign-off run on that database (``--only logic,timing,layout,decks``)
failed routing and LVS on one short::

   fail rules/Short/met1: 1 in .../routing/violations.txt: clk_intake and u_intake.read_addr[14] at 799.118 735.930 um
   fail shorts: 1 shorts: u_intake.read_addr[14] [_097279_/Y (799.48, 741.20)] with clk_intake [clock_delay_intake_1/X (795.80, 743.92)]

The held net u_intake.read_addr[14] ends in a met1 RECT patch of 0.34 by
0.14 um at a flop's D pin (x 798.805 to 799.145 um), and the rerouted
clk_intake put a via1 at x 799.090 um. The scratch session had turned the
held nets' wires into fixed shapes from OpenDB's path iterator, which
leaves RECT patches out, so the router saw no metal there.
``eco/hold_route.py`` now reads each wire's patches with the wire decoder
and holds them too (4,981 patch shapes more). The second trial routed the
same 11 nets and passed every check of the same sign-off run (23 passed,
among them routing, LVS, DRC, frozen and slack).

Rebuild of release 1.3
----------------------

The comment change in the SDC cleared every stage of the flow, and ``make
final`` rebuilt release 1.3's database at twelve threads in 133 minutes.
The DEF written from its ``6_final.odb`` equals, byte for byte, the DEF
written from run r26's, as do the ``.odb`` files of synthesis, floorplan,
placement and the tree. The ``5_1_grt.odb`` files differ in their bytes
while their DEFs are equal, and the GDS files differ in their bytes
(KLayout writes the date into the header); neither was examined further.

Results
-------

``make clock-eco`` on the rebuilt database took 24 minutes at twelve
threads and routed the same 11 nets with the same 11 diodes as the second
trial; the DEF of its ``6_final.odb`` equals the trial's. ``make
clock-eco-handoff`` and ``make handoff`` (HANDOFF PASS each) wrote the
views of both databases; the models of release 1.3 equal those committed
from run r26. ``make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 6"
SIGNOFF_ECO_ARGS="-j 6 --record"`` at ``befc801`` then took 43 minutes::

   signoff-release-1.3            SIGNOFF PASS hsdsch_harq: 31 passed; not applicable: frozen, levels, faults
   sram-slew-release-1.4          SRAM SLEW CHECK PASS: worst 0.115 ns at u_ir_buffer.g_bank[2].u_bank.u_macro/addr1[8], 0 of 220 pins over 0.150 ns, parasitics extracted (ss_100C_1v60.spef)
   clock-check-release-1.4        CLOCK CHECK FAIL: 10 of 11 checks passed on build/flow/results/sky130hd/hsdsch_harq/clock_eco/6_final.odb; missed: insertion/ss
   signoff-all: 13 passed, 3 failed
   failed steps: clock-check-release-1.3 signoff-release-1.4 clock-check-release-1.4

The release 1.4 sign-off run gave no verdict: the kernel's out-of-memory
killer stopped its Python process (14.4 GB resident) while the release 1.3
run shared the machine, after 24 checks had passed (lock, rebuilt, design,
size, structure, equiv, crossings, placement, coverage, bench, antenna,
frozen, gatesim, grid, macros, parasitics, electrical, corners, slack,
power, constrained, clocks, exceptions, sdc). The release run then ran
alone on the same database:

::

   SIGNOFF FAIL hsdsch_harq_clock_eco (not signed off): 31 passed; failed: record; not applicable: levels, faults

Every check of the design passed, DRC and LVS among them. The record check
failed because runs/signoff.csv had no row for the ECO configuration, whose
run with ``--record`` inside ``make signoff`` had been stopped. A run with
``--record`` on the same database was started afterwards and was stopped
before it ended, so release 1.4 has no SIGNOFF PASS yet; that run and a
new release run are the next work.

The figures of the two releases are listed below (clock check and
sign-off runs on each database's own extraction).

=================================  ==============  ==============
Figure                             Release 1.3     Release 1.4
=================================  ==============  ==============
Insertion at ss / ff (ns)          4.931 / 1.778   4.861 / 1.757
Skew at ss / ff (ns)               0.523 / 0.174   0.454 / 0.153
Trunk spread at ss / ff (ns)       0.195 / 0.062   0.194 / 0.062
Setup, func ss (ns)                +1.158          +1.206
Hold, func ff (ns)                 +0.169          +0.182
Hold, shift ff (ns)                +0.099          +0.086
Power on the workload (mW)         83.31           83.32
SRAM pin slew at ss (ns)           0.115           0.115
Utilization over the L, final      46.050%         46.050%
=================================  ==============  ==============

The setup slack rises because the port budgets count from the mean
register arrival, which the faster stages bring forward. The shift-mode
port hold at ff falls by the same move.

SRAM address and mask pins
--------------------------

``make sram-pin-drive`` (``scripts/sram_pin_drive.tcl``) drives one addr0
pin of the kit's SRAM at ss from each chain, with the 2.2 to 6.6 fF of
wire that the 220 pin nets carry in run r26's sign-off SPEF. OpenSTA
reads the pin's slew in the SRAM Liberty's 10% to 90% measure, 4/3 of
the driver's slew in the cells' 20% to 80%. The output, in ns::

   chain                   wire fF   driver      pin
   buf_4                       0.0   0.0615   0.0820
   buf_16                      0.0   0.0481   0.0641
   clkinv_8-clkinv_16          0.0   0.0340   0.0454
   bufinv_16                   0.0   0.0479   0.0639
   buf_16-inv_16               0.0   0.0319   0.0425
   buf_16-clkinv_16            0.0   0.0293   0.0390
   clkbuf_16-clkinv_16         0.0   0.0299   0.0399
   buf_16-clkinv_16            2.2   0.0312   0.0415
   buf_16-clkinv_16            6.6   0.0352   0.0469
   buf_4                       6.6   0.0873   0.1164

Of these chains, a clkinv_16 after a buf_16 or a clkbuf_16 meets the
0.04 ns, and only at a bare pin. With the wire of the routed nets none of them meets it, and
the pins stay as built with the kit's limit listed as missed. These
chains are not the fastest: run r28 measures chains of two clkinv_16,
which meet the limit up to about 4 fF of wire. Wire resistance is left out of
these figures.

Not checked
-----------

* The release 1.4 sign-off run inside ``make signoff`` gave no verdict
  (out of memory); the release run stands in for it, on the same database
  and configuration, but outside the one ``make signoff`` call.
* ``make signoff`` ran on databases built in this checkout, not from a
  clean checkout.
* ``make final`` reran the final report and the GDS merge of release 1.3
  on each call although every stamp was current; the DEF was not
  compared again after those reruns.
* The figures of ``make sram-pin-drive`` leave out wire resistance and use
  the SRAM's typical Liberty at ss, as every SRAM figure here does.
* The ``5_1_grt.odb`` bytes of the rebuild differ from run r26's, with
  equal DEFs; the difference was not looked into.
