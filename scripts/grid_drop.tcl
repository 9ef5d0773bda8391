# ============================================================================
# grid_drop.tcl
# Grid-only static drop at the floorplan stage
# ============================================================================

# Reads DEF, LEFS, LEVEL (horntail_slice or horntail) and OUT from the
# environment. Every figure rests on the estimated virus power, so every
# result is an estimate. Exits 1 when a rail misses its share, and writes
# each rail's drop at every load point to OUT/NET.drop.csv for the map.

set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(LEVEL)
set out      $::env(OUT)
file mkdir $out

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(DEF)

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' figures, in the units of the platform's own table.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---- Virus power -------------------------------------------------------
# About 320 mW over the 470 x 352 um die. Macros draw 3.2 mW (256x128) and
# 1.8 mW (256x64) when active, 106 mW for the 34 of them, and the remaining
# 214 mW is spread evenly over the area that macros leave.
set supply        0.7
set die_mw        320.0
set die_um2       [expr { 470.0 * 352.0 }]
set macro_mw      { fakeram_256x128 3.2 fakeram_256x64 1.8 }
set macro_um2     [expr { 32 * 16.72 * 84.0 + 2 * 16.72 * 42.0 }]
set logic_mw_um2  [expr { ($die_mw - 32 * 3.2 - 2 * 1.8) / ($die_um2 - $macro_um2) }]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A slice at the top draws its macros and its share of the logic power
set slice_master [[ord::get_db] findMaster horntail_slice]
if { $slice_master ne "NULL" } {
  set slice_um2 [expr { [$slice_master getWidth] * [$slice_master getHeight] / double($dbu * $dbu) }]
} else {
  set die [$block getDieArea]
  set slice_um2 [expr { [$die dx] * [$die dy] / double($dbu * $dbu) }]
}
set slice_mw [expr { 8 * 3.2 + $logic_mw_um2 * ($slice_um2 - 8 * 16.72 * 84.0) }]
dict set macro_mw horntail_slice $slice_mw

# ---- Block loads on their supply pins ----------------------------------
# A block given its power as one instance draws it all at one node, and
# the analysis then carries the whole current through that node to the
# grid. Each macro and slice draws its power instead in equal parts at
# every via that lands on its supply pins, by a small load cell on the
# via's upper layer. The load cells exist only in this run.
proc pin_layer { master net } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getName] eq $net } {
      return [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    }
  }
  return ""
}

proc landing_vias { block net layer box } {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] } {
        continue
      }
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getBlockVia]
      }
      if { [[$via getBottomLayer] getName] ne $layer } {
        continue
      }
      set x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
      set y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
      if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

set lef [open $out/load_points.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net { VDD VSS } {
  foreach layer { M5 M7 } {
    puts $lef "MACRO load_${net}_$layer\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.04 BY 0.04 ;"
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr { $net eq {VDD} ? {POWER} : {GROUND} }] ;"
    puts $lef "    PORT\n      LAYER $layer ;\n        RECT 0 0 0.04 0.04 ;\n    END\n  END $net\nEND load_${net}_$layer"
  }
}
puts $lef "END LIBRARY"
close $lef
read_lef $out/load_points.lef

set instance_mw 0.0
set load_count 0
set unloaded {}
set half [expr { round(0.02 * $dbu) }]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![dict exists $macro_mw [$master getName]] } {
    continue
  }
  set power [dict get $macro_mw [$master getName]]
  # The block itself draws nothing and is left out of the worst drop
  set_pdnsim_inst_power -inst [$inst getName] -power 0
  dict set unloaded [$inst getName] 1
  foreach net { VDD VSS } {
    set layer [pin_layer $master $net]
    set points [landing_vias $block $net $layer [$inst getBBox]]
    if { [llength $points] == 0 } {
      utl::error FLW 130 "No via lands on $net of [$inst getName]"
    }
    set upper [[ord::get_db_tech] findRoutingLayer [expr { [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] + 1 }]]
    set load_master [[ord::get_db] findMaster load_${net}_[$upper getName]]
    set index 0
    foreach point $points {
      lassign $point x y
      set load [odb::dbInst_create $block $load_master "[$inst getName]_${net}_load_$index"]
      $load setLocation [expr { $x - $half }] [expr { $y - $half }]
      $load setPlacementStatus FIRM
      [$load findITerm $net] connect [$block findNet $net]
      set_pdnsim_inst_power -inst [$load getName] -power [expr { $power * 1e-3 / [llength $points] }]
      incr index
    }
    incr load_count $index
  }
  set instance_mw [expr { $instance_mw + $power }]
}

