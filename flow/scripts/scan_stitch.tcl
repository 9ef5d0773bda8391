# ============================================================================
# scan_stitch.tcl
# Stitch scan chains by location
# ============================================================================

# SCAN_CHAIN_CLOCKS lists each clock port with its chain numbers, for
# example "core_clk:16-18 ahb_clk:19". Chain k runs from scan_in[k] to
# scan_out[k] and holds flops of one clock only.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---- Flops by clock ----------------------------------------------------
# Walk each clock net forward through buffers, inverters and clock gates.
proc clock_flops { block clock_port } {
  set flops {}
  set queue [list [[$block findBTerm $clock_port] getNet]]
  set seen {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend flops $inst
      } elseif { [regexp {^(BUF|INV|HB|ICG|CKINV)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# ---- Order within a chain ----------------------------------------------
# Snake through bands of ten rows, east in even bands and west in odd.
proc snake_order { flops band } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { int($y / $band) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  # lsort is stable, so the secondary key is sorted first
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc output_net { block inst } {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

proc pin_location { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The flop of the pool closest to a point, leaving out synchronizer first
# stages, which must never end a chain
proc nearest_flop { pool point } {
  lassign $point px py
  set best ""
  set least ""
  foreach inst $pool {
    if { [string match *first_stage* [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $px) + abs($y - $py) }]
    if { $least eq "" || $distance < $least } {
      set least $distance
      set best $inst
    }
  }
  return $best
}

# The single buffer that a net feeds, if that is all it feeds
proc lone_buffer { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]] } {
    return [lindex $loads 0]
  }
  return ""
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return ""
}

# A new buffer at a port, placed on the pin so that legalisation keeps it
# there
proc port_buffer { block master name location } {
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  lassign $location x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Net that the first flop of a chain takes on SI, behind an input buffer
proc chain_input { block master chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_chain${chain}_in_port"]
    $bterm connect $net
  }
  set buffer [lone_buffer $net]
  if { $buffer ne "" && [[$buffer findITerm Y] getNet] ne "NULL" } {
    return [[$buffer findITerm Y] getNet]
  }
  set buffer [port_buffer $block $master "scan_chain${chain}_in_buffer" [pin_location $bterm]]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block "scan_chain${chain}_in"]
  [$buffer findITerm Y] connect $out
  return $out
}

# Drive scan_out through an output buffer from the last flop. The RTL ties
# the scan outputs, so the tie and its net go once nothing else uses them.
proc chain_output { block master chain net } {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set buffer ""
  if { $port_net ne "NULL" } {
    set driver [driver_of $port_net]
    if { $driver ne "" && [string match BUF* [[$driver getMaster] getName]]
         && [llength [$port_net getITerms]] == 1 } {
      set buffer $driver
    } else {
      $bterm disconnect
      set port_net "NULL"
    }
  }
  if { $buffer eq "" } {
    set buffer [port_buffer $block $master "scan_chain${chain}_out_buffer" [pin_location $bterm]]
    set port_net [odb::dbNet_create $block "scan_chain${chain}_out"]
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
  }

  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  if { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    set users [$old getITerms]
    if { [llength $users] == 1 && [string match TIE* [[[[lindex $users 0] getInst] getMaster] getName]] } {
      odb::dbInst_destroy [[lindex $users 0] getInst]
    }
    if { [llength [$old getITerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
}

# ---- Stitch ------------------------------------------------------------
set band [expr { 10 * 270 * $dbu / 1000 }]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set stitched 0

foreach entry $::env(SCAN_CHAIN_CLOCKS) {
  lassign [split $entry :] clock range
  lassign [split $range -] first last
  if { $last eq "" } {
    set last $first
  }
  set count [expr { $last - $first + 1 }]

  set pool [clock_flops $block $clock]
  if { [llength $pool] < 3 * $count } {
    utl::error FLW 120 "Clock $clock has [llength $pool] scan flops for $count chains"
  }

  # Each chain starts and ends on the flops nearest its own ports, so the
  # paths from scan_in and to scan_out stay short in every mode. The long
  # hops into and out of a stripe are shift paths only.
  set heads {}
  set tails {}
  for { set chain $first } { $chain <= $last } { incr chain } {
    set tail [nearest_flop $pool [pin_location [$block findBTerm "scan_out\[$chain\]"]]]
    set pool [lsearch -all -inline -not -exact $pool $tail]
    set head [nearest_flop $pool [pin_location [$block findBTerm "scan_in\[$chain\]"]]]
    set pool [lsearch -all -inline -not -exact $pool $head]
    dict set tails $chain $tail
    dict set heads $chain $head
  }

  # Vertical stripes of equal size, one for each chain
  set flops {}
  foreach inst $pool {
    lappend flops [list [lindex [$inst getLocation] 0] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]

  for { set index 0 } { $index < $count } { incr index } {
    set chain [expr { $first + $index }]
    set from [expr { $index * $total / $count }]
    set to [expr { ($index + 1) * $total / $count - 1 }]
    set members {}
    foreach item [lrange $flops $from $to] {
      lappend members [lindex $item 1]
    }
    set members [concat [list [dict get $heads $chain]] \
                        [snake_order $members $band] \
                        [list [dict get $tails $chain]]]

    set net [chain_input $block $buffer_master $chain]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }
    chain_output $block $buffer_master $chain $net

    utl::info FLW 121 "Chain $chain on $clock: [llength $members] flops"
    incr stitched [llength $members]
  }
}

utl::info FLW 122 "Stitched $stitched scan flops"

# ---- Leftover ties -----------------------------------------------------
# The netlist ties each scan output, through a buffer that placement may
# remove. Once the port moves to the chain's buffer, the tie still drives a
# net named after the port, and a netlist written from the layout joins the
# two. Ties and buffers that nothing reads are removed with their nets, by
# name, because one removal can leave the next cell unread.
proc unread { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getIoType] ne "OUTPUT" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      return 0
    }
    foreach user [$net getITerms] {
      if { [$user getIoType] eq "INPUT" } {
        return 0
      }
    }
  }
  return 1
}

set removed 0
set candidates [lmap inst [$block getInsts] { $inst getName }]
while { [llength $candidates] > 0 } {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || ![unread $inst] } {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" } {
        lappend nets [$iterm getNet]
      }
    }
    utl::info FLW 123 "Removing unread [[$inst getMaster] getName] [$inst getName]"
    odb::dbInst_destroy $inst
    incr removed
    foreach net $nets {
      foreach iterm [$net getITerms] {
        lappend next [[$iterm getInst] getName]
      }
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
  }
  set candidates [lsort -unique $next]
}
utl::info FLW 124 "Removed $removed unread ties and buffers"
