# hsdsch_harq

`hsdsch_harq` is the HS-DSCH two-stage rate dematcher and HARQ combiner of a
Category 1 HSDPA handset modem. It takes the soft bits of each 2 ms TTI from
the HS-PDSCH demodulator, undoes interleaving, constellation rearrangement,
bit collection and both rate-matching stages of 3GPP TS 25.212, section 4.5,
combines retransmissions in a virtual IR buffer of 19,200 soft bits, and
streams soft triples to the turbo decoder. It is written in SystemVerilog and
built in sky130hd at 75 MHz as one flat block with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, on an L-shaped outline around the
turbo decoder's notch.

<img src="runs/layout_final.png" width="320" alt="Routed layout of run r16">

Routed block of run r16 (met1 to met5, drawn by `scripts/gds_picture.py`).
The notch at the north east is left empty. The TTI-buffer macros stand on the
west edge, the IR banks on the arm's north edge and on the band's south and
east edges, and the logic fills one area between them.

## Status

Release 1.1 is commit `691549a`, the layout of run r16, which runs r19 and
r20 rebuilt figure for figure from an empty build folder. Its release run of
the sign-off command gives SIGNOFF PASS (31 passed), as does the sign-off
run on r20's rebuild (runs, record of r20). The block is not
signed off, because `make signoff` also runs the project's own checks and
the clock check misses the clk_core insertion at ss. The release notes
give the runs, verdicts and causes in full.

Release 1.2 clamps the IR soft values to -15 to 15 (specification, section
6) by an ECO on release 1.1's routed database (`make eco`, run r24): 35
cells added (the clamp of each value, a buffer for each erased flag and
for eight distant data taps), the 147 nets that the change touches or
crosses routed with every other released wire held, nine antenna diodes,
and no released cell moved, removed or resized. Its patched bench fails on
release 1.1's RTL and passes on the patched RTL.
The ECO's sign-off run on run r24's database gives SIGNOFF PASS (31
passed), and its own checks match release 1.1's (the clk_core insertion at
ss is the same miss). `make signoff` has not run end to end from a clean checkout.

This README's figures come from commits `7be3f5e` to the one that carries
it; each row names its run.

## Targets and Results

The targets of the specification are listed below with the figures of
release 1.1 and the run and commit that measured each.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Lanes | 3 to 6 | 3 | bench, `0a8edd7` | met |
| Drain of a 7,298-bit block | 7,400/3 + 100 = 2,566 cycles | 2,477 | bench workload, `0a8edd7` | met on RTL |
| First triple after the first TTI-buffer read | 12 cycles | 9 (largest of the runs) | bench in `make signoff`, r16, `cb15cd8` | met on RTL |
| Bench runs, coverage, mutants on RTL | 12 of 12; 90%; 26 of 30 / 14 of 20 | 12 of 12; 97.95% lines, 97.29% branches; 27 of 30 / 18 of 20 | sign-off function checks in CI, `f42ea7b` | met |
| Cells after synthesis | planned about 67,000, ceiling 70,000 | 67,044 | sign-off record, r16 | within ceiling |
| Outline and die area | 3,190 x 3,077 um box, 1,276 x 1,384 um notch; 9.72 to 9.91 mm2 | as specified, 9.816 mm2 | `make check-floorplan` in `make signoff`, r16 | met |
| Starting utilization over the L, at placement | 45% (44.5 to 45.5%) | 44.677%; 46.044% on the final database, reported | `make check-floorplan` on `3_place` of run r20, make final from an empty build at `7be3f5e` (r16 reads the same, counted in run r18) | met |
| Flop box of each gated region (plan about 1 mm, reported) | no verdict | at placement: intake 0.34 x 1.53, readout 1.12 x 1.78, combine 1.79 x 2.27, output 0.35 x 0.78 mm | `make check-floorplan` on `3_place` of run r20, `7be3f5e` | reported |
| clk_core insertion at ss / ff | 3.5 ns | 4.903 / 1.770 ns (sign-off SPEF); 5.170 ns with placement parasitics | `make clock-check` in `make signoff`, r16; on r16 `4_cts` | missed at ss |
| clk_core skew at ss / ff | 0.6 ns | 0.468 / 0.159 ns (sign-off SPEF) | `make clock-check` in `make signoff`, r16 | met |
| Trunk arrivals at the four gates, ss / ff | within 0.3 ns | 0.277 / 0.062 ns | `make clock-check` in `make signoff`, r16 | met |
| Clock-pin slew at tt | 150 ps | 128 ps over 7,682 sinks | `make clock-check` in `make signoff`, r16 | met |
| Gating coverage | 90% of flops, all SRAM clock pins | 99.4% of 7,662 flops, 20 of 20 pins | `make clock-check` in `make signoff`, r16 | met |
| Gate enables, setup / hold at ss | no violation, no exception | worst +7.601 / +3.885 ns | `make clock-check` in `make signoff`, r16 | met |
| Setup and recovery, every mode and corner | no violation | func +1.164 / +4.245 / +4.798 ns at ss / tt / ff; shift +20.3 ns or more | `make signoff`, r16, `cb15cd8` | met |
| Hold and removal, func, ss / tt / ff | no violation | hold +0.585 / +0.277 / +0.142 ns | `make signoff`, r16, `cb15cd8` | met |
| Hold, shift, ss / tt / ff | no violation | +0.464 / +0.186 / +0.064 ns | `make signoff`, r16, `cb15cd8` | met |
| Slew and capacitance | 1 ns; pin limits | no pin over; worst slew 0.763 ns at ss | `make signoff`, r16, `cb15cd8` | met |
| Antennas | none | none | `make signoff`, r16, `cb15cd8` | met |
| Routing rules | no violation | none | `make signoff`, r16, `cb15cd8` | met |
| DRC and LVS | no violation; match | no violation; 10 of 10 | `make signoff`, r16, `cb15cd8` | met |
| Grid, IR drop, RTL against the netlist, placement, macros, crossings, equivalence, structure, gate-level bench, power, clocks, timing constraints, rebuilt timing models | pass | pass; IR drop 3.51 mV (0.19%), power 82.6 mW on the workload | `make signoff`, r16, `cb15cd8` | met |
| Whole `signoff run`, func and shift, every corner | SIGNOFF PASS | SIGNOFF PASS, 31 passed; not applicable: frozen, levels, faults | `signoff run --release`, r16, `691549a` | met |
| Four-state reset simulation | no unknown control output | 15 control bits known in 2,440 of 2,440 samples | `make xcheck` in `make signoff`, r16 | met |
| Release 1.2: patched bench on release 1.1's RTL / on the patched RTL | fails / passes | FAIL 8 of 18 / PASS 18 of 18; coverage 97.95% lines, mutants 28 of 30 and 17 of 20 | `signoff run --only` on each RTL, release notes section 2.1 | met |
| Release 1.2: ECO bounds against release 1.1 ([frozen]) | pins, outline, clock tree, placement kept; cells added 35, removed, moved, resized 0; nets rerouted 147 at most | pins, outline, clock tree, placement unchanged; 35 added, 0 removed, moved, resized; 144 nets rerouted; logic differs only at the nine patched registers (excepted) | ECO sign-off run, r24, `f9f8dc3` | met |
| Release 1.2: whole `signoff run` on the ECO database | SIGNOFF PASS | SIGNOFF PASS, 31 passed; not applicable: levels, faults, record | ECO sign-off run, r24, `f9f8dc3` | met |
| Release 1.2: setup / hold, worst over modes and corners | no violation | setup +1.164 ns func ss, +20.374 ns shift ss; hold +0.142 ns func ff, +0.064 ns shift ff | ECO sign-off run, r24, `f9f8dc3` | met |
| Notch pins accepted by the turbo decoder's owner | accepted | not accepted | integration notes, pin list | open |