# Logic power stands on the tap cells, each taking the stretch of its row
# up to half way to its neighbours.
set taps {}
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    dict lappend taps $y [list $x $inst]
  }
}
set logic_mw 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if { ![dict exists $taps $y] } {
    continue
  }
  set in_row {}
  foreach item [dict get $taps $y] {
    set x [lindex $item 0]
    if { $x >= [$box xMin] && $x < [$box xMax] } {
      lappend in_row $item
    }
  }
  set in_row [lsort -integer -index 0 $in_row]
  set count [llength $in_row]
  set height [expr { [$box dy] / double($dbu) }]
  for { set index 0 } { $index < $count } { incr index } {
    lassign [lindex $in_row $index] x inst
    set left [expr { $index == 0 ? [$box xMin] : ($x + [lindex $in_row $index-1 0]) / 2.0 }]
    set right [expr { $index == $count - 1 ? [$box xMax] : ($x + [lindex $in_row $index+1 0]) / 2.0 }]
    set power [expr { $logic_mw_um2 * ($right - $left) / $dbu * $height }]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $power * 1e-3 }]
    set logic_mw [expr { $logic_mw + $power }]
  }
}
puts [format "virus power: %.1f mW on macros and slices at %d vias, %.1f mW of logic on %d taps" \
  $instance_mw $load_count $logic_mw [llength [dict values $taps]]]

# ---- Sources -----------------------------------------------------------
# A slice is fed over its M6 pins, which the top layer of its grid is. The
# top is fed at its bumps: 50 um pitch from (35, 26) um, VDD where column
# plus row is even, each a 16 um pad over the M9 strap of its net.
if { $level eq "horntail" } {
  foreach net { VDD VSS } {
    set file [open $out/$net.vsrc w]
    for { set column 0 } { $column < 9 } { incr column } {
      for { set row 0 } { $row < 7 } { incr row } {
        set is_power [expr { ($column + $row) % 2 == 0 }]
        if { $is_power != ($net eq "VDD") } {
          continue
        }
        set x [expr { 35.0 + 50.0 * $column + ($is_power ? -3.0 : 3.0) }]
        set y [expr { 26.0 + 50.0 * $row }]
        puts $file [format "%.3f,%.3f,16,%.3f" $x $y [expr { $net eq "VDD" ? $supply : 0.0 }]]
      }
    }
    close $file
  }
  set share 1.9
} else {
  set share 0.5
}

# ---- Analysis ----------------------------------------------------------
set misses 0
foreach net { VDD VSS } {
  set voltage [expr { $net eq "VDD" ? $supply : 0.0 }]
  set_pdnsim_net_voltage -net $net -voltage $voltage
  if { $level eq "horntail" } {
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
  } else {
    analyze_power_grid -net $net -source_type FULL -voltage_file $out/$net.voltage.csv
  }

  set worst 0.0
  set where ""
  set file [open $out/$net.voltage.csv]
  set map [open $out/$net.drop.csv w]
  puts $map "x_um,y_um,drop_mv"
  gets $file
  while { [gets $file line] >= 0 } {
    set fields [split $line ,]
    if { [dict exists $unloaded [lindex $fields 0]] } {
      continue
    }
    set drop [expr { abs([lindex $fields end] - $voltage) }]
    puts $map [format "%s,%s,%.3f" [lindex $fields 3] [lindex $fields 4] [expr { 1000 * $drop }]]
    if { $drop > $worst } {
      set worst $drop
      set where "[lindex $fields 0] at ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $file
  close $map
  set percent [expr { 100.0 * $worst / $supply }]
  set verdict [expr { $percent <= $share ? "pass" : "MISS" }]
  if { $verdict eq "MISS" } {
    incr misses
  }
  puts [format "%-4s  %s worst drop %.2f mV, %.3f%% against %.1f%%, at %s" \
    $verdict $net [expr { 1000 * $worst }] $percent $share $where]
}

exit [expr { $misses > 0 }]
