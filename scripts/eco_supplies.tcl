# ============================================================================
# eco_supplies.tcl
# Ties late cells' supply pins on a routed database
# ============================================================================

# The cells stand in rows and reach the rails by abutment, so only the
# database's connections change; wires, vias and the GDS stay as they are.
source flow/clock_utils.tcl

read_db $::env(ECO_IN)
set block [ord::get_db_block]

proc open_supply_pins {block} {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

set before [open_supply_pins $block]
connect_supplies
set after [open_supply_pins $block]
puts [format "eco: supply pins on no net, before %d, after %d" $before $after]
if {$after != 0} {
  utl::error FLW 970 "$after supply pins are still on no net"
}
write_db $::env(ECO_OUT)
