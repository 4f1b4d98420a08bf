#############################################################
hsdsch_harq Release Notes
#############################################################

=============
1 Release 1.1
=============

Release 1.1 of ``hsdsch_harq`` is commit ``691549a`` on main. It delivers
run r16 (flow variant ``base``), built by ``make`` from the frozen RTL in a
fresh clone, on the 3,190 by 3,077 um outline with every SRAM at an outer
edge of the L. Its release run of the sign-off command gives SIGNOFF PASS.
The project's own checks of that time missed the clk_core insertion at ss,
the utilization on the final database and three region boxes (section 1.4),
so the block does not meet every target of the specification and is not
signed off. Run r19 rebuilt the same layout from an empty build folder, and
every figure equals run r16's (section 1.6).

==============================  ==============================================
Item                            Value
==============================  ==============================================
Release commit                  691549a
RTL                             frozen at commit 0a8edd7
Run                             r16, flow variant ``base``
Rebuilt as                      r19, ``make final`` at ``4f5ae90``
Lanes                           3
Outline                         3,190 by 3,077 um, notch 1,276 by 1,384 um
Die area                        9.816 mm2
Verdict of the release run      SIGNOFF PASS (31 passed)
Verdict of ``make signoff``     at ``cb15cd8``: SIGNOFF FAIL (29 passed;
                                failed: electrical, on a stale pending row
                                only); from ``ec1d499`` on: SIGNOFF PASS
                                (31 passed), own checks 2 failed
==============================  ==============================================

1.1 Changes from Release 1.0
----------------------------

Release 1.0 was commit ``e837b07`` (run r14). Release 1.1 differs from it in
the flow, the timing models, the recorded figures and the pending list. The
SRAM tops are placed 0.7 um above a global-route gcell line, so the read
nets of TTI bank 1 and IR bank 5 route straight (design review DR-40). The
clk_dmd and hclk test muxes stand at their pins, held there through the
tree builder, with a clkbuf_16 chain to each tree root, so no clock port net
runs unbuffered across the block (DR-45, DR-46). The specification, the
interface specification, the integration notes and the design review
describe this release. The RTL is frozen (specification, section 14).

1.2 Sign-off Verdict
--------------------

``make signoff`` rebuilds the block to GDS where a stage's inputs changed,
builds the hand-off views, runs the whole ``signoff run`` in the func and
shift modes at the ss, tt and ff corners, and then the project's own checks
on the final database: the four-state reset simulation, the scan shift
simulation, the clock check and the floorplan check. The block is signed
off only when the sign-off command gives SIGNOFF PASS and every own check
passes.

Run r16 was built in a fresh clone at twelve threads: synthesis from run
r14's build folder and floorplan and placement from run r15's, each reused
by its content stamp, and the tree, global routing, detailed routing and
finishing at ``da8c721``. No flow input changed after ``da8c721``. ``make handoff`` built
the views of its final database, whose timing models were committed at
``cb15cd8``. ``make signoff`` ran there at eight jobs with ``--record``,
found each stage current, and took 35 minutes. The record of run r16 gives
every step. The verdict:

::

   SIGNOFF FAIL hsdsch_harq (not signed off): 29 passed; failed:
   electrical; not applicable: frozen, levels, faults, record

Every electrical item passed. The check failed on its pending row, which
run r14's open item had left and which no longer matched a failure; the
row was removed at ``691549a``, together with the 17 figures that the
``--record`` run wrote to ``runs/signoff.csv``. Every other check passed:
lock, rebuilt, design, size, structure, bench (18 of 18), equiv, coverage,
placement, crossings (9 of 9), parasitics, grid, corners, slack (42 of 42),
gatesim (24 of 24), antenna, power (82.6 mW on the workload), macros,
exceptions, clocks (16 of 16), constrained, sdc, routing, ir (3.51 mV,
0.19%), mutants, lvs (10 of 10), rtl, drc (no violation) and goals.

Own checks: the four-state reset simulation and the scan shift simulation
pass (8 chains, longest 1,276 flops); the clock check, with the sign-off
run's SPEF, misses only insertion at ss (4.903 ns; 1.770 ns at ff; skew
0.468 and 0.159 ns; trunk 0.277 and 0.062 ns; clock-pin slew 128 ps at tt);
the floorplan check misses utilization on the final database (46.044%) and
three region boxes.

The release run, at ``691549a`` on the same database, is in section 1.8.

1.3 Targets
-----------

Figures of run r16 (extracted parasitics, 5% OCV) from ``make signoff`` at
``cb15cd8`` and its own checks, and of run r14, the database of Release
1.0, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 20 26 26

   * - Target
     - Limit
     - Run r16
     - Run r14
   * - Lanes
     - 3 to 6
     - 3 (bench)
     - 3 (bench)
   * - Drain of a 7,298-bit block
     - 2,566 cycles
     - 2,477 (bench)
     - 2,477 (bench)
   * - First triple after the first TTI-buffer read, largest of all runs
     - 12 cycles
     - 9 (bench)
     - 10 (bench)
   * - Setup and recovery, every clock, func and shift
     - no violation
     - met; func ss +1.164 ns
     - met; func ss +1.219 ns
   * - Hold and removal, func
     - no violation
     - met; hold +0.142 ns at ff
     - met; hold +0.101 ns, removal +0.337 ns at ff
   * - Hold, shift
     - no violation
     - met; +0.064 ns at ff
     - met; +0.096 ns at ff
   * - clk_core insertion delay at ss
     - 3.5 ns
     - 4.903 ns (extracted)
     - 4.932 ns (extracted)
   * - clk_core skew at ss and ff
     - 0.6 ns
     - 0.468 and 0.159 ns (extracted)
     - 0.533 and 0.168 ns (extracted)
   * - Trunk arrivals at the four gates, ss
     - within 0.3 ns
     - 0.277 ns
     - 0.232 ns
   * - Gating coverage
     - 90% of clk_core flops, all 20 SRAM clock pins
     - 99.4% of 7,662 flops, 20 of 20 pins
     - 99.4% of 7,662 flops, 20 of 20 pins
   * - Gate enables, setup and hold at ss
     - no violation, no exception
     - worst +7.601 and +3.885 ns
     - worst +7.603 and +3.771 ns
   * - Clock-pin slew at tt
     - 150 ps
     - 128 ps (clock check); sign-off's clocks check passes
     - 134 ps
   * - Slew and capacitance
     - no violation
     - none; worst slew 0.763 ns at ss
     - 52 pins over slew (clk_dmd port net, worst 1.072 ns); 52 SRAM read pins over capacitance, up to 166.8 fF
   * - Starting utilization over the L, at placement
     - 45% (44.5 to 45.5%)
     - 44.677% (counted in run r18); 46.044% final
     - not measured at placement; 45.027% after the tree; 46.090% final
   * - Die area
     - 9.72 to 9.91 mm2
     - 9.816 mm2
     - 9.816 mm2
   * - Cells after synthesis
     - at most 70,000
     - 67,044
     - 67,044
   * - Antenna rules
     - no violation
     - none
     - none
   * - Routing rules
     - no violation
     - none
     - none
   * - Static IR drop per rail
     - 3% (54 mV)
     - 3.51 mV (0.19%)
     - 3.64 mV (0.20%)
   * - DRC, LVS
     - pass
     - no violation; 10 of 10
     - no violation; 10 of 10
   * - Scan shift through every chain
     - pass
     - pass, 8 chains, longest 1,276 flops
     - pass, 8 chains, longest 1,276 flops
   * - Four-state reset simulation
     - no unknown control output
     - pass
     - pass
   * - Notch pins accepted by the owner of the turbo decoder
     - accepted
     - no acceptance recorded
     - no acceptance recorded

