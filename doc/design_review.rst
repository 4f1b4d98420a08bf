#############################################################
hsdsch_harq Design Review
#############################################################

=====================================================
1 Architecture and Clock Budget
=====================================================

Each row below is a case that failed on the architecture as first drawn, with
its severity, the fix now in the design and the bench run or script that
covers it. Rows R2-1 to R2-5 were found in a later pass over the same
architecture. Rows F-1 and F-2 were found while the design was built. Rows
DR-14 to DR-17 come from a review of the clk_core budget and the floorplan
after run r09, worked stage by stage from the ss and tt Liberty, and they
replace the budget of DR-8. Rows DR-47 to DR-50 were found on release 1.2
and are mended in the RTL, constraints and flow of release 1.3. Row DR-51
was found on release 1.3 and is mended by the ECO of release 1.4.

The named bench runs pass on the RTL, and the scan shift simulation and the
four-state reset simulation pass on the placed netlist and the RTL. The
clock, power and crossing checks ran on the clock tree and the routed layout
of run r09, where the clock checks missed insertion, skew and the trunk
window. Rows DR-14 to DR-17 are covered by run r10 on the revised floorplan,
and its record gives their figures.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - X_rv, size and process arrive about one slot after the first beat. A
       one-write descriptor cannot exist in time, a b = 1 retransmission adds
       swapped, inverted LLRs, and a failed HS-SCCH part 2 pairs the next
       descriptor with the wrong TTI.
     - Serious
     - Two-part descriptor. The intake needs only part 1, because a beat lands
       in rows r and r + 2 of its columns whatever b is. The read-out applies
       b per column. A missing part discards the TTI with a report.
     - rv_late_part2, errors
   * - DR-2
     - A 137-bit block on five 16QAM codes puts about 19 LLRs on one IR
       position. One compare per lane marks at most one repeat, and an issue
       rule that waits for a whole beat in shallow FIFOs hangs.
     - Serious
     - Repeats are summed per position before the issue point, over as many
       cycles as needed. The first-triple limit holds the largest figure of
       every run.
     - rep137
   * - DR-3
     - A 0 shifted into the last stage of the core reset synchronizer clears
       the clk_core domain, chains included, in mid-shift.
     - Serious
     - Each reset synchronizer passes its raw pin when test_mode is 1, and the
       tester holds the pin inactive.
     - scan shift simulation
   * - DR-4
     - A re-synchronized hresetn misses a NONSEQ write in the first hclk
       cycle after release and retires it with OKAY.
     - Serious
     - hresetn is used as delivered and timed by recovery and removal. Every
       port refuses transfers while the logic behind it is in reset, and the
       specification states each reset's window.
     - reset_core, reset_dmd, reset_ahb, four-state reset simulation
   * - DR-5
     - With a registered tdec_ready of 1, 1, 0 one beat is sent twice and the
       next is dropped.
     - Serious
     - The handshake uses tdec_ready in its own cycle. Only the credit return
       is registered.
     - random_ready
   * - DR-6
     - A 3,035-bit block with N_IR = 9,600 and X_rv = 0 starts its three
       streams in one bank, and one word of read-ahead cannot serve three
       reads there.
     - Serious
     - Parity streams start two and four banks after the systematic stream,
       14 spare words per region, two words of read-ahead, and the issue rule
       waits for the IR words.
     - transparent
   * - DR-7
     - Ungated flops clocked at trunk arrival see about 2.6 ns against 3.5 ns
       for gated sinks, which breaks the 0.6 ns skew limit.
     - Serious
     - Ungated sinks hang on a free branch built like the gated ones, and
       the enables launch from it with about 10 ns left.
     - clock insertion and skew, gating coverage, gate-enable timing
   * - DR-8
     - The farthest of the 14 IR clock pins lies 1.2 to 1.7 mm from any gate
       site, which needs 0.9 to 1.2 ns of tree against 0.8 ns.
     - Serious
     - Budget of 0.4, 1.5, 0.4 and 1.2 ns. Gates at their sinks' centroid
       within the trunk reach, one IR cluster at the inner corner, banks
       turned toward the combine gate. Replaced by DR-14 to DR-16.
     - clock insertion and skew, trunk balance, floorplan check
   * - DR-9
     - The SRAM Liberty clock-pin energy adds about 4.1 mW per macro to the
       4 mW counted per instance, so a grid sized for 70 mW drops about
       81 mV.
     - Serious
     - The grid is sized for about 110 mW against the 54 mV limit.
     - IR drop in signoff on the workload activity
   * - DR-10
     - N_IR = 2,400 with a 3,000-bit block gives a negative parity length and
       writes past the region.
     - Minor
     - Such a descriptor is rejected with REGION_TOO_SMALL before any write.
     - errors
   * - DR-11
     - Five beats in consecutive cycles leave 45 to 65 cycles from the last
       beat to the first read.
     - Minor
     - A beat touches at most two words, written on the three banks in
       parallel, for at most 30 cycles.
     - workload (ends on a five-beat burst)
   * - DR-12
     - At 5 or 6 lanes the smallest block's first triple needs four to six
       parity words and comes at cycle 12 to 14.
     - Minor
     - Line reads on all three banks, shared by both readers. Covered with
       R2-4.
     - rep137
   * - DR-13
     - The first outline gives 47%, not 45%, once taps count.
     - Minor
     - First outline 3.07 by 2.96 mm. The cell ceiling stays, because the
       count is set by LANES at the first synthesis. LANES = 3 came nearest
       the planned size there, with 62,309 cells against 71,828 at four lanes.
     - floorplan check, synthesis
   * - R2-1
     - A part 2 written after its TTI's last beat waits in the queue and
       pairs with the next TTI, and every later TTI stays one descriptor off
       without an error.
     - Serious
     - Both parts carry a TTI sequence number compared with TTI_COUNT. Stale
       parts are discarded with STALE_PART.
     - rv_late_part2, multi_proc
   * - R2-2
     - Another domain's reset clears flops asynchronously that feed running
       logic, so hresp and hreadyout can disagree or go metastable, and IR
       data of other processes can be corrupted.
     - Serious
     - Each domain sees the others' resets through its own two-stage
       synchronizer as a synchronous clear. FIFO pointers pass three stages,
       so the clear arrives first.
     - reset_core, reset_dmd, reset_ahb, crossing check in signoff
   * - R2-3
     - hresetn or rst_dmd_n during a drain cuts the decoder's block short and
       leaves a region that mixes two blocks marked valid.
     - Serious
     - Only a TTI still in reception is aborted. A drain finishes, and its
       report waits in the core until hclk is out of reset.
     - reset_dmd, reset_ahb
   * - R2-4
     - The first beat of a 137-bit block at the largest repetition waits for
       four whole triples and comes at cycle 21.
     - Serious
     - Beats carry 1 to LANES triples with slot valid bits, and one line read
       serves systematic and parity together. The figure measured on the RTL
       is 10 cycles.
     - rep137
   * - R2-5
     - The QPSK beat format was undefined, and the two readings differ in
       beats per code, so the TTI never drains or drains halfway.
     - Serious
     - One symbol per beat, LLRs in bits 3:0 and 7:4, 480 beats per code in
       both modulations. A beat touches at most two words.
     - qpsk
   * - F-1
     - A bit-collection matrix that opens with systematic-only columns (TBS
       7,258 on four 16QAM codes, N_c = 1,530) made the parity reader pass 255
       lines in runs before its first read, for a first-triple figure of 15.
     - Serious
     - The parity reader starts at line floor(N_c / columns per line), the
       first line with a parity bit. The figure is 8.
     - transparent
   * - F-2
     - At four lanes each dematcher produced at most as many sums a cycle as
       the issuer takes, so any gap split the next beat in two and the
       maximum block drained in 2,214 cycles against 1,950.
     - Serious
     - Three lanes, chosen for size, leave the dematchers faster than the
       issuer. The drain is 2,477 cycles against 2,566.
     - workload (drain limit checked in the bench)
   * - DR-14
     - The trunk was given 0.7 ns. In run r09 the combine gate sits 2.4 mm
       and the output gate 3.3 mm from the clk_core pin, and one ``clkbuf_16`` per
       branch takes 0.95 to 1.67 ns over such wire. A single buffer shared by
       the branches drives 0.78 pF in 1.14 ns with a 1.18 ns output edge.
     - Serious
     - The trunk budget is 1.0 to 1.3 ns, taken from each branch's wire
       load, and the floorplan shortens the longest branch.
     - clock check on run r10 (trunk arrival at each gate and insertion by
       stage, ss and ff), trunk messages of run r10
   * - DR-15
     - With a mux of 0.33 ns, a one-stage trunk of 1.14 ns, a gate of 0.66 ns
       behind a slow edge and a readout tree of 4,661 sinks over 1 mm whose
       root drives 0.41 pF, clk_core insertion comes to about 4.3 ns, not
       3.5 ns.
     - Serious
     - Each tree level is sized from its load, leaves from the tt slew limit,
       and each region's budget is derived from its geometry before the tree
       is built. The budget now spans 3.3 to 3.8 ns, so the limit is stated
       as not assured.
     - clock check on run r10 after the tree and after routing (insertion at
       ss and ff, by stage), per-region report of the balance hook
   * - DR-16
     - The 14 IR clock pins of the tightest cluster at the inner corner span
       2.1 by 1.8 mm, and a ``clkbuf_16`` holds 150 ps at tt over at most
       about 0.58 mm of wire to one SRAM pin. Both clock pins of a bank cannot
       face its gate, because they sit at opposite corners in every
       orientation.
     - Serious
     - The 1 mm region box covers flops only. Every SRAM clock pin gets a
       leaf buffer within about 0.5 mm, and the SRAM branches are budgeted
       from the macro positions. The orientation rule is dropped.
     - clock check on run r10 (clock-pin slew at tt, insertion with the SRAM
       clock pins apart), signoff clocks check on run r10 (slew at tt)
   * - DR-17
     - Counting 5% OCV in the skew spreads arrivals by about 0.22 ns over
       2.2 ns of unshared clock path, which leaves only 0.08 ns for the
       regions beside a 0.3 ns trunk window.
     - Minor
     - Skew is the spread of arrival over all clk_core sinks at one corner,
       and the derate is counted in full in every setup and hold check. The
       trunk is balanced to about 0.1 ns.
     - clock check on run r10 (skew at ss and ff), signoff slack check on
       run r10 at ss and ff with the 5% derate

