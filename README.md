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

![Routed layout, met1 to met5](runs/layout_final.png)

The picture shows the routed block of run r09 (`6_final.gds`, drawn by
`scripts/gds_picture.py`): the notch at the north east, left empty, the three
TTI-buffer macros in the west column, the seven IR banks bent around the
inner corner, the met4 and met5 grid over the north-west arm, and the logic
in the south band and the channels. `runs/layout_cts.png` shows the cells of
the same run coloured by unit after the clock tree.

## Status

The design is **not signed off**. The RTL is frozen (specification,
section 14). Figures below name the run and the commit they come from;
run records are in `runs/`. The layout figures come from run r09, which was
built by `make` from the RTL as it stood before the freeze commit `0a8edd7`
(flow hooks of `3b98cdc` and `658d3b2`). The freeze changed only register
declarations, proved equal module by module, so the next `make` rebuilds the
layout from the frozen RTL.

Run r09 reached a routed GDS from `make` (detailed routing ended with no
violation after 74 minutes at eight threads). Antenna repair placed jumpers
only, so antenna violations remain. The whole `signoff run` in both modes
was made on this GDS (verdict SIGNOFF FAIL, 22 checks passed); its failing
items are in the rows below, in `signoff/pending` and in
`runs/r09_base_flow.rst`, and its figures in `runs/signoff.csv` (written by
`signoff run --record`). CI (`bash .ci/run`) passed in a fresh clone with an
empty HOME at `16c0cbd`: "ci: 6 passed, 0 failed".

