# ============================================================================
# hsdsch_harq_clock_eco.toml
# Sign-off configuration of the release 1.4 clock ECO
# ============================================================================

include = ["signoff/hsdsch_harq.limits.toml", "signoff/hsdsch_harq.power.toml", "signoff/hsdsch_harq.common.toml"]
design  = "design.json"

# 110,000 instances on a 3 mm die: every tool gets three times its time-out
patience = 3

# ----------------------------------------------------------------------------
# Views from the flow and the ECO
# ----------------------------------------------------------------------------

# The ECO changes no logic, so its netlist is release 1.3's synthesis,
# copied into the variant by make clock-eco
[vars]
variant = "clock_eco"
final   = "6_final"

[files]
synth = "build/flow/results/sky130hd/hsdsch_harq/$variant/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/hsdsch_harq/$variant/$final.odb"
gds   = "build/flow/results/sky130hd/hsdsch_harq/$variant/$final.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.3
# ----------------------------------------------------------------------------

# The ECO resizes three regional delay stages of clk_core and leaves ports,
# pins, outline, logic and every other cell where they were. Fillers and
# antenna diodes are not counted as cells here.
[frozen]
start  = "build/flow/results/sky130hd/hsdsch_harq/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = ["clock_delay_intake_1", "clock_delay_intake_2", "clock_delay_readout_1"]
reason = "release 1.4 lowers clk_core insertion at ss below release 1.1's 4.903 ns by a buf_8 in place of the clkbuf_4 in each regional delay stage of the intake and readout regions (release notes, release 1.4); the stages keep their nets and sinks, and only they may move while they are legalized at their new width"

# Bounds of the change: the three stages resized and legalized, no cell
# added or removed; the five nets on their pins and the released nets that
# eco/hold_route.py reroutes because they pass over a resized stage on li1
# or met1 (3) or block a changed net (3), 11 in all in the trial on a copy
# of release 1.3's database
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 3

[[goal]]
figure = "cells_resized"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 11

# ----------------------------------------------------------------------------
# Hand-off timing models
# ----------------------------------------------------------------------------

# make clock-eco-handoff writes the models of the ECO database, and make
# clock-eco-liberty copies them to liberty/ for release
[[rebuilt]]
committed = "liberty/hsdsch_harq_slow.lib"
built     = "build/handoff/$variant/hsdsch_harq_slow.lib"

[[rebuilt]]
committed = "liberty/hsdsch_harq_fast.lib"
built     = "build/handoff/$variant/hsdsch_harq_fast.lib"

[[rebuilt]]
committed = "liberty/hsdsch_harq_typ.lib"
built     = "build/handoff/$variant/hsdsch_harq_typ.lib"
