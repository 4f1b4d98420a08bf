#############################################################
hsdsch_harq Interface Specification
#############################################################

=============
1 Ports
=============

``hsdsch_harq`` has a demodulator port on clk_dmd, a turbo decoder link on
clk_core, an AHB-Lite slave on hclk, and clock, reset and test pins. The table
below lists every top-level port. Budgets are external delays that count from
the mean clock arrival at the port registers. Section numbers without a
document name refer to this document, and "the specification" is the
``hsdsch_harq`` specification.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 16 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - clk_core
     - in
     - 1
     - none
     - south, near the south-west corner
     - 75 MHz
   * - clk_dmd
     - in
     - 1
     - none
     - south
     - 61.44 MHz
   * - hclk
     - in
     - 1
     - none
     - south
     - 50 MHz
   * - scan_clk
     - in
     - 1
     - none
     - south
     - 20 MHz, shift mode only
   * - rst_core_n
     - in
     - 1
     - clk_core
     - south
     - asynchronous, at least 80 ns low
   * - rst_dmd_n
     - in
     - 1
     - clk_dmd
     - south
     - asynchronous, at least 80 ns low
   * - hresetn
     - in
     - 1
     - hclk
     - south
     - released in step with hclk, recovery and removal
   * - test_mode
     - in
     - 1
     - none
     - south
     - static within a mode
   * - scan_en
     - in
     - 1
     - scan_clk
     - south
     - static within a mode
   * - scan_in
     - in
     - 8
     - scan_clk
     - south
     - scan constraints, shift mode
   * - scan_out
     - out
     - 8
     - scan_clk
     - south
     - scan constraints, shift mode
   * - dmd_valid
     - in
     - 1
     - clk_dmd
     - west
     - input 6.5 ns of 16.276 ns
   * - dmd_tti_start
     - in
     - 1
     - clk_dmd
     - west
     - input 6.5 ns of 16.276 ns
   * - dmd_llr
     - in
     - 16
     - clk_dmd
     - west
     - input 6.5 ns of 16.276 ns
   * - dmd_code
     - in
     - 3
     - clk_dmd
     - west
     - input 6.5 ns of 16.276 ns
   * - tdec_valid
     - out
     - 1
     - clk_core
     - notch, inner edges
     - output 4.7 ns of 13.333 ns
   * - tdec_data
     - out
     - 96
     - clk_core
     - notch, inner edges
     - output 4.7 ns of 13.333 ns
   * - tdec_block_start
     - out
     - 1
     - clk_core
     - notch, inner edges
     - output 4.7 ns of 13.333 ns
   * - tdec_block_end
     - out
     - 1
     - clk_core
     - notch, inner edges
     - output 4.7 ns of 13.333 ns
   * - tdec_tti_end
     - out
     - 1
     - clk_core
     - notch, inner edges
     - output 4.7 ns of 13.333 ns
   * - tdec_ready
     - in
     - 1
     - clk_core
     - notch, inner edges
     - input 6.0 ns of 13.333 ns
   * - hsel
     - in
     - 1
     - hclk
     - south
     - input 11 ns of 20 ns
   * - haddr
     - in
     - 12
     - hclk
     - south
     - input 11 ns of 20 ns
   * - htrans
     - in
     - 2
     - hclk
     - south
     - input 11 ns of 20 ns
   * - hsize
     - in
     - 3
     - hclk
     - south
     - input 11 ns of 20 ns
   * - hwrite
     - in
     - 1
     - hclk
     - south
     - input 11 ns of 20 ns
   * - hready
     - in
     - 1
     - hclk
     - south
     - input 11 ns of 20 ns
   * - hwdata
     - in
     - 32
     - hclk
     - south
     - input 11 ns of 20 ns
   * - hrdata
     - out
     - 32
     - hclk
     - south
     - output 10 ns of 20 ns
   * - hreadyout
     - out
     - 1
     - hclk
     - south
     - output 10 ns of 20 ns
   * - hresp
     - out
     - 1
     - hclk
     - south
     - output 10 ns of 20 ns
   * - irq
     - out
     - 1
     - hclk
     - south
     - output 10 ns of 20 ns

Every output is driven by a register, except scan_out and the tdec_data slots
at and above LANES, which are tied low. scan_out stays low in the RTL until
the chains are stitched after placement. What each port does around a reset
is stated in the specification, section 8.3.

