===========================================================================
Run r28: sign-off of release 1.4, and driver chains at the SRAM pins
===========================================================================

Run r28 changes no layout. It measures more driver chains at an SRAM
address pin with ``make sram-pin-drive``, and runs the sign-off command
on release 1.4's database (run r27's, in the build folder of this
checkout) with ``--record`` and then as the release run.

SRAM address and mask pins
--------------------------

``scripts/sram_pin_drive.tcl`` now also measures a clkinv_16 driven by a
clkinv_16, and two clkinv_16 in series after a clkbuf_16 or a third
clkinv_16, and reads each chain at 4.0 fF of wire as well. As before, one
addr0 pin of the kit's SRAM at ss is driven from each chain, the wire is
a lumped load on the pin's net, the first stage gets 0.3 ns of input
slew, and the pin's slew is read in the SRAM Liberty's 10% to 90%
measure. The output of ``make sram-pin-drive`` at this run's commit, in
ns::

   chain                           wire fF   driver      pin
   buf_4                               0.0   0.0615   0.0820
   buf_16                              0.0   0.0481   0.0641
   clkinv_8-clkinv_16                  0.0   0.0340   0.0454
   bufinv_16                           0.0   0.0479   0.0639
   buf_16-inv_16                       0.0   0.0319   0.0425
   buf_16-clkinv_16                    0.0   0.0293   0.0390
   clkbuf_16-clkinv_16                 0.0   0.0299   0.0399
   clkinv_16-clkinv_16                 0.0   0.0302   0.0403
   clkbuf_16-clkinv_16-clkinv_16       0.0   0.0265   0.0354
   clkinv_16-clkinv_16-clkinv_16       0.0   0.0264   0.0353
   buf_4                               2.2   0.0701   0.0934
   buf_16                              2.2   0.0513   0.0683
   clkinv_8-clkinv_16                  2.2   0.0356   0.0474
   bufinv_16                           2.2   0.0511   0.0681
   buf_16-inv_16                       2.2   0.0343   0.0458
   buf_16-clkinv_16                    2.2   0.0312   0.0415
   clkbuf_16-clkinv_16                 2.2   0.0318   0.0424
   clkinv_16-clkinv_16                 2.2   0.0317   0.0423
   clkbuf_16-clkinv_16-clkinv_16       2.2   0.0282   0.0376
   clkinv_16-clkinv_16-clkinv_16       2.2   0.0281   0.0375
   buf_4                               4.0   0.0771   0.1028
   buf_16                              4.0   0.0538   0.0718
   clkinv_8-clkinv_16                  4.0   0.0368   0.0491
   bufinv_16                           4.0   0.0536   0.0715
   buf_16-inv_16                       4.0   0.0365   0.0487
   buf_16-clkinv_16                    4.0   0.0327   0.0436
   clkbuf_16-clkinv_16                 4.0   0.0334   0.0445
   clkinv_16-clkinv_16                 4.0   0.0329   0.0439
   clkbuf_16-clkinv_16-clkinv_16       4.0   0.0296   0.0395
   clkinv_16-clkinv_16-clkinv_16       4.0   0.0295   0.0394
   buf_4                               6.6   0.0873   0.1164
   buf_16                              6.6   0.0575   0.0766
   clkinv_8-clkinv_16                  6.6   0.0390   0.0519
   bufinv_16                           6.6   0.0572   0.0763
   buf_16-inv_16                       6.6   0.0398   0.0531
   buf_16-clkinv_16                    6.6   0.0352   0.0469
   clkbuf_16-clkinv_16                 6.6   0.0358   0.0478
   clkinv_16-clkinv_16                 6.6   0.0351   0.0468
   clkbuf_16-clkinv_16-clkinv_16       6.6   0.0319   0.0425
   clkinv_16-clkinv_16-clkinv_16       6.6   0.0318   0.0424

A clkinv_16 whose input comes from another clkinv_16 switches faster than
one behind a buf_16. Two size-16 inverters in series, the first driven by
a clkbuf_16 or a clkinv_16, give 0.0353 to 0.0354 ns at a bare pin and
0.0375 to 0.0425 ns with the 2.2 to 6.6 fF of wire that the 220 pin nets
carry. The kit's 0.04 ns is thus reachable at ss up to about 4 fF of wire
(0.0395 ns at 4.0 fF) and missed on the longer nets. Each pin stays
driven by a buf_4 at the pin (0.115 ns at worst, run r27), and the limit
stays listed as missed; the README, the integration notes (section 9),
the release notes (section 4.3), the pending list, the design review
(DR-50) and the reason of the waiver in the sign-off settings now give
this cause. How many of the 220 nets carry less than 4 fF was not
counted.

Record run
----------

