#############################################################
hsdsch_harq HS-DSCH Rate Dematcher and HARQ Combiner
#############################################################

=============
1 Design
=============

``hsdsch_harq`` is the HS-DSCH receive back end of a Category 1 HSDPA handset
modem. It sits between the HS-PDSCH demodulator and the turbo decoder. It takes
the soft bits of one TTI from the demodulator, undoes the transmit chain of
3GPP TS 25.212, section 4.5, down to the turbo encoder output, combines
retransmissions in a virtual IR buffer and streams soft triples to the turbo
decoder. The modem's layer 1 controller writes a descriptor per TTI and reads a
completion report over AHB-Lite.

Category 1 sets the sizes. A TTI uses one to five codes with QPSK or 16QAM,
transport blocks hold 137 to 7,298 bits and the IR buffer holds 19,200 soft
channel bits for up to eight HARQ processes. Category 1 has a minimum inter-TTI
interval of three, so one TTI buffer is enough.

The block is built in sky130hd as one flat level with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Its main figures are listed below.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Core clock                             clk_core, 75 MHz (13.333 ns)
Other clocks                           clk_dmd 61.44 MHz, hclk 50 MHz, scan_clk 20 MHz
Lanes (triples per cycle)              LANES = 3 (parameter, 3 to 6 allowed)
Drain of a 7,298-bit block             at most 7,400/LANES + 100 cycles (2,566 at 3)
First triple                           at most 12 cycles after the first line read
TTI buffer                             3 macros, 9,600 LLRs of 4 bits, 8 per word
IR buffer                              7 macros, 3,584 words of six 5-bit values
Descriptor and completion queues       8 entries each across the clock crossing
Cells after synthesis                  about 67,000 at LANES = 3
Outline                                L-shaped, 45% starting utilization (section 10)
Power                                  about 110 mW for grid sizing (section 11)
=====================================  ==========================================

LANES is a parameter of the package ``harq_pkg`` and may be set from 3 to 6.
The queues of the drain are sized from it (section 13.1), so that every value
in that range meets the drain limit. It was set at the first synthesis to the value whose cell count came nearest
the planned size of about 35,000 cells. The counts from the flow's synthesis
(slang front end, ABC_AREA = 1) are listed below.

=======  ====================================  ===========
LANES    Synthesis                             Cells
=======  ====================================  ===========
4        run r01, first synthesis              71,828
3        run r01, first synthesis              62,309
3        run r09                               66,645
=======  ====================================  ===========

The RTL changed between runs r01 and r09, so the planned count is now about
67,000 cells at three lanes, within the locked ceiling of 70,000. The count
of the frozen RTL (section 14) is recorded with run r10.

The data path is shown below. Units in brackets are clock regions (section 7).

::

   dmd port --> intake FIFO --> [intake] --> TTI buffer (3 banks)
                                                  |
                 [readout]  read-out and de-collection, stream FIFOs
                            second-stage dematching x3, issue, ctrl, param
                                                  |
                 [combine]  IR stream windows <--> IR buffer (7 banks)
                                                  |
                 [output]   first-stage dematching, output FIFO --> tdec link

   AHB-Lite --> descriptor FIFO --> ctrl --> completion FIFO --> AHB-Lite

===================
2 Function
===================

The block inverts the receive side of 3GPP TS 25.212, Multiplexing and channel
coding (FDD), section 4.5. In this chapter a section number of the form 4.x
refers to that specification. The formulas below are shared by the reference
model and the hardware.

2.1 Block parameters
--------------------

X is the number of triples, which is the number of coded positions per stream.
P is the number of codes. The parameters of one TTI follow from the transport
block size TBS, the modulation, P, X_rv and N_IR, as listed below.

::

   B      = TBS + 24                        (CRC, section 4.5.1)
   C      = 1 if B <= 5114, else 2
   K      = ceil(B / C)                     (code block size)
   X      = C * (K + 4)                     (triples)
   N_TTI  = 3 * X
   U      = 960 (QPSK) or 1920 (16QAM)      (bits per code)
   N_data = P * U
   N_row  = 2 (QPSK) or 4 (16QAM)
   N_col  = N_data / N_row = 480 * P
   r_max  = 4 (QPSK) or 2 (16QAM)

Filler bits (C * K - B) are transmitted coded bits like any other and get no
special treatment. Code block c covers triples m = c * (K + 4) to
(c + 1) * (K + 4) - 1. Triple m holds coded bits 3m, 3m + 1 and 3m + 2 of the
turbo encoder output (systematic, parity 1, parity 2), so the last four triples
of a block carry its twelve tail bits in coded order.

X_rv selects the self-decodable flag s, the redundancy version r and, for
16QAM, the constellation version b. The two tables of section 4.5.7 are used as
listed below.

======  =================  ==============
X_rv    16QAM (s, r, b)    QPSK (s, r)
======  =================  ==============
0       (1, 0, 0)          (1, 0)
1       (0, 0, 0)          (0, 0)
2       (1, 1, 1)          (1, 1)
3       (0, 1, 1)          (0, 1)
4       (1, 0, 1)          (1, 2)
5       (1, 0, 2)          (0, 2)
6       (1, 0, 3)          (1, 3)
7       (1, 1, 0)          (0, 3)
======  =================  ==============

2.2 Rate-matching walk
----------------------

Both stages use the walk of section 4.2.7.5 over positions 1 to X_i. For each
position e is reduced by e_minus. With puncturing, a position is removed when
e <= 0, and e_plus is then added. With repetition, one more copy is sent and
e_plus added for as long as e <= 0.

The hardware writes e_minus = q * e_plus + rem with 0 <= rem < e_plus. A
position then has q + [e <= rem] events and e becomes
e - rem + [e <= rem] * e_plus. The received count of the position is
1 - events with puncturing (events is 0 or 1) and 1 + events with repetition.
L positions are resolved in one cycle in closed form from the start value e0::

   c_j     = sum over c = 1..j of [ j * rem - (c - 1) * e_plus >= e0 ]
   extra_j = c_j - c_(j-1)
   e_k     = e0 - k * rem + c_k * e_plus

The constants j * rem - (c - 1) * e_plus are computed once per TTI.

2.3 First stage
---------------

The first stage (section 4.5.4.2) punctures the two parity streams to fit the
process's IR region of N_IR soft bits. The systematic stream is never punctured
here. The stream lengths are as follows::

   if N_IR >= N_TTI:  transparent, N_sys = N_p1 = N_p2 = X
   else:              dN  = N_IR - N_TTI            (negative)
                      dN1 = floor(dN / 2),  dN2 = ceil(dN / 2)
                      N_sys = X,  N_p1 = X + dN1,  N_p2 = X + dN2
                      parity 1: e_ini = X, e_plus = 2X, e_minus = 2|dN1|
                      parity 2: e_ini = X, e_plus = X,  e_minus = |dN2|

2.4 Second stage
----------------

The second stage (section 4.5.4.3) matches the three streams to N_data. It
punctures when N_data <= N_sys + N_p1 + N_p2 and repeats otherwise::

   puncturing:  N_t,sys = min(N_sys, N_data)                 if s = 1
                N_t,sys = max(N_data - (N_p1 + N_p2), 0)     if s = 0
   repetition:  N_t,sys = floor(N_sys * N_data / (N_sys + 2 * N_p1))
   N_t,p1 = floor((N_data - N_t,sys) / 2)
   N_t,p2 = ceil((N_data - N_t,sys) / 2)

   sys:  X_i = N_sys,  e_plus = N_sys,   e_minus = |N_sys - N_t,sys|
   p1:   X_i = N_p1,   e_plus = 2 N_p1,  e_minus = 2 |N_p1 - N_t,p1|
   p2:   X_i = N_p2,   e_plus = N_p2,    e_minus = |N_p2 - N_t,p2|

   puncturing:  e_ini = ((X_i - floor(r * e_plus / r_max) - 1) mod e_plus) + 1
   repetition:  e_ini = ((X_i - floor((s + 2r) * e_plus / (2 r_max)) - 1) mod e_plus) + 1

2.5 Bit collection and the received order
-----------------------------------------

Bit collection (section 4.5.4.4) fills an N_row by N_col matrix column by
column. With N_r = floor(N_t,sys / N_col) and N_c = N_t,sys - N_r * N_col,
column j (counted from 0) holds n_sys(j) = N_r + [j < N_c] systematic bits in
rows 0 to n_sys(j) - 1 and parity bits in its other rows. Parity bits alternate
over the whole TTI in column-major order, starting with parity 2. The t-th
parity bit (t = 0, 1, ...) is parity 2 when t is even and parity 1 when t is
odd. The output w_k, k = 0 to N_data - 1, is read column by column
(k = j * N_row + row).