=========================
2 Demodulator Port
=========================

2.1 Beat format
---------------

A beat is one symbol of one code, transferred when dmd_valid is high at a
rising clk_dmd edge. The port has no back-pressure. The fields are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Field
     - 16QAM
     - QPSK
   * - dmd_llr[3:0]
     - LLR of i1
     - LLR of i
   * - dmd_llr[7:4]
     - LLR of q1
     - LLR of q
   * - dmd_llr[11:8]
     - LLR of i2
     - ignored
   * - dmd_llr[15:12]
     - LLR of q2
     - ignored
   * - dmd_code
     - code 0 to P - 1
     - code 0 to P - 1
   * - dmd_tti_start
     - first beat of a TTI (with dmd_valid)
     - first beat of a TTI (with dmd_valid)
   * - Beat m of a code
     - outputs 2m and 2m + 1 of both interleavers
     - interleaver outputs 2m and 2m + 1
   * - Beats per code
     - 480
     - 480

LLRs are 4-bit two's complement, with positive values for bit 0, in the bit
order in which the symbol was transmitted. dmd_tti_start is sampled only
together with dmd_valid.

2.2 Order and rate
------------------

A TTI has exactly 480 * P beats and begins with the beat that carries
dmd_tti_start. The codes may be interleaved in any way, but the beats of each
code come in order m = 0 to 479. The demodulator sends at most 5 beats in any
64 clk_dmd cycles, and bursts of up to 5 beats in consecutive cycles are
allowed.

Beats that break these rules are handled as listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Outcome
   * - Beat of a code at or above P
     - TTI ends with SHORT_TTI
   * - 481st beat on one code
     - TTI ends with SHORT_TTI
   * - dmd_tti_start before 480 * P beats
     - previous TTI ends with SHORT_TTI, new TTI starts normally
   * - Beats dropped because the intake FIFO was full
     - the next beat is marked, and the TTI in reception ends with SHORT_TTI
   * - Marked beat that carries dmd_tti_start
     - TTI in reception (if any) ends with SHORT_TTI, new TTI starts normally
   * - Beat outside a TTI, or after the last beat of a TTI
     - ignored without a report
   * - Beats of a TTI that was discarded at its start
     - ignored without a report

========================
3 Turbo Decoder Link
========================

3.1 Beat format
---------------

Each beat carries up to LANES triples in 16-bit slots of tdec_data. Slot i
occupies bits 16i + 15 to 16i, and its fields are listed below.

==============  ===============================================================
Bits of slot i  Field
==============  ===============================================================
15              valid
14:10           parity 2, 5-bit two's complement
9:5             parity 1, 5-bit two's complement
4:0             systematic, 5-bit two's complement
==============  ===============================================================

Each field carries an IR soft value of -15 to 15 from release 1.2, so the
code -16 (10000) never appears. Release 1.1 and earlier send -16 to 15.

A beat of k triples has slots 0 to k - 1 valid, in position order, with k from
1 to LANES. Invalid slots and slots at and above LANES are all zero, so at
LANES = 3 bits 95:48 are always 0. A beat
never holds triples of two code blocks. Short beats occur at block ends, at
the start of a drain and whenever a stream lags, so the decoder must count
triples by the valid bits. A parity position punctured by the first stage is
sent as 0.

3.2 Flags
---------

The flags qualify a beat, as listed below.

=================  ============================================================
Flag               Meaning
=================  ============================================================
tdec_block_start   first beat of a code block
tdec_block_end     last beat of a code block (K + 4 triples in the block)
tdec_tti_end       last beat of the TTI, always with tdec_block_end
=================  ============================================================

3.3 Handshake
-------------

A beat is transferred at a rising clk_core edge at which tdec_valid and
tdec_ready are both high. tdec_ready is used in its own cycle. Once tdec_valid
is high it stays high, and tdec_data and the flags stay unchanged, until the
transfer. The decoder may raise or drop tdec_ready in any cycle. tdec_ready is
ignored while tdec_valid is low. The drain figure of the specification holds
with tdec_ready high throughout.

============================
4 AHB-Lite Slave
============================

4.1 Transfers
-------------

