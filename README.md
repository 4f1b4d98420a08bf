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

![Routed layout of run r14, met1 to met5](runs/layout_final.png)

The picture shows the routed block of run r14 (`6_final.gds`, drawn by
`scripts/gds_picture.py`): the notch at the north east, left empty, the
three TTI-buffer macros on the south half of the west edge, three IR banks
on the arm's north edge and below it, four IR banks on the band's south and
east edges, and the logic in one area between them. `runs/layout_cts.png`
shows the cells of an earlier tree (run r11) coloured by unit.

## Status

The design is **not signed off**. The RTL is frozen (specification,
section 14). Figures below name the run and the commit they come from; run
records are in `runs/`.

Release 1.0 is commit `e837b07` (release notes, section 1). It carries run
r14, built by `make final` in a fresh clone with an empty build folder
(`runs/r14_rebuild.rst`): synthesis to placement at commit `fc8944e`, the
tree, global and detailed routing and finishing at `2236bc7`, whose flow
inputs equal `e837b07`'s. `make signoff` ran at
`e837b07` in that clone, found every flow stage current by its content stamp
(it rewrote only the final report and the GDS merge), reused the stamped
hand-off views and took 55 minutes. Its verdict line:

"SIGNOFF FAIL hsdsch_harq (not signed off): 29 passed; failed: record;
open: electrical; not applicable: frozen, levels, faults"

The record check failed on the cell area alone: `runs/signoff.csv` held run
r10's 675,195 um2 against r14's 738,746 um2, because the release's figures
were recorded from a `--only` run that measures no area; r14's placement
figures were recorded in a later commit. Own checks: `make xcheck` and
`make scan-shift` pass; `make clock-check` (sign-off SPEF) misses only
insertion at ss (4.932 ns); `make check-floorplan` misses utilization on the
final database (46.090%) and three region boxes. Every timing item, DRC,
LVS (10 of 10), routing rules, antennas, IR drop (3.64 mV, 0.20%), grid,
power (82.95 mW on the workload), crossings, equivalence, gate-level bench,
clocks, timing constraints and the rebuilt timing models pass
(`runs/r14_rebuild.rst`).

Before `make signoff`, `signoff run --only` on r14's final database gave:
every setup, recovery, hold and removal item met in func and shift at ss,
tt and ff (worst setup +1.219 ns at ss, worst hold +0.096 ns in shift at
ff); antennas, routing rules and clocks pass; electrical open on 52 slew
pins (worst 1.072 ns at antenna diodes) and 52 SRAM read-data pins (worst
166.8 fF). Own checks on the same database: the clock check misses only
insertion at ss (4.932 ns; skew 0.533 ns at ss and 0.168 ns at ff, trunk
0.232 ns, clock-pin slew 134 ps at tt, with the extracted SPEF of `make
handoff`); the floorplan check misses utilization on the final database
(46.090%; 45.027% after the tree) and three region boxes.

Open items and their causes:

* 52 SRAM read-data pins of TTI bank 1 and IR bank 5 load up to 166.8 fF
  against 27.56 fF. A met3 obstruction strip of the SRAM abstract lies inside
  one 6.9 um gcell at the macros' top edge, which closes the gcell edge
  above it on met2 and met4; the pins of the banks with tops at y = 946.1 um
  get their one added track on the wrong gcell edge, and their read nets run
  along the macro edge (design review DR-40). Snapping the tops 0.7 um above
  a gcell line removes it in global routing on r14's placement; the change
  needs a rebuild from the floorplan and is not built.
* 52 pins over the 1 ns slew limit at ss, all on nets that the routing
  session's antenna rounds gave diodes after the last repair (worst 1.072
  ns). No repair can run after detailed routing (DR-33, DR-38).
* clk_core insertion at ss is 4.932 ns against 3.5 ns, after the attempts
  listed in the pending row.
* Utilization on the final database is 46.090% (45.027% after the tree):
  1,963 shift-hold delay cells, repair and antenna diodes come after it.
* The intake, readout and combine flops span 1.5 to 2.2 mm against the
  1.1 mm box, because each region's SRAM-side registers follow its macros.
* The notch pins wait for the turbo decoder's owner.

The release run (`signoff run --release`, on r14 at `e837b07`) was killed
by the kernel for lack of memory when first started beside `make signoff`,
and was started again after it: "SIGNOFF FAIL hsdsch_harq (not signed off):
29 passed; failed: electrical, record; not applicable: frozen, levels,
faults" (42 minutes). CI (`bash .ci/run`) passed in fresh clones with an empty HOME at
`e837b07` and at `e4c0ab4`, with `NUM_CORES=3`: "ci: 6 passed, 0 failed"
(26 minutes each).

