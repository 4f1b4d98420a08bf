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

![Routed layout of run r16, met1 to met5](runs/layout_final.png)

The picture shows the routed block of run r16 (`6_final.gds`, drawn by
`scripts/gds_picture.py`): the notch at the north east, left empty, the
three TTI-buffer macros on the south half of the west edge, three IR banks
on the arm's north edge and below it, four IR banks on the band's south and
east edges, and the logic in one area between them. `runs/layout_cts.png`
shows the cells of an earlier tree (run r11) coloured by unit.

## Status

Release 1.1 is commit `691549a` (release notes, section 1). Its release
run, `signoff run --release` on run r16's final database, gives:

"SIGNOFF PASS hsdsch_harq: 31 passed; not applicable: frozen, levels,
faults"

(32 minutes). Every check of the sign-off command passes in func and shift
at ss, tt and ff. The project's own checks still miss three targets of the
specification: clk_core insertion at ss, utilization on the final database
and three region boxes. `make signoff`, which requires those checks as
well, therefore does not pass, and the three stand in `signoff/pending`
with the notch-pin acceptance.

The RTL is frozen (specification, section 14). Figures below name the run
and the commit they come from; run records are in `runs/`. The layout
figures come from run r16, built at `da8c721`, whose flow inputs main still
carries. The trials of run r17 ran from branch `trial-r17` (`e9240b8`),
those of run r18 from branch `trial-r18` (`9abacdc`) and those of run r19
from branch `trial-r19` (`97901bd`, `a51f310`); none was routed.

Run r16 (`runs/r16_port_clocks.rst`) was built by `make final` in a fresh
clone at twelve threads: synthesis from run r14 and floorplan and placement
from run r15 by their content stamps, the tree, global and detailed routing
and finishing at `da8c721`, whose flow inputs equal those of every later
commit. It carries two fixes over Release 1.0 (run r14). The SRAM tops lie
0.7 um above a global-route gcell line, so the read nets of TTI bank 1 and
IR bank 5 route straight (design review DR-40). The clk_dmd and hclk test
muxes stand at their pins, held there through the tree builder, with a
clkbuf_16 chain to each tree root, so no clock port net runs unbuffered
across the block (DR-45, DR-46).

`make signoff` ran again at `ec1d499` and at `1267e83` in that clone with
`SIGNOFF_ARGS="-j 6"` (29 and 31 minutes, every flow stage current by its
stamp, supply feed points equal to the committed copy). Run r19 rebuilt
the layout on a replaced machine: `make final NUM_CORES=12` from an empty
build folder at `4f5ae90` (128 minutes), then `make signoff` at `334c321`
(42 minutes, hand-off views built again), and every sign-off, clock,
slack and floorplan figure equals run r16's
(`runs/r19_rebuild_express_lines.rst`). Each time its sign-off step gives
the same verdict as the release run:

"SIGNOFF PASS hsdsch_harq: 31 passed; not applicable: frozen, levels,
faults"

and its own checks give "signoff-all: 5 passed, 2 failed" (6 passed at
`334c321`, where the hand-off step ran as well): `make xcheck`
and `make scan-shift` pass, `make clock-check` (sign-off SPEF) misses only
insertion at ss (4.903 ns), and `make check-floorplan` misses utilization
on the final database (46.044%) and three region boxes. The first `make
signoff` on run r16, at `cb15cd8`, failed only on run r14's stale
electrical pending row, which `691549a` removed (`runs/r16_port_clocks.rst`).

Open items and their causes:

* clk_core insertion at ss is 4.903 ns against 3.5 ns, after the attempts
  listed in the pending row. Every level of a region's tree takes 0.45 to
  0.85 ns at ss because it spans the region, and the regions that own SRAMs
  span 1.5 to 3 mm. Run r17's trials on r16's placement (not routed) cut
  the tree levels and SRAM spines from the Liberty and gained 0.168 ns
  (5.002 against 5.170 ns with placement parasitics), and holding each
  region's flops in a box of about 1 mm (trial t9) tripled the wire, so no
  tree was built on it (`runs/r17_clock_trials.rst`). Run r19's trials
  (not routed) fed each first level above the leaves by an express line of
  clkbuf_16 from its region root and read 5.179 ns against 5.170 ns for the
  same placement's own tree; a lone repeated line from the clk_core mux to
  the farthest leaf, 3.7 mm away, with nothing else on it, reads 3.042 ns
  at best (`runs/r19_rebuild_express_lines.rst`).
