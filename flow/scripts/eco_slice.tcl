# ============================================================================
# eco_slice.tcl
# Hold repair on the routed slice
# ============================================================================

# The slice's flow repairs hold after the tree with a margin of 15 ps, but
# it counts the port budgets from the mean clock arrival that its own
# session picks, with both corners loaded. The sign-off picks the reference
# register at each corner alone, and at FF it read the MBIST address inputs
# of two macros 2.8 ps worse than the flow (g1150: -0.7 ps against +2.1 ps).
# This stage reads the partition's constraints afresh on the routed layout,
# buffers each path under the hold target at the fast corner in front of
# the input pin on it with the most setup room, and routes the changed nets
# again. Nothing else in the layout moves.

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)

# ---- Corners -----------------------------------------------------------
define_corners slow fast
foreach { corner tag } { slow SS fast FF } {
  foreach vt { LVT RVT SLVT } {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2201*.lib* \
                       $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $file
    }
  }
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ODB)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
# The budgets count from the routed tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]

proc report_summary { label } {
  puts "---- timing $label"
  report_worst_slack -max -digits 2
  report_tns -digits 2
  report_worst_slack -min -digits 2
  report_tns -min -digits 2
}

report_summary before

# ---- Hold at the fast corner -------------------------------------------
# Each path under ECO_SLICE_HOLD_TARGET_PS of hold slack (10 ps, which
# covers the 2.8 ps between the timers with room) gets a buffer in front of
# the input pin on it that has the most setup slack at the slow corner, if
# that is room for one buffer and margin (ECO_SETUP_ROOM_PS; a BUFx2 takes
# about 33 ps there).
set hold_target [expr { [info exists ::env(ECO_SLICE_HOLD_TARGET_PS)] ? $::env(ECO_SLICE_HOLD_TARGET_PS) : 10.0 }]
set setup_room  [expr { [info exists ::env(ECO_SETUP_ROOM_PS)] ? $::env(ECO_SETUP_ROOM_PS) : 45.0 }]
set hold_buffer BUFx2_ASAP7_75t_R
set hold_count  0
set hold_skipped {}
set changed {}

puts "hold target $hold_target ps, setup room $setup_room ps"
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
                -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "before: hold %.1f ps from %s to %s" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The input pins along a path, after its startpoint (a register's clock pin
# or a port)
proc hold_candidates { path } {
  set pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "input" && ![get_property $pin is_port] } {
      lappend pins $pin
    }
  }
  return $pins
}

for { set round 1 } { $round <= 6 } { incr round } {
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
               -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    break
  }
  puts "hold round $round: [llength $paths] endpoints under $hold_target ps"
  set buffered {}
  foreach path $paths {
    set slack [get_property $path slack]
    set best ""
    set best_room 0.0
    foreach pin [hold_candidates $path] {
      set room [get_property $pin slack_max]
      if { $room ne "" && $room >= $setup_room && $room > $best_room } {
        set best $pin
        set best_room $room
      }
    }
    if { $best eq "" } {
      lappend hold_skipped [get_full_name [get_property $path endpoint]]
      continue
    }
    set name [get_full_name $best]
    if { [lsearch -exact $buffered $name] >= 0 } {
      continue
    }
    incr hold_count
    set inst [insert_buffer -buffer_cell $hold_buffer -load_pins [list $best] \
                -buffer_name eco_slice_hold_$hold_count -net_name eco_slice_hold_net_$hold_count]
    lappend changed [$block findInst [get_full_name $inst]]
    lappend buffered $name
    puts [format "hold %s slack %.1f ps: %s before %s (setup room %.1f ps)" \
            [get_full_name [get_property $path endpoint]] $slack [get_full_name $inst] $name $best_room]
  }
  if { [llength $buffered] == 0 } {
    break
  }
}
puts "hold buffers inserted: $hold_count"
foreach endpoint [lsort -unique $hold_skipped] {
  puts "hold endpoint without room for a buffer: $endpoint"
}
if { $hold_count == 0 } {
  puts "no path under $hold_target ps: the layout is written unchanged"
}
report_summary "after hold repair, before routing"

# ---- Placement ---------------------------------------------------------
# Only the fill next to a new cell is taken out, so the rest of the fill
# pattern stays as it was.
set spacers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" && [lsearch -exact $spacers [$master getName]] < 0 } {
    lappend spacers [$master getName]
  }
}

set margin_x [ord::microns_to_dbu 3.0]
set margin_y [ord::microns_to_dbu 0.54]
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $margin_x }]
  set y0 [expr { [$box yMin] - $margin_y }]
  set x1 [expr { [$box xMax] + $margin_x }]
  set y1 [expr { [$box yMax] + $margin_y }]
  foreach filler [$block getInsts] {
    if { [[$filler getMaster] getType] ne "CORE_SPACER" } {
      continue
    }
    set fbox [$filler getBBox]
    if { [$fbox xMax] > $x0 && [$fbox xMin] < $x1 && [$fbox yMax] > $y0 && [$fbox yMin] < $y1 } {
      odb::dbInst_destroy $filler
    }
  }
}

global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $changed {
  puts "placed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# ---- Routing -----------------------------------------------------------
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0 } {
      lappend touched $net
    }
  }
}
foreach net $touched {
  puts "rerouting [$net getName]"
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1

# ---- Fill and supply ---------------------------------------------------
filler_placement $spacers
check_placement
global_connect

# ---- Results -----------------------------------------------------------
write_db $results/6_final.odb
write_def $results/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in { CORE_SPACER CORE_WELLTAP } } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef

# ---- Checks ------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_summary after
foreach path [find_timing_paths -path_delay min -corner fast -slack_max [expr { $hold_target + 5.0 }] \
                -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "after: hold %.1f ps from %s to %s" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
check_antennas
