# ============================================================================
# scan_stitch.tcl
# Scan chains per clock domain, ordered by location
# ============================================================================

source $::env(HARQ_FLOW_DIR)/clock_utils.tcl

set block  [ord::get_db_block]
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    continue
  }
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  set domain [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "none"}]
  dict lappend domains $domain $inst
}

# Chain 0 is clk_dmd, chain 1 hclk and the rest clk_core, as the constraints
# of both modes expect
if {[dict exists $domains none]} {
  utl::error FLW 922 "[llength [dict get $domains none]] scan flops have no clock"
}
set shares [dict create clk_dmd 1 hclk 1 clk_core [expr {$chains - 2}]]
set domains [dict create \
  clk_dmd  [expr {[dict exists $domains clk_dmd]  ? [dict get $domains clk_dmd]  : {}}] \
  hclk     [expr {[dict exists $domains hclk]     ? [dict get $domains hclk]     : {}}] \
  clk_core [expr {[dict exists $domains clk_core] ? [dict get $domains clk_core] : {}}]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Flops of a domain are cut into bands by y and run in a snake within each
# chain, so chain wiring stays local after global placement.
#
# The flow buffers ports before this step, when the scan ports are still
# unused, so each chain gets a buffer of its own at both of its ports.
# Without them the first flop hung on scan_in and the last flop's net on
# scan_out wherever the resizer found no long wire to buffer (scan_in[1]
# and scan_out[1] in run r10).
proc port_buffer {bterm name} {
  set buffer [new_buffer sky130_fd_sc_hd__buf_4 $name]
  set box    [$bterm getBBox]
  place_near $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  return $buffer
}

set chain 0
dict for {domain insts} $domains {
  set ordered {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend ordered [list $x $y $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set count   [dict get $shares $domain]
  set length  [expr {int(ceil(double([llength $ordered]) / $count))}]

  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    set members [lsort -integer -index 0 $members]
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set buffer   [port_buffer $scan_in scan_in_${chain}_buf]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    [$buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block scan_in_${chain}_buf_net]
    [$buffer findITerm X] connect $previous
    foreach member $members {
      set inst [lindex $member 2]
      set scd  [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net  [$scan_out getNet]
    $scan_out disconnect
    set buffer   [port_buffer $scan_out scan_out_${chain}_buf]
    set port_net [odb::dbNet_create $block scan_out_${chain}_buf_net]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $scan_out connect $port_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
    utl::info FLW 921 "Chain $chain on $domain: [llength $members] flops"
    incr chain
  }
}
connect_supplies
