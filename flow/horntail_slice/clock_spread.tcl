# ============================================================================
# clock_spread.tcl
# Slice clock trunk buffers out of the macro channels
# ============================================================================

# The tree builder puts the root and its first branches near the centroid
# of their sinks, which lies in a logic channel between two macros, where
# the channel's own registers and the macros' currents make the slice's
# worst drop. Those buffers are moved straight down into the logic band
# below the macro row, to the row 6 um under its foot.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set row_foot ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set foot [[$inst getBBox] yMin]
    if { $row_foot eq "" || $foot < $row_foot } {
      set row_foot $foot
    }
  }
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_foot   [[$block getCoreArea] yMin]
set target_y    [expr { $core_foot + (($row_foot - 6 * $dbu - $core_foot) / $site_height) * $site_height }]

# ---- Root and first branches -------------------------------------------
proc driven_buffers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set trunk [driven_buffers [[$block findBTerm core_clk] getNet]]
foreach root $trunk {
  set net [output_net $root]
  if { $net ne "NULL" } {
    lappend trunk {*}[driven_buffers $net]
  }
}

foreach inst $trunk {
  lassign [$inst getLocation] x y
  if { $y + [[$inst getMaster] getHeight] <= $row_foot } {
    continue
  }
  $inst setLocation $x $target_y
  utl::info FLW 150 [format "clock trunk buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" \
    [$inst getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
    [expr { $x / double($dbu) }] [expr { $target_y / double($dbu) }]]
}

detailed_placement
