# ============================================================================
# post_detail_route.tcl
# Antenna rounds in the detailed-routing session
# ============================================================================
#
# No repair runs after routing: repair ends at global routing
# (flow/post_global_route.tcl), with margins, and the router runs once.
# Nothing here extracts parasitics. OpenRCX's extract_parasitics rewrites
# the routed wires of the database it reads: run r12's first route passes
# sign-off's routing check as the router wrote it, and fails it with 2,056
# met3 minimum-area shapes once extracted in a session and written again
# (design review DR-38). The block is extracted by the finishing stage after
# its database is written, and by the sign-off run.

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# The route as the router wrote it, before the antenna rounds
write_db $::env(RESULTS_DIR)/5_2_route_first.odb

# The SRAM read nets keep the dont_touch that global routing gave them
# (design review DR-40), and a diode on a dont_touch net stops the repair
# with ODB-0373: run r12's first round stopped so and was taken back, which
# left 180 nets over the antenna rules. The nets are free for the diodes.
unset_dont_touch [get_nets -quiet *_macro_dout*_net]
unset_dont_touch [get_nets -quiet {*_macro_addr*_net *_macro_wmask*_net}]

# A round whose diodes cannot be legalized is taken back whole, because the
# routed cells around them must not move
set antenna_rounds 0
set antenna_note   ""
while {[check_antennas] && $antenna_rounds < 3} {
  incr antenna_rounds
  set present {}
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }
  if {[catch {repair_antennas} inserted]} {
    foreach inst [$block getInsts] {
      if {![dict exists $present [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    set antenna_note ", round $antenna_rounds taken back: $inserted"
    utl::warn FLW 985 "Antenna repair round $antenna_rounds failed ($inserted), its diodes removed"
    break
  }
  if {!$inserted} {
    break
  }
  detailed_route {*}$::all_args
}
set antenna_nets [check_antennas]

set summary [open $reports/route_antennas.txt w]
puts $summary "# Written by flow/post_detail_route.tcl"
puts $summary "antennas         $antenna_rounds repair rounds, $antenna_nets nets left$antenna_note"
close $summary
utl::report [read [open $reports/route_antennas.txt]]
