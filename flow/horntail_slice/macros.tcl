# ============================================================================
# macros.tcl
# Slice macro row, paired around logic channels
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set core_left  [expr { [$core xMin] / double($dbu) }]
set core_top   [expr { [$core yMax] / double($dbu) }]

# ---- Find the array macros by bank and way group -----------------------
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {bank[^0-9.]*([0-9]+).*group[^0-9a-z_.]*([0-9]+)} $name -> bank group] } {
    utl::error FLW 102 "Cannot tell the bank and way group of $name"
  }
  dict set macros $bank $group $inst
}
if { [dict size $macros] != 2 } {
  utl::error FLW 103 "Expected two banks of macros, found [dict size $macros]"
}

set master [[dict get $macros 0 0] getMaster]
set width  [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]

# ---- Row along the north edge ------------------------------------------
# Pairs run west to east: bank 1 groups 3-2 and 1-0, then bank 0 groups
# 3-2 and 1-0, so bank 0's pair of groups 0 and 1 is nearest the spine
# edge. In a pair the west macro is mirrored so that both pin edges face
# the channel between them. Backs of neighbouring pairs abut.
set channel 12.42
set pair_pitch [expr { 2 * $width + $channel }]

# The row sits flush with the core's north edge, rounded down to the M4
# track pitch so that the macro pins land on tracks.
set track [expr { [[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu) }]
set y [expr { floor(($core_top - $height) / $track) * $track }]

set pairs {{1 3 2} {1 1 0} {0 3 2} {0 1 0}}
set x $core_left
foreach pair $pairs {
  lassign $pair bank west_group east_group
  set west [dict get $macros $bank $west_group]
  set east [dict get $macros $bank $east_group]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] \
    -location [list [expr { $x + $width + $channel }] $y] -orientation R0
  set x [expr { $x + $pair_pitch }]
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