| Target (the specification's) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Lanes | 3 to 6 | 3 | bench, `0a8edd7` | met |
| Drain of a 7,298-bit block | 7,400/3 + 100 = 2,566 cycles | 2,477 | bench workload, `0a8edd7` | met on RTL |
| First triple after the first TTI-buffer read | 12 cycles | 10 (largest of the runs) | bench, `0a8edd7` | met on RTL |
| Bench runs, coverage, mutants on RTL | 12 of 12; 90%; 26 of 30 / 14 of 20 | 12 of 12; 97.95% lines, 97.29% branches; 27 of 30 / 18 of 20 | signoff function checks in CI, `f42ea7b` | met |
| Cells after synthesis | planned about 67,000, ceiling 70,000 | 67,044 | signoff record, r14 | within ceiling |
| Outline and die area | 3,190 x 3,077 um box, 1,276 x 1,384 um notch; 9.72 to 9.91 mm2 | as specified, 9.816 mm2 | `make check-floorplan` on r14 `6_final` | met |
| Utilization over the L | 45% within 0.047 points (one site and one row of outline) | 45.027% after the tree; 46.090% on the final database | `make check-floorplan` on r14 `4_cts` and `6_final` | met after the tree, missed on the final database |
| Flops of each gated region within about 1 mm x 1 mm (held at 1.1 mm) | 1.1 x 1.1 mm | output 0.29 x 0.78 mm; intake 0.32 x 1.51, readout 1.12 x 1.75, combine 1.79 x 2.17 mm | `make check-floorplan` on r14 `6_final` | missed for the three regions that own SRAMs |
| clk_core insertion at ss / ff | 3.5 ns | 4.932 / 1.763 ns (sign-off SPEF); 5.153 ns with placement parasitics | `make clock-check` in `make signoff`, r14; on r14 `4_cts` | missed at ss |
| clk_core skew at ss / ff | 0.6 ns | 0.532 / 0.169 ns (sign-off SPEF); 0.306 / 0.215 ns with placement parasitics | `make clock-check` in `make signoff`, r14 | met |
| Trunk arrivals at the four gates, ss / ff | within 0.3 ns | 0.232 / 0.074 ns | `make clock-check` in `make signoff`, r14 | met |
| Clock-pin slew at tt | 150 ps | 134 ps over 7,682 sinks | `make clock-check` in `make signoff`, r14 | met |
| Gating coverage | 90% of flops, all SRAM clock pins | 99.4% of 7,662 flops, 20 of 20 pins | `make clock-check` in `make signoff`, r14 | met |
| Gate enables, setup / hold at ss | no violation, no exception | worst +7.602 / +3.772 ns | `make clock-check` in `make signoff`, r14 | met |
| Setup and recovery, every mode and corner | no violation | func +1.219 / +3.597 / +4.167 ns at ss / tt / ff; shift +19.9 ns or more | `make signoff`, r14, `e837b07` | met |
| Hold and removal, func, ss / tt / ff | no violation | hold +0.484 / +0.213 / +0.101 ns; removal +1.089 / +0.515 / +0.337 ns | `make signoff`, r14, `e837b07` | met |
| Hold, shift, ss / tt / ff | no violation | +0.484 / +0.186 / +0.096 ns | `make signoff`, r14, `e837b07` | met |
| Slew and capacitance | 1 ns; pin limits | 52 pins over 1 ns at ss (worst 1.072 ns, antenna diodes); 52 SRAM read pins of TTI bank 1 and IR bank 5 up to 166.8 fF against 27.56 fF | `make signoff`, r14, `e837b07` | open (DR-40) |
| Antennas | none | none | `make signoff`, r14, `e837b07` | met |
| Routing rules | no violation | none | `make signoff`, r14, `e837b07` | met |
| DRC and LVS | no violation; match | no violation; 10 of 10 | `make signoff`, r14, `e837b07` | met |
| Grid, IR drop, RTL against the netlist, placement, macros, crossings, equivalence, structure, gate-level bench, power, clocks, timing constraints, rebuilt timing models | pass | pass; IR drop 3.64 mV (0.20%), power 82.95 mW on the workload | `make signoff`, r14, `e837b07` | met |
| Whole `signoff run`, func and shift, every corner | SIGNOFF PASS | SIGNOFF FAIL, 29 passed; failed: record; open: electrical | `make signoff`, r14, `e837b07` | open |
| Four-state reset simulation | no unknown control output | 15 control bits known in 2,440 of 2,440 samples | `make xcheck`, `0a8edd7` | met |

Known weaknesses:

* The clk_core insertion misses 3.5 ns at ss by about 1.4 ns (4.932 ns on
  run r14's final database, extracted). Balance cells make up much of each
  latest path, and the combine region's spines to IR clock pins 1.4 to 3.0
  mm from its root set the target that the rest are padded to.
* The read-data and write-side registers beside each SRAM belong to the
  region that owns it, so the intake, readout and combine flops span 1.5 to
  2.2 mm and miss the 1.1 mm box.
* No repair runs after detailed routing. The router cannot read back some
  of its own wires in a new session (DRT-1010 on paths that turn into a
  point with an extension), so no repair can be routed on a saved routed
  database, and every fix is made at global routing on estimated
  parasitics with margins (design review DR-43 gives the margins' basis).
  The antenna diodes of the routing session load nets after that repair.
* OpenRCX's `extract_parasitics` rewrites the routed wires and drops the
  router's minimum-area fixes, so no flow session may write a database
  after extracting it (DR-38).
* Shift-mode hold is met by delay cells that the global-routing stage
  places on register inputs whose shift hold slack is under 0.25 ns (1,963
  on r14), found with the shift mode's clock and case values applied for a
  moment, not by a hold repair in a shift-mode session.
* The SRAM abstract's met3 strip at the top edge closes the global router's
  gcell edge above every top-edge bank; the fix (DR-40) is not built.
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
| `make cts`, `make global-route`, `make route`, `make final` | clock trunk and trees; global routing with the last repair, on global-route parasitics with margins (`flow/post_global_route.tcl`); one detailed route with antenna rounds in the same session (`flow/post_detail_route.tcl`); and the final database with its GDS |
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