The slave takes a transfer when hsel, hready and htrans[1] (NONSEQ or SEQ) are
high at a rising hclk edge. IDLE and BUSY get a zero-wait OKAY. Only word
access is supported. Every AHB output is a register, and hrdata is meaningful
only in the last cycle of an OKAY read. While no transfer of its own is in its
data phase, the slave drives hreadyout 1 and hresp OKAY.

The responses are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Response
   * - Read or write of an hclk register (section 5)
     - OKAY with no wait state, except as stated in the next row
   * - Descriptor write right after a descriptor write that was queued,
       COMPLETION read right after a COMPLETION read that returned a report
     - one wait state, so that the previous push or pop completes first
   * - Read or write of a core register
     - OKAY after wait states (section 4.3)
   * - hsize other than 2, or haddr[1:0] not 0
     - ERROR
   * - Address not in the register map
     - ERROR
   * - Write to a read-only register, read of a write-only register
     - ERROR
   * - Descriptor write while the descriptor FIFO is full
     - ERROR, part dropped
   * - Core register or descriptor write while core_in_reset is 1
     - ERROR with no wait state
   * - PROC_CFG[p] write while a TTI of process p is paired and not complete
     - ERROR after wait states, nothing changed

4.2 ERROR response
------------------

ERROR is the two-cycle response of AHB-Lite. In the first cycle hresp is 1
and hreadyout is 0, and in the second both are 1. A core register that answers
ERROR after wait states has its wait cycles (hresp 0, hreadyout 0) before
these two. The decision for core_in_reset and for a full descriptor FIFO is
taken with the values at the edge that ends the address phase, and taken again
at the end of a wait state.

4.3 Core registers
------------------

Core registers (TTI_COUNT and PROC_CFG) live in the clk_core domain and are
reached by a request and acknowledge handshake. hreadyout stays low until the
acknowledge returns. The count of wait states depends on the clock phases. It
is typically 9 hclk cycles and at most 20, including the return of the
previous handshake. The testbench must accept any count up to 20.

4.4 First transfer after reset
------------------------------

hresetn is used as delivered, so an hclk register takes a transfer whose
address phase ends at the first rising hclk edge after hresetn rises. Core
registers and descriptor writes answer ERROR for address phases that end at
the first and second edges, because the hclk view of rst_core_n resets to
"in reset" under hresetn. The
specification, section 8.3, gives the behaviour of each port after each reset.

===========================
5 Register Map
===========================

5.1 Summary
-----------

The registers are listed below. haddr[11:0] is decoded in full. Reserved bits
read as 0 and ignore writes.

==========  ============  =======  ==========  ==================  ==================
Address     Name          Access   Domain      Reset value         Reset by
==========  ============  =======  ==========  ==================  ==================
0x000       ID            RO       hclk        0x4851_0103         fixed
0x004       STATUS        RO       hclk        see fields          hresetn
0x008       IRQ_ENABLE    RW       hclk        0x0000_0000         hresetn
0x00C       IRQ_STATUS    RO       hclk        0x0000_0000         hresetn
0x010       DESC_PART1    WO       hclk        none                none
0x014       DESC_PART2    WO       hclk        none                none
0x018       COMPLETION    RO       hclk        0x0000_0000         hresetn
0x01C       TTI_COUNT     RO       core        0x0000_0000         rst_core_n
0x040+4p    PROC_CFG[p]   RW       core        0x0000_0000         rst_core_n
==========  ============  =======  ==========  ==================  ==================

PROC_CFG covers p = 0 to 7 at 0x040 to 0x05C. The ID value is given for
LANES = 3.

5.2 ID, STATUS and interrupt
----------------------------

The fields of ID and STATUS are listed below.

==========  ========  ===========================================================
Register    Bits      Field
==========  ========  ===========================================================
ID          31:16     0x4851
ID          15:8      version, 1
ID          7:4       0
ID          3:0       LANES
STATUS      0         core_in_reset, hclk view of rst_core_n (1 after hresetn
                      until two edges have passed)
STATUS      1         completion pending (completion FIFO not empty)
STATUS      4:2       0
STATUS      5         descriptor FIFO full (also 1 while STATUS[0] is 1)
STATUS      31:6      0
==========  ========  ===========================================================

The interrupt registers are listed below.

