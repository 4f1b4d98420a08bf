#############################################################
hsdsch_harq Design Review
#############################################################

Each row below is a case that failed on the architecture as first drawn, with
its severity, the fix now in the design and the bench run or script that
covers it. Rows R2-1 to R2-5 were found in a later pass over the same
architecture. Rows F-1 and F-2 were found while the design was built. Rows
DR-14 to DR-17 come from a review of the clk_core budget and the floorplan
after run r09, worked stage by stage from the ss and tt Liberty, and they
replace the budget of DR-8.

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
       first line with a parity bit. The figure is 9.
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