1.4 Open Items
--------------

Each item below stood in the pending list of the sign-off configuration
with its figure at the release.

===========================  ======================  ==================================================
Item                         Run r16                 Cause and state
===========================  ======================  ==================================================
clk_core insertion at ss     4.903 ns                spines to IR clock pins 1.4 to 3.0 mm away
Utilization, final           46.044%                 shift-hold delay cells, repair and diodes after
                                                     the tree
Region flop boxes            3 of 4 over 1.1 mm      SRAM-side registers follow their macros
Notch pins accepted          not accepted            needs the turbo decoder's owner
===========================  ======================  ==================================================

The floorplan check was changed after the release. It holds the starting
utilization on the placed database (specification, section 10.1), where
runs r16 and r20 read 44.677%, and it reports the region boxes without a
verdict (specification, section 7.5). Both rows have left the pending list,
since the held figure passes on run r20's placed database. Neither ``make
signoff`` nor CI has run with the changed check.

The causes of the open items are given below.

* clk_core insertion at ss is 4.903 ns against 3.5 ns, after the attempts
  listed in the pending row. Every level of a region's tree takes 0.45 to
  0.85 ns at ss because it spans the region, and the regions that own SRAMs
  span 1.5 to 3 mm. Run r17's trials on r16's placement (not routed) cut
  the tree levels and SRAM spines from the Liberty and gained 0.168 ns
  (5.002 against 5.170 ns with placement parasitics), and holding each
  region's flops in a box of about 1 mm (trial t9) tripled the wire, so no
  tree was built on it. Run r19's trials (not routed) fed each first level
  above the leaves by an express line of clkbuf_16 from its region root and
  read 5.179 ns against 5.170 ns for the same placement's own tree. A lone
  repeated line from the clk_core mux to the farthest leaf, 3.7 mm away,
  with nothing else on it, reads 3.042 ns at best.
* Utilization on the final database is 46.044%. Measured on run r16's
  databases it is 43.777% after the floorplan, 44.677% after placement,
  45.025% after the tree and 46.037% after global routing, whose repair
  adds 80,378 um2. This is made up of antenna diodes (13,043 um2), 2,219
  shift-hold and hold delay cells (22,224 um2), upsizing (25,466 um2),
  buffers (16,899 um2) and clock cells (2,747 um2). The outline was derived
  from run r09, whose cells lacked the antenna diodes and shift-hold delay
  cells. 45% on the final database would need a die of about 10.04 mm2,
  above the locked 9.72 to 9.91 mm2. Run r18's trials from r16's floorplan
  (judged at global routing, not routed) gave 46.29% without the buffers
  that timing-driven placement keeps, 46.49% at a placement density of 0.70
  and 46.30% with both. Global routing added 81,000 to 97,000 um2 in each.
* The intake, readout and combine flops span 1.5 to 2.3 mm against the
  1.1 mm box, because each region's SRAM-side registers follow its macros.
  Run r17's trial t9 held every region's flops in a box of at most 1.05 mm,
  and all four fit at global placement, but the wire more than tripled
  (HPWL 1.145e7 against 3.434e6 um on r16) and design repair stalled. The
  installed placer's own regions stop at once (GPL-0304).
* The notch pins wait for the turbo decoder's owner.

Release 1.0 also had 52 SRAM read pins over their load limit and 52 slew
pins on the clk_dmd port net. Run r16 has neither (design review DR-40,
DR-45 and DR-46).

The items below were known before run r14 and still stand.

* The clk_core insertion budget spans 3.3 to 3.8 ns against the limit of
  3.5 ns, so the limit is not assured (specification, section 7.4).
* Every timing figure through an SRAM and the SRAM power rest on the
  typical SRAM model and are estimates (integration notes, section 9).

1.5 Known Weaknesses
--------------------

