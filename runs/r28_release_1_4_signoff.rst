===========================================================================
Run r28: chains of sky130hd drivers at the SRAM pins; record and release
runs of release 1.4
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
