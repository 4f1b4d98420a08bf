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

![Routed layout of run r11, met1 to met5](runs/layout_final.png)

The picture shows the routed block of run r11 (`6_final.gds`, drawn by
`scripts/gds_picture.py`): the notch at the north east, left empty, the
three TTI-buffer macros on the south half of the west edge, three IR banks
on the arm's north edge and below it, four IR banks on the band's south and
east edges, and the logic in one area between them. `runs/layout_cts.png`
shows the cells of the same run coloured by unit after the clock tree.

## Status

The design is **not signed off**. The RTL is frozen (specification,
section 14). Figures below name the run and the commit they come from; run
records are in `runs/`.

Run r10 (flow of commit `10660ae`) is the last layout on which the whole
`signoff run` in func and shift at every corner has run, through
`scripts/signoff_all.sh` on that session's build (not from a clean
checkout). Its verdict line: "SIGNOFF FAIL hsdsch_harq (not signed off): 22
passed; failed: rtl, grid, ir, rebuilt; open: antenna, slack, clocks,
electrical". DRC (3 of 3) and LVS (10 of 10) pass. rtl, grid and ir failed
only on pending rows left from r09, removed since, and rebuilt because the
Liberty models were committed after the run started. Its items are in the
rows below, in `signoff/pending` and in `runs/r10_compact_floorplan.rst`, and
its figures in `runs/signoff.csv`.

Run r11 was built by `make final` in a fresh clone with an empty build
folder (`runs/r11_route_session_repair.rst`; the commits that built each
stage are named there). It carries the fixes that the
reading of r10's sign-off found (design review, cases DR-31 to DR-37): the
hresetn bound into the core's synchronizer, a buffer at every scan port,
regional balance stages sized from their measured delay, and the repair
after detailed routing moved into the routing session, with delay cells at
the synchronizer first stages for shift hold. The routed-database ECO in a
new session was removed, because the router cannot read back some of its own
wires there (DRT-1010). Run r11 was routed with no router violation, and its
repair in the routing session took 191 cells and three antenna rounds
(`flow/post_detail_route.tcl` report). On its final database, `signoff run
--only slack,clocks,electrical,antenna,constrained,exceptions,routing,placement,parasitics`
(in the build clone at commit `59acfe2`) gave: every setup item met (func
ss +0.312 ns), every func hold item met (ss +0.213, ff +0.037 ns), shift
hold at ff -0.023 ns on 9 endpoints (hclk register data into clk_core
registers), clocks, antenna, placement, parasitics, constrained and
exceptions passing (clocks and antenna failing only on their r10 pending
rows, removed since), routing failing, and electrical open on 134 slew pins (antenna diodes,
worst 1.288 ns) and 30 SRAM read-data pins of IR bank 5 and TTI bank 1 (up to 143.4 fF).
The routing check fails on r11 with 2,016 met3 minimum-area violations and
one met1 NS_Metal violation that the router's own last pass did not report
(r10 had none). The router's checker, read in a new session, finds 36
violations on r11's first route and over 30,000 after the session's second
route and antenna rounds, so the second route in the session leaves a
layout that does not hold the rules (design review DR-38): r11's final
database is not a clean layout, and the repair after routing still has no
clean way to be routed. The rest of the sign-off (function, logic, grid, power, IR, DRC,
LVS, rebuilt) has not run on r11, and no `make signoff` from a clean
checkout has run.

CI (`bash .ci/run`) passed in a fresh clone with an empty HOME at `8736fb7`,
run with `NUM_CORES=3` beside the build: "ci: 6 passed, 0 failed" (41
minutes).

