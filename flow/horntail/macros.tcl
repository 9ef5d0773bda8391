# ============================================================================
# macros.tcl
# Slices in a 2x2 array, predictor macros in the spine
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set core_left   [expr { [$core xMin] / double($dbu) }]
set core_right  [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top    [expr { [$core yMax] / double($dbu) }]

# ---- Find the slices and predictor macros ------------------------------
set slices {}
set predictors {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq "horntail_slice" } {
    regexp {slice[^0-9]*([0-9]+)} $name -> index
    dict set slices $index $inst
  } elseif { $master eq "fakeram_256x64" } {
    regexp {macro[^0-9]*([0-9]+)} $name -> index
    dict set predictors $index $inst
  }
}
if { [dict size $slices] != 4 || [dict size $predictors] != 2 } {
  utl::error FLW 104 "Expected four slices and two predictor macros"
}

set slice_master [[dict get $slices 0] getMaster]
set slice_width  [expr { [$slice_master getWidth] / double($dbu) }]
set slice_height [expr { [$slice_master getHeight] / double($dbu) }]

# ---- Slices ------------------------------------------------------------
# Slices 0 and 1 take the west column and slices 2 and 3 the east, each
# with its even slice to the south. The north pair is flush with the core's
# north edge and the channel between north and south is 11.88 um (44 rows).
# The east pair is mirrored about its vertical axis so that every slice's
# pin edge faces the spine.
set channel 11.88
set north_y [expr { $core_top - $slice_height }]
set south_y [expr { $north_y - $channel - $slice_height }]
set east_x  [expr { $core_right - $slice_width }]

set places [list \
  0 [list $core_left $south_y R0] \
  1 [list $core_left $north_y R0] \
  2 [list $east_x    $south_y MY] \
  3 [list $east_x    $north_y MY]]

foreach { index place } $places {
  lassign $place x y orientation
  place_macro -macro_name [[dict get $slices $index] getName] \
    -location [list $x $y] -orientation $orientation
}

# ---- Predictor macros --------------------------------------------------
# Side by side in the spine, above the south slices' pins, with their pin
# edges facing a 10 um channel on the spine's centre line. The lanes to the
# north slices pass on either side of them.
set spine_left  [expr { $core_left + $slice_width }]
set spine_right $east_x
set spine_mid   [expr { ($spine_left + $spine_right) / 2 }]

set predictor_master [[dict get $predictors 0] getMaster]
set predictor_width  [expr { [$predictor_master getWidth] / double($dbu) }]
set predictor_y      [expr { $south_y + 84 }]
set gap 10.0

place_macro -macro_name [[dict get $predictors 0] getName] \
  -location [list [expr { $spine_mid - $gap / 2 - $predictor_width }] $predictor_y] -orientation MY
place_macro -macro_name [[dict get $predictors 1] getName] \
  -location [list [expr { $spine_mid + $gap / 2 }] $predictor_y] -orientation R0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
