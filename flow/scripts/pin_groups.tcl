# ============================================================================
# pin_groups.tcl
# Edge regions for groups of ports
# ============================================================================

# Constrain the ports matching the patterns to one stretch of an edge, in
# bit order. The stretch is given in microns along the edge.
proc pin_group { edge low high patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  if { [llength $names] == 0 } {
    utl::warn FLW 101 "No port matches $patterns"
    return
  }
  set_io_pin_constraint -region $edge:$low-$high -pin_names $names -group -order
}

# Mark every placed port fixed so that the stock pin placer leaves it alone.
proc fix_pins {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
}

# Constrain one port of packed buses: for each field and its width per port,
# the bits of port index go to the stretch, in the order given.
proc port_group { edge low high index fields } {
  set names {}
  foreach { field width } $fields {
    for { set bit 0 } { $bit < $width } { incr bit } {
      lappend names "$field\[[expr { $index * $width + $bit }]\]"
    }
  }
  set_io_pin_constraint -region $edge:$low-$high -pin_names $names -group -order
}