| Target (the specification's) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Lanes | 3 to 6 | 3 | bench, `0a8edd7` | met |
| Drain of a 7,298-bit block | 7,400/3 + 100 = 2,566 cycles | 2,477 | bench workload, `0a8edd7` | met on RTL |
| First triple after the first TTI-buffer read | 12 cycles | 10 (largest of the runs) | bench, `0a8edd7` | met on RTL |
| Bench runs, coverage, mutants on RTL | 12 of 12; 90%; 26 of 30 / 14 of 20 | 12 of 12; 97.95% lines, 97.29% branches; 27 of 30 / 18 of 20 | signoff function checks in CI, `f42ea7b` | met |
| Cells after synthesis | planned about 67,000, ceiling 70,000 | 67,054 | r10 | within ceiling |
| Outline and die area | 3,190 x 3,077 um box, 1,276 x 1,384 um notch; 9.72 to 9.91 mm2 | as specified, 9.816 mm2 | `make check-floorplan` on r10 `4_cts` | met |
| Utilization over the L | 45% within 0.047 points (one site and one row of outline) | 45.03% after the tree (cells 0.731 mm2, macros 2.845 mm2, L core 7.944 mm2); r10: 45.047% | `make check-floorplan` on r11 `4_cts` (clone at `ffab4db`) | met after the tree |
| Flops of each gated region within about 1 mm x 1 mm (held at 1.1 mm) | 1.1 x 1.1 mm | output 0.29 x 0.78 mm; intake 0.32 x 1.51, readout 1.12 x 1.75, combine 1.79 x 2.17 mm | `make check-floorplan` on r11 `4_cts` | missed for the three regions that own SRAMs |
| clk_core insertion at ss | 3.5 ns | 5.263 ns (placement parasitics); r10 5.381 ns, other trees 5.954, 6.430 and 5.639 ns | `make clock-check` on r11 `4_cts` | missed |
| clk_core skew at ss / ff | 0.6 ns | 0.417 / 0.165 ns | `make clock-check` on r11 `4_cts` | met before routing |
| Trunk arrivals at the four gates, ss | within 0.3 ns | 0.159 ns | `make clock-check` on r11 `4_cts` | met before routing |
| Clock-pin slew at tt | 150 ps | 130 ps over 7,682 sinks | `make clock-check` on r11 `4_cts` | met before routing |
| Gating coverage | 90% of flops, all SRAM clock pins | 99.4% of 7,662 flops, 20 of 20 pins | `make clock-check` on r11 `4_cts` | met |
| Gate enables, setup / hold at ss | no violation, no exception | worst +7.382 / +4.256 ns | `make clock-check` on r11 `4_cts` | met |
| Setup, every mode and corner, extracted | no violation | func +0.312 / +2.577 / +3.590 ns at ss / tt / ff; shift +17.6 ns or more (r10: -0.481 ns at hresetn) | `signoff run --only` on r11 | met, on a layout that fails the routing check |
| Hold, func, ss / tt / ff, extracted | no violation | +0.213 / +0.070 / +0.037 ns (r10: -0.059 / -0.048 / -0.042 ns) | `signoff run --only` on r11 | met, on a layout that fails the routing check |
| Hold, shift, ss / tt / ff, extracted | no violation | +0.121 / +0.011 / -0.023 ns (9 endpoints at ff, hclk data into clk_core registers; r10: -0.303 / -0.176 / -0.140 ns) | `signoff run --only` on r11 | open at ff |
| Slew and capacitance | 1 ns; pin limits | 134 pins over 1 ns at ss (antenna diodes, worst 1.288 ns); 30 SRAM dout pins of IR bank 5 and TTI bank 1 up to 143.4 fF against 27.56 fF (r10: 587 and 43) | `signoff run --only` on r11 | open |
| Antennas | none | none (r10: 164 nets) | `signoff run --only` on r11 | met, on a layout that fails the routing check |
| Clock-pin slew at tt, port skew | 150 ps; sign-off's port-skew bound | pass (r10: 234 ps on one clk_dmd pin) | `signoff run --only` on r11 | met, on a layout that fails the routing check |
| Routing rules (technology LEF) | no violation | 2,016 met3 minimum-area and 1 met1 NS_Metal violations (r10: none) | `signoff run --only` on r11 | open (DR-38) |
| Grid, IR drop, RTL against the netlist, routing, placement, macros, crossings, equivalence, structure, gate-level bench, power, timing constraints | pass | pass | signoff on r10 | met |
| Whole `signoff run`, func and shift, every corner | SIGNOFF PASS | SIGNOFF FAIL, 22 passed; open: antenna, electrical, slack, clocks; failed: rtl, grid, ir (stale r09 pending rows, since removed) and rebuilt (models committed after the run started); DRC 3/3, LVS 10/10 pass; power 82.41 mW on the workload | signoff on r10, flow of `10660ae` | open |
| Four-state reset simulation | no unknown control output | 15 control bits known in 2,440 of 2,440 samples | `make xcheck`, `0a8edd7` | met |

Known weaknesses:

* The clk_core insertion misses 3.5 ns at ss by about 1.8 ns (5.263 ns on
  run r11's tree, placement parasitics). Balance cells make up much of each
  latest path, and the combine region's spines to IR clock pins 1.4 to 3.0
  mm from its root set the target that the rest are padded to.
* The read-data and write-side registers beside each SRAM belong to the
  region that owns it, so the intake, readout and combine flops span 1.5 to
  2.2 mm and miss the 1.1 mm box.
* The router cannot read back some of its own wires in a new session
  (DRT-1010 on paths that turn into a point with an extension), so no
  repair can be routed on a saved routed database; the repair after routing
  runs inside the routing session. Its first attempt on run r11 stopped in
  the incremental global route with GRT-0029 on a buffer's output pin,
  whose cause is not found; the hook now reports such a cell and routes
  globally in whole instead. Its second route in the session leaves a
  layout that breaks the rules when read again (design review DR-38).
* Shift-mode hold at the synchronizers is met by construction (a delay cell
  on each first stage's input), not by a hold repair in shift mode, because
  one OpenROAD session holds one mode only.
* Icarus Verilog 13 cannot compile several units as written, so the
  four-state simulation runs the RTL as Yosys elaborates it.
* Mutant survivors: 27 of 30 mutants over all modules and 18 of 20 in
  control logic are caught. Five survivors remain (24, 26, 28, 96 and 101
  on the frozen RTL), each shown from the RTL to change no output, by
  reasoning and not by the tool's proof. The combiner's last-word fill
  compare is gated by an assembly fill of 6, and the fill never exceeds 5.
  The read-out's first-read flag matters only at the first read of a drain.
  The readiness cap becomes 7, still above the largest take at up to six
  lanes. A stale issuer setup flag after a core reset starts the issuer with
  no positions left. The parameter unit's extra gap_p1 write comes only from
  a division that a new start abandoned.
* The first-triple figure is the block's own count read from the completion
  report; the bench bounds it by the port timing but cannot see the first
  TTI-buffer read.
* The notch pins have not been accepted by the turbo decoder's owner
  (integration notes, pin list).

## Build

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD, Yosys with the slang front end, Verilator
5, Icarus Verilog 13, KLayout, Python 3, and the sky130A PDK with its SRAM
macros in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan and placement (`make synth`, `make floorplan`, `make place`) |
| `make cts`, `make global-route`, `make route`, `make final` | clock trunk and trees, global and detailed routing (with the repair on extracted parasitics, a second route and antenna rounds in the same session, `flow/post_detail_route.tcl`), and the final database with its GDS |
| `make signoff` | rebuilds to GDS, builds the hand-off views, runs the whole `signoff run` and the own checks below on the final database, and fails unless all pass (`NUM_CORES` 12 by default; results repeat only at one thread count) |
| `make handoff` | abstract LEF, a Liberty model per corner, SPEF, netlist, constraints and the trunk as built, from the final database |
| `make bench` | the twelve bench runs on the RTL through `signoff run --only lock,design,bench` |
| `make model-check` | the reference model's self-check |
| `make cases-check` | regenerates `tests/cases` and requires it unchanged |
| `make check-floorplan` | the placed design held to the floorplan and scan targets, with utilization over the L |
| `make xcheck` | four-state reset simulation of the RTL in Icarus Verilog |
| `make scan-shift` | 0011 shifted through every scan chain of a placed netlist |
| `make clock-check` | insertion, skew, trunk balance, gating coverage and gate-enable timing on a clock-tree database |
| `make early` | `signoff run --early` on the placed database |
| `make pin-list` | the signal pins per edge, notch edges first, written to `doc/integration_pins.rst` |
| `make handoff-compare` | the hand-off Liberty models against the flat routed block on 180 port arcs, within 50 ps |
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
