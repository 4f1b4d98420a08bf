# ============================================================================
# hsdsch_harq.toml
# Sign-off configuration of the flat block
# ============================================================================

include = ["signoff/hsdsch_harq.limits.toml", "signoff/hsdsch_harq.power.toml", "signoff/hsdsch_harq.common.toml"]
design  = "design.json"

# 110,000 instances on a 3 mm die: every tool gets three times its time-out
patience = 3

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------

[vars]
variant = "base"
final   = "6_final"

[files]
synth = "build/flow/results/sky130hd/hsdsch_harq/$variant/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/hsdsch_harq/$variant/$final.odb"
gds   = "build/flow/results/sky130hd/hsdsch_harq/$variant/$final.gds"

# ----------------------------------------------------------------------------
# Hand-off timing models
# ----------------------------------------------------------------------------

# make handoff writes the models of the final database, and make
# handoff-liberty copies them to liberty/release_1_3/
[[rebuilt]]
committed = "liberty/release_1_3/hsdsch_harq_slow.lib"
built     = "build/handoff/$variant/hsdsch_harq_slow.lib"

[[rebuilt]]
committed = "liberty/release_1_3/hsdsch_harq_fast.lib"
built     = "build/handoff/$variant/hsdsch_harq_fast.lib"

[[rebuilt]]
committed = "liberty/release_1_3/hsdsch_harq_typ.lib"
built     = "build/handoff/$variant/hsdsch_harq_typ.lib"
