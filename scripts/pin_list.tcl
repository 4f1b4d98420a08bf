# ============================================================================
# pin_list.tcl
# Block pins per edge as a reStructuredText table
# ============================================================================

# Run as: PIN_ODB=X.odb PIN_RST=Y.rst openroad -no_init -exit scripts/pin_list.tcl
# The list is written only when every signal pin is placed on one edge and
# the notch edges hold exactly the turbo decoder link.

proc fail {message} {
  puts "PIN LIST FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

foreach name {PIN_ODB PIN_RST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb $::env(PIN_ODB)
if {![file isfile $odb]} {
  fail "no database $odb"
}
if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Notch corner
# ----------------------------------------------------------------------------

# The floorplan obstructs every routing layer from the notch corner to the
# die corner, so the corner is the lowest such obstruction corner.
set notch_x ""
set notch_y ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {$notch_x eq "" ? [$box xMin] : min($notch_x, [$box xMin])}]
    set notch_y [expr {$notch_y eq "" ? [$box yMin] : min($notch_y, [$box yMin])}]
  }
}
if {$notch_x eq ""} {
  fail "no notch obstruction reaches the north-east die corner"
}

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

set edges {notch_west notch_south south west north east}
foreach edge $edges {
  set pins($edge) {}
  set supplies($edge) {}
}

proc micron {value} {
  upvar dbu dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# A shape that touches the notch belongs to it, because the notch pins stand
# inside the box and would otherwise count as off every edge.
proc edge_of {box} {
  upvar die die notch_x notch_x notch_y notch_y
  if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
    return notch_west
  }
  if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
    return notch_south
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box yMax] == [$die yMax] && [$box xMax] <= $notch_x} {
    return north
  }
  if {[$box xMax] == [$die xMax] && [$box yMax] <= $notch_y} {
    return east
  }
  return ""
}

set faults {}
foreach bterm [$block getBTerms] {
  set name   [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      set placed 1
      set edge [edge_of $box]
      if {$edge eq ""} {
        lappend faults "$name at ([micron [$box xMin]], [micron [$box yMin]]) lies on no edge"
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        lappend supplies($edge) [list $name $layer]
        continue
      }
      set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
      lappend pins($edge) [list $name $direction $layer \
        [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  if {!$placed && !$supply} {
    lappend faults "$name has no placed pin"
  }
}

# ----------------------------------------------------------------------------
# Notch pins
# ----------------------------------------------------------------------------

# The notch edges carry the turbo decoder link and nothing else
set link {tdec_ready tdec_valid tdec_block_start tdec_block_end tdec_tti_end}
for {set bit 0} {$bit < 96} {incr bit} {
  lappend link "tdec_data\[$bit\]"
}
set on_notch [lmap pin [concat $pins(notch_west) $pins(notch_south)] {lindex $pin 0}]
foreach name $link {
  if {$name ni $on_notch} {
    lappend faults "$name is not on a notch edge"
  }
}
foreach name $on_notch {
  if {$name ni $link} {
    lappend faults "$name is on a notch edge but not part of the turbo decoder link"
  }
}
foreach edge {notch_west notch_south} {
  if {[llength $supplies($edge)]} {
    lappend faults "[llength $supplies($edge)] supply pins on the $edge edge"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "pin list: $fault"
  }
  fail "[llength $faults] faults in $odb"
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Pins run along each edge: up the west edges, east along the south edges
set along {notch_west 4 notch_south 3 south 3 west 4 north 3 east 4}
set titles {
  notch_west  {{west edge of the notch}      {from the inner corner upward}}
  notch_south {{south edge of the notch}     {from the inner corner eastward}}
  south       {{south edge}                  {from the south-west corner eastward}}
  west        {{west edge}                   {from the south-west corner upward}}
  north       {{north edge of the west arm}  {from the north-west corner eastward}}
  east        {{east edge of the south band} {from the south-east corner upward}}
}

proc table {rows} {
  set header {Pin Dir Layer {x (um)} {y (um)}}
  set widths {}
  foreach column {0 1 2 3 4} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq {}} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach column {0 1 2 3 4} width $widths {
      set format [expr {$column >= 3 ? "%${width}s" : "%-${width}s"}]
      lappend cells [format $format [lindex $row $column]]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

set text {}
lappend text ".. Generated by scripts/pin_list.tcl from [file tail [file dirname $odb]]/[file tail $odb]; do not edit."
lappend text ""
lappend text [format "The die is %s by %s um, and the notch takes the corner north-east of" \
  [micron [$die xMax]] [micron [$die yMax]]]
lappend text [format "(%s, %s) um. Positions are pin centres in um from the south-west die" \
  [micron $notch_x] [micron $notch_y]]
lappend text "corner. The signal pins of each edge are listed below, notch edges first."

foreach edge $edges {
  lassign [dict get $titles $edge] where order
  lappend text ""
  if {![llength $pins($edge)]} {
    lappend text "The $where holds no signal pin."
    continue
  }
  set rows [lsort -real -index [dict get $along $edge] $pins($edge)]
  lappend text "The [llength $rows] pins of the $where are listed below, $order."
  lappend text ""
  lappend text [table $rows]
}

# Supply pins, counted
set counts {}
foreach edge $edges {
  foreach pin $supplies($edge) {
    dict incr counts [list [lindex $pin 0] $edge [lindex $pin 1]]
  }
}
if {[dict size $counts]} {
  lappend text ""
  lappend text "The supply pins are strap ends, counted per edge below."
  lappend text ""
  set lines [list "=====  ===========  =====  ======" "Net    Edge         Layer  Pins" \
                  "=====  ===========  =====  ======"]
  foreach edge $edges {
    foreach key [lsort [dict keys $counts]] {
      lassign $key net side layer
      if {$side eq $edge} {
        lappend lines [format "%-5s  %-11s  %-5s  %6d" $net $edge $layer [dict get $counts $key]]
      }
    }
  }
  lappend lines "=====  ===========  =====  ======"
  lappend text [join $lines "\n"]
}

set temporary $::env(PIN_RST).tmp
set file [open $temporary w]
puts $file [join $text "\n"]
close $file
file rename -force $temporary $::env(PIN_RST)

set total 0
foreach edge $edges {
  incr total [llength $pins($edge)]
}
puts "PIN LIST PASS: $total signal pins, [llength $pins(notch_west)] on the notch's west edge and\
  [llength $pins(notch_south)] on its south edge, written to $::env(PIN_RST)"
