# ============================================================================
# check_floorplan.tcl
# Floorplan, placement and scan targets of one level
# ============================================================================

# Reads DEF and LEFS from the environment, with LEVEL (horntail_slice or
# horntail) and CONFIG, the level's config.mk. Exits 1 on any miss.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set level  $::env(LEVEL)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set misses 0
set targets 0

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

proc check { ok text } {
  incr ::targets
  if { $ok } {
    puts "pass  $text"
  } else {
    puts "MISS  $text"
    incr ::misses
  }
}

# ---- Settings from config.mk -------------------------------------------
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

# ---- Plan figures ------------------------------------------------------
if { $level eq "horntail_slice" } {
  set die_size      {193 151}
  set top_layer     M6
  set utilization   {55 70}
  set chain_clocks  {core_clk:0-3}
} else {
  set die_size      {456 352}
  set top_layer     M7
  set utilization   {0 70}
  set chain_clocks  {core_clk:16-18 ahb_clk:19}
}

# ---- Die and routing layers --------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set width  [um [$die dx]]
set height [um [$die dy]]
lassign $die_size plan_width plan_height
check [expr { abs($width - $plan_width) <= 0.02 * $plan_width
              && abs($height - $plan_height) <= 0.02 * $plan_height }] \
  "die [format %.2f $width] x [format %.2f $height] um against about $plan_width x $plan_height"

check [expr { [dict get $settings MAX_ROUTING_LAYER] eq $top_layer }] \
  "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], plan $top_layer"

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        incr high_pins
      }
    }
  }
}
check [expr { $high_pins == 0 }] "$high_pins signal port shapes above $top_layer"

# ---- Utilization -------------------------------------------------------
# Standard cells, taps and macros over the core, as the sign-off counts it.
# At the top the slices' area is taken off both, so the figure is that of
# the spine, strip and channels.
set used 0.0
set slice_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getName] eq "horntail_slice" } {
    set slice_area [expr { $slice_area + $area }]
  } else {
    set used [expr { $used + $area }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] - $slice_area }]
set percent [expr { 100.0 * $used / $core_area }]
lassign $utilization low high
check [expr { $percent >= $low && $percent <= $high }] \
  "utilization [format %.1f $percent]% within $low to $high%"
check [expr { $unplaced == 0 || [string match 2_* [file tail $::env(DEF)]] }] \
  "$unplaced instances unplaced"

# ---- Macros, orientation and keep-outs ---------------------------------
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# No standard cell may sit in the 2 um keep-out around a macro
set halo [expr { round(2.0 * $dbu) - 1 }]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr { [$box xMin] - $halo }]
  set y0 [expr { [$box yMin] - $halo }]
  set x1 [expr { [$box xMax] + $halo }]
  set y1 [expr { [$box yMax] + $halo }]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE" } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1 } {
      incr intruders
    }
  }
}
check [expr { $intruders == 0 }] "$intruders cells inside the 2 um macro keep-outs"

if { $level eq "horntail_slice" } {
  # Eight macros in one row along the north edge
  set arrays {}
  foreach macro $macros {
    if { [[$macro getMaster] getName] eq "fakeram_256x128" } {
      lappend arrays [list [[$macro getBBox] xMin] $macro]
    }
  }
  set arrays [lsort -integer -index 0 $arrays]
  check [expr { [llength $arrays] == 8 }] "[llength $arrays] array macros, plan 8"

  set row_ok 1
  foreach item $arrays {
    set box [[lindex $item 1] getBBox]
    if { [um [expr { [$core yMax] - [$box yMax] }]] > 1.0 || [$box yMax] > [$die yMax] } {
      set row_ok 0
    }
  }
  check $row_ok "array macros flush with the north edge"

  # Pairs: west macro mirrored with pins east, east macro unmirrored with
  # pins west, and a 12 to 14 um channel between them
  set pairs_ok 1
  set channels {}
  foreach { west east } $arrays {
    set west [lindex $west 1]
    set east [lindex $east 1]
    if { [$west getOrient] ne "MY" || [$east getOrient] ne "R0" } {
      set pairs_ok 0
    }
    lappend channels [um [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]]
  }
  check $pairs_ok "pin edges of each pair face their channel (MY then R0)"
  set channels_ok 1
  foreach channel $channels {
    if { $channel < 12.0 || $channel > 14.0 } {
      set channels_ok 0
    }
  }
  check $channels_ok "logic channels [join [lmap c $channels { format %.2f $c }] {, }] um within 12 to 14"

  # Bank 0 nearest the spine edge, which is the east edge
  set order {}
  foreach item $arrays {
    regexp {bank[^0-9.]*([0-9]+)} [[lindex $item 1] getName] -> bank
    lappend order $bank
  }
  check [expr { $order eq {1 1 1 1 0 0 0 0} }] "banks west to east: $order, plan bank 1 then bank 0"
} else {
  # Slices in a 2x2 array, the east pair mirrored
  set slices {}
  set predictors {}
  foreach macro $macros {
    switch [[$macro getMaster] getName] {
      horntail_slice { lappend slices $macro }
      fakeram_256x64 { lappend predictors $macro }
    }
  }
  check [expr { [llength $slices] == 4 }] "[llength $slices] slices, plan 4"
  check [expr { [llength $predictors] == 2 }] "[llength $predictors] predictor macros, plan 2"

  set mid_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set orient_ok 1
  set west {}
  set east {}
  foreach slice $slices {
    set box [$slice getBBox]
    if { [$box xMax] <= $mid_x } {
      lappend west $slice
      if { [$slice getOrient] ne "R0" } { set orient_ok 0 }
    } else {
      lappend east $slice
      if { [$slice getOrient] ne "MY" } { set orient_ok 0 }
    }
  }
  check [expr { $orient_ok && [llength $west] == 2 && [llength $east] == 2 }] \
    "west slices unflipped, east slices mirrored about the vertical axis"

  set channels_ok 1
  foreach pair [list $west $east] {
    if { [llength $pair] != 2 } {
      set channels_ok 0
      continue
    }
    lassign $pair first second
    set low [$first getBBox]
    set high [$second getBBox]
    if { [$low yMin] > [$high yMin] } {
      lassign [list $high $low] low high
    }
    if { [um [expr { [$high yMin] - [$low yMax] }]] > 12.0 } {
      set channels_ok 0
    }
  }
  check $channels_ok "channels between north and south slices at most 12 um"

  # Predictor macros in the spine
  set spine_ok [expr { [llength $west] == 2 && [llength $east] == 2 }]
  if { $spine_ok } {
    set spine_left  [[[lindex $west 0] getBBox] xMax]
    set spine_right [[[lindex $east 0] getBBox] xMin]
    foreach macro $predictors {
      set box [$macro getBBox]
      if { [$box xMin] < $spine_left || [$box xMax] > $spine_right } {
        set spine_ok 0
      }
    }
  }
  check $spine_ok "predictor macros inside the spine"
}

