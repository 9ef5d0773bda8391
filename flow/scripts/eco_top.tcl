# ============================================================================
# eco_top.tcl
# Scan enable, port and hold repair on the routed top
# ============================================================================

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
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

source $platform/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

proc report_summary { label } {
  puts "---- timing $label"
  report_worst_slack -max -digits 2
  report_tns -digits 2
  report_worst_slack -min -digits 2
  report_tns -min -digits 2
}

report_summary before

# ---- Scan enable tree --------------------------------------------------
# The SDC holds scan_en at 0, and the timer then gives its nets no real
# slew. The case is lifted while the tree is measured and put back for the
# timing reports.
set max_slew    320.0
set target_slew [expr { 0.85 * $max_slew }]

proc scan_enable_drivers { } {
  set drivers {}
  set nets [get_nets -of_objects [get_ports scan_en]]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -of_objects $cell]
        if { [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] } {
          lappend drivers $cell
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        }
      }
    }
    set nets $next
  }
  return $drivers
}

proc load_slew { cell } {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}

# Sizes of the driver's own kind and threshold voltage, smallest first
proc larger_sizes { master } {
  regexp {^(BUF|INV)x([0-9]+)[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> kind drive vt
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_${vt}] {
    set name [get_name $lib_cell]
    if { [string match *xp* $name] || $name eq $master } {
      continue
    }
    regexp {x([0-9]+)} $name -> size
    if { $size >= $drive } {
      lappend sizes [list $name [get_property $lib_cell area]]
    }
  }
  return [lmap size [lsort -real -index 1 $sizes] { lindex $size 0 }]
}

unset_case_analysis [get_ports scan_en]
set drivers [scan_enable_drivers]
puts "scan_en tree: [llength $drivers] buffers and inverters"

set changed {}
foreach cell $drivers {
  set slew [load_slew $cell]
  if { $slew <= $max_slew } {
    continue
  }
  set name [get_full_name $cell]
  set master [get_name [get_lib_cells -of_objects $cell]]
  set fanout [llength [get_pins -of_objects \
    [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]] -filter "direction==input"]]
  puts [format "violator %s %s fanout %d load slew %.1f ps" $name $master $fanout $slew]
  set done 0
  foreach size [larger_sizes $master] {
    replace_cell $cell $size
    set slew [load_slew $cell]
    puts [format "  %s load slew %.1f ps" $size $slew]
    if { $slew <= $target_slew } {
      set done 1
      break
    }
  }
  if { !$done } {
    error "no size of $master drives the load of $name within $target_slew ps"
  }
  lappend changed [$block findInst $name]
}

if { [llength $changed] == 0 } {
  puts "no scan_en driver over $max_slew ps"
}

