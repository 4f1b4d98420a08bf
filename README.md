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

![Placed layout, cells coloured by unit](runs/layout_place.png)

The picture shows the placed block of run r05: the notch (grey) at the north
east, the three TTI-buffer macros in the west column, the seven IR banks bent
around the inner corner, and the cells coloured by unit.

## Status

The design is **not signed off**. The RTL passes its bench, coverage and
mutant bars, and the block is placed on its L-shaped floorplan with every
register-to-register path meeting setup at ss. The clock trunk and trees
were built on an earlier placement (run r06) but miss the insertion, skew
and balance targets, and global routing did not converge on that placement.
The floorplan was then changed for routing (run r07: clear macro channels,
spread logic, a corridor at the notch), and its global placement routes
globally with almost no overflow, but no repaired, clock-tree or routed
database of it exists yet. No detailed routing, GDS or whole `signoff run`
exists. Figures come from the run
and commit named in each row; the run records are in `runs/`.

| Target (the specification's) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Lanes | 3 to 6 | 3 | bench, `43f881e` | met |
| Drain of a 7,298-bit block | 7,400/3 + 100 = 2,566 cycles | 2,477 | bench workload, `43f881e` | met on RTL |
| First triple after the first TTI-buffer read | 12 cycles | 10 (largest of the runs) | bench, `43f881e` | met on RTL |
| Bench runs on RTL | 12 of 12 pass | 12 of 12 | `make bench`, `43f881e` | met |
| Line and branch coverage | 90% each | pass | CI dry run, `d993c06` | met |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 (5 survivors listed below) | mutants run on the RTL of `d023830` with the tests of this commit | met |
| Gate-level bench on the synthesized netlist | 12 runs, 3 random starts and all ones | pass | r05, `c404b66` | met (synthesis only) |
| Equivalence, structure, crossings | pass | 6/6, 7/7, 9/9 on the placed netlist | r05, `c404b66` | met early (not routed) |
| Cells after synthesis | planned 35,000, ceiling 70,000 | 62,309 at 3 lanes, 71,828 at 4 | r01 | within ceiling |
| Setup at ss after placement, clk_core / clk_dmd / hclk | within 5% of each period | +0.13 / +5.95 / +3.70 ns | r05, `c404b66` | met |
| Core reset recovery after placement | no violation | -0.73 ns | r05, `c404b66` | open |
| Utilization over the L | 45% | 47.1% after repair | r05, `c404b66` | near |
| Static IR drop, per rail | 3% (54 mV) | 12.7 mV, estimate before routing | spec section 11 | estimate |
| Setup and hold in func and shift, routed | no violation | not run | | open |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | 6.96 ns, 0.89 ns | r06 (on r03) | missed |
| Trunk arrivals at the four gates | within 0.3 ns | spread 0.48 ns | r06 (on r03) | missed |
| Gating coverage | 90% of flops, all SRAM clock pins | 99.4% of flops, 20 of 20 pins | clock-check on a scratch tree of r00 | met (scratch) |
| Global route | no overflow | 12,925 cells overflowing after the tree (r06, on r03); 10 cells on the new floorplan's legalized global placement (r07, no repair or tree) | r06, r07 | open |
| DRC, LVS, antennas | clean | not routed | | open |

The project's own checks pass on what exists: the four-state reset
simulation (`make xcheck`) on the RTL, the scan shift simulation through all
eight chains (`make scan-shift`) on the r03 placement, and the floorplan
check on r03. `make clock-check` is written and seen to fail on a planted
fault, but has no clock tree from `make` to judge yet.

Known weaknesses:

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
* signoff's rtl check on the r05 placed netlist finds 341 of 8,688 registers
  whose next state differs from the RTL, all upper bits of dematch2's bounds
  and lane edges and the issuer's thresholds beside registers that synthesis
  removed; not yet settled (runs/r05_logic_checks.rst).

## Build

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD, Yosys with the slang front end, Verilator
5, Icarus Verilog 13, KLayout, Python 3, and the sky130A PDK with its SRAM
macros in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan and placement (`make synth`, `make floorplan`, `make place`) |
| `make cts`, `make global-route` | clock trunk and trees, and global routing (routing does not converge yet) |
| `make bench` | the twelve bench runs on the RTL through `signoff run --only lock,design,bench` |
| `make model-check` | the reference model's self-check |
| `make cases-check` | regenerates `tests/cases` and requires it unchanged |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make xcheck` | four-state reset simulation of the RTL in Icarus Verilog |
| `make scan-shift` | 0011 shifted through every scan chain of a placed netlist |
| `make clock-check` | insertion, skew, trunk balance, gating coverage and gate-enable timing on a clock-tree database |
| `make early` | `signoff run --early` on the placed database |
| `bash .ci/run` | the test command: model, cases, bench, coverage, mutants, global placement and the early checks, as CI runs them |

The flow variant is chosen with `FLOW_VARIANT=name`; the signoff configuration
takes the same variant and stage with `-D variant=name -D final=stage`.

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
