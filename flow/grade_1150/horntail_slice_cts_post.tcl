# ============================================================================
# horntail_slice_cts_post.tcl
# Tree repair, then clock buffers centred on VSS stacks
# ============================================================================

source [file join [file dirname [info script]] .. scripts cts_post.tcl]

# The static drop of a large clock buffer is mostly its own current on the
# 18 nm rails and through the nearest M2-M5 stack. Each buffer of 10x and
# up is moved along its row so that its centre sits just east of a VSS M5
# strap, between it and its VDD partner. The moves are below one strap
# pitch (1.35 um), so the tree's timing does not see them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bias  [expr { round(0.048 * $dbu) }]

# ---- VSS strap centres on M5 -------------------------------------------
set straps {}
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if { [$box isVia] || [[$box getTechLayer] getName] ne "M5" } {
      continue
    }
    lappend straps [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}
set straps [lsort -integer -unique $straps]

# ---- Fixed cells by row ------------------------------------------------
set fixed [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_at { block x y } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax] } {
      return $row
    }
  }
  return ""
}

proc clear_of { fixed y left right } {
  if { ![dict exists $fixed $y] } {
    return 1
  }
  foreach span [dict get $fixed $y] {
    lassign $span low high
    if { $left < $high && $low < $right } {
      return 0
    }
  }
  return 1
}

# ---- Align the large clock buffers -------------------------------------
set moved {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match clkbuf_* [$inst getName]]
       || ![regexp {^BUFx(10|12f|16f|24)_} $master] } {
    continue
  }
  set box   [$inst getBBox]
  set y     [$box yMin]
  set width [expr { [$box xMax] - [$box xMin] }]
  set row   [row_at $block [$box xMin] $y]
  if { $row eq "" } {
    continue
  }
  set site   [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set limits [$row getBBox]
  set centre [expr { [$box xMin] + $width / 2 }]

  set best ""
  foreach strap $straps {
    if { abs($strap - $centre) > 1.4 * $dbu } {
      continue
    }
    set left [expr { $strap + $bias - $width / 2 }]
    set left [expr { $origin + round(double($left - $origin) / $site) * $site }]
    set right [expr { $left + $width }]
    if { $left < [$limits xMin] || $right > [$limits xMax]
         || ![clear_of $fixed $y $left $right] } {
      continue
    }
    set shift [expr { abs($left - [$box xMin]) }]
    if { $best eq "" || $shift < [lindex $best 1] } {
      set best [list $left $shift]
    }
  }
  if { $best eq "" } {
    continue
  }
  lassign $best left shift
  $inst setLocation $left [lindex [$inst getLocation] 1]
  $inst setPlacementStatus FIRM
  dict lappend fixed $y [list $left [expr { $left + $width }]]
  lappend moved $inst
}
puts "clock buffers aligned: [llength $moved]"

# ---- Legalize around them ----------------------------------------------
# The buffers stay fixed while their neighbours are legalized, then are
# released so that later stages see them as ordinary placed cells.
detailed_placement
check_placement -verbose
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] .. scripts slice_enable.tcl]
