# ============================================================================
# post_global_route.tcl
# Repair on global-route parasitics, then antenna repair
# ============================================================================

# The flow's own repair after global routing legalizes with the default
# reach, which cannot place a buffer that the resizer drops into the notch
# or across a macro (DPL-0036). The same steps run here with the placement
# stage's reach.
proc legalize_incremental {} {
  global_route -start_incremental
  detailed_placement -max_displacement {1000 1000}
  global_route -end_incremental
}

# The SRAM read-data buffers are dont_touch so that timing repair cannot
# take them out, but repair_design must be free to buffer ahead of them
# (RSZ-3006 on their input nets)
set read_buffers [get_cells -quiet *_macro_dout*_buf]
unset_dont_touch $read_buffers

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
legalize_incremental
set_dont_touch $read_buffers

estimate_parasitics -global_routing
repair_timing_helper
legalize_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

source $::env(HARQ_FLOW_DIR)/antennas.tcl
