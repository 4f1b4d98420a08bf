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

<img src="runs/layout_final.png" width="320" alt="Routed layout of release 1.4">

Routed block of release 1.4, run r27 (met1 to met5, drawn by
`scripts/gds_picture.py`). The notch at the north east is left empty. The
TTI-buffer macros stand on the west edge, the IR banks on the arm's north
edge and on the band's south and east edges, and the logic fills one area
between them.

## Status

The block is not signed off. The sign-off command's release run gives
SIGNOFF PASS, but the clock check misses the clk_core insertion at ss, and
the SRAM address and mask pins miss the kit's slew limit.

Release 1.5 is commit `9db5948`. It keeps the RTL, scripts and layout of
release 1.4 and adds one bench test, new data with a transport block size
of 136, which must end with BAD_PARAM. Its release run gives SIGNOFF PASS,
32 checks passed, on a database rebuilt from an empty build folder (run
r29).

Release 1.4 (commit `50f8430`) is a clock ECO (run r27) on the routed
database of release 1.3, which `make final` builds from the RTL as run
r26 did. The ECO resizes the three regional delay stages of the intake and
readout regions from clkbuf_4 to buf_8, which brings clk_core insertion at
ss from 4.931 ns (release 1.3) to 4.861 ns, below the 4.903 ns of release
1.1. The insertion still misses the 3.5 ns of the specification. The SRAM
address and mask pins stay as built, and the kit's 0.04 ns slew limit on
them is listed as missed: each pin is driven by a buf_4 at the pin, and
the chain of two size-16 inverters that 0.04 ns needs at ss meets it only
where the pin's wire stays below about 4 fF, and was not built
(integration notes, section 9). The release run of the sign-off command
on release 1.4 gives SIGNOFF PASS, 32 checks passed (run r28, at
`50f8430`). `make signoff` at `a165f15`, on databases built in this
checkout and not from a clean checkout, gives SIGNOFF PASS for both
releases and passes every own check but the clock check, whose insertion
at ss is the listed miss; it ends with "signoff-all: 14 passed, 2 failed". Two targets
of the specification stay missed, the clk_core insertion at ss and the
kit's slew limit at the SRAM address and mask pins, and the notch pins
wait for acceptance. The release notes, sections 4 and 5, give the runs, verdicts
and causes.

The RTL, constraints and flow scripts of release 1.3 stay as they are
(commit `981ddba`, with a comment of the SDC changed at `d57cda4`), and
the ECO is a script on their database (`make clock-eco`) with its own
sign-off configuration, `signoff/hsdsch_harq_clock_eco.toml`. `make
signoff` rebuilds release 1.3, applies the ECO, and runs the sign-off
command and the own checks on both.
Release 1.2 was an ECO on release 1.1's database, and its patches, scripts,
timing models and sign-off configuration stay in `eco/` and run at commit
`3a9b980` (release notes, section 2.5).

This README's figures come from runs r27 (the ECO), r28 (the release
run at `50f8430` and `make signoff` at `a165f15`, on run r27's
databases) and r29 (the function checks and the release run at
`9db5948`), at commits `a122229` to the one that carries it; each row
names its run.

## Targets and Results

