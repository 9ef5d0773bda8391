# ============================================================================
# scan_stitch.tcl
# Stitch scan chains by location
# ============================================================================

# SCAN_CHAIN_CLOCKS lists each clock port with its chain numbers, for
# example "core_clk:16-18 ahb_clk:19". Chain k runs from scan_in[k] to
# scan_out[k] and holds flops of one clock only.

set block [ord::get_db_block]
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

# ---- Stitch ------------------------------------------------------------
set band [expr { 10 * 270 * $dbu / 1000 }]
set stitched 0

foreach entry $::env(SCAN_CHAIN_CLOCKS) {
  lassign [split $entry :] clock range
  lassign [split $range -] first last
  if { $last eq "" } {
    set last $first
  }
  set count [expr { $last - $first + 1 }]

  # Vertical stripes of equal size, one for each chain
  set flops {}
  foreach inst [clock_flops $block $clock] {
    lappend flops [list [lindex [$inst getLocation] 0] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if { $total < $count } {
    utl::error FLW 120 "Clock $clock has $total scan flops for $count chains"
  }

  for { set index 0 } { $index < $count } { incr index } {
    set chain [expr { $first + $index }]
    set from [expr { $index * $total / $count }]
    set to [expr { ($index + 1) * $total / $count - 1 }]
    set members {}
    foreach item [lrange $flops $from $to] {
      lappend members [lindex $item 1]
    }
    set members [snake_order $members $band]

    # A synchronizer's first stage never ends a chain, since it would
    # capture an asynchronous input straight into scan_out.
    set tail [expr { [llength $members] - 1 }]
    while { $tail > 0 && [string match *first_stage* [[lindex $members $tail] getName]] } {
      incr tail -1
    }
    set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }

    # The RTL ties the scan outputs. Drop the tie and drive the port from
    # the last flop.
    set old [$scan_out getNet]
    if { $old ne "NULL" } {
      $scan_out disconnect
      if { [llength [$old getBTerms]] == 0 } {
        foreach iterm [$old getITerms] {
          set inst [$iterm getInst]
          if { [string match TIE* [[$inst getMaster] getName]] } {
            odb::dbInst_destroy $inst
          }
        }
        if { [llength [$old getITerms]] == 0 } {
          odb::dbNet_destroy $old
        }
      }
    }
    $scan_out connect $net

    utl::info FLW 121 "Chain $chain on $clock: [llength $members] flops"
    incr stitched [llength $members]
  }
}

utl::info FLW 122 "Stitched $stitched scan flops"