| Target (the specification's) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Lanes | 3 to 6 | 3 | bench, `0a8edd7` | met |
| Drain of a 7,298-bit block | 7,400/3 + 100 = 2,566 cycles | 2,477 | bench workload, `0a8edd7` | met on RTL |
| First triple after the first TTI-buffer read | 12 cycles | 10 (largest of the runs) | bench, `0a8edd7` | met on RTL |
| Bench runs on RTL | 12 of 12 pass | 12 of 12 | signoff function checks, `0a8edd7` | met |
| Line and branch coverage | 90% each | 97.95% lines, 97.29% branches | signoff function checks, `0a8edd7` | met |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 (5 survivors listed below) | signoff function checks, `0a8edd7` | met |
| Equivalence, structure, crossings | pass | 6/6, 7/7, 9/9 on the tree database | r09 (`4_cts`, first attempt), `3b98cdc` | met before routing |
| Cells after synthesis | planned 35,000, ceiling 70,000 | 66,645 | r09 | within ceiling |
| Utilization over the L | 45% | 47.4% (cells and taps 0.730 mm2, macros 2.845 mm2, L core 7.552 mm2) | r09 global route | missed; 45% needs a 3,190 x 3,077 um box (spec section 10.1) |
| Setup at ss / hold at ff after the tree, clk_core | no violation | +0.579 / +0.043 ns (placement parasitics) | r09 | met before routing |
| clk_core insertion at ss / ff | 3.5 ns | 6.345 / 2.450 ns | `make clock-check` on r09 `4_cts` | missed at ss |
| clk_core skew at ss / ff | 0.6 ns | 0.445 / 0.244 ns | `make clock-check` on r09 `4_cts` | met before routing |
| Trunk arrivals at the four gates, ss / ff | within 0.3 ns | 0.510 / 0.280 ns | `make clock-check` on r09 `4_cts` | missed at ss |
| Gating coverage | 90% of flops, all SRAM clock pins | 99.4% of 7,667 flops, 20 of 20 pins | `make clock-check` on r09 `4_cts` | met |
| Gate enables, setup / hold, ss and ff | no violation, no exception | worst +6.138 / +1.884 ns | `make clock-check` on r09 `4_cts` | met |
| Scan shift, 0011 through every chain | pass | 8 chains, 1,276 to 1,277 flops | `make scan-shift` on r09 `4_cts` | met |
| Four-state reset simulation | no unknown control output | 15 control bits known in 2,440 of 2,440 samples | `make xcheck`, `0a8edd7` | met |
| Static IR drop, per rail | 3% (54 mV) | VDD 3.54 mV (0.20%), VSS 3.49 mV (0.19%) on r09 with the supply ECO | signoff ir on r09 `base_eco` | met on the ECO database (estimate: SRAM power from its Liberty) |
| Whole `signoff run`, func and shift, every corner (run r09, routed) | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass, drc (3/3) and lvs (10/10) among them; antenna, grid, ir, electrical, slack, clocks and rtl fail; power 81.96 mW on the workload | r09, `658d3b2` layout | open |
| Setup at ss, func, extracted | no violation | -2.79 ns, 148 endpoints (no repair after routing) | signoff on r09 | open |
| Hold, func / shift, extracted | no violation | -0.12 ns (scan-data pins) / -4.05 ns (into synchronizer first stages across trees) | signoff on r09 | open |
| Antennas | none | 1,261 nets (jumpers only) | signoff on r09 | open |
| RTL against the final netlist | pass | 19 of 8,706 registers differ, all in the intake, because the layout is older than the frozen RTL | signoff rtl on r09 | open until rebuilt |
| Routing, placement, macros, parasitics, corners, DRC, LVS | pass | pass (detailed routing 0 violations; SRAMs as the kit's black boxes; density not checked) | signoff on r09 | met |
| Equivalence, structure, crossings, gate-level bench (24 runs), power | pass | pass | signoff on r09 | met |
| clk_core insertion / skew / trunk window at ss, routed | 3.5 / 0.6 / 0.3 ns | 6.119 / 0.649 / 0.363 ns (ff: 2.238 / 0.321 / 0.187) | `make clock-check` on r09 `6_final` with extracted parasitics | missed |
| Scan shift on the routed netlist | pass | 8 chains, 8,224 scan flops | `make scan-shift` on r09 `6_final` | met |
| Hand-off views | LEF, Liberty per corner, SPEF, constraints, trunk | written | `make handoff` on r09 | met |

Known weaknesses:

* The clk_core insertion delay misses 3.5 ns at ss by about 2.8 ns. Every
  clkbuf_16 level costs 0.45 ns at ss unloaded and up to 1 ns where it
  drives a millimetre of wire, and the readout and combine regions span most
  of the die (run r08). Three attempts stand: the tree builder's trees
  (r06), the own shallow trees (r08) and the leaf balance (r09).
* The trunk balance can only speed up the late branch's delay cells, so the
  branches that arrive early stay early (0.51 ns window at ss).
* Antenna repair inserts jumpers only; its diodes could not be legalized
  beside the SRAM pin edges, and 1,467 antenna violations remain after
  global routing (run r09).
* Some SRAM pins sit in global-route cells of zero capacity at the macros'
  top edges, which are not aligned to the 6.9 um routing grid.
* Icarus Verilog 13 cannot compile several units as written, so the
  four-state simulation runs the RTL as Yosys elaborates it.
* Mutant survivors: `signoff run --only lock,design,bench,mutants` with the
  default draw catches 27 of 30 mutants over all modules and 18 of 20 in
  control logic, up from 26 and 17. Two former survivors now fail the bench.
  The dmd reset synchronizer passing its raw pin in functional mode (15)
  takes a `dmd_tti_start` on the third clk_dmd edge after rst_dmd_n rises,
  which run reset_dmd sends and expects dropped. The intake ending reception
  before its last write (102) lets the first TTI-buffer read come sooner than
  the 19 cycles after the last beat that the bench now requires. Five
  survivors remain, each shown from the RTL to change no output, by
  reasoning and not by the tool's proof. The combiner's last-word fill
  compare (25) is gated by an assembly fill of 6, and the fill never exceeds
  5. The read-out's first-read flag (27) matters only at the first read of a
  drain, because the first-triple count ignores every later one. The
  readiness cap (29) becomes 7, still above the largest take at up to six
  lanes. A stale issuer setup flag after a core reset (96) starts the issuer
  with no positions left, so nothing issues before the next drain_start
  reloads it. The parameter unit's extra gap_p1 write (101) comes only from
  a division that a new start abandoned, and gap_p1 is rewritten before its
  one use.
* The first-triple figure is the block's own count read from the completion
  report; the bench bounds it by the port timing but cannot see the first
  TTI-buffer read.
* The cell count is about 1.8 times the planned 35,000 at three lanes.
* signoff's rtl check on placed netlists of the RTL before the freeze paired
  341 of 8,688 registers wrongly: Yosys narrows partly written unpacked
  arrays and renumbers their bits, and merged the intake's column register
  into a ROM. The freeze commit declares those registers as packed arrays and
  registers the column, which keeps every flop's RTL name in a scratch
  synthesis of the edited modules; the rtl check has not yet run on a layout
  of the frozen RTL.
* The mutant numbers above are those of the draw on the RTL before the
  freeze; on the frozen RTL the same five survive as 24, 26, 28, 96 and 101.

## Build

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD, Yosys with the slang front end, Verilator
5, Icarus Verilog 13, KLayout, Python 3, and the sky130A PDK with its SRAM
macros in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan and placement (`make synth`, `make floorplan`, `make place`) |
| `make cts`, `make global-route`, `make route`, `make final` | clock trunk and trees, global and detailed routing, and the final database with its GDS |
| `make signoff` | rebuilds to GDS, runs the whole `signoff run` and the own checks below on the final database, and fails unless all pass |
| `make handoff` | abstract LEF, a Liberty model per corner, SPEF, netlist, constraints and the trunk as built, from the final database |
| `make bench` | the twelve bench runs on the RTL through `signoff run --only lock,design,bench` |
| `make model-check` | the reference model's self-check |
| `make cases-check` | regenerates `tests/cases` and requires it unchanged |
| `make check-floorplan` | the placed design held to the floorplan and scan targets, with utilization over the L |
| `make xcheck` | four-state reset simulation of the RTL in Icarus Verilog |
| `make scan-shift` | 0011 shifted through every scan chain of a placed netlist |
| `make clock-check` | insertion, skew, trunk balance, gating coverage and gate-enable timing on a clock-tree database |
| `make early` | `signoff run --early` on the placed database |
| `bash .ci/run` | the test command: model, cases, bench, coverage, mutants, global placement and the early checks, as CI runs them |

The flow variant is chosen with `FLOW_VARIANT=name`; the signoff configuration
takes the same variant and stage with `-D variant=name -D final=stage`.
Each flow stage reruns when the content of its inputs changes, whatever the
files' dates (`scripts/flow_stamps.py`), so a kept build folder beside a fresh
checkout is reused only where it still matches.

Results land in `build/`, which is never committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the bench, its case generator and the generated cases |
| `model/` | the bit-exact reference model |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | flow settings and Tcl hooks (floorplan, macros, pins, grid, scan) |
| `scripts/` | CI steps, the floorplan check, run-time SRAM views, the layout picture |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface and design review (reStructuredText) |
| `runs/` | the run table and a record of each run that decided something |
