# ============================================================================
# antennas.tcl
# Antenna repair on the global routes
# ============================================================================

# Diodes and jumpers, with a margin of 30% for the detour that detailed
# routing adds. The repair legalizes its diodes with the default reach; if
# that fails beside an SRAM pin edge (DPL-0036 in run r09), the diodes stay
# and are legalized again with the placement stage's reach.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[catch {repair_antennas -iterations 5 -ratio_margin 30} message]} {
  utl::warn FLW 970 "antenna repair stopped: $message"
  global_route -start_incremental
  detailed_placement -max_displacement {1000 1000}
  global_route -end_incremental
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