# ---- Input port buffers ------------------------------------------------
# Every input port must meet its logic through a buffer. The flow's port
# buffering leaves out a port whose loads only repair touched, and in one
# run ahb_rst_n reached its synchronizer and reset bypass directly. Such a
# port gets a buffer in front of all its loads.
set port_count 0
foreach port [get_ports -filter "direction==input"] {
  set net [get_nets -quiet -of_objects $port]
  if { $net eq "" } {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set bare 0
  foreach pin $loads {
    if { ![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  incr port_count
  set inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
              -buffer_name eco_port_$port_count -net_name eco_port_net_$port_count]
  lappend changed [$block findInst [get_full_name $inst]]
  puts "port buffer [get_name $port]: [get_full_name $inst] before [llength $loads] loads"
}
puts "port buffers inserted: $port_count"

# ---- Output port paths -------------------------------------------------
# The port budgets count from the mean clock arrival of the registers that
# the timer sees. Here that is the top's own registers, but across the
# hierarchy it is every register, the slices' included, and the register
# picked as reference there shares less of the tree with the port logic.
# In r8 that took 37 to 41 ps of setup from the worst outputs at SS
# (lookup_ready[0] 38.0 ps in this stage's timing and 0.7 ps flat, and
# result_presence[2] 51.4 and 10.3 ps once the first had been sized up).
# Each output path under 60 ps at the slow corner
# (ECO_PORT_SETUP_TARGET_PS) therefore has its cells sized up, one at a
# time, where that gains slack, costs no other endpoint setup, takes no
# setup from the paths through its drivers and leaves the hold slack
# through the cell at least where it was or at 20 ps.
set port_target  [expr { [info exists ::env(ECO_PORT_SETUP_TARGET_PS)] ? $::env(ECO_PORT_SETUP_TARGET_PS) : 60.0 }]
set port_resized 0

# Setup slack at the drivers of a cell's inputs, which a larger input
# capacitance takes from every path through them
proc upstream_slacks { cell } {
  set slacks {}
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      lappend slacks [get_property $driver slack_max]
    }
  }
  return $slacks
}

# A change may take upstream slack only where at least 40 ps remain
proc upstream_kept { before after } {
  foreach old $before new $after {
    if { $old ne "" && $new ne "" && $new < min($old, 40.0) - 0.1 } {
      return 0
    }
  }
  return 1
}

# Larger drives of a cell's own function, at any threshold voltage
proc faster_masters { master } {
  if { ![regexp {^(.+)x([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $master -> kind drive vt] } {
    return {}
  }
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_*] {
    set name [get_name $lib_cell]
    if { $name eq $master || ![regexp {^.+x([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $name -> size other_vt] } {
      continue
    }
    if { $size >= $drive } {
      lappend found $name
    }
  }
  return [lsort -unique $found]
}

proc port_slack { port } {
  return [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $port] 0] slack]
}

# The timer's worst slacks are in seconds
proc design_slacks { } {
  return [list [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
}

lassign [design_slacks] start_setup start_hold
for { set round 1 } { $round <= 4 } { incr round } {
  set paths [find_timing_paths -path_delay max -corner slow -to [all_outputs] -slack_max $port_target \
               -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    break
  }
  puts "output round $round: [llength $paths] ports under $port_target ps"
  set resized 0
  foreach path $paths {
    set port [get_property $path endpoint]
    set path_drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      if { ![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_sequential] } {
        lappend path_drivers $pin
      }
    }
    foreach pin $path_drivers {
      set cell [get_cells -of_objects $pin]
      set master [get_name [get_lib_cells -of_objects $cell]]
      set best $master
      set best_slack [port_slack $port]
      set hold_floor [expr { min([get_property $pin slack_min], 20.0) }]
      set upstream   [upstream_slacks $cell]
      foreach candidate [faster_masters $master] {
        replace_cell $cell $candidate
        set slack [port_slack $port]
        lassign [design_slacks] setup hold
        if { $slack > $best_slack + 0.5 && $setup >= min($start_setup, $slack) - 0.1 && $hold >= $start_hold - 0.1
             && [get_property $pin slack_min] >= $hold_floor - 0.1 && [upstream_kept $upstream [upstream_slacks $cell]] } {
          set best $candidate
          set best_slack $slack
        }
      }
      replace_cell $cell $best
      if { $best eq $master } {
        continue
      }
      incr resized
      incr port_resized
      set name [get_full_name $cell]
      lappend changed [$block findInst $name]
      puts [format "output %s: %s %s to %s, slack %.1f ps" [get_full_name $port] $name $master $best $best_slack]
    }
  }
  if { $resized == 0 } {
    break
  }
}
puts "output port cells resized: $port_resized"

# ---- Early clock for listed launch registers ---------------------------
# lookup_ready leaves the core reset synchronizer's second stage, and flat
# timing counts its output budget from a slice register clocked about 80 ps
# earlier with less of the tree in common. With the sizes above exhausted,
# the release top of g9 read lookup_ready[4] at -7.3 ps in flat timing. Each
# register named in ECO_EARLY_REGISTERS is clocked through a buffer of its
# own from the net ahead of its leaf buffer (useful skew): the fastest of
# those tried whose arrival at SS is at most 30 ps earlier, since the
# sign-off bounds the skew of the port registers at 5% of the period. The
# move is kept where it gains output slack and takes no setup from the
# design; the hold repair below sees the paths from the register.
set early_registers [expr { [info exists ::env(ECO_EARLY_REGISTERS)] ? $::env(ECO_EARLY_REGISTERS) : "" }]
set early_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
                   BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set reroute_nets {}

proc output_setup { } {
  set path [lindex [find_timing_paths -path_delay max -corner slow -to [all_outputs] -group_path_count 1 \
                      -sort_by_slack] 0]
  return [get_property $path slack]
}

foreach name $early_registers {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "early clock: no register $name"
  }
  set clk_iterm [$inst findITerm CLK]
  set leaf [$clk_iterm getNet]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set arrival_before [get_property [get_pins $name/CLK] arrival_max_rise]
  set output_before [output_setup]
  lassign [design_slacks] setup_before hold_before
  $clk_iterm disconnect
  $clk_iterm connect $parent
  set clock_buffer [insert_buffer -buffer_cell [lindex $early_buffers 0] -load_pins [list [get_pins $name/CLK]] \
                      -buffer_name eco_early_clock -net_name eco_early_clock_net]
  set clock_buffer_name [get_full_name $clock_buffer]
  set best_master ""
  set best_arrival 1e9
  foreach master $early_buffers {
    replace_cell [get_cells $clock_buffer_name] $master
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if { $arrival >= $arrival_before - 30.0 && $arrival < $best_arrival } {
      set best_master $master
      set best_arrival $arrival
    }
  }
  if { $best_master ne "" } {
    replace_cell [get_cells $clock_buffer_name] $best_master
  }
  set output_after [output_setup]
  lassign [design_slacks] setup hold
  puts [format "early clock %s: %s, arrival %.1f to %.1f ps, output setup %.1f to %.1f ps" $name $best_master \
          $arrival_before [get_property [get_pins $name/CLK] arrival_max_rise] $output_before $output_after]
  if { $best_master ne "" && $output_after > $output_before + 1.0 && $setup >= min($setup_before, $output_after) - 0.1 } {
    lappend changed [$block findInst $clock_buffer_name]
    lappend reroute_nets $leaf
    continue
  }
  remove_buffers [list $clock_buffer_name]
  $clk_iterm disconnect
  $clk_iterm connect $leaf
  puts "early clock $name: undone"
}

# ---- Hold at the fast corner -------------------------------------------
# Repair after the tree leaves the last few hold misses where a buffer on
# the shared net would take setup slack from other endpoints. Here each
# path under 15 ps of hold slack (ECO_HOLD_TARGET_PS) gets a buffer in front
# of the input pin on it that has the most setup slack at the slow corner,
# if that is room for one buffer and margin (ECO_SETUP_ROOM_PS; a BUFx2
# takes about 33 ps there). Paths from input ports are held to 20 ps
# (ECO_PORT_HOLD_TARGET_PS), because the sign-off reads them up to 4 ps
# worse than this stage's own timing, and flat timing across the hierarchy
# up to 6 ps worse (9.8 ps in r8 at 15 ps), for the reason given above for
# the output paths. Raising the target of every path to 20 ps took 1,044
# buffers in a trial, against 72. scan_en stays free, so that shift paths
# into the scan inputs are repaired as well.
set hold_target      [expr { [info exists ::env(ECO_HOLD_TARGET_PS)] ? $::env(ECO_HOLD_TARGET_PS) : 15.0 }]
set port_hold_target [expr { [info exists ::env(ECO_PORT_HOLD_TARGET_PS)] ? $::env(ECO_PORT_HOLD_TARGET_PS) : 20.0 }]
set setup_room   [expr { [info exists ::env(ECO_SETUP_ROOM_PS)] ? $::env(ECO_SETUP_ROOM_PS) : 45.0 }]
set hold_buffer  BUFx2_ASAP7_75t_R
set hold_count   0
set hold_skipped {}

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
  set paths [find_timing_paths -path_delay min -corner fast -slack_max [expr { max($hold_target, $port_hold_target) }] \
               -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
  set paths [lmap path $paths {
    if { [get_property $path slack] >= $hold_target && ![get_property [get_property $path startpoint] is_port] } {
      continue
    }
    set path
  }]
  if { [llength $paths] == 0 } {
    break
  }
  puts "hold round $round: [llength $paths] endpoints under $hold_target ps, or $port_hold_target ps from a port"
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
                -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count]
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

# ---- Port input hold without room for a buffer -------------------------
# A port input path whose setup room is below that of a buffer gets its
# cells swapped, one at a time, for another size or threshold voltage of
# their own function, where that gains hold, leaves at least 25 ps of setup
# through the cell (ECO_PORT_SETUP_FLOOR_PS) and takes no setup from the
# paths through its drivers. A larger input alone took 5 ps from a sibling
# port path in a trial.
set setup_floor [expr { [info exists ::env(ECO_PORT_SETUP_FLOOR_PS)] ? $::env(ECO_PORT_SETUP_FLOOR_PS) : 25.0 }]
set port_swapped 0

proc like_masters { master } {
  if { ![regexp {^(.+)x([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $master -> kind drive vt] } {
    return {}
  }
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_*] {
    set name [get_name $lib_cell]
    if { $name ne $master && [regexp {^.+x[0-9]+f?_ASAP7_75t_(L|R|SL)$} $name] } {
      lappend found $name
    }
  }
  return [lsort -unique $found]
}

proc hold_slack { endpoint } {
  return [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint] 0] slack]
}

foreach endpoint [lsort -unique $hold_skipped] {
  set pin [get_pins $endpoint]
  set path [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0]
  if { [get_property $path slack] >= $port_hold_target || ![get_property [get_property $path startpoint] is_port] } {
    continue
  }
  foreach point [get_property $path points] {
    set out [get_property $point pin]
    if { [get_property $out is_port] || [get_property $out direction] ne "output" } {
      continue
    }
    set cell [get_cells -of_objects $out]
    if { [get_property [get_lib_cells -of_objects $cell] is_sequential] } {
      continue
    }
    set master [get_name [get_lib_cells -of_objects $cell]]
    set best $master
    set best_hold [hold_slack $pin]
    set best_area [get_property [lindex [get_lib_cells */$master] 0] area]
    set start_hold $best_hold
    set upstream   [upstream_slacks $cell]
    foreach candidate [like_masters $master] {
      replace_cell $cell $candidate
      set hold [hold_slack $pin]
      set area [get_property [lindex [get_lib_cells */$candidate] 0] area]
      if { $hold < $start_hold + 0.2 || [get_property $out slack_max] < $setup_floor
           || ![upstream_kept $upstream [upstream_slacks $cell]] } {
        continue
      }
      # The cell that comes nearest the target, and of those the smallest
      set reach      [expr { min($hold, $port_hold_target) }]
      set best_reach [expr { min($best_hold, $port_hold_target) }]
      if { $reach > $best_reach + 0.2 || ($reach >= $best_reach - 0.2 && $area < $best_area) } {
        set best $candidate
        set best_hold $hold
        set best_area $area
      }
    }
    replace_cell $cell $best
    if { $best ne $master } {
      incr port_swapped
      lappend changed [$block findInst [get_full_name $cell]]
      puts [format "port hold %s: %s %s to %s, hold %.1f ps, setup through it %.1f ps" $endpoint \
              [get_full_name $cell] $master $best $best_hold [get_property $out slack_max]]
    }
    if { $best_hold >= $port_hold_target } {
      break
    }
  }
}
puts "port hold cells swapped: $port_swapped"
report_summary "after hold repair, before routing"

# ---- Placement ---------------------------------------------------------
# Only the fill next to a resized cell is taken out, so the rest of the
# fill pattern stays as it was.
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
foreach net $reroute_nets {
  if { [lsearch -exact $touched $net] < 0 } {
    lappend touched $net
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
puts "---- scan_en slews after"
foreach cell $drivers {
  puts [format "%s %s load slew %.1f ps" [get_full_name $cell] \
    [get_name [get_lib_cells -of_objects $cell]] [load_slew $cell]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

set_case_analysis 0 [get_ports scan_en]
report_summary after
check_antennas