Code p (0 to P - 1) carries w_k for k = p * U to (p + 1) * U - 1
(section 4.5.5). Each code is interleaved by a 32-row, 30-column matrix that is
written row by row and read column by column, with output column c' taken from
input column P2[c'] (section 4.5.6)::

   P2 = <0,20,10,5,15,25,3,13,23,8,18,28,1,11,21,6,16,26,4,14,24,19,9,29,12,2,7,22,27,17>

16QAM uses two interleavers per code. Bits u_4n and u_4n+1 enter interleaver 1
at its inputs 2n and 2n + 1, and bits u_4n+2 and u_4n+3 enter interleaver 2 at
the same inputs. Symbol m is (i1, q1, i2, q2), taken from outputs 2m and 2m + 1
of interleaver 1 and then of interleaver 2. Constellation version b rearranges
it as listed below (section 4.5.7), where a bar means an inverted bit.

===  ======================
b    Symbol sent
===  ======================
0    i1, q1, i2, q2
1    i2, q2, i1, q1
2    i1, q1, i2-bar, q2-bar
3    i2, q2, i1-bar, q1-bar
===  ======================

2.6 Intake
----------

Each demodulator beat carries one symbol of one code (the beat format is in
the interface specification, section 2). Beat m = 0 to 479 of a code is
interleaver output pair m, so it belongs to output column c' = m / 16 and row
pair r = 2 * (m mod 16). Its interleaver input positions are
i0 = 30r + P2[c'] and i1 = i0 + 30, and its LLRs are stored at the positions k
listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - LLR bits
     - 16QAM k
     - QPSK k
   * - 3:0
     - code * 1920 + 4 * (i0 / 2) + (i0 mod 2)
     - code * 960 + i0
   * - 7:4
     - code * 1920 + 4 * (i1 / 2) + (i1 mod 2)
     - code * 960 + i1
   * - 11:8
     - code * 1920 + 4 * (i0 / 2) + 2 + (i0 mod 2)
     - not used
   * - 15:12
     - code * 1920 + 4 * (i1 / 2) + 2 + (i1 mod 2)
     - not used

A 16QAM beat therefore lands in two bit-collection columns, in rows r0 and
r0 + 2 with r0 = i0 mod 2, whatever b is. A QPSK beat lands at two positions 30
apart. Either way a beat touches exactly two TTI-buffer words. The intake stores
every LLR as received and leaves b to the read-out, because b arrives with the
second descriptor part.

The intake checks each beat. A beat of a code at or above P, a 481st beat on
one code, a new ``dmd_tti_start`` before 480 * P beats and a beat marked as
following dropped beats all end the TTI with SHORT_TTI. Once all 480 * P beats
are written to the macros, the intake signals the end of reception and the
drain may read at once.

2.7 Read-out, de-collection and second stage
--------------------------------------------

The read-out reads whole lines of the TTI buffer (section 4.1). It undoes the
constellation rearrangement per column with the table below, where -x is the
saturating negation of stored row x. Because the intake stores received
position 3 at row r0 + 2, the true i1 of b = 3 is the negation of stored row 2.

===  ==========================================
b    True rows 0, 1, 2, 3 from stored rows
===  ==========================================
0    0, 1, 2, 3
1    2, 3, 0, 1
2    0, 1, -2, -3
3    -2, -3, 0, 1
===  ==========================================

It then separates systematic and parity rows with n_sys(j) and the parity
alternation of section 2.5 into three stream FIFOs, sized from LANES in
section 13.1 (64 LLRs for the systematic stream and 32 LLRs for each parity
stream at LANES = 3). Each second-stage
dematcher walks its stream with the parameters of section 2.4 and produces one
sum per IR position. A punctured position gives an erasure (no LLR), and a
repeated position gives the sum of all its copies.

2.8 Combining, first stage and triples
--------------------------------------

The combiner adds each position's sum to the IR buffer or overwrites it
(section 6). The issuer walks the parity streams with the parameters of
section 2.3, and the first-stage dematcher inserts a zero for every parity
position that the first stage punctured. Triples leave in position order, up to LANES per
cycle, in beats that never span two code blocks.

=================================
3 Pipeline and Cycle Plan
=================================

3.1 Units
---------

The units below are one module each. The clock column names the clock region
of section 7.

=================  ============  ================================================
Unit               Clock         Function
=================  ============  ================================================
harq_dmd_if        clk_dmd       port registers, intake FIFO write side
harq_intake        clk_intake    beat checks, TTI-buffer read-modify-write
harq_tti_buffer    both          three SRAM wrappers, port 0 write, port 1 read
harq_readout       clk_readout   line reads, de-rearrangement, stream FIFOs
harq_dematch2      clk_readout   second-stage dematching, one per stream
harq_issue         clk_readout   beat issue, first-stage masks, credits
harq_ctrl          clk_readout   descriptors, pairing, process table, drain
harq_param         clk_readout   per-TTI parameters with harq_divider
harq_combine       clk_combine   IR stream windows, add or overwrite, write-back
harq_ir_buffer     clk_combine   seven SRAM wrappers
harq_dematch1      clk_output    parity restore, triple assembly
harq_output        clk_output    output FIFO of 8 beats, tdec link
harq_ahb           hclk          AHB-Lite slave, registers, interrupt
harq_clocks        none          test muxes, gates, free branch, enables
=================  ============  ================================================

3.2 SRAM wrapper timing
-----------------------

Cycle t is the cycle between clk_core edges E_t and E_t+1. A request in cycle t
is registered in the wrapper at E_t+1 and sampled by the macro at E_t+2. The
read data follows the falling edge and is captured beside the macro at E_t+3,
so it is valid in cycle t + 3 and held until the next read capture. A write
requested in cycle t is done by the macro at E_t+2. The units never read port 1
and write port 0 at one address in one cycle.

3.3 Drain pipeline
------------------

The drain starts at the end of reception. harq_ctrl raises drain_active, which
wakes the combine and output regions, and three cycles later pulses drain_start
to the read-out, the dematchers, the issuer and the combiner. The stages of a
beat issued in cycle N are listed below.

=============  ===================================================================
Cycle          Stage
=============  ===================================================================
t              read-out requests a line on port 1 of all three TTI banks
t + 3          line data valid, de-rearranged, split and written to the stream FIFOs
t + 4          each dematcher takes up to RXW = 8 LLRs from its stream window
t + 5 = N      sums at the heads of the sum FIFOs (section 13.1), issue decision
N + 1          combiner registers the taken sums and combines with its window
N + 2          combined values valid, harq_dematch1 assembles the beat
N + 3          beat in the output register, tdec_valid can be high
=============  ===================================================================

A position that needs more LLRs than one cycle gives is accumulated over several
cycles before its sum enters the FIFO. The combiner keeps 2 x LANES word slots
per stream, rounded up to a power of two (eight at LANES = 3). A slot holds one
IR word from its read request on port 1 until its write-back on port 0, so
reads run up to that many words ahead of the combine. A word read in cycle c is in its slot, and counts toward the stream's IR
readiness, from cycle c + 4. Each word is written back once its six positions
(or the stream's last position) are combined, with unused values and bits
31:30 written as 0. Every IR word is read once and written once per TTI, and
reads run ahead of writes, so the combine has no read-after-write hazard.

3.4 Issue rule
--------------

In each cycle harq_issue issues a beat of k triples, where k is the largest
j <= LANES that does not cross a code-block end and for which every stream
holds the positions it needs. It compares the sum counts, the IR window
readiness of each stream and its credits. Systematic needs j positions and
each parity stream needs j minus the positions that the first stage punctured
among the next j. No issue happens when k would be 0. Nothing after the issue
point stalls. The output FIFO holds 8 beats, and the issuer starts with 8
credits and regains one per transfer on the tdec link.

A beat therefore carries 1 to LANES triples, marked by the slot valid bits.
Short beats occur at block ends, at the start of a drain and whenever a stream
lags.

3.5 First-triple figure
-----------------------

The first-triple figure counts cycles from E_t+2, where t is the cycle of the
drain's first line request (the macro samples the first read address at
E_t+2), to the first edge after which tdec_valid is high. With first_read in
cycle t and first_valid in cycle v, the figure is v - (t + 2), saturated at
255 in the completion report. The limit is 12 cycles. The derivation is in
section 13.2.

=============================
4 Memories
=============================

Every SRAM sits behind ``harq_sram_wrap``, which registers the inputs and
captures the read data beside the macro. Chip selects are forced inactive
while test_mode is 1. The macros have no reset.

4.1 TTI buffer
--------------

The TTI buffer holds one TTI of up to 9,600 LLRs in three banks. LLR k is kept
as follows::

   word   w    = k / 8,   nibble k mod 8 at bits 4*(k mod 8)+3 : 4*(k mod 8)
   bank        = w mod 3, address w / 3
   line   l    = address l in all three banks = words 3l to 3l+2 = k from 24l to 24l+23
   lines/TTI   = N_data / 24 = 40 P (QPSK) or 80 P (16QAM)

A full 16QAM TTI fills 1,200 of the 1,536 words. The intake writes by
read-modify-write on port 0 at nibble granularity. The read-out reads whole
lines on port 1. It keeps a systematic and a parity line pointer, reads a line
that both need once for both, and otherwise serves the parity pointer unless
the systematic stream holds fewer than 16 LLRs (lines in flight included). It
reads only when the stream FIFO has room for the line and the lines in
flight. It reads at most one line per cycle. When the first columns of the
matrix hold only systematic bits (N_r = N_row - 1), the parity pointer starts
at line floor(N_c / C), where C is 6 columns per line for 16QAM and 12 for
QPSK, because no parity bit lies before it. Each stream's next eight LLRs are
held in a window register that moves on by the count dematch2 takes.

4.2 IR buffer
-------------

The IR buffer holds 3,584 words in seven banks. Word a is in bank a mod 7 at
address a / 7. A word holds six 5-bit soft values, value i at bits 5i+4 to 5i,
with bits 31:30 zero.

Each process p owns a region of the IR buffer that starts at its base word.
The region and its streams are laid out as follows::

   region       words base to base + ceil(N_IR / 6) + 14 - 1
   sys start    base
   p1 start     first word >= base + ceil(N_sys / 6) in bank (bank(base) + 2) mod 7
   p2 start     first word >= p1 start + ceil(N_p1 / 6) in bank (bank(base) + 4) mod 7
   position x   word (stream start + x / 6), value x mod 6

The bank offsets 0, 2 and 4 keep the three streams, which advance nearly in
step, from reaching one bank at the same word boundary. A stream's next word in
sequence is in the next bank, and the row advances when the bank wraps from 6
to 0. When two streams want one bank port in the same cycle, the stream with
the lower index (systematic, parity 1, parity 2) is served and the other asks
again in the next cycle.

The 14 spare words cover the padding and rounding. Each stream start can skip
up to 6 words to reach its bank, and the three ceilings exceed
ceil(N_IR / 6) by at most 2 words. Eight regions that share 19,200 soft bits
need at most 3,200 + 8 + 8 * 14 = 3,320 words, which leaves 264 words spare.

The block does not check that regions of different processes are disjoint.
The host must configure them so.

=====================================================
5 Descriptors, Pairing and the Process Table
=====================================================

5.1 Two-part descriptors
------------------------

Each TTI is described in two parts, because HS-SCCH delivers X_rv, size and
process about one slot after the TTI's first beat. Part 1 carries modulation
and code count, which the intake needs from the first beat. Part 2 carries
process, X_rv, transport block size, the new-data flag, a tag and a drop
request, which are needed only from the read-out on. The host writes each part
as one AHB word. Field layouts and deadlines are in the interface
specification, sections 5 and 6.

Both parts travel through one descriptor FIFO of 8 entries into harq_ctrl,
which sorts them into a part-1 queue and a part-2 queue of four entries each.
A full queue stops harq_ctrl from popping the descriptor FIFO.

5.2 Pairing by sequence number
------------------------------

Every part carries a 4-bit TTI sequence number. harq_ctrl keeps tti_seq, the
number that the next ``dmd_tti_start`` will get (register TTI_COUNT), and
increments it at every ``dmd_tti_start`` that reaches the core. A part is stale
when (reference - seq) mod 16 is 1 to 8, and waits as a future part when it is
9 to 15. Stale parts are discarded with a STALE_PART report.

At ``dmd_tti_start`` the reference is tti_seq. Stale parts 1 at the head are
discarded. A head part 1 with seq equal to tti_seq is taken by the TTI, which
is then accepted or discarded as section 5.3 states. Without it the TTI is
discarded with NO_PART1.

For parts 2 the reference is the seq of the accepted TTI in hand. While that
TTI has no part 2, from its acceptance until its pairing ends, a stale part 2
at the head is discarded, and a head part 2 with a matching seq is paired at
once. harq_param then starts, so that the drain can follow the end of
reception without delay. At the end of reception an unpaired TTI waits until
the stale heads are discarded and the descriptor FIFO stops delivering parts,
and then ends with NO_PART2. A part that arrives after its TTI has ended
therefore becomes stale with the next accepted TTI, is discarded while that
TTI waits for its part 2 and never pairs with a later TTI.

5.3 Acceptance and checks
-------------------------

Every ``dmd_tti_start`` that reaches the core gets exactly one completion
report, and every discarded part gets one more. The checks run in the order
below, and the first that fails sets the result.

1. At ``dmd_tti_start``: no matching part 1 (NO_PART1). The previous TTI still
   in reception is ended with SHORT_TTI before this check.
2. At ``dmd_tti_start``: the previous TTI has not ended: all its beats are
   written and it waits for part 2 or its parameters, or it drains (OVERRUN).
   A part 1 taken by the TTI is consumed. A start that arrives while the
   previous report waits to be queued is held until that report is queued.
3. At ``dmd_tti_start``: codes of 0 or more than 5 (BAD_PARAM).
4. During reception: a failed beat check (SHORT_TTI) or a reset of the
   demodulator domain (RESET_ABORT). Until the drain starts: a reset of the
   AHB domain (RESET_ABORT, section 8.2), reported after its release.
5. At pairing, reported at the end of reception: the drop flag (DROPPED), then
   a retransmission into a region that is not valid or holds another transport
   block size (REGION_INVALID), then a transport block size outside 137 to
   7,298 (BAD_PARAM), then N_IR < 800, N_IR < N_sys + 2 or a region end
   beyond word 3,584 (REGION_TOO_SMALL).
6. At the end of the drain: DONE, with the first-triple figure.

All checks of step 5 run before any IR write. N_IR >= N_sys + 2 keeps both
parity streams at least one position long, so no e_plus is zero. 800 soft
bits is the smallest HARQ process memory that 3GPP TS 25.331 configures. A
smaller region is refused, because it can put more LLRs on one position
than the read-out delivers within the first-triple limit (section 13.2).

5.4 Process table
-----------------

harq_ctrl keeps, for each of the eight processes, a base word (12 bits), N_IR
(15 bits), a valid flag and the stored transport block size. Writing PROC_CFG
clears the valid flag. The table changes otherwise only at the end of a drain
with new data, which sets valid and stores the size. A TTI that ends with any
result other than DONE leaves the table as it was, so the host must send the
next transmission of that block as new data. rst_core_n clears the table.

=====================================
6 Soft Values and Saturation
=====================================

The soft-value formats are listed below. A positive value means that bit 0 is
more likely.

==================  ======  ============  ===========================================
Value               Bits    Range         Use
==================  ======  ============  ===========================================
LLR                 4       -8 to 7       demodulator beats, TTI buffer
Position sum        10      -512 to 511   sum of the LLRs of one IR position
IR soft value       5       -15 to 15     IR buffer, tdec link
==================  ======  ============  ===========================================

Inverting a bit negates its LLR, and the negation saturates (-(-8) = 7).

With repetition every stream gets about N_data / (N_sys + 2 N_p1) LLRs per
position (section 2.4). The divisor is 3X when the first stage is
transparent and N_IR or N_IR - 1 when it punctures, so in the accepted
regions (N_IR >= 800, section 5.3) a punctured first stage gives at most
13 LLRs on one position (9,600 / 799 rounded up, reached by TBS 239 on five
16QAM codes at N_IR 800 in the reference model). The largest number is 20,
for TBS 137 on five 16QAM codes (X = 165), whose first stage is transparent
in every accepted region. The model's self-check (repetition, TBS 137 on
five 16QAM codes) gives 19 or 20 copies on every position. The sum then
lies within -160 to 140 and never overflows its 10 bits.

Each IR position is combined as below. From release 1.2 sat5 clamps to -15
to 15, a range symmetric about zero in which the 5-bit code -16 never occurs.
Release 1.1 and earlier clamp to -16 to 15.

==================  ========================  ===========================
Transmission        Position received         Position erased (no LLR)
==================  ========================  ===========================
New data            sat5(S)                   0
Retransmission      sat5(old + S)             old
==================  ========================  ===========================

A parity position punctured by the first stage is sent to the decoder as 0.

=========================================
7 Clocks and Regional Gating
=========================================

7.1 Clocks
----------

The block has four clocks, listed below. Setup uncertainty is 3% of each
period and hold uncertainty is 50 ps. clk_dmd and hclk are asynchronous to
clk_core.

=========  =========  ===========  ===========  ======================================
Clock      Period     Setup unc.   Mode         Sinks
=========  =========  ===========  ===========  ======================================
clk_core   13.333 ns  0.400 ns     func         datapath, all SRAMs, tdec link
clk_dmd    16.276 ns  0.488 ns     func         demodulator port, intake FIFO write
hclk       20.000 ns  0.600 ns     func         AHB-Lite slave, registers
scan_clk   50.000 ns  1.500 ns     shift        every scan flop
=========  =========  ===========  ===========  ======================================

7.2 Structure
-------------

clk_core passes a test mux (u_mux_core, scan_clk when test_mode is 1) and a
trunk of placed clock buffers (section 7.8). The trunk ends at four gates
(``sky130_fd_sc_hd__sdlclkp_4`` with SCE tied to test_mode) and at a fifth,
free branch that has a clock buffer (u_buf_free) in place of the gate, so that
its sinks arrive with the gated ones. Each gate drives its region's own tree.
The regions are listed below.

==============  =================  ===================================================
Region          Gate               Sinks
==============  =================  ===================================================
intake          u_gate_intake      harq_intake, intake FIFO read side, TTI clk0 pins
readout         u_gate_readout     harq_readout, harq_dematch2, harq_issue, harq_param,
                                   harq_divider, harq_ctrl, TTI clk1 pins,
                                   descriptor FIFO read side, completion FIFO write side
combine         u_gate_combine     harq_combine, clk0 and clk1 of the seven IR banks
output          u_gate_output      harq_dematch1, harq_output
free branch     u_buf_free         gate-enable registers, reset synchronizer,
                                   every receiving synchronizer on clk_core
==============  =================  ===================================================

The free branch holds 48 flops (four enable registers, the reset
synchronizer, the foreign-reset and request synchronizers and three Gray
pointer synchronizers of three stages). The coverage target (at least 90% of
clk_core flops and all 20 SRAM clock pins behind a gate) is therefore met by
construction.

7.3 Wake rules
--------------

harq_clocks registers each wake signal on the free branch, and the region
receives its first edge at the second edge after its wake rises. A region's
wake is its own busy signal ORed with the free-branch flags of work waiting
for it (a FIFO not empty, a request synchronized). harq_ctrl keeps the readout
region awake from a TTI's acceptance until its completion report is queued.
The combine and output regions are awake while drain_active or their own busy
is high, and drain_start follows drain_active by three cycles so that they are
clocked by then.

A signal from a gated region into the free branch or into another region must
never be a level that repeats an action while its source clock is stopped.
For this reason the pointers of each crossing FIFO live in the region of their
user, and only their Gray-code synchronizers sit on the free branch.

7.4 Insertion budget
--------------------

The insertion delay is at most 3.5 ns and the skew at most 0.6 ns, both over
every clk_core flop and SRAM clock pin. Skew is the spread of clock arrival
over these sinks at one corner, as clock trees are normally measured. The 5%
OCV derate is not added to it, because every setup and hold check counts the
derate in full on the clock paths (section 12.3). The trunk arrivals at the
clock pins of the four gates lie within 0.3 ns of each other.

The budget is derived from the ss Liberty and the wire load of each stage,
not from a delay per millimetre. Wire capacitance, about 0.2 pF per mm, sets
the delay of the buffer that drives it (about 0.22 ns per mm for a
``clkbuf_16``), while the RC delay of the wire itself is small. The stages at
ss are listed below.

============================  ==============  ===================================================
Stage                         Budget (ns)     Basis
============================  ==============  ===================================================
Test mux (u_mux_core)         0.35            ``mux2_4`` placed at the clk_core pin
Trunk                         1.0 to 1.3      one ``clkbuf_16`` per branch, from its wire load
Gate or free-branch buffer    0.45 to 0.65    ``sdlclkp_4``, slower behind a slow trunk edge
Region root and levels        1.5             a root beside the gate and two or three levels
**Total**                     **3.3 to 3.8**
============================  ==============  ===================================================

The total lies on both sides of the limit. 3.5 ns is reached only with every
stage near its best, so the limit is not assured. The budget of each region
is derived from its geometry before its tree is built (section 7.5), and each
gate stands at the centroid of its sinks (section 7.8).

7.5 Region trees and SRAM clock pins
------------------------------------

Each region's tree has one root ``clkbuf_16`` beside its gate and two or
three levels above the leaves. The leaves are sized from the tt Liberty for a
clock-pin slew of 150 ps, the limit of the sign-off clock check at tt. A
``clkbuf_16`` leaf carries up to about 0.13 pF, which is about 28 flops close
together. Every level above is sized from its own load.

The plan puts the flops of each region close together, within about 1 mm by
1 mm, so that the region's tree spans only that box. The box applies to flops, not to SRAM
clock pins. An SRAM's two clock pins lie at opposite corners of the macro in
every orientation (clk0 at the lower left and clk1 at the upper right in R0,
1.03 mm apart), so no orientation brings both toward a gate. Each SRAM clock
pin therefore gets a leaf buffer of its own within about 0.5 mm, because a
``clkbuf_16`` meets 150 ps at tt only up to about 0.58 mm of wire to one SRAM
pin. The branches to these leaves are budgeted from the macro positions.

The box is the plan's way toward the insertion target and not a target of
its own. The floorplan check reports the sinks and flop box of each region
without a verdict. On run r16's final database the intake, readout and
combine flops span 1.5 to 2.3 mm on their longer side, because their
SRAM-side registers stay beside the macros at the edges of the L.

In the floorplan of section 10.3 the SRAMs stand at the outer edges of the L.
The intake region owns the three TTI clk0 pins and the readout region the
three clk1 pins, each set in a column about 1 mm long near the west edge. The
combine region owns the 14 IR clock pins, of three banks in the north of the
arm and four in the south-east of the band, so its pins span nearly the whole
box (about 3 by 3 mm) and its SRAM branches are the longest paths of the
clock. At the figures of run r08 (0.8 to 1.0 ns for a ``clkbuf_16`` level
that drives a millimetre or more of wire), a path of about 3 mm from a gate
near the middle of the L takes about three such levels, or 2.4 to 3.0 ns
below the gate against the 1.5 ns of the budget. This is an estimate. The insertion of each
region as built is in the run record of run r10.

7.6 Trunk balance and shift mode
--------------------------------

The trunk arrivals of the four gates are balanced to about 0.1 ns by delay
cells on the early branches, so that most of the 0.6 ns of skew is left to
the regions.

In shift mode scan_clk drives all three domains through their test muxes.
The clk_dmd and hclk trees are far shallower than the clk_core trunk, gates
and regions, so the scan leg of the u_mux_dmd and u_mux_hclk muxes gets about
2.4 ns of delay, which gives scan_clk the same insertion in every domain.
Shift-mode hold across the domains and the 1.5 ns port skew then hold, and
functional timing, which uses the other mux input, is untouched. The RTL is
frozen, so the flow places the delay cells on the mux input nets
(section 7.8). In run r09, without them, shift-mode hold reached -4.05 ns and
the port skew 4.21 ns against 1.5 ns.

7.7 Gate enables
----------------

Every gate enable is a register on the free branch, fed by at most two logic
levels. It launches at full insertion and is captured at the gate's trunk
arrival one cycle later. With the budget of section 7.4 it launches at up to
3.8 ns and is captured at 1.35 to 1.65 ns, which leaves
13.333 - 0.400 - (3.8 - 1.35) = 10.5 ns for clock-to-output and the gate's
setup. The same difference gives hold its margin. No timing exception applies
to the enables.

With the arrivals of run r09 (section 7.9) the enable registers launch at
6.22 to 6.35 ns and the gates capture at 1.70 to 2.21 ns. The difference grows
to at most 4.65 ns, which still leaves 13.333 - 0.400 - 4.65 = 8.3 ns.

7.8 Trunk and trees as built
----------------------------

The trunk and the clk_core trees are built on the placed database by the
flow's own clock hooks, in the steps below.

#. Each test mux is placed at its clock pin, and each gate and the
   free-branch buffer in the row position nearest the centroid of its own
   sinks. The clk_dmd and hclk trees then start at the mux, so that no port
   net runs unbuffered into the block.
#. Each branch gets a chain of ``clkbuf_16`` buffers from beside the test mux
   to its gate, laid along an L whose corner is chosen to cross the fewest
   macros. Every branch has the same number of buffers, one per 3,400 um of
   the longest branch, spread evenly over its own length. In runs r08 and
   r09 the longest branch was shorter than 3,400 um, so each branch had one
   buffer.
#. The balance step puts delay cells in front of each early branch end, the
   slowest that keeps the branch within 0.05 ns past the latest, until the
   branch arrives within 0.1 ns of the latest at ss. After legalization the
   latest branch's delay cell is swapped for a faster one until all arrivals
   lie within 0.2 ns.
#. The trunk nets carry a rule of double width and double spacing (0.60 um)
   on met3 and met4. The gates, trunk buffers and delay cells are fixed and
   kept from later repair.
#. Each region's sinks, SRAM clock pins included, are split by recursive
   bisection along the longer side of their bounding box into leaves of at
   most ``HARQ_LEAF_SIZE`` sinks, 20 in the flow settings, because 20 flops
   close together with their wire load a ``clkbuf_16`` with about 0.1 pF.
   Each leaf gets a ``clkbuf_16`` at its centroid. The leaf buffers are
   grouped the same way, at most 13 to a buffer, until one level has no more
   than 13 buffers. One root ``clkbuf_16`` beside the gate drives that level.
   The nets above the leaves span the region and take the trunk's routing
   rule.

The tree builder (TritonCTS) builds the clk_dmd and hclk trees from their mux
outputs and leaves the clk_core trunk and trees as built. It builds no
clk_core tree because its trees of run r06 were five to seven levels deep,
and because a gate cell that drives a spread top level directly gave slews of
over 4 ns (run r08).

The balance hook then works on the built trees, with placement parasitics at
ss, in the steps below.

#. Each SRAM clock pin is moved to the nearest leaf net of its own region.
#. Each gate whose trunk arrival is more than 0.08 ns before the latest gets
   one more delay cell at its clock input, the slowest that keeps it within
   0.03 ns past the latest, in up to four rounds. This trims the window that
   the tree and its legalization open (0.36 ns after routing in run r09).
#. Each leaf buffer whose latest sink is more than 0.1 ns before the region's
   latest leaf gets delay cells at its input (``clkdlybuf4s50_2``,
   ``clkdlybuf4s25_2``, ``clkdlybuf4s15_2`` or ``clkbuf_2``, about 0.95,
   0.52, 0.39 and 0.21 ns at ss in run r09), chosen in up to three rounds.
#. A region whose sinks still arrive early gets delay cells
   (``clkdlybuf4s50_2``, about 1.5 ns) or ``clkbuf_4`` stages (about 0.2 ns)
   at its gate output, until the midpoint of its insertion range lies within
   0.1 ns of the latest region's. In release 1.4 the three stages of the
   intake and readout regions are buf_8, resized on the routed database
   because these regions ended last on the extracted layout (release
   notes, section 4).
#. With scan_clk as the clock, the scan input of u_mux_dmd and of u_mux_hclk
   gets delay cells, up to twelve, until the mean arrival of its tree lies
   within 0.1 ns of the mean clk_core arrival.
#. The constraints are read again, so that the port budgets count from the
   mean register arrival of the built tree. From here on the flow frees
   ``scan_en`` and ``test_mode``, which the func constraints hold at 0, so
   that the resizer buffers their nets (about 8,200 loads on scan_en) and
   repairs hold on the scan paths with the functional clocks, whose trees
   scan_clk shares. Timing repair follows.

The hooks differ from section 7.5 in two points. They cut leaves by sink
count, which meets the slew rule only where the flops of a leaf lie close
together, and they hang an SRAM clock pin on the nearest leaf of its region
with no limit on the distance, so the 0.5 mm rule holds only where a flop
leaf lies that close. Run r10 is built with these hooks, and its record holds
its figures to the rules.

7.9 Measured clock figures
--------------------------

The clock was built in run r09 on the timing-driven placement of the
3,110 by 3,000 um floorplan. The figures below were measured at ss with
placement parasitics, after the trees, the balance steps and the repair that
follows them. Times are in ns.

==============  ======  =============  ==========  ==========  ==========
Region          Sinks   Trunk arrival  Insertion   Insertion   Spread
                                       min         max
==============  ======  =============  ==========  ==========  ==========
intake          644     1.701          5.987       6.135       0.148
readout         4,661   1.934          5.900       6.116       0.216
combine         1,882   2.211          5.946       6.165       0.219
output          452     2.190          6.034       6.210       0.176
free branch     48      1.936          6.215       6.345       0.130
**clk_core**    7,687                  **5.900**   **6.345**   **0.445**
==============  ======  =============  ==========  ==========  ==========

The trunk arrivals are those of ``make clock-check`` with the ss corner
alone; the trunk step, with both corners loaded, saw 1.26 to 1.68 ns. The
table below holds the figures to the budget of section 7.4.

==========================================  ===============  ================  ========
Figure                                      Budget           Run r09           State
==========================================  ===============  ================  ========
Insertion delay                             at most 3.5 ns   5.90 to 6.35 ns   missed
Skew                                        at most 0.6 ns   0.445 ns          met
Test mux and trunk, at the gate clock pins  1.35 to 1.65 ns  1.70 to 2.21 ns   missed
Window of the trunk arrivals                0.3 ns           0.51 ns           missed
Gate and regional tree, to every sink       1.95 to 2.15 ns  3.9 to 4.6 ns     missed
==========================================  ===============  ================  ========

The regional trees cause most of the miss. Each ``clkbuf_16`` level costs
0.45 ns at ss unloaded and 0.8 to 1.0 ns where it drives a millimetre or more
of wire (run r08). The readout and combine regions of run r09 spread over
most of the die, so their trees need three levels under the root, each over
long wires, and the balance then delays the other regions to them. At ff the
insertion is 2.45 ns, the skew 0.244 ns and the trunk window 0.28 ns. The gate
enables keep at least 6.1 ns of setup and 1.9 ns of hold slack at both
corners. The clock of run r10, on the floorplan of section 10, is recorded
with that run.

===================
8 Resets
===================

8.1 Structure
-------------

Each clock domain has its own reset, as listed below. Every reset pulse must
last at least four cycles of the slowest clock (80 ns).

==========  ===============  ================================================
Pin         Domain           Use
==========  ===============  ================================================
rst_core_n  clk_core         harq_reset_sync on the free branch, asynchronous
                             assertion and synchronous release (2 flops)
rst_dmd_n   clk_dmd          harq_reset_sync on clk_dmd, same form
hresetn     hclk             used as delivered, released in step with hclk and
                             timed by recovery and removal
==========  ===============  ================================================

A domain sees another domain's reset only through a two-stage ``harq_sync`` of
its own and uses it as a synchronous clear. No flop is cleared asynchronously
by another domain's reset. The signals are dmd_in_reset and hclk_in_reset in
the core, core_in_reset on the dmd side and core_in_reset on the hclk side. A
domain therefore learns of another domain's reset two edges of its own clock
after the pin changes. Crossing-FIFO pointers pass three stages, so the clear
always arrives before a pointer that the reset has changed.

8.2 Outcome of each reset alone
-------------------------------

The table below states what a reset of one domain alone does to work in
progress and stored state.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Lost
     - Kept or finished
   * - rst_core_n
     - All core state. Both part queues, tti_seq (restarts at 0), the process
       table (every region invalid), a TTI in reception, a drain in progress,
       unread completion reports and parts in the descriptor FIFO. No report
       is produced for any of them. A drain is cut off without
       tdec_block_end, so the turbo decoder must be reset with rst_core_n.
     - AHB registers (IRQ_ENABLE). SRAM contents, which are unused because
       every region is invalid.
   * - rst_dmd_n
     - Beats in the port registers and the intake FIFO. A TTI still in
       reception ends with RESET_ABORT.
     - A drain in progress finishes with DONE. Descriptors and the process
       table are unchanged.
   * - hresetn
     - AHB state, IRQ_ENABLE, the transfer in progress, parts in the
       descriptor FIFO and in both core part queues, and unread reports in the
       completion FIFO. Discarded parts get no report. A TTI whose drain has
       not started ends with RESET_ABORT. A PROC_CFG write in progress takes
       effect in full or not at all.
     - The process table, tti_seq and a drain in progress, which finishes.
       A report that falls due during the reset is held in harq_ctrl and
       queued after release. Further TTI starts wait behind it.

A TTI is in reception from the acceptance of its ``dmd_tti_start`` until all
its beats are written. It then waits for part 2 and the parameters, and drains
after that. rst_dmd_n aborts a TTI only in reception, and hresetn aborts it
until its drain starts, because its part 2 may be lost with the part queues.

8.3 Port behaviour around a reset
---------------------------------

No port accepts a transfer while the logic behind it is in reset. The table
below gives, for each reset alone, the first rising edge of the port's own
clock after the pin rises at which a transfer is certainly taken. Edges are
counted from the release, and one edge is added when the release falls in a
synchronizer's setup window. Transfers before that edge are dropped or refused
as stated.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Reset
     - Port
     - First edge
     - Before that edge and during the reset
   * - rst_core_n
     - dmd
     - 2nd clk_dmd
     - Beats sampled after assertion are lost. After release a TTI needs a
       new ``dmd_tti_start`` and a part 1 written after the reset.
   * - rst_core_n
     - tdec
     - none
     - tdec_valid is low from assertion and stays low until the next drain.
       tdec_ready is ignored.
   * - rst_core_n
     - AHB
     - 3rd hclk
     - Core registers and descriptor writes answer ERROR from the third hclk
       edge after assertion until the second edge after release. A core
       register access already waiting ends with the answer that the core
       formed before the reset if its acknowledge is seen first, and with
       ERROR otherwise. Other registers work throughout.
   * - rst_dmd_n
     - dmd
     - 4th clk_dmd
     - Inputs are ignored during the reset. The dmd side also waits for its
       own view of the core reset to clear, which costs two more edges.
   * - hresetn
     - AHB
     - 1st hclk
     - hclk registers take a transfer from the first edge. Core registers and
       descriptor writes answer ERROR for address phases that end at the first
       and second edges, because the hclk view of rst_core_n resets to "in
       reset". During the reset hreadyout is 1, hresp is OKAY and irq is 0.

=========================
9 Clock-Domain Crossings
=========================

Every crossing uses one of the wrapped cells ``harq_sync``,
``harq_reset_sync`` or ``harq_async_fifo``. The crossings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Crossing
     - Direction
     - Form
   * - Intake FIFO
     - clk_dmd to clk_core
     - 8 x 21 bits {lost, tti_start, code, llr}, Gray pointers, 3-stage
       synchronizers. Cleared on the dmd side by core_in_reset and on the core
       side by dmd_in_reset.
   * - Descriptor FIFO
     - hclk to clk_core
     - 8 x 33 bits {part2, word}. Cleared by core_in_reset and hclk_in_reset.
   * - Completion FIFO
     - clk_core to hclk
     - 8 x 32 bits. Cleared by hclk_in_reset on the write side, which makes
       pushes wait, and by core_in_reset on the read side.
   * - Core register access
     - hclk to clk_core and back
     - creg_req and creg_ack as levels through 2-stage synchronizers. Address,
       write data and direction load as the request rises, which waits for
       the previous acknowledge to fall. Read data and error load one clk_core
       cycle before the acknowledge rises. All four hold until the next
       request and carry no reset.
   * - Foreign resets
     - each to each
     - 2-stage ``harq_sync`` used as a synchronous clear (section 8.1).

FIFO storage is written on the write clock and read without a register on the
read side, so it carries no reset.

The core register handshake keeps its fields through a reset of either side,
so neither side samples bits as they clear. hresetn clears creg_req. The core
sees its synchronized request fall within three clk_core edges of the
assertion and lowers any acknowledge within five (67 ns), which is shorter
than the shortest reset pulse (section 8.1). The hclk view of rst_core_n
resets to "in reset" under hresetn, so the first request after release rises
at the fourth hclk edge at the earliest and always meets an idle core.
rst_core_n clears creg_ack and the request synchronizer. The hclk side ends a
waiting access with the answer already formed or with ERROR, and lowers
creg_req within four hclk edges (80 ns), while the core is still in reset.

The core raises the acknowledge one cycle after it forms the answer. A core
reset that clears the process table while a read is answered therefore also
holds the acknowledge low. On the hclk side only hresp samples creg_error, and
hreadyout rises one cycle later, so an ERROR always takes its two cycles.

=====================
10 Floorplan
=====================

10.1 Outline and utilization
----------------------------

The outline is an L. The flow sets a bounding box of 3,190 by 3,077 um with a
core margin of 10 um, and the turbo decoder takes the north-east corner as a
notch of 40% of the box width by 45% of its height, 1,276 by 1,384 um. The
notch corner is snapped to the site and row grid of the core, and its snapped
position is given with the pin list of the integration notes and in the
record of run r10. The die area of 9.82 mm2 is a locked goal. Utilization is
standard cells, taps and macros over the L-shaped core area. The starting
utilization of 45% set the outline at RTL freeze.

The outline was first set from estimates, as a 3,110 by 3,000 um box, and set
again at RTL freeze from the cell area of run r09. The first outline rested
on the estimates below.

======================  ==============
Item                    Area (mm2)
======================  ==============
Standard cells          0.45
Tap cells               0.06
Ten macros              2.85 (683.1 x 416.5 um each)
Sum                     3.36
L area at 45%           7.45
======================  ==============

An L of 0.82 W H = 7.45 mm2 with a box of nearly square aspect gives about
3.07 by 2.96 mm, which the flow set as a 3,110 by 3,000 um box. Its notch
corner lay at (1,866.22, 1,651.04) um, and its L-shaped core area was
7.552 mm2. The utilization measured over that L after placement is listed
below.

=============================  ==========  ==========  ==========  ==========
Item                           Estimate    Run r03     Run r05     Run r09
=============================  ==========  ==========  ==========  ==========
Cells and taps (mm2)           0.51        0.691       0.714       0.730
Macros (mm2)                   2.85        2.845       2.845       2.845
L-shaped core area (mm2)       7.45        7.552       7.552       7.552
Utilization                    45%         46.8%       47.1%       47.4%
=============================  ==========  ==========  ==========  ==========

Run r09's figures are those of its global route, after the clock tree,
scan-enable buffering and hold repair, and before filler cells. The runs lie
above the target because the cells after repair take 0.69 to 0.73 mm2
against the 0.51 mm2 estimate. At RTL freeze the outline is derived again
from run r09. At 45% the 3.576 mm2 of cells, taps and macros need an
L-shaped core of 7.946 mm2. With the same aspect and the same notch shares
this is the box of 3,190 by 3,077 um with a notch of 1,276 by 1,384 um (40% by
45%) that the flow now sets. Run r10 is the first run on it, and its
utilization is given in its run record.

The starting utilization is measured on the placed database before the
clock tree (``3_place.odb``) and must lie within 44.5 to 45.5%, the
precision to which 45% is stated. This is the first database that holds
every cell the function and its timing need: the scan flops and their
chains (section 12), the port and SRAM read-data buffers, the tie cells and
the repair that follows placement. The cells added after it belong to the
back end. These are the clock trunk and trees with the repair after them,
the hold and shift-hold delay cells, the antenna diodes and the repair at
global routing, and the starting figure leaves room for them. Run r09, from
which the outline was derived, had no antenna diodes and no shift-hold delay
cells at its global route. Its 3.576 mm2 read 45.0% over the present L,
near the 44.677% of run r16's placed database.

The floorplan check holds the figure on the placed database and reports it
without a verdict on any other. ``make utilization-report`` lists it for the
floorplan, placement, tree, global-route and final databases of a run. CI
stops after a global placement without the repair (``ci_place.odb``), so it
reports its own figure without a verdict and holds the outline. The figures
of run r16 are listed below.

====================  ===============  ==========
Stage                 Database         Run r16
====================  ===============  ==========
Floorplan             2_floorplan      43.777%
Placement (held)      3_place          44.677%
Clock tree            4_cts            45.025%
Global route          5_1_grt          46.037%
Final                 6_final          46.044%
====================  ===============  ==========

Run r16's databases were counted in run r18. Run r20, rebuilt from an empty
build folder, reads the same figures after the floorplan, placement and
tree. The back end adds 108,535 um2 of cells to run r16's placement, or
1.37 points, most of it at global routing.

10.2 Notch
----------

Nothing is placed, powered or routed in the notch. It is cut out as follows:

* Rows that reach into the notch end one core margin (10 um) short of it, so
  no tap cell lands there either.
* A hard placement blockage and an empty exclusive region cover the notch and
  that margin. The region is needed because global placement treats a
  blockage as density only.
* Routing obstructions on li1 and met1 to met5 cover the notch from its corner
  to the corner of the die.
* The power grid stops short of the obstructions, so no strap and no supply
  pin lies in the notch or on its edges (section 11).

The sky130hd technology LEF has no OVERLAP layer, so the abstract view
(``make handoff``) keeps the full box as its size and draws every layer's
obstruction as an L that leaves the notch open, so that the turbo decoder's
pins on the notch edges can be reached from it.

10.3 Macro placement
--------------------

Every macro stands at an outer edge of the L, so that the standard-cell logic
fills one connected area between them and no clock region surrounds a block
of macros (section 7.5). The macros are found by master and instance name,
and bank k of each buffer always takes slot k. The slots below are the
lower-left corners that the macro script computes from the core box, in um
before snapping. The snapped corners and orientations of run r10 are in its
run record (flow messages FLW 911).

==================  ===========  ==========  ==========  ======================================
Macro               Orientation  x           y           Place
==================  ===========  ==========  ==========  ======================================
TTI bank 0          MY           50.00       50.00       west edge, south-west corner
TTI bank 1          MY           50.00       533.54      west edge
TTI bank 2          MY           50.00       1,017.08    west edge
IR bank 0           see below    50.00       2,610.46    north edge of the arm, north-west corner
IR bank 1           see below    800.10      2,610.46    north edge of the arm
IR bank 2           see below    800.10      2,126.92    below IR bank 1
IR bank 3           see below    1,706.80    50.00       south edge of the band
IR bank 4           see below    2,456.90    50.00       south-east corner
IR bank 5           see below    2,456.90    533.54      east edge of the band
IR bank 6           see below    2,456.90    1,017.08    east edge of the band
==================  ===========  ==========  ==========  ======================================

The placement follows the data flow from the west edge to the inner corner of
the L, as sketched below.

::

     y (mm)
     3.08 +-----------------------+
          | [IR 0]  [IR 1]        |   notch 1.28 x 1.38 mm
          |         [IR 2]        |   (turbo decoder)
     1.69 |                output +----------------+
 dmd pins |                                [IR 6]  |  tdec pins on both
          | [TTI 2]     standard-cell      [IR 5]  |  inner edges of the notch
          | [TTI 1]     logic                      |
          | [TTI 0]                 [IR 3] [IR 4]  |
        0 +--------^------^-----^------------------+
              clk_core   AHB   scan
          0                   1.91              3.19  x (mm)

The three TTI banks stand in a column on the south half of the west edge,
bottom bank first, 40 um from the core edges. They are mirrored (MY) so that
port 0 (clk0, csb0, web0 and the low address bits) faces the intake logic in
the east and the port 1 data faces the readout logic above.

The seven IR banks stand in two groups around the combine logic. IR banks 0
and 1 stand at the north edge of the arm and IR bank 2 below IR bank 1. IR
banks 3 and 4 stand at the south edge of the band and IR banks 5 and 6 above
IR bank 4 at its east edge. The corridor between the arm's banks and the
notch's west edge is about 420 um wide and holds the output unit and the tdec
pins of that edge. The strip between IR bank 6 and the notch's south edge is
about 250 um high and holds the pins of that edge. Each IR bank takes, of R0,
MX, MY and R180, the orientation that brings clk0 and clk1 nearest the mean
centre of the seven slots. The two pins stand at opposite corners in every
orientation, so the choice moves them little, and each pin gets a leaf buffer
of its own (section 7.5).

Slots are 67 um apart before snapping, so that every channel between macros
is at least 60 um wide after it. Snapping puts each macro's left edge on the
site grid and its top edge 0.7 um above a multiple of 6.9 um, which keeps the
met5 straps and the row ends clear of the macro pins and puts the SRAM
abstract's met3 obstruction strip below the top edge across a global-route
gcell line (design review, DR-40).

Every macro is fixed and keeps a halo of 20 um on all sides, because the
SRAMs have pins on all four edges. The halo is an empty exclusive region for
global placement, and the rows under each macro and its halo are removed
before the taps are placed. Rows stay in the rest of each channel and in the
strip of about 20 um between each macro's halo and the core edge, where
repair buffers and antenna diodes for the pins on that side can be legalized.
Soft placement blockages cover every channel of at most 150 um between facing
macros and every strip of at most 150 um between a macro and the core edge,
to keep global placement out of them.

The standard cells take about a sixth of the free area (cells and taps
0.730 mm2 after repair in run r09). A placement density of 0.55 keeps them
in one area of about 1.3 mm2 rather than spread over the die, so that the
flops of each region lie close together (section 7.5). The flow sets no
placement region per clock region, and the extent of each region as placed
in run r10 is given in its run record.

10.4 Pins
---------

The signal pins are placed by edge, as listed below. Positions count from the
south-west corner of the box, and the spans on the outer edges are fractions
of the edge length.

====================  ========  ======================  ================================================
Edge                  Layer     Position (um)           Pins, in order
====================  ========  ======================  ================================================
Notch, west edge      met3      from 20 um above the    tdec_ready, tdec_valid, tdec_block_start,
                                notch corner upward     tdec_data[0] to tdec_data[47]
Notch, south edge     met2      from 20 um east of the  tdec_block_end, tdec_tti_end,
                                notch corner eastward   tdec_data[48] to tdec_data[95]
West                  met3      1,477 to 1,785          dmd_valid, dmd_tti_start, dmd_code, dmd_llr
South                 met2      813 to 845              clk_core
South                 met2      861 to 925              clk_dmd, rst_dmd_n, rst_core_n
South                 met2      925 to 957              hclk, hresetn
South                 met2      957 to 1,563            AHB-Lite, irq
South                 met2      1,563 to 1,675          scan_clk, test_mode, scan_en, scan_in, scan_out
====================  ========  ======================  ================================================

The handshake pins of the turbo decoder link sit at the inner corner. The
notch pins lie on the track grid of their layer, within about 400 um of the
inner corner, at 7.48 um (11 met3 tracks) on the west edge and 7.82 um (17
met2 tracks) on the south edge, and reach 2 um into the L. The demodulator
pins stand above the TTI column, beside the interface registers, and the
south pins lie between the TTI column and IR bank 3, under their logic. No
signal pin lies on the north edge of the arm or the east edge of the band.
The pins of the built floorplan are listed in the integration notes, section
2, which ``make pin-list`` writes from the floorplan database.

clk_core enters the south edge about 0.83 mm from the south-west corner, just
east of the TTI column. The trunk runs from there to each gate at its sinks'
centroid. Its branch lengths and buffer counts are in the trunk messages of
run r10 (FLW 933).

10.5 Routing
------------

Signals are routed on met1 to met4. Every SRAM blocks met1 to met4 with its
obstructions and its met4 supply ring, so all traffic must cross the channels
between the macros and the corridors beside them.

Global routing of run r06, on the placement of run r03, did not converge and
was stopped after 30 iterations with 12,925 cells overflowing, 8,595 of them
over the SRAMs, 1,114 in the notch and 2,818 in the logic. Cells stranded in
the macro channels and behind the TTI column ran nets across SRAMs, and the
output unit spilled wires into the notch. The floorplan of commit ccda9dc
(runs r07 to r09) fixed this, and run r09 routed on it with no global-route
overflow and no detailed-routing violation. Its clock regions then spread
over most of the die (section 7.9), so the floorplan of run r10 moves every
macro to an outer edge. The settings of both floorplans are listed below.

==================================  ==============================  ==================================
Setting                             Runs r07 to r09                 Run r10
==================================  ==============================  ==================================
Box                                 3,110 by 3,000 um               3,190 by 3,077 um
Macros                              TTI column at the west edge,    every macro at an outer edge
                                    IR banks at the inner corner
Macro halo                          35 um (no rows in channels)     20 um
Offset from the core edges          40 um (TTI column)              40 um (every macro)
Corridor at the notch's west edge   200 um                          about 420 um
Far end of the arm                  no rows, hard blockage          IR banks 0 and 1
Soft blockages                      channels of at most 150 um      channels and edge strips
tdec pin span                       within 400 um of the corner     within 400 um of the corner
Placement                           routability driven, 0.40        routability driven, 0.55
==================================  ==============================  ==================================

========================
11 Power Grid
========================

The grid is met1 rails, met4 vertical straps and met5 horizontal straps, with
the SRAM met4 rings joined from met5. met4 also carries signals, so the straps
are kept to the pitch that the drop needs. The supply pins are the strap ends
on the outer edges of the L, and the IR-drop check takes those points as its
sources.

The grid is sized for the power below. The figures are estimates. Sign-off's
power check on the workload activity gave 81.96 mW at tt in run r09, of
which 49.32 mW in the SRAMs.

============================================  ============
Contribution                                  Power (mW)
============================================  ============
Ten SRAMs at 4 mW each, as the limits count   40
SRAM clock pins from the Liberty model        up to 41
Logic                                         30
**Total**                                     **about 110**
============================================  ============

The Liberty model charges 13.8 pJ per edge on each clock pin, so an active
macro adds 13.8 pJ x 2 edges x 2 pins x 75 MHz = 4.14 mW, and the power check
adds both SRAM terms. The limit is 3% of 1.8 V, or 54 mV per rail. The block is
one flat level, so the whole limit applies to its own grid. At 110 mW the
supply current is about 61 mA, so the grid resistance from the supply pins to
the worst point must stay below about 0.88 ohm per rail.

11.1 Resistance and current
---------------------------

The sheet resistances are those of the kit's technology LEF. They are listed
below with the resulting resistance of each strap per millimetre of length.

============  ==============  ==========  ==============
Layer         Sheet (ohm/sq)  Width (um)  Strap (ohm/mm)
============  ==============  ==========  ==============
met1 rail     0.125           0.48        260
met4 strap    0.047           1.60        29.4
met5 strap    0.0285          3.20        8.9
============  ==============  ==========  ==============

The logic share of 16.7 mA per net (30 mW at 1.8 V) is drawn by about 0.62 mm2
of cells, placed at a target density of 50%. A met1 rail serves one row height
(2.72 um) of cells, so it carries about 0.036 mA per millimetre. Between two
met4 straps of its net it drops 14 uV and hands about 4 uA to each via stack. A
met4 strap collects the current of a 108.56 x 54.4 um tile (about 80 uA) and
carries it at most 27 um to a met5 strap, for another 0.03 mV. The path from a
cell to met5 therefore stays below 0.1 mV, and the drop is set by the met5
straps between the edge pins and the far parts of the L.

11.2 Worst path
---------------

The estimates of this section and the next two were made on the 3,110 by
3,000 um outline of runs r03 to r09.

Each SRAM draws 8 mW (4.44 mA) into the two met4 sides of its ring. About 7.7
met5 straps of each net cross a ring, so a strap takes 0.29 mA at each ring
side that it crosses. Logic adds 0.19 mA per millimetre of strap. The met5
straps of the north-west arm are fed from the west edge alone, because the
notch closes their east end, and they cross IR bank 1 and IR bank 0 or 2 on
their way. The hand estimates below follow single met5 straps and leave out
the met4 straps, which add the south and north pins and share current between
neighbouring met5 straps.

==================================================  ===========  =========
Path along one met5 strap                           Length (um)  Drop (mV)
==================================================  ===========  =========
West edge to the notch side of the north-west arm   1,866        11.6
West edge to the tip of the north-west arm          1,866        2.9
Both edges to the inner corner, below the notch     3,110        2.0
Both edges across TTI bank 2 and IR banks 3 and 4   3,110        7.1
==================================================  ===========  =========

The first path is the worst of these, at 22% of the limit. The inner corner
sits just above IR bank 4, and through met4 it follows the drop at that bank,
which a single strap does not show (section 11.4).

11.3 Grid
---------

met5 carries no signals, so its straps are wide and close. met4 is shared with
signals, and widening its pitch from 54.28 um to 108.56 um raised the
estimated worst drop by only about 2 mV, so the met4 straps stand at
108.56 um, four times the stock pitch. The rows in the narrow channels between
macros get their own straps from the grid generator's channel repair. The
grid is given below. Each pitch is between straps of one net, and the VDD and
VSS straps alternate at half of it. Offsets count from the lower-left corner
of the core.

============  ==========  ==========  ===========  ==========================
Layer         Width (um)  Pitch (um)  Offset (um)  Supply pins
============  ==========  ==========  ===========  ==========================
met1 rails    0.48        5.44        row edges    none
met4 straps   1.60        108.56      13.57        south edge, north edge of the west arm
met5 straps   3.20        54.40       13.60        west edge, east edge of the south band
============  ==========  ==========  ===========  ==========================

Every strap that reaches the die edge ends in a block pin there, which gives
130 pins on VDD and 131 on VSS. The straps stop short of the notch, so no pin
lies on its edges. The IR check takes the centres of these pins as its
sources, because a grid fed over all of its straps would show almost no drop.

11.4 Expected drop
------------------

The drop was estimated with OpenROAD's analyze_power_grid on the placed
database of run r03, with its grid rebuilt as above and fed at the block
pins. Cell power was spread over the cells by area to give 30 mW of logic,
each SRAM drew 8 mW, and the vias took the kit's resistances. The results
below are estimates until the IR check runs at the workload's power.

=====  ===============  ==============  =================  =================
Net    Worst drop (mV)  Share of limit  Inner corner (mV)  Worst point
=====  ===============  ==============  =================  =================
VDD    12.2             23%             9.6                IR bank 4
VSS    12.7             24%             9.2                IR bank 4
=====  ===============  ==============  =================  =================

The worst standard cell sees 11.5 mV, just east of IR bank 4. The drop scales
with the current, so the limit would be reached only at about 460 mW. The
highest via current is 4.0 mA, in the two-cut via4 that joins a met5 strap to
the west ring side of TTI bank 1 next to the west pins. The kit allows 2.49 mA
per cut at 90 C, so this via is the first to check if the SRAM power grows.

===========================
12 Test Modes and Scan
===========================

The block has two modes, listed below.

=======  ===========  ========  ===============================================
Mode     test_mode    scan_en   Behaviour
=======  ===========  ========  ===============================================
func     0            0         functional clocks, gates follow their enables
shift    1            1         every scan flop on scan_clk, chains shift
=======  ===========  ========  ===============================================

In shift mode test_mode selects scan_clk at each domain root, opens the
regional gates through SCE, holds every SRAM chip select inactive and makes
each reset synchronizer pass its raw pin, which the tester holds inactive.
Without the last rule a 0 shifted into a reset synchronizer's last stage would
clear its whole domain in mid-shift. The chains are stitched after placement,
so the RTL drives scan_out low.

12.1 Scan flops
---------------

After the floorplan every flop is replaced by the scan flop of the same
function (``sdfrtp_1`` for ``dfrtp_1``, for example), with SCE on scan_en and
SCD on its own Q until the chains are stitched. The first stage of every
synchronizer (``sync_q[0]``) stays a plain flop, because its input is
asynchronous and must see nothing but the foreign signal. Run r05 has 8,224
scan flops and 13 such first stages.

12.2 Chains
-----------

There are eight chains, stitched by location after global placement. Each
chain holds the flops of one clock, taken from the flop's clock pin. Chain 0
holds the clk_dmd flops,
chain 1 the hclk flops and chains 2 to 7 the clk_core flops. The clk_core
flops are cut into six bands by y, and each chain runs through its band in
order of x. A scan flop without a clock stops the flow. Timing repair may
later put buffers on chain nets. The chains of run r05 are listed below.

=======  ==========  ============
Chain    Clock       Flops
=======  ==========  ============
0        clk_dmd     210
1        hclk        353
2 to 6   clk_core    1,277 each
7        clk_core    1,276
Total                8,224
=======  ==========  ============

One load of the longest chain takes 1,277 x 50 ns = 63.9 us. The floorplan
check requires eight chains from scan_in to scan_out of at most 1,300 flops
each, every scan flop on a chain and no plain flop other than a synchronizer
first stage.

12.3 Constraints
----------------

Each mode has its own constraints on a common port environment and derate.
Shift mode sets test_mode and scan_en to 1 by case analysis and holds
rst_core_n, rst_dmd_n and hresetn at 1. scan_clk is constrained as in
section 7.1. The scan ports and, in shift mode, the functional ports are
constrained as listed below. Delays count from the mean arrival of the clock
at the port registers, and every minimum delay is 0.

=======  ==========================================  ==========  ===========
Mode     Ports                                       Clock       Delay (ns)
=======  ==========================================  ==========  ===========
func     scan_in[0], scan_out[0]                     clk_dmd     8.0
func     scan_in[1], scan_out[1]                     hclk        10.0
func     scan_in[2] to [7], scan_out[2] to [7]       clk_core    6.5
shift    every scan_in and scan_out                  scan_clk    20.0
shift    every functional input and output           scan_clk    20.0
=======  ==========================================  ==========  ===========

In functional mode the scan inputs reach only disabled scan muxes, and each
scan output repeats the last flop of its chain.

12.4 Shift simulation
---------------------

The scan shift simulation (``make scan-shift``) writes the netlist of a placed
database and traces each chain from scan_out back to scan_in, through scan
flops and through any buffers or inverters that repair added. It builds the
netlist with cell models taken from the kit's Liberty functions. With
test_mode and scan_en at 1 and every reset inactive, it shifts a 0011 pattern
through all chains at once and requires each scan_out to show the pattern
after exactly the traced length. A broken chain, a failed build or a missing
verdict fails the check.

The simulation passed on the placement of run r03, with 1,250 shifts. Its
chains are listed below.

=======  ==========  ==========  ==============
Chain    Clock       Flops       Buffers
=======  ==========  ==========  ==============
0        clk_dmd     210         25
1        hclk        355         0
2        clk_core    1,234       8
3        clk_core    1,234       25
4        clk_core    1,234       147
5        clk_core    1,234       24
6        clk_core    1,234       10
7        clk_core    1,234       190
Total                7,969       429
=======  ==========  ==========  ==============

===============================
13 Sizes and Margins
===============================

13.1 Drain
----------

The drain figure counts clk_core cycles from the last beat at the dmd port to
the last transfer on the tdec link, with tdec_ready high. A 7,298-bit block has
B = 7,322, C = 2 and K = 3,661, so X = 2 x 3,665 = 7,330 triples. A beat never
holds two code blocks, so the block needs 2 x ceil(3,665 / LANES) beats. The
budget of 7,400 / LANES + 100 cycles is spent as below, with one column for
each value of LANES.

===================================================  ======  ======  ======  ======
Step                                                 3       4       5       6
===================================================  ======  ======  ======  ======
Last beat across the intake FIFO and region wake     7       7       7       7
Intake writes of the last five beats                 30      30      30      30
End of reception to drain_start                      5       5       5       5
drain_start to first line request                    1       1       1       1
First line request to first tdec_valid               12      12      12      12
Beats at one per cycle                               2,444   1,834   1,466   1,222
Sum                                                  2,499   1,889   1,521   1,277
Budget                                               2,566   1,950   1,580   1,333
Margin for bank conflicts and stream refills         67      61      59      56
===================================================  ======  ======  ======  ======

The wake and the two reception steps are approximate, and the intake step is a
bound. It holds because five beats touch at most ten words, and ten
read-modify-writes take at most 30 cycles even on one bank.
Before the fixed steps the margin is 122, 116, 114 and 111 cycles at LANES = 3
to 6. The figure assumes that harq_param has finished before the end of
reception, which holds when part 2 reaches the core at least 400 cycles
(5.4 us) before the last beat. A later part 2 delays the drain by the rest of
the parameter computation.

One beat per cycle needs every stream to deliver LANES positions a cycle, so no
queue of the drain may run dry or fill. The loads come from the 7,298-bit
block on its accepted regions, N_IR = 7,332 to 21,420. A systematic position
receives at most 9,600 / 7,332 = 1.31 LLRs, by repetition in the smallest
region. A parity stream receives at most 4,800 LLRs, or 0.66 per triple, when
a version with s = 0 punctures every systematic bit of a large region. The
queues are sized from LANES as listed below.

=================================  ==================================  ====  ====  ====  ====
Queue (per stream)                 Size                                3     4     5     6
=================================  ==================================  ====  ====  ====  ====
Sum FIFO room, sums                3 x LANES - 1                       8     11    14    17
Sum FIFO storage, sums             room, next power of two             8     16    16    32
IR word slots                      2 x LANES, next power of two        8     8     16    16
Systematic ring, LLRs              24 + 8 x LANES, next power of two   64    64    64    128
Parity ring, LLRs                  12 + 4 x LANES, next power of two   32    32    32    64
Stream window (RXW), LLRs          fixed                               8     8     8     8
=================================  ==================================  ====  ====  ====  ====

A dematcher checks the room of its sum FIFO against the fill before the
issuer's take in the same cycle, which keeps the issue decision out of the
dematcher's window logic. Lane r emits only while the fill is at most
room - 1 - r, and a full beat needs a fill of LANES, so a room of 2 x LANES
carries one beat per cycle. When the check stops a group partway, its last
lanes emit one cycle later, and the fill can fall by up to LANES - 1 more. A
room of 3 x LANES - 1 keeps the fill at LANES or more through such a split.
The issuer reads the fill on 4 bits, so a fill above 15 is shown as 15.

A word slot is held from its read request to the cycle after its write-back
request. That is eight cycles at least: four until the word counts as ready,
the issue, three cycles to the write-back request and one more. At full rate a
stream uses LANES / 6 words per cycle, so 2 x LANES slots cover twelve cycles,
which leaves room for bank conflicts on both ports.

The read-out requests a line only when the stream's reservations leave room
for the line's LLRs of that stream, and a reservation is released when the
dematcher takes the LLRs. A line requested in cycle t is in the stream window
in t + 5, so a ring holds one line's share plus about six cycles of takes. A
line holds at most 24 systematic LLRs and 12 LLRs of each parity stream. At
LANES triples per cycle the systematic stream takes at most 4/3 x LANES LLRs
per cycle and a parity stream at most 2/3 x LANES, which gives
24 + 8 x LANES and 12 + 4 x LANES entries.

The repetition and puncturing patterns spread the LLRs evenly, so a group of
LANES systematic positions holds at most ceil(1.31 x LANES) LLRs, which is 8
at LANES = 6. The window of RXW = 8 LLRs therefore never splits a group of the
7,298-bit block. The output FIFO and the issuer's 8 credits need no change,
because a credit returns five cycles after its beat is issued. The issuer's
mask window of 3 x LANES positions also carries LANES positions per cycle.

The drain figures measured by the testbench are listed below. Each column
is the testbench built with LANES set to that value in ``harq_pkg`` (``make
bench-lanes``; the sign-off bench at LANES = 3), on the RTL of commit
981ddba. Run drain_lanes drains the 7,298-bit block sixteen times, on five
16QAM codes at N_IR 7,332, 9,600, 19,200 and 21,420 and on one QPSK code and
two to four 16QAM codes.

===================================================  ======  ======  ======  ======
Figure                                               3       4       5       6
===================================================  ======  ======  ======  ======
drain_cycles (workload)                              2,476   1,868   1,503   1,266
drain_cycles (largest of run drain_lanes)            2,477   1,870   1,505   1,269
Limit                                                2,566   1,950   1,580   1,333
Margin                                               89      80      75      64
===================================================  ======  ======  ======  ======

13.2 First triple
-----------------

The line read in cycle t is valid in t + 3, is compacted and registered in
t + 4, and reaches a stream window in t + 5. Dematch2 registers its lane sums
and forwards them to the issuer, and a beat issued in cycle N raises
tdec_valid in N + 3. A first position that needs LLRs of the first line
therefore gives a figure of 7. A retransmission whose first positions are
erased in every stream needs only its IR words, which are ready four cycles
after the drain starts, so its figure can be as low as 5.

The read-out reads one line per cycle, so every further line that the first
triple needs adds one cycle. L is the number of TTI-buffer lines that hold
the LLRs of systematic position 0, parity-2 position 0 and, unless the first
stage punctures it, parity-1 position 0. The figure is then 6 + L cycles,
because the first L reads are exactly these lines. A line that both readers
need is read once, and the parity reader starts at its first line with
parity (section 4.1). The systematic reader yields to the parity reader
while the systematic stream holds 16 LLRs or more. Its first line then holds
the first systematic position, and in a direct start it holds 24 LLRs.

A direct start in which column N_c lies in line 0 costs one read more. The
systematic reader takes line 0 alone while the parity counts are rebuilt,
and the parity reader reads it again, so the figure is 7 + L. There L is at
most 5, because line 0 is one of the parity lines.

Repetition makes L grow. Each column holds N_row - n_sys(j) parity bits, so
a 16QAM line gives each parity stream 3 LLRs where n_sys(j) = 3 and 6 where
n_sys(j) = 2, and a QPSK line gives 6 where n_sys(j) = 1. L is largest where
N_r = 3 and the first stage punctures near N_IR = 800. A parity position
then gets 12 or 13 LLRs (section 6) at 3 per line, and the column N_c can
leave the first parity line only one parity bit, so the parity positions
take five lines. With the systematic line 0 this gives L = 6 and a figure of
12 cycles. A search with the reference model over every 16QAM descriptor on
three to five codes with N_IR from 800 to 1,300 (every TBS and X_rv) finds
no L above 6, and 600,000 sampled descriptors of QPSK, of one or two 16QAM
codes and of larger regions find no L above 5. QPSK gives at most 3. The
largest first-triple figure of the accepted regions is therefore 12 cycles,
at the limit.

The figures below were measured by the testbench on the RTL of commit
db9c269 at LANES = 3.

===========================================================  ===  ==========
TTI                                                          L    Figure
===========================================================  ===  ==========
TBS 625, five 16QAM codes, X_rv 4, N_IR 800 (N_c = 645)      6    12
TBS 573, five 16QAM codes, X_rv 0, N_IR 801 (N_c = 2)        5    12
TBS 137, five 16QAM codes, X_rv 0, N_IR 2,400 (run rep137)   4    10
TBS 7,258, four 16QAM codes, N_IR 19,200 (run transparent)   2    8
TBS 7,298, five 16QAM codes, N_IR 19,200 (run workload)      2    8
===========================================================  ===  ==========

In the first row N_r = 3 and the parity reader starts at line 107. Parity-2
position 0 takes 12 LLRs from lines 107 to 111, and the first stage
punctures parity-1 position 0. The second row is a direct start with
column N_c in line 0. In the third row the first stage is transparent, as
it is in every accepted region for TBS 137, and N_IR 800 and 19,200 give the
same 10. N_r = 1, so a line gives 12 systematic LLRs and 6 of each parity,
and the first positions need up to 20 LLRs from lines 0 to 3, which both
readers share.

At LANES = 6 the dematchers take LANES - 1 = 5 cycles after drain_start to
build their per-TTI tables, so the first window take comes one cycle later.
The figure is then at least 8, and a first systematic position of 17 to 20
LLRs, which takes three cycles at RXW = 8 LLRs a cycle, gives 10. The first
two rows give 12 at LANES = 3 to 6.

13.3 Measured figures
---------------------

The figures below were measured at LANES = 3 on the RTL of commit 981ddba by
the testbench, which prints them from its runs (sign-off function checks).
Section 13.1 gives the drain at LANES = 4 to 6.

============================================  ==========  ==========
Figure                                        Measured    Limit
============================================  ==========  ==========
lanes                                         3           3 to 6
drain_cycles (workload)                       2,476       2,566
drain_cycles (largest of run drain_lanes)     2,477       2,566
first_triple_cycles (workload)                8           12
first_triple_cycles (largest of all runs)     12          12
============================================  ==========  ==========

The largest first-triple figure comes from run small_regions (regions of
800 soft bits), the next from run rep137 (10). The workload, drain_lanes,
multi_proc and transparent runs give 8, and the others 7.

13.4 Intake rate
----------------

The demodulator sends at most 5 beats in any 64 clk_dmd cycles, which is
1.04 us or 78 clk_core cycles. Five beats need ten read-modify-writes of at
most three cycles each, so the intake finishes a burst in at most 30 of those
78 cycles, and the 8-beat intake FIFO never fills.

13.5 Port budgets
-----------------

The external delays below count from the mean clock arrival at the port
registers. Every port is registered at the boundary, except tdec_ready, which
drives the output FIFO's transfer logic in its own cycle.

=====================  ===========  ======================  =====================
Port group             Period (ns)  External delay (ns)     Left inside (ns)
=====================  ===========  ======================  =====================
dmd inputs             16.276       6.5                     9.3
tdec outputs           13.333       4.7                     8.2
tdec_ready             13.333       6.0                     6.9
AHB inputs             20.000       11.0                    8.4
AHB outputs, irq       20.000       10.0                    9.4
=====================  ===========  ======================  =====================

The last column is the period less the external delay and the setup
uncertainty. AHB outputs are all registers, because 11 ns in and 10 ns out
leave no room for a path through the block.

13.6 IR regions
---------------

A region needs ceil(N_IR / 6) + 14 words. A process with the whole 19,200 soft
bits takes 3,214 words, and eight processes of 2,400 soft bits take 414 words
each, 3,312 in all. The 3,584 words of the IR buffer leave 264 words spare in
the worst rounding case (section 4.2).

=================
14 RTL Freeze
=================

The RTL was frozen at commit 0a8edd7 for release 1.1, and every later
change has a reason from a failing test or a design review row, named in its
commit. Release 1.3 takes the symmetric saturation of release 1.2 into the
RTL and mends the three faults of design review rows DR-47 to DR-49: the
queue sizes of the drain follow LANES (harq_dematch2, harq_combine,
harq_readout), the read-out serves the parity reader first and pairing
refuses regions below 800 soft bits (harq_readout, harq_param), and the
core-register handshake holds its fields through either reset (harq_ahb,
harq_ctrl). Its layout is built from this RTL by the flow, not by an ECO.
