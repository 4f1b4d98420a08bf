# ============================================================================
# antennas.tcl
# Antenna repair on the global routes
# ============================================================================

# Jumpers only. With diodes the repair's own legalization failed on 206
# cells beside the SRAM pin edges (DPL-0036), which stops the flow; the
# diodes are left to a later step that can legalize with a wider reach.
# A margin of 30% leaves room for the detour that detailed routing adds.
repair_antennas -jumper_only -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