============  ========  =========================================================
Register      Bits      Field
============  ========  =========================================================
IRQ_ENABLE    0         completion interrupt enable, reset 0
IRQ_ENABLE    31:1      0
IRQ_STATUS    0         completion FIFO not empty
IRQ_STATUS    31:1      0
============  ========  =========================================================

irq is a register loaded each hclk cycle with IRQ_STATUS[0] AND
IRQ_ENABLE[0]. It is a level. The pop takes effect at the end of the
COMPLETION read's data phase, so STATUS[1], IRQ_STATUS[0] and irq change one
cycle after the COMPLETION read that removes the report, and a STATUS read
right behind it still shows the report pending.

5.3 Descriptor parts
--------------------

Each part is one write. The fields are listed below.

============  ========  =========================================================
Register      Bits      Field
============  ========  =========================================================
DESC_PART1    3:0       seq, TTI sequence number
DESC_PART1    4         mod16 (0 QPSK, 1 16QAM)
DESC_PART1    7:5       codes P, 1 to 5
DESC_PART1    31:8      reserved
DESC_PART2    3:0       seq, TTI sequence number
DESC_PART2    6:4       process, 0 to 7
DESC_PART2    9:7       X_rv
DESC_PART2    10        new_data (1 overwrite, 0 combine)
DESC_PART2    11        drop (discard the TTI, for example after a failed
                        HS-SCCH part 2)
DESC_PART2    24:12     tbs, transport block size, 137 to 7,298
DESC_PART2    28:25     tag, returned in the completion report
DESC_PART2    31:29     reserved
============  ========  =========================================================

5.4 COMPLETION
--------------

A read of COMPLETION returns the oldest report and removes it. When the FIFO is
empty the read returns 0 and removes nothing. The fields are listed below.

========  ===================================================================
Bits      Field
========  ===================================================================
31        valid, 1 when a report is returned
30:24     0
23:16     first-triple figure in clk_core cycles, saturated at 255 (DONE only, 0 in other reports)
15:12     seq of the TTI or of the discarded part
11        0
10:8      process (0 when unknown)
7:4       tag (0 when unknown)
3:0       result (section 7)
========  ===================================================================

5.5 TTI_COUNT and PROC_CFG
--------------------------

The core registers are listed below.

============  ========  =========================================================
Register      Bits      Field
============  ========  =========================================================
TTI_COUNT     3:0       sequence number of the next TTI to start, which counts
                        every dmd_tti_start that reaches the core, mod 16
TTI_COUNT     31:4      0
PROC_CFG[p]   11:0      base word of the IR region, RW
PROC_CFG[p]   26:12     N_IR in soft bits, RW
PROC_CFG[p]   30:27     0
PROC_CFG[p]   31        valid, RO (a write ignores this bit)
============  ========  =========================================================

A write of PROC_CFG[p] sets base and N_IR and clears valid. valid is set at
the end of a new-data drain of process p. A dmd_tti_start beat dropped on the
demodulator side never reaches the core and is not counted.

===================================
6 Descriptor Timing
===================================

The host writes part 1 before the TTI starts and part 2 during the TTI. The
rules are listed below. A part must be written at least 2 us before its
deadline, because the crossing into clk_core and the queue ahead of it take
part of that time.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Part
     - Deadline at the dmd port
     - Outcome when missed
   * - Part 1
     - the beat that carries dmd_tti_start of its TTI
     - TTI ends with NO_PART1, the part later with STALE_PART
   * - Part 2
     - the last beat of its TTI
     - TTI ends with NO_PART2, the part later with STALE_PART

A part written less than 2 us before its deadline, or after it, meets it or
misses it, and the testbench must accept both outcomes. For the drain figure part 2 must
reach the core at least 400 clk_core cycles (5.4 us) before the last beat.

The host also keeps these rules:

* seq is TTI_COUNT at the time of the TTI's dmd_tti_start. After rst_core_n
  the count restarts at 0.
* Parts of each kind are written in sequence order, with seq at most six
  ahead of TTI_COUNT.
* At most four parts of each kind are waiting in the core. A fifth blocks the
  descriptor FIFO until a TTI consumes a part of that kind.
* IR regions of different processes do not overlap. The block does not check
  this.

Pairing by sequence number and the order of the checks are stated in the
specification, sections 5.2 and 5.3.

