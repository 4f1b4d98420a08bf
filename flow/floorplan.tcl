# ============================================================================
# floorplan.tcl
# L-shaped outline, notch cut-out and pin placement
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The turbo decoder takes the north-east corner of the box. Its corner is
# snapped to the row and site grid, so rows end on it exactly.
set die    [$block getDieArea]
set core   [$block getCoreArea]
set margin [expr {$::env(CORE_MARGIN_UM) * $dbu}]

set row0        [lindex [$block getRows] 0]
set site_width  [[$row0 getSite] getWidth]
set site_height [[$row0 getSite] getHeight]

set notch_x [expr {[$die xMax] * (100 - $::env(NOTCH_WIDTH_PCT)) / 100}]
set notch_y [expr {[$die yMax] * (100 - $::env(NOTCH_HEIGHT_PCT)) / 100}]
set notch_x [expr {[$core xMin] + round(double($notch_x - [$core xMin]) / $site_width) * $site_width}]
set notch_y [expr {[$core yMin] + round(double($notch_y - [$core yMin]) / $site_height) * $site_height}]

set keep_x [expr {$notch_x - $margin}]
set keep_y [expr {$notch_y - $margin}]

# Rows that reach into the notch end one core margin short of it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {($keep_x - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

# Nothing is placed or routed inside the notch. Global placement treats a
# blockage as density only, so an empty exclusive region keeps it out too.
odb::dbBlockage_create $block $keep_x $keep_y [$die xMax] [$die yMax]
set region [odb::dbRegion_create $block notch]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $keep_x $keep_y [$die xMax] [$die yMax]

foreach layer_name {li1 met1 met2 met3 met4 met5} {
  set layer [$tech findLayer $layer_name]
  odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]
}

utl::info FLW 901 "Notch [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}] to the die corner"

# ----------------------------------------------------------------------------
# Turbo decoder pins on the notch edges
# ----------------------------------------------------------------------------

# The handshake pins sit at the inner corner. The data slots follow, lower
# half up the west edge of the notch and upper half along its south edge.
# Each edge's pins are kept within 400 um of the corner, so that the output
# unit stays at the corner rather than strung along 1.3 mm of notch edge.
set west_edge  {tdec_ready tdec_valid tdec_block_start}
set south_edge {tdec_block_end tdec_tti_end}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend west_edge "tdec_data\[$bit\]"
}
for {set bit 48} {$bit < 96} {incr bit} {
  lappend south_edge "tdec_data\[$bit\]"
}

set notch_x_um [expr {$notch_x / double($dbu)}]
set notch_y_um [expr {$notch_y / double($dbu)}]
set pin_depth  2.0
set pin_span   400.0

# met3 tracks: offset 0.34, pitch 0.68
set span   [expr {min($pin_span, ([$die yMax] - $notch_y) / double($dbu) - 40.0)}]
set step   [expr {floor($span / [llength $west_edge] / 0.68) * 0.68}]
set y      [expr {ceil(($notch_y_um + 20.0 - 0.34) / 0.68) * 0.68 + 0.34}]
foreach pin $west_edge {
  place_pin -pin_name $pin -layer met3 \
    -location [list [expr {$notch_x_um - $pin_depth / 2}] $y] \
    -pin_size [list $pin_depth 0.30]
  set y [expr {$y + $step}]
}

# met2 tracks: offset 0.23, pitch 0.46
set span   [expr {min($pin_span, ([$die xMax] - $notch_x) / double($dbu) - 40.0)}]
set step   [expr {floor($span / [llength $south_edge] / 0.46) * 0.46}]
set x      [expr {ceil(($notch_x_um + 20.0 - 0.23) / 0.46) * 0.46 + 0.23}]
foreach pin $south_edge {
  place_pin -pin_name $pin -layer met2 \
    -location [list $x [expr {$notch_y_um - $pin_depth / 2}]] \
    -pin_size [list 0.28 $pin_depth]
  set x [expr {$x + $step}]
}

# ----------------------------------------------------------------------------
# Pins on the outer edges
# ----------------------------------------------------------------------------

# Positions are fractions of the box, matching the macro plan: the
# demodulator pins beside the interface logic, clk_core just east of the TTI
# column, AHB and scan pins under their logic in the south band.
set width_um  [expr {[$die xMax] / double($dbu)}]
set height_um [expr {[$die yMax] / double($dbu)}]

proc edge_range {side low high} {
  upvar width_um width_um height_um height_um
  set length [expr {$side in {left right} ? $height_um : $width_um}]
  return "$side:[expr {round($low * $length)}]-[expr {round($high * $length)}]"
}

# The demodulator pins stand above the TTI column, where the interface
# registers have room and a short path to the intake.
set_io_pin_constraint -group -order -region [edge_range left 0.48 0.58] \
  -pin_names {dmd_valid dmd_tti_start dmd_code[*] dmd_llr[*]}

# South edge between the TTI column and the band's south-east banks
set_io_pin_constraint -region [edge_range bottom 0.255 0.265] -pin_names {clk_core}
set_io_pin_constraint -region [edge_range bottom 0.27 0.29]  -pin_names {clk_dmd rst_dmd_n rst_core_n}
set_io_pin_constraint -region [edge_range bottom 0.29 0.30]  -pin_names {hclk hresetn}
set_io_pin_constraint -group -order -region [edge_range bottom 0.30 0.49] \
  -pin_names {hsel hwrite hready htrans[*] hsize[*] haddr[*] hwdata[*] hrdata[*] hreadyout hresp irq}
set_io_pin_constraint -group -order -region [edge_range bottom 0.49 0.525] \
  -pin_names {scan_clk test_mode scan_en scan_in[*] scan_out[*]}

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks
