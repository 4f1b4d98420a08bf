===========================================================================
Run r20: release 1.1 rebuilt from an empty build folder
===========================================================================

The checkout was laid anew with no build folder, so release 1.1's database
was rebuilt by ``make final NUM_CORES=12`` at ``7be3f5e`` before the ECO of
release 1.2 could be applied to it. The rebuild took 176 minutes, against
128 for run r19, because this machine ran every stage more slowly.

======================  ==========  ==========
Stage                   Run r19     Run r20
======================  ==========  ==========
Synthesis               4.5 min     10 min
Global placement        20 min      46 min
Tree                    9.5 min     22 min
Global routing, repair  45 min      109 min
Detailed routing        40 min      about 80 min
======================  ==========  ==========

Every figure read so far equals run r16's. The tree hook's own report at
ss with placement parasitics::

   clk_core insertion at ss over 7682 sinks: min 4.887 max 5.170 skew 0.283 ns

The router's counts after its first passes were 64,457, 43,946 and 40,707,
as in run r16, and it ended with no violation. Utilization over the L
(``make utilization-report``) is listed below.

============  ==============================  ============
Database      Cells and taps                  Utilization
============  ==============================  ============
2_floorplan   128,803 (632,115 um2)           43.777%
3_place       135,670 (703,640 um2)           44.677%
4_cts         137,093 (731,248 um2)           45.025%
5_1_grt       145,699 (811,626 um2)           46.037%
6_final       145,918 (812,174 um2)           46.044%
============  ==============================  ============

The held starting utilization on ``3_place`` passes (``make
check-floorplan``: FLOORPLAN CHECK PASSED). The same check with
``UTILIZATION_FAULT=1`` adds 5,772 ``buf_16`` cells in its own session and
fails with 46.678%.

``make eco`` depends on ``make final``, and on this build it ran the flow's
final report and GDS merge again (about ten minutes), because the content
stamps date ``6_1_fill.odb`` after the report's log. The rewritten database
is the same one.

The sign-off command ran on r20's final database with ``-j 3`` (``signoff
run signoff/hsdsch_harq.toml -D variant=base``, 91 minutes, beside the ECO
trials of run r21), after ``make handoff`` had rebuilt the hand-off views
(11 minutes)::

   SIGNOFF PASS hsdsch_harq: 31 passed; not applicable: frozen, levels, faults

Its figures equal run r16's: setup slack +1.164 ns, hold slack +0.064 ns,
power 82.596 mW, 67,044 cells after synthesis, and the committed timing
models rebuilt within tolerance (rebuilt 3 of 3). The own checks of ``make
signoff`` (clock check, scan shift, four-state check) were not run on r20.