===================================
7 Completion Results
===================================

Every dmd_tti_start that reaches the core gives exactly one report, and every
discarded part gives one more. Reports are queued in the order of their
events, which is not always sequence order, so the host matches them by seq.
The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 20 44 30

   * - Code
     - Name
     - Cause
     - Fields and IR region
   * - 0
     - DONE
     - TTI drained to the decoder
     - all fields, region updated
   * - 1
     - NO_PART1
     - no part 1 with the TTI's seq at dmd_tti_start
     - seq only, region unchanged
   * - 2
     - NO_PART2
     - no part 2 with the TTI's seq at the end of reception
     - seq only, region unchanged
   * - 3
     - DROPPED
     - part 2 carried the drop flag
     - seq, process, tag, region unchanged
   * - 4
     - OVERRUN
     - TTI started while the previous one had not ended: all its beats were
       written and it waited for part 2 or its parameters, or it drained
     - seq only, region unchanged
   * - 5
     - SHORT_TTI
     - new dmd_tti_start before 480 * P beats, beat of a code at or above P,
       more than 480 beats on a code, or beats dropped inside the TTI
     - seq, and process and tag when paired, region unchanged
   * - 6
     - REGION_INVALID
     - retransmission into a region that is not valid or holds another size
     - seq, process, tag, region unchanged
   * - 7
     - REGION_TOO_SMALL
     - N_IR < 800, N_IR < N_sys + 2, or region end beyond word 3,584
     - seq, process, tag, region unchanged
   * - 8
     - RESET_ABORT
     - rst_dmd_n during reception, or hresetn before the drain started
     - seq, and process and tag when paired, region unchanged
   * - 9
     - STALE_PART
     - a part discarded by its sequence number
     - seq of the part, process and tag for a part 2
   * - 10
     - BAD_PARAM
     - codes 0 or above 5 at dmd_tti_start, or tbs outside 137 to 7,298
     - seq, and process and tag for a size fault, region unchanged

Codes 11 to 15 are not used.

===============================================
8 Requests That Meet on One Resource
===============================================

The tables below give the outcome wherever two requests can meet on one
address, register, queue or unit, or state that the order is free. The last
column names the testbench runs that cover the case. Where it says none, no
run covers the case, and signoff's coverage check of run r09 on the frozen
RTL confirms, for the cases marked so, that the branches behind them are
never reached.

8.1 Descriptors
---------------

The cases of the descriptor FIFO and the part queues are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Outcome
     - Covered by
   * - Descriptor write while the descriptor FIFO is full
     - ERROR. The part is dropped and the FIFO is unchanged. STATUS[5] shows
       the full state, and the host may retry.
     - ahb_regs
   * - Descriptor write in the cycle in which the FIFO stops being full
     - Decided by the full flag at the end of the address phase or of its wait
       state. The part is either queued with OKAY or dropped with ERROR, never
       both.
     - ahb_regs tops the full queue up twice and accepts either outcome. No
       run aims at the cycle.
   * - Descriptor write right after a descriptor write that was queued
     - One wait state, so that the first push is counted in the full flag
       before the second write is decided.
     - none (coverage: the wait state is never entered, because the
       testbench leaves an idle cycle between transfers)
   * - Fifth waiting part of one kind
     - The descriptor FIFO stops draining until a TTI consumes a part of that
       kind. A part 2 held behind it misses its TTI, which ends with NO_PART2.
     - ahb_regs (12 part-1 words fill the FIFO and the part-1 queue). The
       NO_PART2 that follows is not run.
   * - Two parts of one kind with one seq
     - The first is used. The second is discarded with STALE_PART at the next
       dmd_tti_start (part 1) or during the next TTI's reception (part 2).
     - errors (part 2 written twice). A repeated part 1 is not run.
   * - Part 1 with seq 8 to 15 ahead of TTI_COUNT, or part 2 with seq 7 to
       14 ahead
     - Stale. Discarded with STALE_PART when it reaches the head of its
       queue.
     - none
   * - Part written less than 2 us before its deadline
     - The order is free. It either pairs, or its TTI fails and the part is
       discarded as stale.
     - none (every run writes its parts at least 2.2 us ahead)
   * - Part 2 written after its TTI's last beat
     - The TTI pairs with it if it reaches the core before the end of
       reception, and otherwise ends with NO_PART2. The part is discarded with STALE_PART
       during the next TTI's reception, and that TTI pairs with its own
       part 2.
     - errors
   * - Part 1 written after its TTI's dmd_tti_start
     - The TTI pairs with it if it reaches the core before the start, and
       otherwise ends with NO_PART1. The part is discarded with STALE_PART at
       the next dmd_tti_start.
     - errors
   * - Part 2 of a TTI discarded at its start
     - Discarded with STALE_PART during the next accepted TTI's reception.
     - errors

