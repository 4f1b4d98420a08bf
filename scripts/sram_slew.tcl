# ============================================================================
# sram_slew.tcl
# Input slew at the SRAM address and mask pins
# ============================================================================

set odb   $::env(SRAM_ODB)
set kit   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram  sky130_sram_2kbyte_1rw1r_32x512_8
set limit 0.150
set pin_count 220

# ----------------------------------------------------------------------------
# Design at ss
# ----------------------------------------------------------------------------

read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/sram/${sram}_TT_1p8V_25C.lib
read_db $odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(SRAM_SPEF)] && $::env(SRAM_SPEF) ne ""} {
  read_spef $::env(SRAM_SPEF)
  set parasitics "extracted ([file tail $::env(SRAM_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "from placement"
}

# ----------------------------------------------------------------------------
# Worst slew over the pins
# ----------------------------------------------------------------------------

set pins [get_pins {*u_macro/addr0* *u_macro/addr1* *u_macro/wmask0*}]
set worst 0.0
set worst_pin ""
set over 0
foreach pin $pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $limit} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}

set figure [format "worst %.3f ns at %s, %d of %d pins over %.3f ns, parasitics %s" \
  $worst $worst_pin $over [llength $pins] $limit $parasitics]
if {[llength $pins] == $pin_count && $over == 0} {
  puts "SRAM SLEW CHECK PASS: $figure"
} else {
  puts "SRAM SLEW CHECK FAIL: $figure"
  exit 1
}