* The clk_core insertion misses 3.5 ns at ss by about 1.4 ns (4.903 ns on
  run r16's final database, extracted). Each tree level spans its region
  and takes 0.45 to 0.85 ns at ss. The regions that own SRAMs span 1.5 to
  3 mm, and the others are padded to them.
* Global placement cannot take region boxes here. The installed placer
  counts fixed cells outside a region against the region's area and stops
  with GPL-0304 (run r17, trial t7).
* The read-data and write-side registers beside each SRAM belong to the
  region that owns it, so the intake, readout and combine flops span 1.5 to
  2.3 mm, above the plan's box of about 1 mm.
* No repair runs after detailed routing. The router cannot read back some
  of its own wires in a new session (DRT-1010 on paths that turn into a
  point with an extension), so no repair can be routed on a saved routed
  database, and every fix is made at global routing on estimated
  parasitics with margins (design review DR-43 gives the margins' basis).
  The antenna diodes of the routing session load nets after that repair,
  and on run r16 no pin ends over its slew or load limit. Run r18 tried it
  again on r16's routed database (twenty buffers resized, the wires of
  their nets removed). The router stopped with DRT-1231 on a flop pin that
  was not touched, and the retry routed the whole block again and ended
  with 219 violations after 64 passes.
* OpenRCX's ``extract_parasitics`` rewrites the routed wires and drops the
  router's minimum-area fixes, so no flow session may write a database
  after extracting it (DR-38).
* Shift-mode hold is met by delay cells that the global-routing stage
  places on register inputs whose shift hold slack is under 0.25 ns (1,862
  on r16). They are found with the shift mode's clock and case values
  applied for a moment, not by a hold repair in a shift-mode session.
* The SRAM abstract's met3 strip at the top edge closes the global router's
  gcell edge above it. The macro tops are therefore placed 0.7 um above a
  6.9 um gcell line (DR-40), which the floorplan check holds.
* The stock tree builder moves the driver of each net that it is given to
  the root of its tree, so the clock muxes are held before it runs (DR-46).
* Icarus Verilog 13 cannot compile several units as written, so the
  four-state simulation runs the RTL as Yosys elaborates it.
* Mutant survivors: 27 of 30 mutants over all modules and 18 of 20 in
  control logic are caught. Five survivors remain (24, 26, 28, 96 and 101
  on the frozen RTL), each shown from the RTL to change no output, by
  reasoning and not by the tool's proof. The combiner's last-word fill
  compare is gated by an assembly fill of 6, and the fill never exceeds 5.
  The read-out's first-read flag matters only at the first read of a drain.
  The readiness cap becomes 7, still above the largest take at up to six
  lanes. A stale issuer setup flag after a core reset starts the issuer with
  no positions left. The parameter unit's extra gap_p1 write comes only from
  a division that a new start abandoned.
* The first-triple figure is the block's own count read from the completion
  report. The testbench bounds it by the port timing but cannot see the
  first TTI-buffer read.

1.6 Later Runs on the Release Database
--------------------------------------

``make signoff`` ran four times on the layout of this release. Each run
found every flow stage current by its stamp and the supply feed points equal
to the committed copy. The runs are listed below.

===========  =====  =========================  ================================  ==========================
Commit       Run    Arguments, time            Sign-off step                     Own checks
===========  =====  =========================  ================================  ==========================
cb15cd8      r16    ``-j 8 --record``, 35 min  SIGNOFF FAIL, 29 passed (stale    clock and floorplan checks
                                               electrical row)                   failed
ec1d499      r16    ``-j 6``, 29 min           SIGNOFF PASS, 31 passed           5 passed, 2 failed
1267e83      r16    ``-j 6``, 31 min           SIGNOFF PASS, 31 passed           5 passed, 2 failed
334c321      r19    ``-j 6``, 42 min           SIGNOFF PASS, 31 passed           6 passed, 2 failed
===========  =====  =========================  ================================  ==========================

In each run ``make xcheck`` and ``make scan-shift`` pass. ``make
clock-check`` (sign-off SPEF) misses only insertion at ss (4.903 ns), and
``make check-floorplan`` on the final database misses the utilization
(46.044%) and three region boxes. At ``334c321`` the hand-off views did not
exist yet, so the hand-off step ran and counts as a sixth pass.

Run r19 rebuilt the layout on a replaced machine with ``make final
NUM_CORES=12`` from an empty build folder at ``4f5ae90`` (128 minutes).
Every sign-off, clock, slack and floorplan figure equals run r16's
(run r19's record).

The trials of run r17 ran from branch ``trial-r17`` (``e9240b8``), those of
run r18 from branch ``trial-r18`` (``9abacdc``) and those of run r19 from
branch ``trial-r19`` (``97901bd``, ``a51f310``). None was routed, and main
builds run r16's layout.

1.7 Hand-off Views
------------------

The hand-off views are built from the final database of the run by the
command below, after ``make signoff`` or ``make final``.

::

   make handoff

It writes the views into ``build/handoff/base`` and checks that each is
present and complete, ending with HANDOFF PASS. ``HANDOFF_ESTIMATE=1``
accepts a placed database for trials and is not used for a release. The
views are listed below.

==============================  ==================================================
File                            Contents
==============================  ==================================================
hsdsch_harq.gds                 layout, the final GDS of the run
hsdsch_harq.lef                 abstract with the notch left open (integration
                                notes, section 7)
hsdsch_harq_slow.lib            timing model at ss, 100 C, 1.60 V
hsdsch_harq_fast.lib            timing model at ff, -40 C, 1.95 V
hsdsch_harq_typ.lib             timing model at tt, 25 C, 1.80 V
hsdsch_harq_slow.spef           parasitics extracted with the maximum rules
hsdsch_harq_fast.spef           parasitics extracted with the minimum rules
hsdsch_harq_typ.spef            parasitics extracted with the nominal rules
hsdsch_harq.v                   netlist without physical-only cells
hsdsch_harq_func.sdc            functional constraints of the final database
constraints/                    common.sdc, func.sdc and shift.sdc of both modes
hsdsch_harq_trunk.rpt           clk_core trunk as built (integration notes,
                                section 10)
==============================  ==================================================

The pin list of the integration notes is written by ``make pin-list`` from
the floorplan database. The views of this release were built by ``make
handoff`` from run r16's final database, ending in HANDOFF PASS; the timing
models in ``liberty/`` are those views, committed at ``cb15cd8``, and the
sign-off's rebuilt check found them equal.
``make handoff-compare`` on them passed 180 port arcs within 0.050 ns,
the largest difference 0.004 ns (0.035 ns on run r14).

1.8 Release Run
---------------

``signoff run signoff/hsdsch_harq.toml --release`` ran once at ``691549a``
in run r16's build clone, after ``make signoff``, at eight jobs, and took
32 minutes. Under the release bars an item on the pending list fails as
well, and nothing may be open. The verdict:

::

   SIGNOFF PASS hsdsch_harq: 31 passed; not applicable: frozen, levels,
   faults

1.9 Continuous Integration
--------------------------

CI runs ``bash .ci/run`` in a fresh clone with an empty HOME. Its runs on
this release are listed below.

===========  ===========  ==========================  ==========
Commit       NUM_CORES    Verdict                     Time
===========  ===========  ==========================  ==========
691549a      3            ci: 6 passed, 0 failed      16 min
738ce36      3            ci: 6 passed, 0 failed      14 min
1267e83      3            ci: 6 passed, 0 failed      14 min
2bf41e4      3            ci: 6 passed, 0 failed      19 min
===========  ===========  ==========================  ==========

The run at ``691549a`` ran beside the release run, and the run at
``2bf41e4`` on the replaced machine of run r19.

=============
2 Release 1.2
=============

Release 1.2 clamps every IR soft value to -15 to 15, where release 1.1
allowed -16 (specification, section 6). A turbo decoder input stage that
negates a 5-bit value cannot represent -(-16), and the symmetric range also
removes a bias toward 0-bits. Erased positions keep their rule, and a
punctured parity position is still sent as 0. The change is made as an ECO
on release 1.1's routed database, so the RTL, model, bench and flow scripts
of release 1.1 stay as they are and ``make final`` still rebuilds its
database.

Release 1.3 builds the saturation from its RTL, so the ECO is no longer
part of the build or of CI. Its patches, scripts, timing models and sign-off
configuration stay in ``eco/``, and the Makefile targets named in this
section (``make eco``, ``make eco-handoff``, and ``make signoff`` on both
releases) run at commit ``3a9b980``.

2.1 Patched Sources
-------------------

The sources of release 1.2 are release 1.1's with the patches of ``eco/``
applied by ``make eco-src`` to a copy in ``build/eco/src``. The copy's cases
are written by its own, patched case generator.

==============================  ==============================================
Patch                           Change
==============================  ==============================================
``01_saturation_rtl.patch``     harq_combine clamps a total below -15 to -15;
                                an assertion holds every value written to
                                the IR buffer above -16; the reference model
                                saturates at -15 and checks it
``02_saturation_bench.patch``   the bench takes its case folder as a plusarg
                                and asserts every soft value on the tdec link
                                above -16; the case generator aims LLRs at a
                                chosen sum per position
==============================  ==============================================

The run rep137 gains three TTIs on process 3 (TBS 137, one 16QAM code, three
or four copies a position, with decoder stalls). The first sends new data
whose every sum is exactly -16, the second new data with every sum below
-16, and the third a retransmission that takes the stored -15 below -16.
Each stream reaches each lane in every one of them: a debug run of the
bench, not committed, counted 95 to 97 triples on lane 0, 52 to 55 on lane
1 and 13 to 17 on lane 2 for each TTI and stream.

The patched bench and cases fail on release 1.1's RTL and pass on the
patched RTL (``signoff run --only lock,design,bench``):

==================  ================================================================
RTL                 Verdict of the bench
==================  ================================================================
Release 1.1         FAIL, 8 of 18 items; 10 of 12 runs fail, first on the triple
                    compare (rep137: "triple 0 of 165 is (sys -16, p1 -10, p2 8),
                    expected (sys -15, ...)"), then on the tdec-link assertion
Patched             PASS, 18 of 18 items; 12 runs in 17 s
==================  ================================================================

The runs workload and ahb_regs pass on release 1.1, because none of their
sums reaches -16. On release 1.1 rep137 stops at the bench's limit of ten
failures in its first TTI, so its new TTIs were shown to fail by the debug
run with the limit lifted.

Coverage and mutants on the patched design (``signoff run
signoff/hsdsch_harq_eco.toml --only lock,design,bench,coverage,mutants``):
lines 97.95%, branches 97.29%, mutants 28 of 30 over all modules and 17 of
20 in control logic. The survivors 26, 28, 96 and 101 are release 1.1's
(section 1.5). Mutant 99 loads harq_param's systematic product in every
state instead of in PRODUCT alone. No test can see it, because the divider
takes its dividend only in DIVIDE, which always follows PRODUCT with the
same inputs. The tool proved it equivalent on release 1.1 in 0.26 s and ran
out of time on the patched RTL, so it counts as a survivor there. Mutant
24, a survivor of release 1.1, was proved equivalent on the patched RTL.

The bench names its runs by the plusarg entries' "name" field, a form that
the sign-off command reads but does not document, so that the runs keep
release 1.1's names (the power workload is the run test=workload).

2.2 Gate-level Patch
--------------------

The change reaches nine registers of the netlist, bit 0 of each combined
value ``u_combine.cmb_value`` (stream s and lane l at bit 15 s + 5 l). With
D the released next state and E the erased flag of the position
(``u_combine.taken_sum`` bit 33 s + 11 l + 10):

   D0' = D0 | (D4 & ~D3 & ~D2 & ~D1 & ~E)

A received position gives 10000 exactly when its total is -16 or less, and
an erased position on a retransmission passes the stored value, which the
flag keeps out. Every other register keeps its next state. Each value gets
a ``nor4_1`` (D1, D2, D3, E) and an ``a21o_1`` that drives the register's D
pin, and reads E through a ``buf_2`` beside the flag's register. A data
tap (D1 to D4) whose driver is a logic gate more than 50 um from the
bit-0 register is read through a ``buf_2`` beside that gate (eight taps),
35 cells in all, named ``eco_sat_s<stream>_l<lane>_*``. The flag
registers lie 200 um or more from the bit-0 registers: without the flag
buffers the flag of stream 2, lane 2 broke the capacitance and slew limits
at ss (run r22), and without the tap buffers D3 of stream 0, lane 0 did,
from an ``a21oi_1`` 185 um away (run r23).

The patch, then still without the flag buffers, was first applied to
release 1.1's synthesized netlist and compared with the patched RTL's own
synthesis (``signoff run --only equiv``
on a scratch configuration): 6 of 6 items passed in 45 s. The unpatched
netlist against the same synthesis failed at exactly the nine registers
``u_combine.cmb_value[0]``, ``[5]`` to ``[40]``.

``make eco`` applies the patch to release 1.1's ``6_final.odb`` in three
steps:

1. ``eco/saturation_eco.tcl``: the fillers within 20 um of each patched
   register, flag register and tap driver are taken out and every released
   cell is locked; the 35 cells are placed at their
   registers and drivers and legalized with one free site on each side;
   the 89 nets whose pins changed (five D nets and the erased flag of each
   value, its three new nets, and the output of each tap buffer) lose
   their wires. It writes the patched database and its DEF.
2. ``eco/hold_route.py``: a scratch session from that DEF holds every other
   net as special wiring, each released wire and via a fixed special
   shape, and routes only the changed nets, with released nets that block
   them (below). Once the nets route clean, the flow's antenna repair adds
   diodes in free sites and the router connects them.
3. ``eco/def_wires.py`` turns the routed nets' wiring in the scratch DEF
   into wire-encoder calls, and ``eco/splice_eco.tcl`` places the diodes,
   draws those nets again in the patched database, checks their antennas
   and places fillers (``ECO_FILLER_*``). The flow's own finishing steps
   then write the final database and GDS in the variant ``eco``.

A router started on the routed database itself does not serve. Runs r18
and r21 stopped in the first pass with DRT-1231 on reset pins far from any
change: such a router reads every released wire as its own, routes the
whole block again and rips up nets where it reads violations, and some
reset pins have no access point in that session. Taking every filler out
first changed nothing (run r22's trials), and reusing the released access
points crashed (run r21). Destroying every signal wire and keeping the
guides restarts the whole block's routing, and the held-wire route was
chosen instead, so that every released wire stays as it was.

Released nets are rerouted only where they stand in the way. A held met1
wire over a new cell's pin leaves it no via landing, so nets whose li1 or
met1 wires cross a new cell are rerouted from the start, and held nets
named in a round's violations are rerouted in a new round, each round a
session of its own (rerouting within the session gave DRT-0218). Rerouted
nets can break the antenna rule where their old wires did not, which is
why the diodes are added in the scratch session, where the router can
still connect them.

2.3 State of the ECO Database
-----------------------------

Run r24 (``make eco`` with the patch of ``f9f8dc3`` on run r20's
database, 34 minutes at twelve threads; record ``r24_saturation_eco_tap_buffers.rst``)
routed 147 nets, 89 changed and 58 released (46 crossing a new cell, 12
more after the first two rounds), with no violation in three rounds, and
added nine antenna diodes. Runs r22 (``866acea``) and r23 (``ec58d2a``)
were the same route without the flag buffers and without the tap buffers;
their sign-off runs failed only the electrical check, each on one long
patch branch from a weak driver (records ``r22_saturation_eco_route.rst``
and ``r23_saturation_eco_flag_buffers.rst``).

The ECO's sign-off run on run r24's database (``signoff run
signoff/hsdsch_harq_eco.toml -D variant=eco -j 12 --record`` at
``f9f8dc3``, 58 minutes) gives::

   SIGNOFF PASS hsdsch_harq_eco: 31 passed; not applicable: levels,
   faults, record

The ECO's sign-off run gives SIGNOFF PASS on run r24's database, but
release 1.2 is not signed off, because its clock check misses the
clk_core insertion at ss, as release 1.1's does (4.903 ns against 3.5 ns,
section 2.5).

Worst slack of run r24 by mode and corner, from the run's timing
reports:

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


2.4 Hand-off Views
------------------

``make eco-handoff`` wrote the views of release 1.2 from run r22's
database in ``build/handoff/eco`` (HANDOFF PASS): GDS, abstract LEF, a
Liberty model and SPEF per corner (ss, tt, ff), the netlist, the SDC of
both modes and the clk_core trunk as built. ``make eco-liberty`` copied the
models to ``eco/liberty``, which the ECO's sign-off configuration compares
with the built ones ([[rebuilt]]).

The trunk as built (run r24) equals release 1.1's (run r20's views) at
every gate: the same cells at the same places, trunk arrivals equal at
both corners, and the gate arrivals spread over 0.277 ns at ss and 0.063
ns at ff in both. The combine and output regions count 2,089 and 454 sinks
against 2,088 and 452, which matches the antenna diodes on their rerouted
leaf nets, and the region extremes move by 1 ps (for example output 4.693
to 4.820 ns at ss against 4.694 to 4.821 ns), which follows from the five
rerouted clock leaf nets and those diodes. The timing models differ from
release 1.1's in the last digits of their tables.

2.5 ``make signoff`` on Both Releases
-------------------------------------

``make signoff`` (``scripts/signoff_all.sh`` at ``3a9b980``) builds
release 1.1 with ``make final``, applies the ECO with ``make eco``, builds
the hand-off views of both databases, and runs the whole sign-off and every
own check on both side by side. Run r25 ran it in a fresh clone of
``3a9b980`` with ``NUM_CORES=12``, in 4 h 02 min: ``make final`` 159
minutes, ``make eco`` 30, the two hand-offs 12, and the sign-off runs and
own checks 41. Every figure of the two layouts equals runs r20 and r24. The
release 1.1 sign-off run gave "SIGNOFF PASS hsdsch_harq: 30 passed; not
applicable: lock, frozen, levels, faults" (the lock check finds no locked
limits from a clone outside the project's folder). The release 1.2
sign-off run was stopped after nine minutes by the kernel's out-of-memory
killer, because the machine's memory was shared with the detailed route of
run r26, and gave no verdict. The own checks of both databases gave the
results of the table below, and the call ended with "signoff-all: 13
passed, 3 failed" (the two clock checks and the release 1.2 run). The
release 1.2 sign-off run was then started again by hand in the same clone
on the same databases, with the command of ``make signoff``, and gave
"SIGNOFF PASS hsdsch_harq_eco: 30 passed; not applicable: lock, levels,
faults, record" in 40 minutes, with run r24's figures (record
``r25_make_signoff_release_1_2.rst``).

Before run r25 the steps of ``make signoff`` were run one by one on the
databases of runs r20 and r24 (logs not committed):

======================================  ===================================================
Step                                    Result
======================================  ===================================================
Release 1.1 sign-off run (run r20, at   SIGNOFF PASS, 31 passed; not applicable:
``213205f``, ``-j 3``, 91 min)          frozen, levels, faults
Release 1.1 own checks on run r20       xcheck PASS (15 control bits known in 2,440 of
(at ``ec58d2a``)                        2,440 samples); scan shift PASS (8 chains, longest
                                        1,276 flops); floorplan check PASSED, starting
                                        utilization on ``3_place`` 44.677% held; clock
                                        check FAIL, 10 of 11, insertion at ss 4.903 ns
                                        (the listed miss)
Release 1.2 sign-off run (run r24,      SIGNOFF PASS, 31 passed; not applicable: levels,
``f9f8dc3``, ``-j 12``, 58 min)         faults, record
Release 1.2 own checks on run r24       xcheck PASS (patched design, 15 control bits
                                        known in 2,440 of 2,440 samples); scan shift PASS
                                        (8 chains, longest 1,276 flops); floorplan check
                                        PASSED, utilization 46.047% reported; clock check
                                        FAIL, 10 of 11, insertion at ss 4.903 ns (the
                                        listed miss; ff 1.769 ns, skew 0.468 / 0.158 ns,
                                        trunk 0.277 / 0.062 ns, clock-pin slew 128 ps),
                                        with the ECO sign-off run's SPEF
======================================  ===================================================


2.6 Continuous Integration
--------------------------

CI at ``6ad978f`` in a fresh clone with an empty HOME and ``NUM_CORES=3``
gave "ci: 8 passed, 0 failed" in 32 minutes, while run r20's global routing
and detailed routing ran beside it on the same machine. The two new steps
are the patched copy (``make eco-src``) and its bench and coverage; the
mutants of the patched design run in ``make signoff``.

=============
3 Release 1.3
=============

Release 1.3 is a new layout built by the flow from the RTL, in place of an
ECO on release 1.2's database, because three of its four mends change
logic in five modules. Its RTL carries release 1.2's symmetric saturation
and the mends of design review rows DR-47 to DR-50, and its constraints and
flow carry the SRAM pin buffers of DR-50.

3.1 Changes from Release 1.2
----------------------------

The changes are listed below.

==========================  ==================================================
Area                        Change
==========================  ==================================================
Saturation                  The combined soft values stay within -15 to 15,
                            now in the RTL, model and bench (release 1.2's
                            patches, commit ``cf25ce7``)
Drain at LANES 4 to 6       The sum FIFO, IR word slots and read-out rings
                            are sized from LANES (specification, section
                            13.1). LANES = 3 keeps its sizes.
First triple                The read-out serves the parity reader first
                            while the systematic stream holds 16 LLRs.
                            Pairing refuses regions below 800 soft bits
                            with REGION_TOO_SMALL (specification, sections
                            5.3 and 13.2).
Core-register handshake     creg_write, creg_addr, creg_wdata, creg_rdata
                            and creg_error have no reset and hold while the
                            other side samples them. Only hresp samples
                            creg_error, so every ERROR takes two cycles
                            (specification, section 9).
SRAM address and mask pins  A buf_4 at each of the 220 pins, held to 0.15 ns
                            at ss by the flow's SRAM view and checked by
                            ``make sram-slew`` (integration notes, section 9)
Build                       ``make signoff`` and CI build and sign off one
                            layout. The release 1.2 ECO runs at ``3a9b980``.
==========================  ==================================================

3.2 Tests of the Mends
----------------------

Each mend has a test that fails on the RTL before it and passes after it,
listed below. The runs before a mend used the committed test on the RTL of
the commit named, and the runs after it the RTL of ``981ddba``.

==================  =======================  ================================  ==================================
Mend                Test                     Before                            After
==================  =======================  ================================  ==================================
Drain at LANES 6    drain_lanes and          ``0d10f91``: BENCH LANES FAIL,    BENCH LANES PASS, 12 runs; drains
                    workload in ``make       drain_lanes 16 of 16 drains over  of drain_lanes at most 1,269 and
                    bench-lanes LANES=6``    1,333 (2,069 to 2,194 cycles),    workload 1,266 cycles
                                             workload 2,069
First triple        small_regions            ``eb5978d``: BENCH FAIL, first-   PASS, largest figure 12; N_IR 799
                                             triple figure 14 on N_IR 800      and 167 end with REGION_TOO_SMALL
                                             (TBS 625, X_rv 4)
Handshake reset     creg_reset with the      ``eb5978d`` with the assertions:  PASS, no assertion fires
                    assertions               creg_request_held fails under
                    creg_request_held and    hresetn
                    creg_reply_held
SRAM pin slew       ``make sram-slew``       FAIL on an unrepaired placement   PASS on run r26, worst 0.115 ns
                                             (4.287 ns, 220 of 220 pins over)  at ss
==================  =======================  ================================  ==================================

The sign-off function checks on ``981ddba`` (``signoff run --only
lock,design,bench,coverage,mutants``) pass: bench 18 of 18, coverage
98.17% of lines and 97.45% of branches, mutants 29 of 30 and 17 of 20 in
control logic. The survivors 28, 96, 99 and 101 are those of releases 1.1
and 1.2, with the reasons of sections 1.5 and 2.1. ``make bench-lanes``
passes every run at LANES = 4, 5 and 6, with the largest drains 1,870,
1,505 and 1,269 cycles against 1,950, 1,580 and 1,333 (specification,
section 13.1).

3.3 Layout and Sign-off
-----------------------

Run r26 built release 1.3 with ``make final NUM_CORES=12`` at ``981ddba``
from an empty build folder in 144 minutes, and ``make signoff`` ran on its
databases at ``1ab2cf6``, the commit that adds its timing models. The
results are listed below (record ``r26_release_1_3.rst``).

==========================  ====================================================
Item                        Result
==========================  ====================================================
Sign-off run                SIGNOFF PASS hsdsch_harq: 30 passed; not applicable:
                            frozen, levels, faults, record (``-j 6 --record``)
Setup, worst                +1.158 ns (func, ss), +20.449 ns (shift, ss)
Hold, worst                 +0.169 ns (func, ff), +0.099 ns (shift, ff)
Slew                        no pin over; worst 0.115 ns at ss, at an SRAM
                            address pin
Static drop and power       3.65 mV on VDD (0.20%), 83.31 mW on the workload
Utilization over the L      44.699% on ``3_place`` (held), 46.050% final
Own checks                  xcheck PASS; scan shift PASS (8 chains, longest
                            1,277 flops); floorplan PASSED; SRAM slew PASS
                            (0.115 ns); clock check 10 of 11, insertion at ss
                            4.931 ns against 3.5 ns
Hand-off views              trunk spread 0.195 ns at ss and 0.061 ns at ff;
                            timing models committed in ``liberty/release_1_3/``
==========================  ====================================================

The call ended with "signoff-all: 8 passed, 1 failed", the failure being
the clock check's insertion at ss, which stays on the pending list with its
figure. ``make signoff`` ran on databases that ``make final`` had built
from an empty folder in the same checkout, not as one call from a clean
checkout.

The release run, ``signoff run signoff/hsdsch_harq.toml --release -j 6``
at ``8adda2a`` on run r26's database, took 36 minutes beside run r25's
release 1.2 sign-off run and gave::

   SIGNOFF PASS hsdsch_harq: 31 passed; not applicable: frozen, levels, faults

Release 1.3 is therefore commit ``8adda2a``, the layout of run r26, with the
documents of the commits that follow it. Its release run gives SIGNOFF PASS
at ``8adda2a``, but release 1.3 is not signed off, because the clock check
misses the clk_core insertion at ss.

3.4 Open Items
--------------

The open items of release 1.3 are the clk_core insertion at ss (4.931 ns
against 3.5 ns) and the acceptance of the notch pins, both on the pending
list. The first-triple figure meets its limit with no margin in regions of
800 to about 1,300 soft bits, and the SRAM address and mask pins lie above
the slew that the kit characterizes (integration notes, section 9). The
handshake assertions run in RTL simulation only.

=============
4 Release 1.4
=============

Release 1.4 lowers the clk_core insertion at ss of release 1.3 below the
4.903 ns of release 1.1, by an ECO on release 1.3's routed database. The
RTL, constraints and flow scripts of release 1.3 stay as they are, and
``make final`` still builds its database. The ECO is a script on that
database (``make clock-eco``) with a sign-off configuration of its own,
``signoff/hsdsch_harq_clock_eco.toml``, which holds the same limits and
a [frozen] table against release 1.3. The SRAM address and mask pins stay
as built, and the kit's slew limit on them is listed as missed with its
cause (section 4.3).

4.1 Clock Stage Resize
----------------------

The clock check of release 1.3 on its sign-off extraction read 4.931 ns
at ss at an intake SRAM clock pin, with the readout region's latest flop
at 4.925 ns, while the combine region, to which the other regions were
padded when the tree was built, ended at 4.793 ns. The regional delay
stages of the intake (two) and readout (one) regions had been sized from
placement estimates. Trials on release 1.3's database with its sign-off
SPEF, one corner per session, compared removing a stage with resizing it
(record ``r27_release_1_4.rst``). Removing a whole stage from both regions
moved the mean register arrival, to which the port budgets are tied, and
left 0.025 ns of shift-mode port hold at ff. A buf_8 in place of each
clkbuf_4 stage kept every net and sink and took 0.11 ns off the intake
region and 0.06 ns off the readout region.

``make clock-eco`` resizes the three stages, legalizes them with every
other cell locked, routes the five nets on their pins in a scratch session
that holds every other wire as fixed (``eco/hold_route.py``), and splices
the wires into the database. Six released nets were rerouted with them,
three that crossed a resized stage on li1 or met1 and three that blocked a
changed net, and eleven antenna diodes were added on one rerouted net. The
first trial of the ECO shorted the rerouted clk_intake to a met1 patch of
a held net, because the scratch session did not hold the nets' RECT
patches. The session now holds them, and the rerouted ECO passes routing
and LVS.

4.2 Clock Figures
-----------------

The clock check of ``make signoff`` on each release's sign-off extraction
is listed below.

================================  ==============  ==============
Figure                            Release 1.3     Release 1.4
================================  ==============  ==============
Insertion at ss / ff              4.931 / 1.778   4.861 / 1.757
Skew at ss / ff                   0.523 / 0.174   0.454 / 0.153
Trunk spread at ss / ff           0.195 / 0.062   0.194 / 0.062
Latest sink at ss, by region      intake 4.931,   readout 4.861,
                                  readout 4.925   output 4.855
Clock-pin slew at tt (ps)         126             126
Gating coverage                   99.4%           99.4%
================================  ==============  ==============

The insertion at ss stays above the 3.5 ns of the specification and stays
on the pending list, now with release 1.4's figure.

4.3 SRAM Address and Mask Pins
------------------------------

Release 1.3 gave the reason for holding these pins to 0.15 ns as a kit
limit below any sky130hd driver at ss. ``make sram-pin-drive`` measures
what chains of sky130hd drivers reach. The kit's 0.04 ns is measured from
10% to 90% of the swing, 0.030 ns in the cells' 20% to 80%. Each pin is
driven by a buf_4 placed at the pin (0.115 ns at worst). At ss the kit's
0.04 ns needs a chain of two size-16 inverters at each pin (0.035 ns at a
bare pin, 0.038 to 0.042 ns with the 2.2 to 6.6 fF of routed wire), which
meets it only where the wire stays below about 4 fF, and was not built.
The pins stay as built, and the kit's limit is listed as missed in the
pending list, the README and the integration notes, section 9. The
sign-off configurations give this reason for the waiver of the kit's
limit.

4.4 Sign-off
------------

``make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 6" SIGNOFF_ECO_ARGS="-j 6
--record"`` at ``befc801`` took 43 minutes on the databases of run r27
(``make final`` and ``make clock-eco`` were current, and the hand-off
views of both databases had been written). Its results are listed below
(record ``r27_release_1_4.rst``).

==========================  ====================================================
Item                        Result
==========================  ====================================================
Release 1.3 sign-off run    SIGNOFF PASS hsdsch_harq: 31 passed; not applicable:
                            frozen, levels, faults; figures equal run r26's
Release 1.4 sign-off run    stopped by the kernel's out-of-memory killer after
                            24 of its checks had passed (among them bench,
                            gatesim, equiv, frozen, slack and electrical), with
                            the two runs side by side at six jobs each; no
                            verdict
Own checks, both            xcheck PASS, scan shift PASS (8 chains, longest
                            1,277 flops), floorplan PASSED, SRAM slew PASS
                            (0.115 ns); starting utilization 44.699% held
Clock check, release 1.3    10 of 11, insertion at ss 4.931 ns
Clock check, release 1.4    10 of 11, insertion at ss 4.861 ns
==========================  ====================================================

The call ended with "signoff-all: 13 passed, 3 failed", the two clock
checks and the release 1.4 sign-off run. The release run of release 1.4,
``signoff run signoff/hsdsch_harq_clock_eco.toml -D variant=clock_eco
--release -j 8`` at ``527da48``, then ran alone on the same database:

::

   SIGNOFF FAIL hsdsch_harq_clock_eco (not signed off): 31 passed; failed: record; not applicable: levels, faults

Every check of the design passed, DRC and LVS among them. The record check
failed because runs/signoff.csv had no row for the ECO configuration, whose
run with ``--record`` inside ``make signoff`` had been stopped.

Run r28 then ran the sign-off command alone on the same database, first
with ``--record``, started at ``ebcfc13`` (SIGNOFF PASS, 31 passed; its figures
were committed as the row of ``hsdsch_harq_clock_eco`` in
runs/signoff.csv at ``50f8430``), then as the release run at ``50f8430``,
``signoff run signoff/hsdsch_harq_clock_eco.toml -D variant=clock_eco
--release -j 8``, in 39 minutes:

::

   SIGNOFF PASS hsdsch_harq_clock_eco: 32 passed; not applicable: levels, faults

Its figures equal those of the release run at ``527da48``: setup func
+1.206 / +4.009 / +4.833 ns at ss / tt / ff, hold func +0.689 / +0.350 /
+0.182 ns, hold shift +0.501 / +0.219 / +0.086 ns, 83.32 mW, IR drop
3.65 mV. The release run of release 1.4 gives SIGNOFF PASS at
``50f8430``, but release 1.4 is not signed off, because the clock check
misses the clk_core insertion at ss (4.861 ns against 3.5 ns, below).

``make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 8"`` at ``a165f15``, whose
script now signs off the two releases one after the other, took 86
minutes on the same databases (every flow stage current; the final report
and the GDS merge of release 1.3 ran again). It ended with "signoff-all:
14 passed, 2 failed", the two clock checks, each missing only the
insertion at ss (4.931 ns for release 1.3, 4.861 ns for release 1.4):

::

   signoff-release-1.3            SIGNOFF PASS hsdsch_harq: 31 passed; not applicable: frozen, levels, faults
   signoff-release-1.4            SIGNOFF PASS hsdsch_harq_clock_eco: 32 passed; not applicable: levels, faults

The machine's used memory peaked at 30.1 GB, sampled every 20 s.

4.5 Open Items
--------------

The open items of release 1.4 are the clk_core insertion at ss (4.861 ns
against 3.5 ns), the SRAM address and mask pin slew (0.115 ns against the
kit's 0.04 ns) and the acceptance of the notch pins, all on the pending
list. The weaknesses of release 1.3 (section 3.4) stand.

=============
5 Release 1.5
=============

Release 1.5 adds one test to the testbench and changes nothing else. Its
RTL, constraints, flow scripts, ECO scripts, timing models and layout are
those of release 1.4, and its sign-off configuration is release 1.4's,
``signoff/hsdsch_harq_clock_eco.toml``.

5.1 Lower Bound of the Transport Block Size
-------------------------------------------

A descriptor whose transport block size lies outside 137 to 7,298 ends
with BAD_PARAM (interface specification, section 7). The bench sent no new
data below 137, so a parameter unit whose lower bound read 136 passed every
run. The errors run now ends with new data of TBS 136 on process 0, which
must end with BAD_PARAM. In scratch copies of the checkout, the errors run
passes on the RTL as released and fails with the bound at 136, with DONE
reported in place of BAD_PARAM and triples sent to the decoder (record
``r29_release_1_5.rst``).

The sign-off function checks at ``9db5948`` pass with the figures of
release 1.3: bench 18 of 18, 98.17% of lines and 97.45% of branches,
mutants 29 of 30 and 17 of 20 in control logic.

5.2 Sign-off
------------

The build folder was empty, so ``make final NUM_CORES=12`` rebuilt release
1.3's database from the RTL at ``9db5948`` in 141 minutes, and ``make
clock-eco`` and ``make clock-eco-handoff`` at twelve threads applied the
release 1.4 ECO and wrote its views. The timing models written equal the
committed ones. The release run, ``signoff run
signoff/hsdsch_harq_clock_eco.toml -D variant=clock_eco --release -j 8``
at ``9db5948``, took 35 minutes:

::

   SIGNOFF PASS hsdsch_harq_clock_eco: 32 passed; not applicable: levels, faults

Its figures equal those of release 1.4 (section 4.4). The release run of
release 1.5 gives SIGNOFF PASS at ``9db5948``, but release 1.5 is not
signed off, because the clock check misses the clk_core insertion at ss
(4.861 ns against 3.5 ns, run r28). ``make signoff`` was not run at this release,
so the project's own checks keep their figures of run r28, on the same
RTL, scripts and layout.

5.3 Open Items
--------------

The open items and weaknesses of release 1.4 (section 4.5) stand.