The targets of the specification are listed below with the figures of
release 1.5, whose layout is release 1.4's, and the run and commit that
measured each.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Lanes | 3 to 6 | 3 | bench, `981ddba` | met |
| Drain of a 7,298-bit block at three lanes | 7,400/3 + 100 = 2,566 cycles | 2,477 at most (2,476 on the workload) | bench runs drain_lanes and workload, `981ddba` | met on RTL |
| Drain at four, five and six lanes | 1,950, 1,580, 1,333 cycles | 1,870, 1,505, 1,269 at most | `make bench-lanes LANES=4, 5, 6`, `981ddba` | met on RTL |
| First triple after the first TTI-buffer read | 12 cycles | 12, the largest over the bench runs (run small_regions, regions of 800 soft bits); 8 on the workload | bench, `981ddba` | met on RTL |
| Bench runs, coverage, mutants on RTL | 12 of 12; 90%; 85% / 70% | 12 of 12; 98.17% lines, 97.45% branches; 29 of 30 / 17 of 20 | sign-off function checks, r29, `9db5948` | met |
| Cells after synthesis | planned about 67,000, ceiling 70,000 | 66,404 | sign-off record, r26 and r27 | within ceiling |
| Outline and die area | 3,190 x 3,077 um box, 1,276 x 1,384 um notch; 9.72 to 9.91 mm2 | as specified, 9.816 mm2 | `make check-floorplan` in `make signoff`, r28, `a165f15` | met |
| Starting utilization over the L, at placement | 45% (44.5 to 45.5%) | 44.699%; 46.050% on the final database, reported | `make check-floorplan` on `3_place` in `make signoff`, r28, `a165f15` | met |
| Flop box of each gated region (plan about 1 mm, reported) | no verdict | at placement: intake 0.52 x 1.56, readout 1.48 x 1.78, combine 1.72 x 2.13, output 0.33 x 0.79 mm | `make check-floorplan` on `3_place`, r26 | reported |
| clk_core insertion at ss / ff | 3.5 ns | 4.861 / 1.757 ns (sign-off SPEF); release 1.3 4.931 ns, release 1.1 4.903 ns | `make clock-check` in `make signoff`, r28, `a165f15` | missed at ss |
| clk_core skew at ss / ff | 0.6 ns | 0.454 / 0.153 ns (sign-off SPEF) | `make clock-check` in `make signoff`, r28, `a165f15` | met |
| Trunk arrivals at the four gates, ss / ff | within 0.3 ns | 0.194 / 0.062 ns | `make clock-check` in `make signoff`, r28, `a165f15` | met |
| Clock-pin slew at tt | 150 ps | 126 ps over 7,683 sinks | `make clock-check` in `make signoff`, r28, `a165f15` | met |
| Gating coverage | 90% of flops, all SRAM clock pins | 99.4% of 7,663 flops, 20 of 20 pins | `make clock-check` in `make signoff`, r28, `a165f15` | met |
| Gate enables, setup / hold at ss | no violation, no exception | worst +7.674 / +3.878 ns | `make clock-check` in `make signoff`, r28, `a165f15` | met |
| Setup and recovery, every mode and corner | no violation | func +1.206 / +4.009 / +4.833 ns at ss / tt / ff; shift +20.449 ns or more | release run, r29, `9db5948` | met |
| Hold and removal, func, ss / tt / ff | no violation | hold +0.689 / +0.350 / +0.182 ns | release run, r29, `9db5948` | met |
| Hold, shift, ss / tt / ff | no violation | +0.501 / +0.219 / +0.086 ns | release run, r29, `9db5948` | met |
| Slew and capacitance | 1 ns; pin limits but the SRAM address and mask pins (row below) | no pin over | release run, r29, `9db5948` | met |
| SRAM address and mask pins, slew at ss | 0.04 ns (kit, 10% to 90%) | 0.115 ns at worst over 220 pins, each driven by a buf_4 at the pin; the flow's own 0.15 ns is met | `make sram-slew` in `make signoff`, r28, `a165f15`; `make sram-pin-drive` | missed |
| Antennas | none | none | release run, r29, `9db5948` | met |
| Routing rules | no violation | none | release run, r29, `9db5948` | met |
| DRC and LVS | no violation; match | no violation; 10 of 10 | release run, r29, `9db5948` | met |
| Grid, IR drop, RTL against the netlist, placement, macros, crossings, equivalence, structure, gate-level bench, power, clocks, timing constraints, rebuilt timing models | pass | pass; IR drop 3.65 mV (0.20%), power 83.32 mW on the workload | release run, r29, `9db5948` | met |
| Whole `signoff run`, func and shift, every corner | SIGNOFF PASS | SIGNOFF PASS, 32 passed | `signoff run --release`, r29, `9db5948` | met |
| Four-state reset simulation | no unknown control output | 15 control bits known in 2,440 of 2,440 samples | `make xcheck` in `make signoff`, r28, `a165f15` | met |
| Scan shift through every chain | every chain shifts | 8 chains, longest 1,277 flops | `make scan-shift` in `make signoff`, r28, `a165f15` | met |
| Notch pins accepted by the turbo decoder's owner | accepted | not accepted | integration notes, pin list | open |

## Open Items and Known Weaknesses