# ---- Pin sides ---------------------------------------------------------
proc pin_side { bterm die } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list \
    west  [expr { $x - [$die xMin] }] east  [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  set best {}
  set least {}
  foreach { side distance } $distances {
    if { $least eq "" || $distance < $least } {
      set least $distance
      set best $side
    }
  }
  return $best
}

set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend wrong "$name:unplaced"
    continue
  }
  set side [pin_side $bterm $die]
  if { $level eq "horntail_slice" } {
    set want east
  } elseif { [regexp {^(lookup|result|invalidate)_} $name] } {
    set want south
  } else {
    set want west
  }
  if { $side ne $want } {
    lappend wrong "$name:$side"
  }
}
check [expr { [llength $wrong] == 0 }] \
  "pins on their planned edges ([llength $wrong] off: [lrange $wrong 0 4])"

# ---- Scan chains -------------------------------------------------------
# Chains are judged once stitched, that is once any scan flop's SI is
# driven. Each chain runs scan_in[k] to scan_out[k] through SI and QN,
# holds flops of one clock, and every scan flop is in exactly one chain.
proc clock_of { block inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
           && ([[$iterm getMTerm] getName] in {A CLK}) } {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return ""
}

# From a net through buffers and inverters to the next scan input and the
# output ports
proc follow { net } {
  set queue [list $net]
  set next ""
  set ports {}
  for { set count 0 } { $count < 4096 && [llength $queue] > 0 } { incr count } {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        set next $inst
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $next $ports]
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
    if { [[$inst findITerm SI] getNet] ne "NULL" } {
      set stitched 1
    }
  }
}
check [expr { [llength $scan_flops] > 0 }] "[llength $scan_flops] scan flops"

if { !$stitched } {
  puts "note  scan chains not stitched yet in [file tail $::env(DEF)]"
} else {
  set visited {}
  foreach entry $chain_clocks {
    lassign [split $entry :] clock range
    lassign [split $range -] first last
    if { $last eq "" } {
      set last $first
    }
    for { set chain $first } { $chain <= $last } { incr chain } {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set length 0
      set mixed 0
      set previous ""
      while { $net ne "NULL" } {
        lassign [follow $net] next out_port
        if { $next eq "" || [dict exists $visited [$next getName]] } {
          break
        }
        dict set visited [$next getName] 1
        if { [clock_of $block $next] ne $clock } {
          incr mixed
        }
        incr length
        set previous $next
        set net [[$next findITerm QN] getNet]
      }
      set reaches [expr { $net ne "NULL" && "scan_out\[$chain\]" in [lindex [follow $net] 1] }]
      set ends_on_first [expr { $previous ne "" && [string match *first_stage* [$previous getName]] }]
      check [expr { $length > 0 && $reaches && $mixed == 0 && !$ends_on_first }] \
        "chain $chain on $clock: $length flops, reaches scan_out $reaches, other clocks $mixed, ends on a first stage $ends_on_first"
    }
  }
  check [expr { [dict size $visited] == [llength $scan_flops] }] \
    "[dict size $visited] of [llength $scan_flops] scan flops on a chain"
}

puts "$misses misses"
puts "floorplan $level: [expr { $misses > 0 ? "FAIL" : "PASS" }], $misses misses of $targets targets"
exit [expr { $misses > 0 }]