8.2 Process table and core registers
------------------------------------

PROC_CFG[p] is written by the host and updated by the core at the end of a
new-data drain of process p. The cases of the core registers are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Outcome
     - Covered by
   * - PROC_CFG[p] write while a TTI of process p is paired and its report is
       not yet formed
     - ERROR after wait states. The table is unchanged.
     - ahb_regs (write during reception)
   * - PROC_CFG[p] write in the cycle in which the drain of process p ends
     - The two never meet. The write is refused as above until the TTI's
       report is formed, so the core's update of valid and the stored size
       comes first, and a later write clears valid again.
     - ahb_regs refuses a write during reception. No run aims at the last
       cycle of a drain.
   * - PROC_CFG[q] write while the entry of another process p is updated,
       or during a TTI of p
     - Both take effect, because they change different entries. The TTI of p
       is not affected.
     - ahb_regs (PROC_CFG[2] written during a TTI of process 1). No run aims
       at the update cycle.
   * - PROC_CFG[p] write before part 2 of a TTI for p is paired
     - The write takes effect and clears valid. The TTI uses the new region.
       New data proceeds and a retransmission ends with REGION_INVALID.
     - multi_proc (write before the TTI starts, then a retransmission). No
       run writes between dmd_tti_start and pairing.
   * - TTI_COUNT read while a dmd_tti_start reaches the core
     - The order is free. The read returns the count before or after the
       increment.
     - none (every run reads TTI_COUNT between TTIs)
   * - Core register access while core_in_reset is 1
     - ERROR with no wait state.
     - reset_core, ahb_regs
   * - Core register access waiting when rst_core_n falls
     - The answer that the core formed before the reset if its acknowledge
       is seen first, else ERROR once core_in_reset is seen, two hclk edges
       after the assertion. A read therefore returns the entry as it stood
       before the reset or ERROR, and a refused PROC_CFG write always answers
       ERROR.
     - creg_reset (rst_core_n swept over a PROC_CFG[7] read and a refused
       write, with the assertion creg_reply_held)
   * - Descriptor write within two hclk edges after rst_core_n falls
     - OKAY, and the part is lost with the reset.
     - none

8.3 Completions and interrupt
-----------------------------

The core pushes reports on clk_core and the host pops them on hclk. The
cases of the completion FIFO and the interrupt are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Outcome
     - Covered by
   * - COMPLETION read while the FIFO is empty
     - OKAY with value 0. Nothing is removed.
     - every run (the testbench reads COMPLETION until it returns 0)
   * - Report pushed by the core while the host pops another
     - Both take effect, because the write and read pointers are separate. A
       pushed report is visible to reads from the third or fourth hclk edge
       after its push.
     - errors, multi_proc (reports queued while the host reads). No run aims
       at the cycle.
   * - COMPLETION read in the cycle in which a report becomes visible
     - The order is free. The read returns either 0, and the report stays,
       or the report, which is removed. No report is lost or read twice.
     - every run polls COMPLETION while reports arrive. No run aims at the
       cycle.
   * - COMPLETION read right after a COMPLETION read that returned a report
     - One wait state, so that the first pop is counted before the second
       read is decided. Each read removes one report, and a read that finds
       the FIFO empty returns 0.
     - none (coverage: the wait state is never entered)
   * - IRQ_ENABLE write in the cycle in which a report becomes visible
     - The order is free. irq reflects both from the following cycle.
     - ahb_regs enables the interrupt while a report waits. No run aims at
       the cycle.
   * - Completion FIFO full (8 unread reports)
     - harq_ctrl holds the next report and takes no new TTI until the host
       reads. Beats that overflow the intake FIFO meanwhile are dropped, and
       the TTI they belong to ends with SHORT_TTI.
     - none (coverage: the held report and the intake FIFO overflow are
       never reached)

