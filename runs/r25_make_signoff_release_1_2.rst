===========================================================================
Run r25: ``make signoff`` of release 1.2 from a clean checkout
===========================================================================

Run r25 is ``make signoff NUM_CORES=12 SIGNOFF_ECO_ARGS="-j 4 --record"``
in a fresh clone of commit ``3a9b980`` (release 1.2) with an empty build
folder, started at 23:16 UTC. It rebuilt release 1.1 with ``make final``,
applied the ECO with ``make eco``, built both sets of hand-off views, and
ran the sign-off command and the own checks on both databases side by side.
The whole call took 4 h 02 min.

==============================  =========  ==========================================
Step                            Time       Result
==============================  =========  ==========================================
``make final`` (release 1.1)    159 min    GDS; utilization 43.777%, 44.677%,
                                           45.025%, 46.037% and 46.044% after
                                           floorplan, placement, tree, global
                                           routing and finishing, as run r20
``make eco`` (release 1.2)      30 min     35 cells, 89 changed and 58 released
                                           nets routed in 3 rounds, 9 antenna
                                           diodes, 0 violations, as run r24
Hand-off views, both            12 min     built
Power feed points               under 1    equal to the committed copy
Release 1.1 sign-off run        39 min     SIGNOFF PASS hsdsch_harq: 30 passed;
                                           not applicable: lock, frozen, levels,
                                           faults
Release 1.2 sign-off run        9 min      stopped by the kernel's out-of-memory
                                           killer after crossings (all checks
                                           until then passed), no verdict
Own checks, release 1.1         under 5    xcheck PASS, scan shift PASS (8
                                           chains, longest 1,276 flops),
                                           floorplan PASSED (44.677% held on
                                           ``3_place``), clock check 10 of 11
                                           (insertion at ss 4.903 ns)
Own checks, release 1.2         under 5    xcheck PASS, scan shift PASS,
                                           floorplan PASSED, clock check 10 of 11
                                           (insertion at ss 4.903 ns)
==============================  =========  ==========================================

The summary line of the call was "signoff-all: 13 passed, 3 failed", the
three being the two clock checks (the listed insertion miss) and the
release 1.2 sign-off run without a verdict. The kernel log reads::

   Out of memory: Killed process 31904 (python3) total-vm:19257688kB, anon-rss:14624408kB

The machine's 47 GiB were shared at that time with the detailed route of
run r26 and other runs, so the two sign-off runs of ``make signoff`` side
by side did not fit. The release 1.1 figures equal run r20's: setup slack
+1.164 ns, hold +0.064 ns, power 82.596 mW, 67,044 cells after synthesis.
The lock check reads "not applicable" in a clone outside the project's
folder, because the locked limits are not found from there. The same
committed limits pass the lock check in the project's own checkout.

Release 1.2 sign-off run again
------------------------------

The release 1.2 sign-off run was started again in the same clone, on the
databases that run r25 had built, with the command of ``make signoff``
(``signoff run signoff/hsdsch_harq_eco.toml -D variant=eco --out
build/signoff/hsdsch_harq_eco -j 4 --record``), beside the sign-off run of
run r26.
It took 40 minutes and gave::

   SIGNOFF PASS hsdsch_harq_eco: 30 passed; not applicable: lock, levels, faults, record

Its figures equal run r24's: setup slack +1.164 ns, hold +0.064 ns, power
82.599 mW, and the [frozen] figures cells_added 35, cells_removed,
cells_moved and cells_resized 0, nets_rerouted 144 (goals 11 of 11). With
it, both releases of ``3a9b980`` have a SIGNOFF PASS verdict and every own
check of ``make signoff`` on databases built from a clean checkout. The
release 1.2 verdict comes from the second call, not from the one call of
``make signoff``, and the clock checks of both miss the insertion at ss
(4.903 ns), as listed.