* clk_core insertion at ss is 4.861 ns against 3.5 ns on release 1.4 (run
  r27). Each level of a region's tree spans its region, and the regions
  that own SRAMs span 1.5 to 3 mm. Trials in runs r17 and r19 gained at
  most 0.168 ns, and the ECO of release 1.4 0.070 ns.
* The notch pins wait for acceptance by the turbo decoder's owner.
* The SRAM address and mask pins miss the kit's 0.04 ns, which is
  measured from 10% to 90% of the swing. Each pin is driven by a buf_4
  placed at the pin (0.115 ns at worst) and held to 0.15 ns. At ss the
  kit's 0.04 ns needs a chain of two size-16 inverters at each pin
  (0.035 ns at a bare pin, 0.038 to 0.042 ns with the 2.2 to 6.6 fF of
  routed wire), which meets it only where the wire stays below about
  4 fF, and was not built. The setup and hold of these pins come from the
  edge of the kit's tables.
* The first-triple figure reaches the limit of 12 cycles in regions of 800
  to about 1,300 soft bits (specification, section 13.2), with no margin.
* The handshake assertions run in RTL simulation only, and the reset's
  clear-to-capture window was not simulated at gate level.
* The intake, readout and combine flops span 1.5 to 2.1 mm, above the plan's
  box of about 1 mm, because their SRAM-side registers stay beside the
  macros. The check reports the boxes only.
* No repair runs after detailed routing, because the router cannot read
  back some of its own wires in a new session (DRT-1010). Every fix is made
  at global routing with margins.
* `make signoff` at `a165f15` (run r28) ran on databases built in this
  checkout, with every flow stage current, not from a clean checkout.
  Its two sign-off runs now go one after the other; side by side they ran
  out of the machine's 47 GB in run r27. It was not run at release 1.5,
  whose own-check figures are therefore those of run r28.
* `make final` reruns the final report and the GDS merge of the released
  database on every call, although its inputs are unchanged.

The release notes, sections 1.5, 3 and 4, list the other known weaknesses.

## Build, Test and Sign-off

The project needs these installed tools: the `signoff` command (the
project's sign-off; the block is signed off when `make signoff` from a
clean checkout gives SIGNOFF PASS and every own check passes),
OpenROAD-flow-scripts with OpenROAD, Yosys with the slang front end,
Verilator 5, Icarus Verilog 13, KLayout, Python 3, and the sky130A PDK with
its SRAM macros in `$PDK_ROOT`. The main commands are listed below.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan and placement |
| `make final` | clock trunk and trees, global routing with the last repair, one detailed route with antenna rounds, and the final database with its GDS |
| `make signoff` | rebuilds release 1.3 to GDS, applies the release 1.4 ECO, builds the hand-off views of both, runs the whole `signoff run` and the own checks on both, and fails unless all pass (`NUM_CORES` 12 by default; results repeat only at one thread count) |
| `make clock-eco` | the release 1.4 ECO on the database of `make final`, with its finishing steps and GDS, in the flow variant `clock_eco` |
| `make handoff`, `make clock-eco-handoff` | abstract LEF, a Liberty model per corner, SPEF, netlist, constraints and the trunk as built, of release 1.3 and of release 1.4 |
| `make bench` | the twelve bench runs on the RTL |
| `make bench-lanes LANES=N` | the bench runs on a copy of the RTL with LANES set to N (3 to 6) |
| `make model-check`, `make cases-check` | the reference model's self-check; the generated cases against `tests/cases` |
| `make check-floorplan` | the placed design held to the floorplan and scan targets, with the starting utilization |
| `make utilization-report` | utilization over the L after floorplan, placement, tree, global routing and finishing, without a verdict |
| `make xcheck`, `make scan-shift`, `make clock-check`, `make sram-slew` | four-state reset simulation, scan shift through every chain, the clock targets on a tree database, and the slew at the SRAM address and mask pins |
| `make sram-pin-drive` | the slew that sky130hd driver chains reach at an SRAM address pin at ss |
| `make early` | `signoff run --early` on the placed database |
| `bash .ci/run` | the test command: model, cases, bench, coverage and mutants, global placement and the early checks, as CI runs them |

Each flow stage reruns when the content of its inputs changes
(`scripts/flow_stamps.py`), and the flow variant is chosen with
`FLOW_VARIANT=name`. Results land in `build/`, which is never committed.
