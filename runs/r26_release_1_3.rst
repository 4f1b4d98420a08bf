===========================================================================
Run r26: release 1.3 built from the RTL
===========================================================================

Run r26 is ``make final NUM_CORES=12`` from an empty build folder at
``981ddba``, the first layout of the RTL that carries release 1.2's
saturation and the mends of design review rows DR-47 to DR-50, then
``make handoff`` and ``make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 6
--record"`` at ``1ab2cf6``, which adds only the run's timing models. The
flow took 144 minutes, the hand-off views 5, and ``make signoff`` 42 on
the built databases, beside run r25's sign-off runs on the same machine.

======================  ==========  =============================================
Stage                   Time        Result
======================  ==========  =============================================
Synthesis               5 min       66,414 cells (release 1.1: 67,044)
Global placement        24 min      220 SRAM address and mask pins buffered
                                    at the pin (``buffered 220 SRAM address
                                    and mask pins``)
Placement repair        4 min       405 slew violations repaired; setup at
                                    ss with placement parasitics +1.51 ns
Tree                    13 min      clk_core insertion at ss 4.943 to 5.258
                                    ns over 7,683 sinks, skew 0.315 ns
                                    (placement parasitics)
Global routing, repair  46 min      overflow 0; no slew or capacitance
                                    violation; 1,901 shift-hold delay cells
Detailed routing        48 min      0 violations after the first route (32
                                    min); 166 antenna violations, 2 repair
                                    rounds, 0 left
Finishing               4 min       GDS
======================  ==========  =============================================

Utilization over the L (``make utilization-report``) is listed below with
run r20's (release 1.1) figures.

============  ==============================  ============  ============
Database      Cells and taps                  Run r26       Run r20
============  ==============================  ============  ============
2_floorplan   128,163 (629,007 um2)           43.738%       43.777%
3_place       135,665 (705,328 um2)           44.699%       44.677%
4_cts         137,235 (734,448 um2)           45.065%       45.025%
5_1_grt       143,918 (811,940 um2)           46.041%       46.037%
6_final       144,204 (812,656 um2)           46.050%       46.044%
============  ==============================  ============  ============

A placement trial on the previous RTL had shown that the raised pin limit
alone does not hold the SRAM pins: ``repair_design`` judges the slew at the
driver, and after it 77 of 220 pins were still over 0.15 ns (worst 0.347
ns) with placement parasitics, behind long wires. With a ``buf_4`` placed
at each pin the same trial read 0.120 ns at worst, and run r26 reads 0.127
ns on ``3_place`` and 0.115 ns on the routed block with the sign-off
extraction.

Sign-off
--------

The sign-off run of ``make signoff``::

   SIGNOFF PASS hsdsch_harq: 30 passed; not applicable: frozen, levels, faults, record

The record check reads "not applicable" because the run wrote its 17
figures to ``runs/signoff.csv`` (``--record``). The summary of ``make
signoff``::

   utilization-check              FLOORPLAN CHECK PASSED
   xcheck-block                   XCHECK PASS: 15 control bits known in 2440 of 2440 samples after 4 reset releases, 0 transfer faults
   scan-shift-block               SCAN SHIFT PASS: 8 chains, longest 1277 flops, 1293 shifts of 0011
   floorplan-check-block          FLOORPLAN CHECK PASSED
   signoff-block                  SIGNOFF PASS hsdsch_harq: 30 passed; not applicable: frozen, levels, faults, record
   sram-slew-block                SRAM SLEW CHECK PASS: worst 0.115 ns at u_ir_buffer.g_bank[2].u_bank.u_macro/addr1[8], 0 of 220 pins over 0.150 ns, parasitics extracted (ss_100C_1v60.spef)
   clock-check-block              CLOCK CHECK FAIL: 10 of 11 checks passed on build/flow/results/sky130hd/hsdsch_harq/base/6_final.odb; missed: insertion/ss
   signoff-all: 8 passed, 1 failed

The figures of the sign-off run are listed below with run r20's.

=====================================  ==================  ==================
Figure                                 Run r26             Run r20
=====================================  ==================  ==================
Setup, func, ss / tt / ff (ns)         +1.158 / +3.984 /   +1.164 / +4.245 /
                                       +4.833              +4.798
Setup, shift, ss (ns)                  +20.449             +20.3 or more
Hold, func, ss / tt / ff (ns)          +0.638 / +0.329 /   +0.585 / +0.277 /
                                       +0.169              +0.142
Hold, shift, ss / tt / ff (ns)         +0.541 / +0.240 /   +0.464 / +0.186 /
                                       +0.099              +0.064
Worst slew at ss (ns)                  0.115 (SRAM addr1)  0.763 (SRAM addr1)
Static drop, VDD / VSS                 3.65 / 3.29 mV      3.51 / 3.34 mV
Power on the workload (tt)             83.31 mW            82.60 mW
Cells after synthesis (sign-off)       66,404              67,044
Wire length                            4.849 m             4.815 m
=====================================  ==================  ==================

The clock check on the sign-off extraction reads 4.931 ns of insertion at
ss (limit 3.5 ns, the listed miss), 1.778 ns at ff, skew 0.523 and 0.174
ns, trunk spread 0.195 and 0.062 ns, gating 99.4% of 7,663 flops and 20 of
20 SRAM clock pins, enables +7.674 ns setup and +3.879 ns hold at ss, and
126 ps of clock-pin slew at tt. The hand-off trunk reads the same spread
(integration notes, section 10).

Release run
-----------

``signoff run signoff/hsdsch_harq.toml --release -j 6`` at ``8adda2a``, the
commit that records this run's figures and documents, took 36 minutes on
the same database and gave::

   SIGNOFF PASS hsdsch_harq: 31 passed; not applicable: frozen, levels, faults

Its record check compares the run's figures with those that ``make
signoff`` wrote to ``runs/signoff.csv`` and passes 19 of 19.
