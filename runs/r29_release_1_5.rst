===========================================================================
Run r29: release 1.5, the lower bound of the transport block size
===========================================================================

Run r29 changes no RTL, constraint, flow script or layout. It adds one
test to the testbench and runs the sign-off command's release run on
release 1.4's database again with it, as release 1.5.

Descriptor check at TBS 136
---------------------------

The parameter unit refuses a descriptor whose transport block size lies
outside 137 to 7,298 with BAD_PARAM (interface specification, section 7). A copy of the
RTL in which the lower bound of that check reads 136 passed every bench
run. The only size below 137 in the bench was TBS 100 in the errors run,
sent as a retransmission into a region that is not valid, which ends with
REGION_INVALID before the size is checked. The upper bound was covered by
TBS 7,299 on new data.

The errors run now ends with one new-data TTI of TBS 136 on process 0
(16QAM, one code), whose expected result is BAD_PARAM, before its last
TTI_COUNT read (``tests/gen_cases.py``, commit ``9db5948``). The step is
appended, so the stimulus ahead of it is unchanged. The errors run alone,
built by ``scripts/bench_lanes.sh`` at LANES = 3 in scratch copies of the
checkout, gave the results below.

==================================  ===========  ===========================
RTL                                 Bench        Result of the errors run
==================================  ===========  ===========================
As released                         with test    BENCH PASS
Lower bound 136                     before test  BENCH PASS
Lower bound 136                     with test    BENCH FAIL, 3 failures
==================================  ===========  ===========================

The failures of the copy with the lower bound at 136::

   BENCH FAIL at 1483417.3 ns: tdec beat with no TTI draining: data 00000000000000000000fe27
   BENCH FAIL at 1485651.3 ns: seq 1 reported result 0 tag 0 process 0 figure 7, expected 10 0 0
   BENCH FAIL at 1485651.3 ns: seq 1: DONE reported for a drain that never reached tdec_valid

Sign-off function checks
------------------------

``signoff run signoff/hsdsch_harq.toml --only
lock,design,bench,coverage,mutants -j 3`` at ``9db5948``::

   PASS  bench        18 of 18 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  mutants      2 of 2 items passed, 610 s

Lines 98.172% (1,719 of 1,751), branches 97.447% (649 of 666), mutants 29
of 30 over all modules and 17 of 20 in control logic, the same figures as
at ``981ddba``. The survivors are 28, 96, 99 and 101, those of release 1.3
(release notes, section 3.2). The sign-off command draws its own mutants,
and the one above is not among them, so these figures do not show it.

Rebuild and release run
-----------------------

The build folder of this checkout was empty. ``make final FLOW_VARIANT=base
NUM_CORES=12`` at ``9db5948`` rebuilt release 1.3's database from the RTL
in 141 minutes, ``make clock-eco NUM_CORES=12`` applied the release 1.4
ECO in 11 minutes, and ``make clock-eco-handoff NUM_CORES=12`` wrote its
hand-off views in 5 minutes. The three timing models written equal the
committed ones byte for byte (``cmp``).

The release run, ``signoff run signoff/hsdsch_harq_clock_eco.toml -D
variant=clock_eco --release -j 8`` at ``9db5948``, ran alone in 35
minutes::

   PASS  bench        18 of 18 items passed, 119 s
   PASS  gatesim      24 of 24 items passed, 398 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hsdsch_harq_clock_eco: 32 passed; not applicable: levels, faults

Its figures equal those of release 1.4's release run (run r28), listed
below. The release run gives SIGNOFF PASS at ``9db5948``, but release 1.5
is not signed off, because the clock check misses the clk_core insertion
at ss (4.861 ns against 3.5 ns, run r28).

==========================  ==========================  ==========================
Figure                      Run r28, ``50f8430``        Run r29, ``9db5948``
==========================  ==========================  ==========================
Setup func, ss / tt / ff    +1.206 / +4.009 / +4.833    +1.206 / +4.009 / +4.833
Hold func, ss / tt / ff     +0.689 / +0.350 / +0.182    +0.689 / +0.350 / +0.182
Hold shift, ss / tt / ff    +0.501 / +0.219 / +0.086    +0.501 / +0.219 / +0.086
Power, workload at tt       83.32 mW                    83.32 mW
IR drop, VDD                3.65 mV                     3.65 mV
Cells after synthesis       66,404                      66,404
==========================  ==========================  ==========================

Not run
-------

``make signoff`` was not run at this release, so the project's own checks
(four-state reset simulation, scan shift, floorplan, SRAM slew, clock
check) keep their figures of run r28 at ``a165f15``, whose RTL, scripts
and layout this release keeps. The sign-off of release 1.3's configuration
was not run with the new test. Release 1.2 runs at its own commit and does
not carry the test.

Continuous integration
----------------------

``bash .ci/run`` in a fresh clone at ``2acd3e5``, with an empty HOME and
``NUM_CORES=3``, ended with "ci: 6 passed, 0 failed" in 18 minutes.
