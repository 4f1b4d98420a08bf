# ============================================================================
# scan_netlist.tcl
# Netlist and traced chain lengths of a placed database
# ============================================================================

set odb    $::env(SCAN_ODB)
set out    $::env(SCAN_DIR)
set chains 8

read_db $odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

# Walk from each scan_out back to scan_in: through a scan flop's SCD, or
# through a buffer that repair put on the chain. Anything else breaks it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set lengths {}
set broken  0
array set members {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net       [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops     0
  set buffers   0
  set inverted  0
  set reached   0
  set last_flop ""
  array unset seen
  while {$net ne "NULL"} {
    if {[info exists seen($net)]} {
      puts "scan: chain $chain closes a loop at [$net getName]"
      break
    }
    set seen($net) 1
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] >= 0} {
      set reached 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      if {$flops == 0} {
        set last_flop [$inst getName]
      }
      incr flops
      lappend members($chain) $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {__(buf|clkbuf|dlygate4sd[0-9]+|clkdlybuf4s[0-9]+|dlymetal6s[0-9]+s)_[0-9]+$} $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
      incr buffers
      incr inverted
      set net [[$inst findITerm A] getNet]
    } else {
      puts "scan: chain $chain stops at [$inst getName] ($master)"
      break
    }
  }
  if {!$reached} {
    puts "scan: chain $chain does not reach scan_in\[$chain\] after $flops flops"
    incr broken
  }
  puts [format "scan: chain %d  %5d flops  %3d buffers  %d inversions  last %s" \
          $chain $flops $buffers $inverted $last_flop]
  lappend lengths "$chain $flops [expr {$inverted % 2}]"
}

set file [open $out/chains.txt w]
puts $file [join $lengths \n]
close $file

# Every scan flop must sit on some chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chained [tcl::mathop::+ {*}[lmap entry $lengths {lindex $entry 1}]]
puts "scan: $chained of $scan_flops scan flops on the chains"

if {$broken} {
  utl::error FLW 930 "$broken scan chains are not continuous"
}
if {$chained != $scan_flops} {
  utl::error FLW 931 "[expr {$scan_flops - $chained}] scan flops are on no chain"
}

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# The middle flop of chain 2 is moved to the idle clk_dmd pin, in this
# session only, so that the shift must fail at exactly that chain.
if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) eq "1"} {
  set victim [lindex $members(2) [expr {[llength $members(2)] / 2}]]
  set clock  [$victim findITerm CLK]
  $clock disconnect
  $clock connect [[$block findBTerm clk_dmd] getNet]
  puts "scan: fault planted, [$victim getName] clocked by clk_dmd"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Physical-only cells have no logic and no model
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {__(tapvpwrvgnd|decap|fill|diode|tap)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out/hsdsch_harq_scan.v