## Open Items and Known Weaknesses

* Release 1.2: `make signoff` has not run end to end from a clean
  checkout (about five and a half hours; pending row
  make_signoff_clean_checkout).
* The ECO reroutes 58 released nets that cross its new cells or block its
  changed nets, five of them clock leaf nets, and adds nine antenna
  diodes (run r24).
* clk_core insertion at ss is 4.903 ns against 3.5 ns on run r16. Each
  level of a region's tree spans its region, and the regions that own SRAMs
  span 1.5 to 3 mm. Trials in runs r17 and r19 gained at most 0.168 ns.
* The notch pins wait for acceptance by the turbo decoder's owner.
* The intake, readout and combine flops span 1.5 to 2.3 mm, above the plan's
  box of about 1 mm, because their SRAM-side registers stay beside the
  macros. The installed placer's regions stop with GPL-0304, and boxes of
  1.05 mm tripled the wire (run r17). The check reports the boxes only.
* The back end adds 1.37 points of utilization after placement, and run
  r16's final database reads 46.044%.
* No repair runs after detailed routing, because the router cannot read
  back some of its own wires in a new session (DRT-1010). Every fix is made
  at global routing with margins.

The release notes, section 1.5, list the other known weaknesses.

## Build, Test and Sign-off

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD, Yosys with the slang front end,
Verilator 5, Icarus Verilog 13, KLayout, Python 3, and the sky130A PDK with
its SRAM macros in `$PDK_ROOT`. The main commands are listed below.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan and placement |
| `make final` | clock trunk and trees, global routing with the last repair, one detailed route with antenna rounds, and the final database with its GDS |
| `make signoff` | rebuilds the block to GDS, builds its hand-off views, runs the whole `signoff run` and the own checks, and fails unless all pass (`NUM_CORES` 12 by default; results repeat only at one thread count) |
| `make handoff` | abstract LEF, a Liberty model per corner, SPEF, netlist, constraints and the trunk as built |
| `make bench` | the twelve bench runs on the RTL |
| `make model-check`, `make cases-check` | the reference model's self-check; the generated cases against `tests/cases` |
| `make check-floorplan` | the placed design held to the floorplan and scan targets, with the starting utilization |
| `make utilization-report` | utilization over the L after floorplan, placement, tree, global routing and finishing, without a verdict |
| `make xcheck`, `make scan-shift`, `make clock-check` | four-state reset simulation, scan shift through every chain, and the clock targets on a tree database |
| `make early` | `signoff run --early` on the placed database |
| `bash .ci/run` | the test command: model, cases, bench, coverage and mutants, global placement and the early checks, as CI runs them |

Each flow stage reruns when the content of its inputs changes
(`scripts/flow_stamps.py`), and the flow variant is chosen with
`FLOW_VARIANT=name`. Results land in `build/`, which is never committed.
