# ============================================================================
# global_route.tcl
# Padding and layer capacity ahead of global routing
# ============================================================================

# conb_1 beside some cells breaks npc.2, so it keeps one site clear
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Capacity kept back for detailed routing. Set here and not in the placer's
# script, because the placer inflates cells by the same figures. Higher
# figures on met1 and met2 (0.45 and 0.35) left the router with overflow all
# over the core.
foreach layer {met1 met2 met3 met4} adjustment $::env(HARQ_GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The gates stay fixed in place, but must not be dont_touch, because repair
# then cannot buffer their enable nets (RSZ-3006)
foreach gate {intake readout combine output} {
  unset_dont_touch [get_cells u_clocks.u_gate_$gate.u_cell]
}