8.4 Demodulator and turbo decoder
---------------------------------

The cases of the two data ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Outcome
     - Covered by
   * - dmd_tti_start while the previous TTI is in reception
     - The previous TTI ends with SHORT_TTI. The new TTI starts normally.
     - errors
   * - dmd_tti_start while the previous TTI has not ended: all its beats are
       written and it waits for part 2 or its parameters, or it drains
     - The new TTI ends with OVERRUN and consumes its part 1. Its beats are
       ignored. The drain continues unaffected.
     - errors
   * - tdec_ready falls while tdec_valid is high
     - The beat, its data and its flags are held until a cycle with
       tdec_ready high. No beat is lost or sent twice.
     - random_ready, rep137 (long stalls)
   * - tdec_ready high while tdec_valid is low
     - No effect.
     - every run

8.5 Resets
----------

A reset can meet a transfer at any port. The outcome for each reset alone is
listed below, and the first edge at which each port takes a transfer again
is given in the specification, section 8.3.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Outcome
     - Covered by
   * - rst_dmd_n during reception
     - The TTI ends with RESET_ABORT. After all beats are written, rst_dmd_n
       no longer affects the TTI.
     - reset_dmd
   * - rst_dmd_n during a drain
     - The drain finishes with DONE. The decoder receives the whole TTI.
     - reset_dmd
   * - Beat at the dmd port while rst_dmd_n is low or in the first three
       clk_dmd edges after it rises
     - Dropped. The fourth edge takes a beat.
     - reset_dmd (stream cut by the reset, a start on the third edge
       dropped, a TTI from the fourth edge)
   * - hresetn during reception, or after it while part 2 or the parameters
       are awaited
     - The TTI ends with RESET_ABORT, reported after hresetn is released.
     - reset_ahb (during reception). After reception: none (coverage: the
       branch is never reached).
   * - hresetn during a drain
     - The drain finishes. Its DONE report is queued after release. Reports
       not yet read when hresetn fell are lost.
     - reset_ahb. The loss of unread reports is not run.
   * - hresetn during an AHB transfer
     - The transfer is lost. During the reset hreadyout is 1, hresp is OKAY
       and irq is 0. A PROC_CFG write in progress takes effect in full or not
       at all, and a descriptor write is lost with the descriptor FIFO.
     - creg_reset (hresetn swept over a PROC_CFG[7] write, with the
       assertion creg_request_held). A descriptor write under hresetn is not
       run.
   * - Transfer in the first hclk cycle after hresetn rises
     - hclk registers take it. Core registers and descriptor writes answer
       ERROR at the first and second edges.
     - reset_ahb
   * - Parts waiting in the core queues or the descriptor FIFO when hresetn
       falls
     - Discarded without a report. A TTI that starts after release needs
       parts written after release.
     - none
   * - rst_core_n during reception
     - The TTI is lost without a report.
     - none
   * - rst_core_n with parts waiting in the descriptor FIFO and the part
       queues
     - The parts are lost without a report. TTI_COUNT restarts at 0.
     - ahb_regs (core reset with the descriptor queue full)
   * - rst_core_n during a drain, also with a beat waiting for tdec_ready
     - The drain stops. tdec_valid falls at assertion, so a waiting beat is
       not transferred, and no tdec_block_end and no report follow. The
       decoder must be reset with rst_core_n.
     - reset_core
   * - Core register read in the first hclk cycles after rst_core_n rises
     - ERROR up to the second edge. The third edge takes the access.
     - reset_core, ahb_regs

8.6 Internal resources
----------------------

Two internal resources are shared between units. Their cases are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Outcome
     - Covered by
   * - TTI buffer port 0 (intake) and port 1 (read-out)
     - Never meet, because a TTI that starts during a drain is discarded.
     - errors (beats of an overrun TTI arrive during a drain)
   * - Two IR streams on one bank port in one cycle
     - The lower stream index (systematic, parity 1, parity 2) is served
       first and the other in a later cycle. Only the drain time is affected.
     - transparent
   * - IR read and write of one word
     - Never meet, because every word is read once and written once per TTI
       and reads run ahead of writes.
     - every run that combines (rv_late_part2, rep137, multi_proc), each
       triple checked against the model