=====================================================
2 Floorplan and Clock Structure of Run r10
=====================================================

The floorplan of run r10 (3,190 by 3,077 um, every macro at an outer edge of
the L) and the clk_core trunk and trees built on it were reviewed in the same
way before routing. The cases were worked from the macro positions of that
floorplan, the sinks as placed by the global placement of run r10, and the ss,
tt and ff Liberty tables with the wire load of the flow settings. Estimated
times are at ss without derate, and the clock check adds the 5% late derate.

Run r10 was routed with no detailed-routing violation. Run r10b (gates at
the box corner) was taken to the tree, and run r10c (inward IR plan) was
placed and given its tree but not routed. The figures in the rows are from
before detailed routing unless a row says otherwise. The cases are listed
below with the fix as built on main.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The flow's own repair after global routing legalizes its buffers with
       the default reach of 500 sites by 100 rows, about 220 um on the
       floorplan of run r10. A buffer that the resizer drops into the notch
       beyond x 2,125 um and y 1,900 um, or across the middle of a macro,
       finds no row, and detailed placement stops the stage with DPL-0036
       (18 such buffers in the tree stage of run r09).
     - Serious
     - The flow's incremental repair is off, and the hook after global
       routing runs the same repair and legalizes with
       ``detailed_placement -max_displacement {1000 1000}`` (commit 4810a5d).
       The notch corner beyond x 2,895 um and y 2,628 um stays out of reach,
       and a buffer dropped there would still stop the stage.
       Note that the hook runs after the flow writes its route guides and
       stage metrics, so these describe the design before repair.
     - run r10, global route
   * - DR-19
     - With IR banks at the far ends of both arms, the farthest IR clock pins
       of run r10 lie 3.70 mm (IR bank 6 clk1) and 3.62 mm (IR bank 1 clk0)
       from the clk_core pin. A ``clkbuf_16`` stage costs 0.53 to 0.59 ns per
       mm at ss, and mux, gate, wire, local level and leaf come to about
       3.6 ns even on an ideal tree (3.8 ns with the derate of the clock
       check), against 3.5 ns. The limit needs every clk_core sink within
       about 3.0 mm of the pin.
     - Serious
     - Run r10 keeps this plan (``HARQ_IR_PLAN = edges``), on which the limit
       cannot be met. The inward plan (``HARQ_IR_PLAN = inward``, commit
       8761874) puts five IR banks in two columns in the south-east of the
       band and two in a row across the south half of the arm, which keeps
       every IR clock pin within about 3 mm of the clk_core pin. It is built
       as run r10c, placed and with its tree, not routed.
     - clock check on run r10c against that on run r10
   * - DR-20
     - With each gate at its sinks' centroid, the combine branch of run r10
       has 2.32 mm of trunk and a root net of about 4 mm (0.94 pF), which
       takes 1.2 ns with a 1.4 ns edge that slows the level below it. The
       stages come to about 4.6 ns for the combine flops and 3.9 ns for the
       readout. A gate at the corner of its sinks' box nearest the clock pin
       cuts the trunk to 0.09 mm but stretches the root net to 5.4 mm
       (1.25 pF).
     - Serious
     - Gates at the box corner (``HARQ_GATE_PLACE = box``, commit 4810a5d)
       were built as run r10b and gave 6.43 ns of insertion at ss after the
       tree, with placement parasitics, against 5.95 ns for centroid gates in
       the first tree of run r10. The centroid stays, and every level and the
       root net are cut at 0.45 pF (commit 5200109). With the trunk hook's
       early pads removed (commit 8761874), the tree of run r10 gives
       5.381 ns of insertion and 0.478 ns of skew at ss. The 3.5 ns limit is
       missed by about 1.9 ns.
     - clock check on run r10, 4_cts.odb with placement parasitics
       (insertion by region and stage)
   * - DR-21
     - An SRAM clock pin with no level buffer within 300 um is fed by a spine
       of ``clkbuf_16`` repeaters from its region root, one per 800 um. With
       the first repeater a full segment away, each spine adds up to 800 um
       to the root net. On the placement of run r10, 11 combine pins and the
       three TTI clk1 pins take spines. The combine root load rises from 0.94
       to 1.24 pF and the readout root load from 0.22 to 0.47 pF, which
       delays every flop of both regions by about 0.4 ns.
     - Serious
     - The first repeater of each spine stands beside the root (commit
       5200109), and the root net keeps its own length.
     - clock check on run r10, stages of the combine path through a spine
       (root 0.640 ns, repeaters 0.622 and 0.492 ns at ss)
   * - DR-22
     - Leaves cut by count alone (20 sinks) exceed the 0.13 pF at which a
       ``clkbuf_16`` leaf reaches the 150 ps clock-pin slew at tt wherever
       the flops are sparse. The 48 free-branch flops of run r10, spread over
       0.71 by 1.32 mm, made three leaves of 16 with 0.20 to 0.27 pF.
     - Serious
     - Leaves are also cut at an estimated load of 0.11 pF
       (``HARQ_LEAF_LOAD``, commit 4810a5d).
     - clock check on run r10, 4_cts.odb (worst clock-pin slew at tt 122 ps
       over 7,682 sinks)
   * - DR-23
     - No flow step repairs shift-mode hold between the clock domains. The
       func constraints cut hold across domains and no stage reads the shift
       constraints. Run r09 ended with 544 failing endpoints, worst
       -4.05 ns. Matched mean arrivals do not clear it, because OCV on two
       unshared paths leaves a first synchronizer stage at about -0.05 ns at
       ff, and with Gray pointers crossing both ways any skew between the
       legs fails one direction.
     - Serious
     - Left to the routed-database ECO stage (scripts/eco_route.tcl,
       ``make eco-route``), which repairs hold in a second pass with the
       shift constraints.
     - signoff slack check on the routed database (hold, shift mode)
   * - DR-24
     - The scan legs of u_mux_dmd and u_mux_hclk are padded once, at ss, to
       bring the mean arrival of each tree to the clk_core mean, while shift
       hold depends on the synchronizer pairs. The delay cells and the
       clk_core buffers scale differently to ff, by about 0.07 to 0.1 ns over
       3.5 ns of pads. With the first pad kept from repair, repair_design
       stopped with RSZ-3006 on scan_clk.
     - Serious
     - The pads are left free of dont_touch (commit 8761874), and repair can
       buffer scan_clk ahead of them. On the tree of run r10 the clk_dmd leg
       arrives 0.071 ns and the hclk leg 0.058 ns before the clk_core mean at
       ss. The legs are not measured at ff or per synchronizer pair.
     - signoff clocks check on the routed database (port skew, shift mode)
   * - DR-25
     - The trunk trim of the balance hook pads every gate more than 0.08 ns
       early, judged with placement parasitics at ss. That window is not the
       one the sign-off checks (0.40 ns in the hook, 0.51 ns in the ss clock check and
       0.36 ns routed in run r09), and detours and the wide-wire rule change
       the long branches of run r10 (up to 2.8 mm) most.
     - Minor
     - The trim is kept. Its window is judged by the clock check on
       4_cts.odb and on the routed database, not in the hook.
     - clock check on run r10 (trunk spread 0.159 ns at ss on 4_cts.odb),
       clock check on the routed database of run r10
   * - DR-26
     - The 20 um halo leaves rows in every channel (nine) and edge strip
       (five to eight), and the soft blockages over them bind only global
       placement. Legalization and the resizer ignore them, and cells pushed
       out of the channel mouths and repair buffers on nets to strip-facing
       pins can fill those rows and send nets across the SRAMs. Run r07 had
       this layout, with 1,119 cells in channel rows and 1,174 overflowing
       gcells over the SRAMs.
     - Serious
     - Not changed in run r10, whose first global route converged with no
       overflow. That attempt then stopped in repair with RSZ-3006 on the
       inputs of the SRAM read-data buffers, which the hook after global
       routing now frees for repair_design and keeps from timing repair.
     - run r10, global route (overflow over the SRAMs)
   * - DR-27
     - Two channel mouths of run r10 carry the most nets. Each TTI channel
       takes 107 nets out of one 66.5 um mouth at x 733 um, 110 um from the
       clk_core mux and its trunk wires. Where the channels between IR banks
       3 and 4 and between IR banks 4 and 5 meet, about 171 nets turn in a
       67 by 67 um mouth and use 70 to 75% of its tracks before any local
       logic.
     - Minor
     - Not changed, because the first global route of run r10 had no
       overflow.
     - run r10, global route (no overflow)
   * - DR-28
     - In the edges plan each IR bank takes the orientation that brings its
       two clock pins nearest the mean centre of the seven slots. Because
       the pins stand at opposite corners, the four orientations differ only
       by the pins' offsets of 29 to 42 um. IR bank 1 of run r10 took R180,
       with clk0 3.62 mm from the clk_core pin where MX gives 3.22 mm.
     - Minor
     - The inward plan turns each bank so that its farther clock pin lies
       nearest the clk_core pin (commit 8761874). Run r10 keeps the edges
       plan and its orientations.
     - run r10c, floorplan and clock check
   * - DR-29
     - Every one of the 640 SRAM read-data pins got a ``buf_4`` at the pin,
       238 of them on pins with no load, where the buffer serves no function.
       The loaded ones drive capture registers that the global placement of
       run r10 puts 0.4 to 1.1 mm away (median per bank).
     - Minor
     - Only pins with a load are buffered, 402 of 640 (commit 4810a5d). The
       capture registers stay where placement puts them, and their nets are
       left to repair and the electrical check.
     - placement log of run r10 ("buffered 402 SRAM read data pins, 238
       without a load"), signoff electrical check on run r10 (slew)
   * - DR-30
     - If antenna repair after global routing stops on DPL-0036 beside an
       SRAM pin edge, its later iterations never run, and the fallback
       legalizes the diodes already placed with a reach of up to 1,000 um,
       where they may no longer protect their pins.
     - Minor
     - The fallback is unchanged. The routed-database ECO stage checks the
       antennas after its detailed route and repairs them in up to three
       rounds, and a round whose diodes cannot be legalized is taken back.
     - antenna reports of run r10 after global routing and after the ECO
       stage, signoff antenna check

=====================================================
3 Sign-off Findings of Run r10
=====================================================

The sign-off run on the routed database of run r10 and the attempts of the
routed-database ECO on it were read path by path. The cases below are the
causes found there and the fix that run r11 carries. Cases DR-38 to DR-41
come from run r11's routing log and its sign-off checks, with the fix that
run r12 carries; DR-42 and DR-43 come from run r12's sign-off, with fixes
committed after it. DR-44 comes from run r14's tree, DR-45 from run r14's
sign-off and DR-46 from run r15's global routing.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-31
     - hresetn's input delay counts 11 ns from the mean hclk arrival at the
       registers, and the crossing bound from hclk to clk_core is one
       clk_core period from the hclk edge. On the path into the core's
       foreign-reset synchronizer that left 0.26 ns for the port buffer and
       the wire; run r10 missed it by 0.481 ns at ss, the only setup miss.
     - Serious
     - The path gets a bound of its own, the port budget plus one clk_core
       period (24.333 ns), since the synchronizer takes a one-bit level that
       no other bit has to follow (commit ffab4db).
     - run r11, signoff slack (setup func ss)
   * - DR-32
     - Scan stitching ran after the flow had buffered the ports, when the
       scan ports were still unused, and hung the first and last flop of
       each chain straight on its port. The resizer later buffered the long
       ones; scan_in[1] and scan_out[1] stayed without a buffer.
     - Minor
     - The stitch puts a buf_4 at each scan_in and scan_out port (commit
       ffab4db).
     - run r11, signoff electrical check (port buffers)
   * - DR-33
     - The regional balance added clkbuf_4 stages counted at 0.2 ns each,
       against 0.21 to 0.25 ns measured, so the eight stages of the output
       region overshot the target by about 0.3 ns and set the latest clk_core
       insertion (5.381 ns at ss).
     - Minor
     - Stages are counted at 0.25 ns, and later rounds add what is still
       short (commit ffab4db).
     - run r11, clock check (insertion and skew at ss)
   * - DR-34
     - The stock tree builder hung one clk_dmd synchronizer flop on an 800 um
       net between its levels, which also feeds six leaf buffers; its clock
       pin read 234 ps of slew at tt against 150 ps.
     - Minor
     - Each register on such a net gets a clkbuf_2 beside it, in the repair
       after detailed routing on run r11 and at global routing since run
       r12. On runs r10 to r12 that was this one flop.
     - run r11, route log (FLW-0986) and signoff clocks check (slew at tt)
   * - DR-35
     - The routed-database ECO, a new session on the routed block, cannot
       route: on run r10 it first stopped with DRT-1231 (a locked cell's pin
       without access point), and with moved cells padded it stopped with
       DRT-1010 on 80 untouched nets, whose wires the router reads back as
       non-orthogonal (a path turning into a point with an extension).
       Removing the wires of all 1,316 nets with such points before the
       route gave 879,623 violations after the first iteration, and that
       attempt was stopped.
     - Serious
     - The repair runs in the detailed-routing session instead, after the
       first route and on extracted parasitics, where the second route
       works on the router's own copy of the design (commit of this
       change). The ECO script is removed.
     - run r11, route log and route_repair.txt
   * - DR-36
     - The shift-mode hold misses of run r10 (up to 0.303 ns at ss) lie on
       crossings into synchronizer first stages, which func mode does not
       time for hold, and one OpenROAD session holds one mode only.
     - Serious
     - Each synchronizer first stage that a logic or register output drives
       gets a dlygate4sd3_1 on its D input (in the routing session on run
       r11, at global routing since run r12). In func mode these inputs are
       crossings bounded by one clk_core period.
     - run r11, signoff slack (hold shift at ss, tt, ff)
   * - DR-37
     - make signoff checked the flow's database without the repair after
       routing, and the thread count defaulted to 4 while run r10 was built
       at 8, so a rebuild did not repeat it.
     - Serious
     - The repair is part of the route stage, and NUM_CORES is 12 by
       default.
     - run r11, make signoff
   * - DR-38
     - After the second route and three antenna rounds in the routing
       session, the sign-off's check of the technology LEF's rules finds
       2,016 met3 minimum-area shapes and one met1 NS_Metal shape on run
       r11's final database, although the router's last pass in the session
       reported none; run r10, routed in one pass, had none. The router's own
       checker (``drt::check_drc``) read in a new session finds 36
       violations on the first route (``5_2_route_first.odb``) and more than
       30,000 (10,000 each of metal spacing, minimum area and short, where
       its report stops counting) on ``5_2_route.odb`` after the second
       route and the antenna rounds.
     - Serious
     - No repair runs after detailed routing: every fix that the routing
       session made moved to the global-routing stage (commit fc8944e), and
       the routing session routes once (commit fc8944e). Run r12 still had
       2,056 such shapes, so the second route was not the cause. Its first
       route as the router wrote it passes the routing check; read in a new
       session, extracted by ``extract_parasitics`` and written again, it
       shows the same 2,056 shapes, while ``repair_antennas`` in the same
       test leaves none. OpenRCX rewrites the routed wires and drops the
       router's minimum-area fixes, and both hooks had extracted before the
       database was written. The routing hook no longer extracts (commit
       fc8944e); the flow's finishing stage extracts only after it has
       written its database and DEF.
     - signoff routing and drc checks on run r12 (2,056 shapes, from the
       extraction) and on its first route (none); the next run
   * - DR-39
     - Shift hold at ff misses by 0.023 ns on 9 endpoints, from hclk
       register data (u_ahb.creg_wdata) into clk_core registers (u_ctrl),
       which func mode treats as a crossing held stable by the request and
       acknowledge. Only synchronizer first stages got delay cells.
     - Minor
     - At global routing, the shift mode's clock (scan_clk, propagated) and
       case values are applied for a moment, and every register input whose
       shift hold slack at ss or ff is under a margin (0.1 ns on run r12,
       0.25 ns since, DR-43) gets a dlygate4sd3_1 if
       its func setup slack is at least 2 ns; then the func values come back
       (commit fc8944e). Run r12: 246 inputs, one SRAM address pin left
       (not a register input, slack positive).
     - signoff slack on run r12 (hold shift ss, tt, ff)
   * - DR-40
     - The SRAM read buffers sit at their dout pins from placement, but the
       repair at global routing unset their dont_touch so as to buffer their
       input nets. On IR bank 5 and TTI bank 1, whose met4 dout pins lie
       about 24 um below their buffers, the global routes of those nets were
       estimated at up to 160 fF, and the repair put repeaters on them up to
       156 um away; the pins then drove up to 143.4 fF to the far repeater
       (run r11; 43 pins on run r10). On run r12's global route, the guide
       of TTI bank 1's dout1[3] leaves the met4 pin eastward along the
       macro's north edge, climbs past the macro's east end (x = 738 um)
       and comes back west to the buffer, about 400 um for a 24 um gap,
       although no obstruction or supply wire on met1 to met4 lies between
       the pin and its buffer (a met5 VSS strap crosses at y = 948 to
       951 um). Why the global router does not go straight up is not found.
     - Serious
     - The read buffers and their input nets stay dont_touch through every
       repair at global routing, and are free only while the antenna repair
       may hang diodes on them (commit fc8944e). Not fixed by that: on run
       r12, 51 dout pins of the two banks load up to 173.4 fF at ss, since
       the routes still take the detour.
       Cause, found by global routes of run r14's placement with the flow's
       pin access: the SRAM abstract has a met3 obstruction strip 0.14 um
       high, 0.62 to 0.76 um below its top edge, over 682 of its 683 um.
       met4 is the top routing layer, so the global router copies met3
       obstructions onto it, and met2 takes the overlap of met1 and met3.
       An obstruction that lies inside one gcell also closes the edge to the
       next gcell, so with the tops 0.8 um above a 6.9 um gcell line every
       top-edge bank has no vertical capacity out of the gcell row that
       holds its top edge (0 of 1,500 met2 and 0 of 750 met4 tracks over
       TTI bank 1). The router adds one track per macro pin on the edge
       above the pin's gcell, which it picks from the pin's access points.
       For the banks with tops at y = 946.1 um (TTI bank 1, IR bank 5) an
       access point lies 0.90 um below the top, under the gcell line, so
       the added track lands inside the macro and the nets run along the
       macro's edge; the other banks' pins get the track they need. The
       global router's grid origin does not move its gcells, only the
       guides it writes. With the tops 0.7 um above the line, the strip
       straddles it and the edge keeps 1,182 of 1,500 met2 and 613 of 750
       met4 tracks: the read nets of both banks route straight (longest
       guide span 55 um against 393 um). The snapping is changed after run
       r14 (commit e4c0ab4); run r14 carries the detour. On the rebuild
       from the floorplan (run r15, global routing shared by run r16's
       placement), the global-routing hook reads 0 of 402 read nets with
       guides over 100 um, the longest 55.2 um, and make signoff on run
       r16 finds no SRAM read pin over its load limit (9.3 fF at most).
     - signoff electrical check on runs r12 and r14 (capacitance, 51 and 52
       pins); global routes of r14's placement with the macros moved (run
       r14 record); the global-routing hook's read-net report on the next
       rebuild
   * - DR-41
     - TNS_END_PERCENT = 20 limits the hold repair too, not only setup: the
       repair at global routing of run r11 worked on the worst fifth of the
       failing endpoints, and its first detailed route read 52 hold misses
       (-0.148 ns at ss) on extracted wires.
     - Serious
     - The global-routing stage repairs every failing endpoint with a hold
       margin (0.1 ns on run r12, 0.25 ns at commit fc8944e, DR-43); the
       stages before keep 20 and 0.05 ns.
     - route_figures.txt of run r12 and signoff slack (hold func)
   * - DR-42
     - The routing hook's antenna round stopped with ODB-0373, because the
       SRAM read nets keep the dont_touch that global routing gives them
       (DR-40) and a diode may not join such a net. The round was taken
       back whole and 180 nets stayed over the antenna rules (run r12).
     - Serious
     - The routing hook frees the read nets before its rounds (commit
       fc8944e).
     - signoff antenna check on the next run
   * - DR-43
     - Margins at global routing were too small for what extraction takes:
       run r12 repaired hold to 0.1 ns and shift hold to 0.1 ns on the
       global-route estimate, and sign-off read -0.021 ns (a core-reset
       removal), -0.006 ns (a scan input in func) and -0.018 ns (the u_ctrl
       register window in shift) at ff; slew went from 52 pins estimated to
       556 extracted, worst 1.287 ns.
     - Serious
     - Hold and shift-hold margins of 0.25 ns, slew and load margins of 50%
       and 20% at global routing (commit fc8944e). A
       removal check is repaired only if the resizer counts it among the
       hold endpoints, which is not established. Run r14: every slack item
       met (hold +0.101 ns in func and +0.096 ns in shift at ff, removal
       +0.337 ns); slew 52 pins, all at antenna diodes added by the routing
       session after this repair.
     - signoff slack and electrical checks on run r14
   * - DR-44
     - The regional balance gave every region more than 0.1 ns short of its
       target at least one clkbuf_4 stage of about 0.22 ns. On run r14's
       first tree the intake was 0.100 ns short, took a whole stage and
       became the latest region by 0.11 ns (skew 0.417 ns at ss with
       placement parasitics). Run r12's tree came from the same rule and
       read 0.738 ns at ss on extracted wires, the intake latest.
     - Serious
     - Each round adds the nearest whole number of 0.25 ns stages, so a
       shortfall under 0.125 ns gets none (commit 2236bc7). The tree built
       by it reads 0.306 ns at ss and 0.215 ns at ff with placement
       parasitics.
     - make clock-check on run r14's tree and, with the sign-off SPEF, in
       make signoff on run r14
   * - DR-45
     - The clk_dmd test mux stood where placement pulled it, 1.36 mm from
       the clk_dmd pin. The port net ahead of it is a clock net, which no
       repair buffers, and the antenna repair hung 52 diodes on it. All 52
       slew pins over the 1 ns limit at ss in run r14's sign-off are on
       that net (1.072 ns).
     - Serious
     - The clk_dmd and hclk muxes are placed at their pins like clk_core's
       (commit 09ee7da), and held there (DR-46). Run r16: no pin over the
       slew limit (worst 0.763 ns at ss), 0.004 pF at the clk_dmd pin.
     - signoff electrical check in make signoff on run r16
   * - DR-46
     - The tree builder moves the driver of each net that it is given to
       the root of its tree. In run r15 it took the clk_dmd mux from its
       pin back to (753, 1227) um and the hclk mux 0.5 mm away, and global
       routing again counted 54 slew pins on the clk_dmd port net (1.56 ns
       with placement parasitics). Held at the pin, the mux drove the 1.4
       mm wire to the builder's root buffer with 1.36 ns of slew at ss
       (trial on run r15's placement).
     - Serious
     - The muxes are fixed before the tree builder runs, and a chain of
       clkbuf_16 repeaters, one per 800 um from beside the mux, drives the
       wire to each root buffer (commits e2d0cd4 and da8c721): 0.27 ns at
       the clk_dmd root buffer in the same trial. Run r16's global-routing
       hook counted no slew violation, against 54 on run r15.
     - global-routing report of runs r15 and r16; signoff electrical check
       in make signoff on run r16
   * - DR-47
     - At LANES = 6 a 7,298-bit block drained in 2,068 to 2,193 cycles
       against 1,333. The sum FIFO (8 sums, room checked against the fill
       before the issuer's take), the IR word slots (8 a stream) and the
       read-out rings were sized for three lanes.
     - Serious
     - Each queue is sized from LANES (specification, section 13.1). The
       bench's runs give at most 1,269, 1,505 and 1,870 cycles at LANES 6,
       5 and 4 (commit 981ddba), and LANES 3 keeps its sizes.
     - drain_lanes in make bench-lanes LANES=4, 5 and 6
   * - DR-48
     - In a region of 800 soft bits (TBS 625 on five 16QAM codes, X_rv 4)
       the first-triple figure was 14, and near N_IR = N_sys + 2 it reached
       36, against 12. The read-out served the reader further behind, so
       systematic lines that the first triple does not need were read
       between the parity lines.
     - Serious
     - The read-out serves the parity reader first while the systematic
       stream holds 16 LLRs, and pairing refuses regions below 800 soft
       bits with REGION_TOO_SMALL. The largest figure of the accepted
       regions is 12 (specification, section 13.2).
     - small_regions
   * - DR-49
     - hresetn during a PROC_CFG write cleared creg_write, creg_addr and
       creg_wdata while the core's synchronized request was still up, so the
       core could write a partly cleared entry. rst_core_n likewise cleared
       creg_rdata and creg_error under the hclk side's synchronized
       acknowledge: a read returned 0 with OKAY, and a refused write could
       answer OKAY or a one-cycle ERROR.
     - Serious
     - The handshake fields have no reset and load only when a request
       rises after the previous acknowledge has fallen. Only hresp samples
       creg_error, so every ERROR takes two cycles (specification, section
       9).
     - creg_reset, with the assertions creg_request_held and
       creg_reply_held
   * - DR-50
     - The SRAM address and mask pins are characterized only up to 0.04 ns
       of input slew, and run r16 drove them at up to 0.763 ns under the
       design-wide limit of 1.0 ns.
     - Moderate
     - Each of the 220 pins is driven by a buf_4 placed at the pin, and the
       flow's SRAM view holds them to 0.15 ns at ss. The kit's 0.04 ns is
       listed as missed: it needs a chain of two size-16 inverters at each
       pin, which meets it only where the routed wire stays below about
       4 fF, and was not built.
     - make sram-slew in make signoff; make sram-pin-drive
   * - DR-51
     - The regional delay stages are sized from placement parasitics. On
       the extracted layout of release 1.3 the intake and readout regions
       ended 0.13 ns after the combine region they were padded to, and the
       insertion at ss rose to 4.931 ns against the 4.903 ns listed.
     - Minor
     - The three stages of those regions are resized from clkbuf_4 to
       buf_8 on the routed database, which gives 4.861 ns.
     - make clock-check in make signoff