``signoff run signoff/hsdsch_harq_clock_eco.toml -D variant=clock_eco
--record -j 8`` ran alone from 15:13 to 15:53 UTC. It started at
``ebcfc13``; the text changes of ``454cfc7`` (in the sign-off settings,
the waiver's reason only) were made in the working tree while it ran::

   SIGNOFF PASS hsdsch_harq_clock_eco: 31 passed; not applicable: levels, faults, record

It wrote 17 figures of ``hsdsch_harq_clock_eco`` to runs/signoff.csv,
committed at ``50f8430``: setup 1.20626 ns, hold 0.086363 ns, 83.3216 mW,
66,404 cells after synthesis, cell area 735,580 um2, wire 4.84932e6 um.

Release run
-----------

``signoff run signoff/hsdsch_harq_clock_eco.toml -D variant=clock_eco
--release -j 8`` at ``50f8430``, alone, 15:53 to 16:33 UTC::

   PASS  frozen       8 of 8 items passed, 450 s
   PASS  slack        42 of 42 items passed, 725 s
   PASS  lvs          10 of 10 items passed, 1353 s
   PASS  drc          3 of 3 items passed, 2329 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hsdsch_harq_clock_eco: 32 passed; not applicable: levels, faults

Slack, from its report, in ns:

======  ========  ========  ========
Mode    Corner    Setup     Hold
======  ========  ========  ========
func    ss        +1.206    +0.689
func    tt        +4.009    +0.350
func    ff        +4.833    +0.182
shift   ss        +20.449   +0.501
shift   tt        +21.645   +0.219
shift   ff        +22.130   +0.086
======  ========  ========  ========

Power 83.32 mW on the workload, IR drop 3.65 mV (0.20%). The worst setup
path at ss runs from the port tdec_ready to ``u_output.stored[2]``; the
worst hold, in shift at ff, from the port dmd_llr[0] to
``u_dmd_if.llr_q[0]``. These figures equal the release run of run r27 at
``527da48`` on the same database.

make signoff
------------

``scripts/signoff_all.sh`` now runs the sign-off command on release 1.3
and release 1.4 one after the other, each at the jobs that ``SIGNOFF_ARGS`` gives (eight by
default), since the two runs side by side at six jobs each were stopped
by the kernel's out-of-memory killer in run r27. ``make signoff
NUM_CORES=12 SIGNOFF_ARGS="-j 8"`` at ``a165f15`` ran from 16:34 to 18:01
UTC on the databases of run r27 in this checkout's build folder. The
flow and the ECO were current (``make final`` ran its final report and
GDS merge again, ``make clock-eco`` found its database current), and the
hand-off views of both databases were current by their stamps. The
summary::

   utilization-check              FLOORPLAN CHECK PASSED
   xcheck-release-1.3             XCHECK PASS: 15 control bits known in 2440 of 2440 samples after 4 reset releases, 0 transfer faults
   scan-shift-release-1.3         SCAN SHIFT PASS: 8 chains, longest 1277 flops, 1293 shifts of 0011
   floorplan-check-release-1.3    FLOORPLAN CHECK PASSED
   signoff-release-1.3            SIGNOFF PASS hsdsch_harq: 31 passed; not applicable: frozen, levels, faults
   sram-slew-release-1.3          SRAM SLEW CHECK PASS: worst 0.115 ns at u_ir_buffer.g_bank[2].u_bank.u_macro/addr1[8], 0 of 220 pins over 0.150 ns, parasitics extracted (ss_100C_1v60.spef)
   clock-check-release-1.3        CLOCK CHECK FAIL: 10 of 11 checks passed on build/flow/results/sky130hd/hsdsch_harq/base/6_final.odb; missed: insertion/ss
   xcheck-release-1.4             XCHECK PASS: 15 control bits known in 2440 of 2440 samples after 4 reset releases, 0 transfer faults
   scan-shift-release-1.4         SCAN SHIFT PASS: 8 chains, longest 1277 flops, 1293 shifts of 0011
   floorplan-check-release-1.4    FLOORPLAN CHECK PASSED
   signoff-release-1.4            SIGNOFF PASS hsdsch_harq_clock_eco: 32 passed; not applicable: levels, faults
   sram-slew-release-1.4          SRAM SLEW CHECK PASS: worst 0.115 ns at u_ir_buffer.g_bank[2].u_bank.u_macro/addr1[8], 0 of 220 pins over 0.150 ns, parasitics extracted (ss_100C_1v60.spef)
   clock-check-release-1.4        CLOCK CHECK FAIL: 10 of 11 checks passed on build/flow/results/sky130hd/hsdsch_harq/clock_eco/6_final.odb; missed: insertion/ss
   signoff-all: 14 passed, 2 failed

The clock check of release 1.4 on its sign-off SPEF read::

   CLOCK insertion ss FAIL: 4.861 ns over 7683 sinks, 0 without arrival (limit 3.5)
   CLOCK skew      ss PASS: 0.454 ns (limit 0.6)
   CLOCK trunk     ss PASS: 0.194 ns spread over 4 gates (limit 0.3)
   CLOCK gating    ss PASS: 99.4% of 7663 flops (limit 90%), 20 of 20 SRAM clock pins, 0 untraced
   CLOCK enable    ss PASS: worst setup 7.674 ns, worst hold 3.878 ns, 0 untimed
   CLOCK insertion ff PASS: 1.757 ns over 7683 sinks, 0 without arrival (limit 3.5)
   CLOCK slew      tt PASS: 126 ps worst, 0 of 7683 sinks over, 0 without arrival (limit 150 ps)

and that of release 1.3 4.931 ns at ss, as in run r27. The machine's used
memory, sampled every 20 s with ``free``, peaked at 30.1 GB of 47 GB
(17:37 UTC, in the release 1.4 run). The starting utilization held at
44.699% on the placement.

Not checked
-----------

* ``make signoff`` ran in this checkout on databases that ``make final``
  and ``make clock-eco`` had built in run r27, not from a clean checkout
  and an empty build folder.
* The record run started at ``ebcfc13`` and the text changes of
  ``454cfc7`` were made while it ran; the release run and ``make
  signoff`` ran on committed trees.
* How many of the 220 SRAM address and mask nets carry less than 4 fF of
  wire was not counted, and the chains of two clkinv_16 were measured in
  ``make sram-pin-drive`` only, not built in the layout.
* The sign-off configuration of release 1.2 (``eco/``, run at
  ``3a9b980``) keeps its reason for the SRAM pin waiver, "below any
  sky130hd driver at ss", which the chains above contradict; it stays as
  released.
