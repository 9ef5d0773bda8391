# ============================================================================
# clock_trunk.tcl
# Core clock trunk along the west channel and spine
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# ---- Clock port and slice clock pins -----------------------------------
set port       [$block findBTerm core_clk]
set clock_net  [$port getNet]
set port_box   [[lindex [$port getBPins] 0] getBBox]
set port_y     [microns [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]]

set slice_pins {}
set west_edge  {}
set east_edge  {}
set north_foot {}
set south_head {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "horntail_slice" } {
    continue
  }
  set pin [$inst findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  if { !$found } {
    utl::error FLW 140 "No placed clock pin on [$inst getName]"
  }
  lappend slice_pins [list [$inst getName] [microns $x] [microns $y]]
  set box [$inst getBBox]
  if { [$inst getOrient] eq "R0" } {
    lappend west_edge [microns [$box xMax]]
  } else {
    lappend east_edge [microns [$box xMin]]
  }
  lappend north_foot [microns [$box yMin]]
  lappend south_head [microns [$box yMax]]
}
if { [llength $slice_pins] != 4 } {
  utl::error FLW 141 "Expected four slices, found [llength $slice_pins]"
}

# The spine lies between the west slices' east edges and the east slices'
# west edges, and the channel between the south slices' tops and the north
# slices' feet.
set spine_x   [expr { ([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2 }]
set channel_y [expr { ([tcl::mathfunc::min {*}$south_head] + [tcl::mathfunc::max {*}$north_foot]) / 2 }]
set north_y   [tcl::mathfunc::max {*}[lmap pin $slice_pins { lindex $pin 2 }]]
set south_y   [tcl::mathfunc::min {*}[lmap pin $slice_pins { lindex $pin 2 }]]

# ---- Trunk buffers -----------------------------------------------------
# Each buffer is placed on the nearest site and row, and the tree step's
# legalization moves it at most a few sites.
set core [$block getCoreArea]

proc place_trunk_buffer { name x y } {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set site   [[lindex [$block getRows] 0] getSite]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set inst   [odb::dbInst_create $block $master $name]
  set x_dbu  [expr { [$core xMin] + round(($x * $dbu - [$core xMin]) / [$site getWidth]) * [$site getWidth] }]
  set y_dbu  [expr { [$core yMin] + round(($y * $dbu - [$core yMin]) / [$site getHeight]) * [$site getHeight] }]
  $inst setLocation [expr { $x_dbu - [$master getWidth] / 2 }] $y_dbu
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_pin { inst pin net } {
  [$inst findITerm $pin] connect $net
}

# The root sits at the port. Two repeaters split the channel run into
# three legs of about 75 um, and the entry buffer turns the trunk into the
# spine, from where equal legs run north and south to the slices' pins.
set core_left [microns [$core xMin]]
set stops [list \
  root      [expr { $core_left + 2.0 }]                            $port_y \
  channel_1 [expr { $core_left + ($spine_x - $core_left) / 3 }]     $channel_y \
  channel_2 [expr { $core_left + 2 * ($spine_x - $core_left) / 3 }] $channel_y \
  entry     $spine_x $channel_y]

# ---- Loads move to the taps --------------------------------------------
# Every load of the port's net goes to the tap on its own side of the
# channel. Only the port stays on the original net.
set loads {}
foreach iterm [$clock_net getITerms] {
  lappend loads $iterm
}
foreach iterm $loads {
  $iterm disconnect
}

set previous_net $clock_net
foreach { stop x y } $stops {
  set buffer [place_trunk_buffer clock_trunk_$stop $x $y]
  connect_pin $buffer A $previous_net
  set previous_net [odb::dbNet_create $block core_clk_trunk_$stop]
  $previous_net setSigType CLOCK
  connect_pin $buffer Y $previous_net
}
set entry_net $previous_net

foreach { side y } [list north $north_y south $south_y] {
  set buffer [place_trunk_buffer clock_trunk_$side $spine_x $y]
  connect_pin $buffer A $entry_net
  set tap_net [odb::dbNet_create $block core_clk_tap_$side]
  $tap_net setSigType CLOCK
  connect_pin $buffer Y $tap_net
  dict set tap_nets $side $tap_net
}

set counts {north 0 south 0}
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  set side [expr { [microns $y] > $channel_y ? "north" : "south" }]
  $iterm connect [dict get $tap_nets $side]
  dict incr counts $side
}

utl::info FLW 142 [format "clock trunk: spine at x %.2f um, channel at y %.2f um, taps at y %.2f and %.2f um, %d loads north and %d south" \
  $spine_x $channel_y $north_y $south_y [dict get $counts north] [dict get $counts south]]

# ---- Leaves ------------------------------------------------------------
# The tree builder grows the leaves below each tap and the fabric clock's
# tree. A net that it is not given gets no tree, and the trunk above the
# taps stays as placed here.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {core_clk_tap_north core_clk_tap_south ahb_clk}"