* Utilization on the final database is 46.044%. Measured on run r16's
  databases it is 43.777% after the floorplan, 44.677% after placement,
  45.025% after the tree (within the 0.047-point tolerance) and 46.037%
  after global routing, whose repair adds 80,378 um2: antenna diodes
  (13,043 um2), 2,219 shift-hold and hold delay cells (22,224 um2),
  upsizing (25,466 um2), buffers (16,899 um2) and clock cells (2,747 um2).
  The outline was derived from run r09, whose cells lacked the antenna
  diodes and shift-hold delay cells; 45% on the final database would need
  a die of about 10.04 mm2, above the locked 9.72 to 9.91 mm2. Run r18's
  trials from r16's floorplan (judged at global routing, not routed) gave
  46.29% without the buffers that timing-driven placement keeps, 46.49% at
  a placement density of 0.70 and 46.30% with both; global routing added
  81,000 to 97,000 um2 in each (`runs/r18_utilization_trials.rst`).
* The intake, readout and combine flops span 1.5 to 2.3 mm against the
  1.1 mm box, because each region's SRAM-side registers follow its macros.
  Run r17's trial t9 held every region's flops in a box of at most 1.05 mm
  and all four fit at global placement, but the wire more than tripled
  (HPWL 1.145e7 against 3.434e6 um on r16) and design repair stalled. The
  installed placer's own regions stop at once (GPL-0304).
* The notch pins wait for the turbo decoder's owner.

CI (`bash .ci/run`) passed in a fresh clone with an empty HOME at
`2bf41e4` on the replaced machine, with `NUM_CORES=3`: "ci: 6 passed, 0
failed" (19 minutes; at `1267e83` it took 14).

| Target (the specification's) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Lanes | 3 to 6 | 3 | bench, `0a8edd7` | met |
| Drain of a 7,298-bit block | 7,400/3 + 100 = 2,566 cycles | 2,477 | bench workload, `0a8edd7` | met on RTL |
| First triple after the first TTI-buffer read | 12 cycles | 9 (largest of the runs) | bench in `make signoff`, r16, `cb15cd8` | met on RTL |
| Bench runs, coverage, mutants on RTL | 12 of 12; 90%; 26 of 30 / 14 of 20 | 12 of 12; 97.95% lines, 97.29% branches; 27 of 30 / 18 of 20 | signoff function checks in CI, `f42ea7b` | met |
| Cells after synthesis | planned about 67,000, ceiling 70,000 | 67,044 | signoff record, r16 | within ceiling |
| Outline and die area | 3,190 x 3,077 um box, 1,276 x 1,384 um notch; 9.72 to 9.91 mm2 | as specified, 9.816 mm2 | `make check-floorplan` in `make signoff`, r16 | met |
| Utilization over the L | 45% within 0.047 points (one site and one row of outline) | 46.044% on the final database; 45.027% after the tree on r14 | `make check-floorplan` on r16 `6_final`, r14 `4_cts` | missed on the final database |
| Flops of each gated region within about 1 mm x 1 mm (held at 1.1 mm) | 1.1 x 1.1 mm | output 0.35 x 0.78 mm; intake 0.34 x 1.53, readout 1.12 x 1.78, combine 1.79 x 2.27 mm | `make check-floorplan` on r16 `6_final` | missed for the three regions that own SRAMs |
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

Known weaknesses:

* The clk_core insertion misses 3.5 ns at ss by about 1.4 ns (4.903 ns on
  run r16's final database, extracted). Each tree level spans its region
  and takes 0.45 to 0.85 ns at ss; the regions that own SRAMs span 1.5 to
  3 mm, and the others are padded to them.
* Global placement cannot take region boxes here: the installed placer
  counts fixed cells outside a region against the region's area and stops
  with GPL-0304 (run r17, trial t7).
* The read-data and write-side registers beside each SRAM belong to the
  region that owns it, so the intake, readout and combine flops span 1.5 to
  2.3 mm and miss the 1.1 mm box.
* No repair runs after detailed routing. The router cannot read back some
  of its own wires in a new session (DRT-1010 on paths that turn into a
  point with an extension), so no repair can be routed on a saved routed
  database, and every fix is made at global routing on estimated
  parasitics with margins (design review DR-43 gives the margins' basis).
  The antenna diodes of the routing session load nets after that repair;
  on run r16 no pin ends over its slew or load limit. Run r18 tried it
  again on r16's routed database (twenty buffers resized, the wires of
  their nets removed): the router stopped with DRT-1231 on a flop pin that
  was not touched, and the retry routed the whole block again and ended
  with 219 violations after 64 passes.
* OpenRCX's `extract_parasitics` rewrites the routed wires and drops the
  router's minimum-area fixes, so no flow session may write a database
  after extracting it (DR-38).
* Shift-mode hold is met by delay cells that the global-routing stage
  places on register inputs whose shift hold slack is under 0.25 ns (1,862
  on r16), found with the shift mode's clock and case values applied for a
  moment, not by a hold repair in a shift-mode session.
* The SRAM abstract's met3 strip at the top edge closes the global router's
  gcell edge above it; the macro tops are therefore placed 0.7 um above a
  6.9 um gcell line (DR-40), which the floorplan check holds.
* The stock tree builder moves the driver of each net that it is given to
  the root of its tree, so the clock muxes are held before it runs (DR-46).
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
