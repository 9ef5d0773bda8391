# ============================================================================
# port_trim.tcl
# Port input setup repair on the routed top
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

# ---- Targets -----------------------------------------------------------
# At the grade the port inputs keep 275 ps of window, and the repair's hold
# buffers sit on paths that miss setup by up to 12 ps in the sign-off. Each
# port input path under its setup target at the slow corner has its cells
# swapped and its hold buffers taken out, while the hold slack through every
# changed cell stays at TRIM_HOLD_FLOOR_PS or more, or where it was. This
# session's mean clock arrival, which the port budgets count from, falls
# about 10 ps earlier than the sign-off's at the slow corner. In g1150_trim's
# first run the sign-off read port input setup 5 ps worse than this timer
# and paths into a slice's scan inputs 16 ps worse, while flat timing read
# port input hold up to 2.4 ps worse, so the targets carry those margins.
set setup_target [expr { [info exists ::env(TRIM_SETUP_TARGET_PS)] ? $::env(TRIM_SETUP_TARGET_PS) : 10.0 }]
set slice_target [expr { [info exists ::env(TRIM_SLICE_TARGET_PS)] ? $::env(TRIM_SLICE_TARGET_PS) : 25.0 }]
set hold_floor   [expr { [info exists ::env(TRIM_HOLD_FLOOR_PS)] ? $::env(TRIM_HOLD_FLOOR_PS) : 7.5 }]
# Flat timing counts the port budgets from a slice register and read the
# hold of g_port[1]'s input_entry[41] from lookup_valid[1] 11.4 ps worse
# at SS than this timer in g6 (7.9 ps from the reference register's clock,
# 2.7 ps from the capturing register's, 0.8 ps of delay), after a swap that
# this timer had held at 7.9 ps at FF and 11.2 ps at SS. So the hold
# through a changed cell at the slow corner also stays at
# TRIM_SS_HOLD_FLOOR_PS or more, or where it was.
set ss_hold_floor [expr { [info exists ::env(TRIM_SS_HOLD_FLOOR_PS)] ? $::env(TRIM_SS_HOLD_FLOOR_PS) : 14.0 }]
puts "targets: setup $setup_target ps, into a slice $slice_target ps, hold floor $hold_floor ps, at SS $ss_hold_floor ps"

# The timer's worst slacks are in seconds
proc design_slacks { } {
  return [list [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
}

# The worst hold slack at the slow corner through any of the pins, in ps
proc slow_hold { pins } {
  set worst 1e9
  foreach pin $pins {
    set path [lindex [find_timing_paths -path_delay min -corner slow -through $pin] 0]
    if { $path ne "" } {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  return $worst
}

proc slow_hold_kept { pins before } {
  return [expr { [slow_hold $pins] >= min($before, $::ss_hold_floor) - 0.1 }]
}

proc endpoint_setup { pin } {
  return [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
}

proc target_of { endpoint } {
  set cell [get_cells -of_objects $endpoint]
  if { [get_name [get_lib_cells -of_objects $cell]] eq "horntail_slice" } {
    return $::slice_target
  }
  return $::setup_target
}

proc failing_paths { } {
  set limit [expr { max($::setup_target, $::slice_target) }]
  set paths {}
  foreach path [find_timing_paths -path_delay max -corner slow -from [all_inputs] -slack_max $limit \
                  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    if { [get_property $endpoint is_port] } {
      continue
    }
    if { [get_property $path slack] < [target_of $endpoint] } {
      lappend paths [get_full_name $endpoint]
    }
  }
  return $paths
}

# Paths are asked for again after every change, since an edit of the
# netlist leaves the timer's path objects stale
proc input_path { endpoint } {
  return [lindex [find_timing_paths -path_delay max -corner slow -from [all_inputs] -to [get_pins $endpoint]] 0]
}

# Combinational cells along a path, each by its output pin
proc path_outputs { path } {
  set outputs {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
      continue
    }
    if { ![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_sequential] } {
      lappend outputs $pin
    }
  }
  return $outputs
}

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

proc upstream_kept { before after } {
  foreach old $before new $after {
    if { $old ne "" && $new ne "" && $new < min($old, 40.0) - 0.1 } {
      return 0
    }
  }
  return 1
}

# Other sizes and threshold voltages of a cell's own function. A cell of
# more than TRIM_AREA_GROWTH times the area is left out: in a trial a BUFx24
# in place of a BUFx4 was moved far enough in legalization to lose 8 ps
# after routing.
set area_growth [expr { [info exists ::env(TRIM_AREA_GROWTH)] ? $::env(TRIM_AREA_GROWTH) : 2.5 }]
proc like_masters { master } {
  if { ![regexp {^(.+)x([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $master -> kind drive vt] } {
    return {}
  }
  set limit [expr { $::area_growth * [get_property [lindex [get_lib_cells */$master] 0] area] }]
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_*] {
    set name [get_name $lib_cell]
    if { $name ne $master && [regexp {^.+x[0-9]+f?_ASAP7_75t_(L|R|SL)$} $name]
         && [get_property $lib_cell area] <= $limit } {
      lappend found $name
    }
  }
  return [lsort -unique $found]
}

set changed {}
set start [design_slacks]

# Every cell's master and place at the start, so that a cell changed by a
# step that does not list it is found before placement
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A cell on a trunk that fans out to many port registers is held back by
# the register with the least hold, which is often not the one that misses
# setup. Before a swap is tried, each other register whose hold through the
# cell is under the floor plus TRIM_PAD_MARGIN_PS, and which has at least
# 40 ps of setup, gets a buffer in front of its input pin. The pads are
# taken out again when no swap of the cell is kept.
set pad_margin [expr { [info exists ::env(TRIM_PAD_MARGIN_PS)] ? $::env(TRIM_PAD_MARGIN_PS) : 8.0 }]
set pad_count 0
# A pad after a swap needs the room of a BUFx2 at SS, about 30 ps
set swap_pad_room [expr { [info exists ::env(TRIM_SWAP_PAD_ROOM_PS)] ? $::env(TRIM_SWAP_PAD_ROOM_PS) : 30.0 }]
proc pad_hold_branches { out endpoint } {
  set pads {}
  set limit [expr { $::hold_floor + $::pad_margin }]
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -through $out -slack_max $limit \
                  -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -path_delay min -corner slow -through $out \
                  -slack_max [expr { $::ss_hold_floor + $::pad_margin }] \
                  -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    if { $name eq [get_full_name $endpoint] || [get_property $pin is_port] } {
      continue
    }
    if { [get_property $pin slack_max] < 40.0 } {
      continue
    }
    incr ::pad_count
    set inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
                -buffer_name trim_pad_$::pad_count -net_name trim_pad_net_$::pad_count]
    lappend pads [get_full_name $inst]
  }
  return $pads
}

# The endpoint's own hold can be held back by another input of a cell on
# its path, such as a mux whose other data input comes from another port
# through hold buffers (g5: lookup_agent[14] into the OA222 before
# g_port[4]'s input_entry[6] with 4.0 ps of hold, while the setup path from
# lookup_valid[4] through the same cell had 27.6 ps). Before a swap is
# tried, each hold path into the endpoint through the cell that is under
# the floor plus the margin gets a buffer at its last input pin off the
# setup path, up to four, where that pin keeps at least 40 ps of setup. The
# pads are taken out again with the others when no swap is kept.
proc pad_own_side { out endpoint { room 40.0 } } {
  set limit [expr { $::hold_floor + $::pad_margin }]
  set endpoint_name [get_full_name $endpoint]
  set out_name [get_full_name $out]
  set pads {}
  for { set step 0 } { $step < 4 } { incr step } {
    set endpoint [get_pins $endpoint_name]
    set shared {}
    foreach point [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] points] {
      lappend shared [get_full_name [get_property $point pin]]
    }
    set path [lindex [find_timing_paths -path_delay min -corner fast -through [get_pins $out_name] -to $endpoint \
                        -slack_max $limit] 0]
    if { $path eq "" } {
      break
    }
    set side ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] ne "input" } {
        continue
      }
      if { [lsearch -exact $shared [get_full_name $pin]] < 0 } {
        set side $pin
      }
    }
    if { $side eq "" } {
      break
    }
    # The other inputs of the same cell on the same net take the pad too
    set cell [get_cells -of_objects $side]
    set net  [get_nets -of_objects $side]
    set loads {}
    set worst_room 1e9
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if { [get_full_name [get_cells -of_objects $pin]] eq [get_full_name $cell] } {
        lappend loads $pin
        set worst_room [expr { min($worst_room, [get_property $pin slack_max]) }]
      }
    }
    if { $worst_room < $room } {
      break
    }
    incr ::pad_count
    set inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
                -buffer_name trim_pad_$::pad_count -net_name trim_pad_net_$::pad_count]
    lappend pads [get_full_name $inst]
  }
  return $pads
}

# Where the side branch has too little setup for a pad (g5's lookup_agent
# [14] branch kept 15.8 ps, and a BUFx2 takes about 30 ps at SS), the
# buffers on it that the setup path does not share are swapped instead, one
# at a time, for the size or threshold voltage of their own function that
# gains the most hold at the endpoint while that branch keeps its setup
# target: each picosecond of hold at FF costs about two of setup at SS
# there. The swaps are undone when no swap on the setup path is kept.
proc slow_own_side { out endpoint } {
  set limit [expr { $::hold_floor + $::pad_margin }]
  set endpoint_name [get_full_name $endpoint]
  set out_name [get_full_name $out]
  set slowed {}
  for { set step 0 } { $step < 4 } { incr step } {
    set endpoint [get_pins $endpoint_name]
    set shared {}
    foreach point [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] points] {
      lappend shared [get_full_name [get_property $point pin]]
    }
    set path [lindex [find_timing_paths -path_delay min -corner fast -through [get_pins $out_name] -to $endpoint \
                        -slack_max $limit] 0]
    if { $path eq "" } {
      break
    }
    set hold_start [get_property $path slack]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output"
           || [lsearch -exact $shared [get_full_name $pin]] >= 0 } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [get_property [get_lib_cells -of_objects $cell] is_buffer] } {
        lappend cells [get_full_name $cell]
      }
    }
    set best_cell ""
    set best_hold $hold_start
    foreach name $cells {
      set cell [get_cells $name]
      set master [get_name [get_lib_cells -of_objects $cell]]
      set upstream [upstream_slacks $cell]
      foreach candidate [like_masters $master] {
        replace_cell $cell $candidate
        set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $endpoint_name]] 0] slack]
        set room [get_property [get_pins -of_objects $cell -filter "direction==output"] slack_max]
        if { $hold > $best_hold + 0.3 && $room >= $::setup_target && [upstream_kept $upstream [upstream_slacks $cell]] } {
          set best_cell $name
          set best_master $candidate
          set best_from $master
          set best_hold $hold
        }
      }
      replace_cell $cell $master
    }
    if { $best_cell eq "" } {
      break
    }
    replace_cell [get_cells $best_cell] $best_master
    lappend slowed [list $best_cell $best_from $best_master]
    if { $best_hold >= $limit } {
      break
    }
  }
  return $slowed
}

# The swaps of one cell on a setup path: the best master, its setup at
# the endpoint, and whether a swap that gained setup was refused only for
# the hold through the cell
proc try_swaps { cell out_name endpoint_name slack } {
  set out [get_pins $out_name]
  set endpoint [get_pins $endpoint_name]
  set master [get_name [get_lib_cells -of_objects $cell]]
  set best $master
  set best_slack $slack
  set blocked 0
  set best_pads {}
  set cell_name [get_full_name $cell]
  set hold_before [get_property $out slack_min]
  set ss_before [slow_hold [list $out]]
  set upstream [upstream_slacks $cell]
  lassign [design_slacks] setup_before hold_design
  foreach candidate [like_masters $master] {
    replace_cell $cell $candidate
    set trial [endpoint_setup $endpoint]
    if { $trial <= $best_slack + 0.3 } {
      continue
    }
    lassign [design_slacks] setup hold
    if { $setup < min($setup_before, $trial) - 0.1 || ![upstream_kept $upstream [upstream_slacks $cell]] } {
      continue
    }
    if { [get_property $out slack_min] < min($hold_before, $::hold_floor) - 0.1
         || ![slow_hold_kept [list $out] $ss_before]
         || $hold < min($hold_design, $::hold_floor) - 0.1 } {
      set blocked 1
      if { [llength $best_pads] > 0 } {
        continue
      }
      # With the faster cell in place, the side branch may have gained the
      # setup room for a pad that gives its hold back (section 3.9 of
      # runs/grade_1150.rst)
      set cell_name [get_full_name $cell]
      set pads [pad_own_side [get_pins $out_name] [get_pins $endpoint_name] $::swap_pad_room]
      set cell [get_cells $cell_name]
      set out [get_pins $out_name]
      set endpoint [get_pins $endpoint_name]
      set trial [endpoint_setup $endpoint]
      lassign [design_slacks] setup hold
      if { [llength $pads] > 0 && $trial > $best_slack + 0.3 && $setup >= min($setup_before, $trial) - 0.1
           && [get_property $out slack_min] >= min($hold_before, $::hold_floor) - 0.1
           && [slow_hold_kept [list $out] $ss_before]
           && $hold >= min($hold_design, $::hold_floor) - 0.1 } {
        set best $candidate
        set best_slack $trial
        set best_pads $pads
        # Later candidates are tried against this one's pads
        continue
      }
      if { [llength $pads] > 0 } {
        remove_buffers $pads
      }
      set cell [get_cells $cell_name]
      set out [get_pins $out_name]
      set endpoint [get_pins $endpoint_name]
      continue
    }
    # A candidate timed with earlier pads in place keeps them
    set best $candidate
    set best_slack $trial
  }
  replace_cell $cell $best
  return [list $best $best_slack $blocked $best_pads]
}

# ---- Cell swaps --------------------------------------------------------
# A swap is kept where it gains setup at the endpoint, keeps the hold slack
# through the cell at the floor or where it was, takes no setup from the
# paths through its drivers, and makes neither worst slack of the design
# worse.
set swapped 0
for { set round 1 } { $round <= 3 } { incr round } {
  set paths [failing_paths]
  puts "swap round $round: [llength $paths] endpoints under target"
  if { [llength $paths] == 0 } {
    break
  }
  set round_swaps 0
  foreach endpoint_name $paths {
    set endpoint [get_pins $endpoint_name]
    set target [target_of $endpoint]
    foreach out_name [lmap pin [path_outputs [input_path $endpoint_name]] { get_full_name $pin }] {
      set out [get_pins $out_name]
      set endpoint [get_pins $endpoint_name]
      set slack [endpoint_setup $endpoint]
      if { $slack >= $target } {
        break
      }
      set cell [get_cells -of_objects $out]
      set master [get_name [get_lib_cells -of_objects $cell]]
      set best $master
      set best_slack $slack
      set pads [pad_hold_branches $out $endpoint]
      set out [get_pins $out_name]
      set endpoint [get_pins $endpoint_name]
      set pads [concat $pads [pad_own_side $out $endpoint]]
      set slowed {}
      lassign [try_swaps $cell $out_name $endpoint_name $slack] best best_slack blocked swap_pads
      if { $best eq $master && $blocked } {
        set slowed [slow_own_side [get_pins $out_name] [get_pins $endpoint_name]]
        if { [llength $slowed] > 0 } {
          lassign [try_swaps $cell $out_name $endpoint_name $slack] best best_slack blocked swap_pads
        }
      }
      set pads [concat $pads $swap_pads]
      set out [get_pins $out_name]
      set endpoint [get_pins $endpoint_name]
      replace_cell $cell $best
      if { $best eq $master } {
        if { [llength $pads] > 0 } {
          remove_buffers $pads
        }
        foreach change [lreverse $slowed] {
          lassign $change name from to
          replace_cell [get_cells $name] $from
        }
      } else {
        foreach pad $pads {
          lappend changed $pad
          puts "hold pad $pad for [get_full_name $cell]"
        }
        foreach change $slowed {
          lassign $change name from to
          lappend changed $name
          puts "side swap $name $from to $to for [get_full_name $cell]"
        }
      }
      if { $best ne $master } {
        incr swapped
        incr round_swaps
        lappend changed [get_full_name $cell]
        puts [format "swap %s: %s %s to %s, setup %.1f to %.1f ps, hold through it %.1f ps" \
                [get_full_name $endpoint] [get_full_name $cell] $master $best $slack $best_slack \
                [get_property $out slack_min]]
      }
    }
  }
  if { $round_swaps == 0 } {
    break
  }
}
puts "cells swapped: $swapped"

# ---- Hold buffer removal -----------------------------------------------
# Paths still under target lose hold buffers, those that repair named
# hold* or eco_hold_*, one at a time. A removal that misses any condition
# of the swaps above is undone by a buffer of the same cell at the same
# loads.
set removed {}
set reroute_pins {}
proc hold_buffers { path } {
  set cells {}
  foreach out [path_outputs $path] {
    set cell [get_cells -of_objects $out]
    if { [regexp {^(eco_)?hold[0-9_]} [get_full_name $cell]]
         && [get_property [get_lib_cells -of_objects $cell] is_buffer] } {
      lappend cells $cell
    }
  }
  return $cells
}

# A hold buffer after a mux often serves only the hold of the mux's other
# inputs. Once it is taken out, each hold path through its place that falls
# under the floor gets a buffer on its own side branch, at the last input
# pin that the setup path does not share, up to four such pads.
proc pad_side_branches { driver endpoint limit } {
  set setup_path [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0]
  set shared {}
  foreach point [get_property $setup_path points] {
    lappend shared [get_full_name [get_property $point pin]]
  }
  set pads {}
  for { set step 0 } { $step < 4 } { incr step } {
    set paths [find_timing_paths -path_delay min -corner fast -through $driver -slack_max $limit \
                 -group_path_count 4 -endpoint_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      break
    }
    set side ""
    foreach point [get_property [lindex $paths 0] points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] ne "input" } {
        continue
      }
      if { [lsearch -exact $shared [get_full_name $pin]] < 0 } {
        set side $pin
      }
    }
    if { $side eq "" } {
      break
    }
    incr ::pad_count
    set inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $side] \
                -buffer_name trim_pad_$::pad_count -net_name trim_pad_net_$::pad_count]
    lappend pads [get_full_name $inst]
  }
  return $pads
}

for { set round 1 } { $round <= 3 } { incr round } {
  set paths [failing_paths]
  puts "removal round $round: [llength $paths] endpoints under target"
  if { [llength $paths] == 0 } {
    break
  }
  set round_removals 0
  foreach endpoint_name $paths {
    set endpoint [get_pins $endpoint_name]
    set target [target_of $endpoint]
    foreach cell_name [lmap cell [hold_buffers [input_path $endpoint_name]] { get_full_name $cell }] {
      set cell [get_cells -quiet $cell_name]
      if { $cell eq "" } {
        continue
      }
      set endpoint [get_pins $endpoint_name]
      set slack [endpoint_setup $endpoint]
      if { $slack >= $target } {
        break
      }
      set name   [get_full_name $cell]
      set master [get_name [get_lib_cells -of_objects $cell]]
      set input  [get_pins -of_objects $cell -filter "direction==input"]
      set output [get_pins -of_objects $cell -filter "direction==output"]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
      if { [llength $driver] != 1 } {
        continue
      }
      set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
      set hold_before [get_property $output slack_min]
      set ss_before [slow_hold [list $output]]
      lassign [design_slacks] setup_before hold_design
      remove_buffers [list $name]
      if { [$block findInst $name] ne "NULL" } {
        error "buffer $name was not removed"
      }
      set hold_needed [expr { min($hold_before, $hold_floor) - 0.1 }]
      set pads [pad_side_branches $driver $endpoint $hold_needed]
      set trial [endpoint_setup $endpoint]
      lassign [design_slacks] setup hold
      set hold_after [get_property $driver slack_min]
      if { $trial > $slack + 0.3 && $hold_after >= min($hold_before, $hold_floor) - 0.1
           && [slow_hold_kept [list $driver] $ss_before]
           && $setup >= min($setup_before, $trial) - 0.1 && $hold >= min($hold_design, $hold_floor) - 0.1 } {
        incr round_removals
        lappend removed $name
        lappend reroute_pins [get_full_name $driver]
        puts [format "remove %s: %s %s, setup %.1f to %.1f ps, hold at its driver %.1f ps" \
                [get_full_name $endpoint] $name $master $slack $trial $hold_after]
        foreach pad $pads {
          lappend changed $pad
          puts "  side pad $pad"
        }
        continue
      }
      if { [llength $pads] > 0 } {
        remove_buffers $pads
      }
      set inst [insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $name \
                  -net_name ${name}_net]
      lappend changed [get_full_name $inst]
      puts [format "kept %s: setup %.1f ps, hold at its driver %.1f ps" $name $trial $hold_after]
    }
  }
  if { $round_removals == 0 } {
    break
  }
}
puts "hold buffers removed: [llength $removed]"

# ---- Early clock for listed launch registers ---------------------------
# lookup_ready leaves the core reset synchronizer's second stage, whose
# leaf buffer is among the tree's latest (488 ps at SS in g5, against 424
# ps at the port registers that this session's budgets count from). Flat
# timing counts the output budgets from a slice register, clocked earlier
# still and with less of the tree in common, and read lookup_ready[6] and
# [0] 36 ps worse than this timer: -7.4 and -5.7 ps. Each register named in
# TRIM_EARLY_REGISTERS is clocked through a buffer of its own from the net
# ahead of its leaf buffer (useful skew). The sign-off bounds the skew of
# port registers at 5% of the period (43.45 ps), and g6's first run, with
# the register on that net directly (53.5 ps earlier at SS), failed it by
# 5.3 ps; so the buffer is the fastest of those tried whose arrival is at
# most TRIM_EARLY_SHIFT_PS (30 ps) earlier than before. Each hold path from it that falls under
# the floor plus the margin at FF gets a buffer at its endpoint, up to
# eight, where that pin keeps at least 40 ps of setup. The move is kept
# where it gains output slack, takes no setup from the design and leaves
# the register's hold at the floor or where it was; otherwise it is undone.
# The sign-off times the register's hold in every mode.
set early_registers [expr { [info exists ::env(TRIM_EARLY_REGISTERS)] ? $::env(TRIM_EARLY_REGISTERS)
                            : [list {u_core_reset.u_reset_sync.u_sync.second_stage$_DFF_P_}] }]

set early_shift [expr { [info exists ::env(TRIM_EARLY_SHIFT_PS)] ? $::env(TRIM_EARLY_SHIFT_PS) : 30.0 }]
set early_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
                   BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

proc output_setup { } {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -to [all_outputs] -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

proc register_hold { name } {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack ne "INF" } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

foreach name $early_registers {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "early clock: no register $name"
  }
  set clk_iterm [$inst findITerm CLK]
  set leaf [$clk_iterm getNet]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  if { ![string match clkbuf_leaf_* [$leaf_driver getName]] } {
    puts "early clock $name: already on [$leaf getName], driven by [$leaf_driver getName]"
    continue
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set arrival_before [expr { [get_property [get_pins $name/CLK] arrival_max_rise] }]
  set output_before [output_setup]
  set hold_before [register_hold $name]
  set register_outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  set ss_before [slow_hold $register_outputs]
  lassign [design_slacks] setup_before hold_design
  $clk_iterm disconnect
  $clk_iterm connect $parent
  set clock_buffer [insert_buffer -buffer_cell [lindex $early_buffers 0] -load_pins [list [get_pins $name/CLK]] \
                      -buffer_name trim_early_clock -net_name trim_early_clock_net]
  set clock_buffer_name [get_full_name $clock_buffer]
  set best_master ""
  set best_arrival 1e9
  foreach master $early_buffers {
    replace_cell [get_cells $clock_buffer_name] $master
    set arrival [expr { [get_property [get_pins $name/CLK] arrival_max_rise] }]
    puts [format "  early clock buffer %s: arrival %.1f ps" $master $arrival]
    if { $arrival >= $arrival_before - $early_shift && $arrival < $best_arrival } {
      set best_master $master
      set best_arrival $arrival
    }
  }
  if { $best_master eq "" } {
    remove_buffers [list $clock_buffer_name]
    $clk_iterm disconnect
    $clk_iterm connect $leaf
    puts "early clock $name: no buffer keeps the shift within $early_shift ps, undone"
    continue
  }
  replace_cell [get_cells $clock_buffer_name] $best_master
  set arrival_after [expr { [get_property [get_pins $name/CLK] arrival_max_rise] }]
  set limit [expr { $hold_floor + $pad_margin }]
  set pads {}
  for { set step 0 } { $step < 8 } { incr step } {
    set path [lindex [find_timing_paths -path_delay min -corner fast -from [get_pins $name/CLK] -slack_max $limit] 0]
    if { $path eq "" } {
      break
    }
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] || [get_property $pin slack_max] < 40.0 } {
      break
    }
    incr pad_count
    set pad [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
               -buffer_name trim_pad_$pad_count -net_name trim_pad_net_$pad_count]
    lappend pads [get_full_name $pad]
  }
  set output_after [output_setup]
  set hold_after [register_hold $name]
  lassign [design_slacks] setup hold
  puts [format "early clock %s: %s to %s, arrival %.1f to %.1f ps, output setup %.1f to %.1f ps, hold from it %.1f to %.1f ps, %d pads" \
          $name [$leaf getName] [$parent getName] $arrival_before $arrival_after $output_before $output_after \
          $hold_before $hold_after [llength $pads]]
  if { $output_after > $output_before + 1.0 && $hold_after >= min($hold_before, $hold_floor) - 0.1
       && [slow_hold_kept [get_pins -of_objects [get_cells $name] -filter "direction==output"] $ss_before]
       && $setup >= $setup_before - 0.1 && $hold >= min($hold_design, $hold_floor) - 0.1 } {
    foreach pad $pads {
      lappend changed $pad
      puts "  early clock pad $pad"
    }
    lappend changed $clock_buffer_name
    puts "  early clock buffer $clock_buffer_name $best_master"
    lappend reroute_pins $name/CLK [get_full_name [get_pins -of_objects [get_cells [$leaf_driver getName]] -filter "direction==output"]]
    continue
  }
  if { [llength $pads] > 0 } {
    remove_buffers $pads
  }
  remove_buffers [list $clock_buffer_name]
  $clk_iterm disconnect
  $clk_iterm connect $leaf
  puts "early clock $name: undone"
}

# ---- Late clock for a slice -------------------------------------------
# A slice input that stays under the slice target after the swaps is a scan
# input crossing the die (g7: scan_in[8] into g_slice[2]'s scan_in[0], three
# BUFx12f at their largest size over 262 um, -3.3 ps in the sign-off). The
# slice's clock pin is driven by a tap buffer of its own on the trunk, and a
# slower master of that buffer clocks the whole slice later: its inputs
# gain, and more than the shift, since the slice's setup arcs fall with the
# slower clock edge, while its outputs lose. On g7 the slice's outputs had
# 76 ps of setup and its inputs 74 ps of hold at FF. So for each slice whose
# worst input is under the slice target, the tap buffer is swapped for the
# master of its own function that reaches the target with the least shift,
# or else gives the most input setup, with the slice's clock arrival at SS
# at most TRIM_SLICE_LATE_PS later (flat timing counts the port budgets
# from the register nearest the mean arrival of every register, a fifth of
# them in each slice, so a shift moves its reference by about a fifth of
# it), the slice's outputs keeping TRIM_SLICE_OUT_ROOM_PS of setup, the
# hold into and out of the slice at the floors at FF and SS or where it was,
# and neither worst slack of the design worse. The slice's clock pins moved
# are listed in the specification; the sign-off's slack check times every
# path into and out of the slice in every mode.
set slice_late [expr { [info exists ::env(TRIM_SLICE_LATE_PS)] ? $::env(TRIM_SLICE_LATE_PS) : 12.0 }]
set slice_out_room [expr { [info exists ::env(TRIM_SLICE_OUT_ROOM_PS)] ? $::env(TRIM_SLICE_OUT_ROOM_PS) : 40.0 }]

proc worst_slack { kind corner args } {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner {*}$args -group_path_count 1 -sort_by_slack] 0]
  if { $path eq "" } {
    return 1e9
  }
  return [get_property $path slack]
}

# Input setup, output setup, input hold at FF and SS, output hold at FF and
# SS of a slice instance
proc slice_slacks { slice } {
  set ins  [get_pins -of_objects [get_cells $slice] -filter "direction==input"]
  set outs [get_pins -of_objects [get_cells $slice] -filter "direction==output"]
  return [list [worst_slack max slow -to $ins] [worst_slack max slow -through $outs] \
               [worst_slack min fast -to $ins] [worst_slack min slow -to $ins] \
               [worst_slack min fast -through $outs] [worst_slack min slow -through $outs]]
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "horntail_slice" } {
    continue
  }
  set slice [$inst getName]
  lassign [slice_slacks $slice] in_setup out_setup in_hold in_hold_ss out_hold out_hold_ss
  if { $in_setup >= $slice_target } {
    continue
  }
  set clock_pin [get_pins $slice/core_clk]
  set clock_net [get_nets -of_objects $clock_pin]
  set tap [get_pins -quiet -of_objects $clock_net -filter "direction==output"]
  set loads [get_pins -of_objects $clock_net -filter "direction==input"]
  if { [llength $tap] != 1 || [llength $loads] != 1
       || ![get_property [get_lib_cells -of_objects [get_cells -of_objects $tap]] is_buffer] } {
    puts "late clock $slice: its clock pin has no tap buffer of its own"
    continue
  }
  set tap_name [get_full_name [get_cells -of_objects $tap]]
  set tap_master [get_name [get_lib_cells -of_objects [get_cells $tap_name]]]
  # A tap already swapped by an earlier pass keeps its master, so that the
  # shift stays within the bound of the first
  if { [string match trim_late_clock_* $tap_name] } {
    puts "late clock $slice: already on $tap_name ($tap_master)"
    continue
  }
  set arrival_before [get_property $clock_pin arrival_max_rise]
  lassign [design_slacks] setup_before hold_design
  set best ""
  set best_key {}
  foreach candidate [like_masters $tap_master] {
    replace_cell [get_cells $tap_name] $candidate
    set arrival [get_property [get_pins $slice/core_clk] arrival_max_rise]
    lassign [slice_slacks $slice] trial_in trial_out trial_hold trial_hold_ss trial_out_hold trial_out_hold_ss
    lassign [design_slacks] setup hold
    puts [format "  late clock %s %s: arrival %.1f ps, inputs %.1f, outputs %.1f ps" $slice $candidate $arrival $trial_in $trial_out]
    if { $arrival <= $arrival_before || $arrival > $arrival_before + $slice_late
         || $trial_in <= $in_setup + 0.3 || $trial_out < min($out_setup, $slice_out_room)
         || $trial_hold < min($in_hold, $hold_floor) - 0.1 || $trial_hold_ss < min($in_hold_ss, $ss_hold_floor) - 0.1
         || $trial_out_hold < min($out_hold, $hold_floor) - 0.1 || $trial_out_hold_ss < min($out_hold_ss, $ss_hold_floor) - 0.1
         || $setup < $setup_before - 0.1 || $hold < min($hold_design, $hold_floor) - 0.1 } {
      continue
    }
    # The least shift that reaches the target, or else the most input setup
    if { $trial_in >= $slice_target } {
      set key [list 1 [expr { -$arrival }]]
    } else {
      set key [list 0 $trial_in]
    }
    if { $best eq "" || [lindex $key 0] > [lindex $best_key 0]
         || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1]) } {
      set best $candidate
      set best_key $key
    }
  }
  if { $best eq "" } {
    replace_cell [get_cells $tap_name] $tap_master
    puts "late clock $slice: no master of $tap_name keeps the conditions, unchanged"
    continue
  }
  replace_cell [get_cells $tap_name] $best
  lassign [slice_slacks $slice] in_after out_after
  set new_name trim_late_clock_[regsub -all {[^A-Za-z0-9]+} [lindex [split $slice .] 0] _]
  set new_name [string trimright $new_name _]
  if { ![[$block findInst $tap_name] rename $new_name] } {
    error "late clock $slice: $tap_name could not be named $new_name"
  }
  lappend changed $new_name
  puts [format "late clock %s: %s %s to %s as %s, arrival %.1f to %.1f ps, inputs %.1f to %.1f ps, outputs %.1f to %.1f ps" \
          $slice $tap_name $tap_master $best $new_name $arrival_before \
          [get_property [get_pins $slice/core_clk] arrival_max_rise] $in_setup $in_after $out_setup $out_after]
}

# ---- Late clock for a port register -----------------------------------
# A register of the top whose port input stays under the target after the
# swaps is clocked later through a buffer of its own between its leaf buffer
# and its clock pin (g9: lookup_valid[4] into g_port[4]'s ready_q, -4.0 ps,
# clocked 58 ps before the budget's reference and with 71 ps of setup on
# its output). The buffer is the master that reaches the target with the
# least shift, or else gives the most setup, with the register's clock
# arrival at SS at most TRIM_REGISTER_LATE_PS later, the paths from it
# keeping TRIM_SLICE_OUT_ROOM_PS of setup or what they had, its hold at the
# floors at FF and SS or where it was, and neither worst slack of the design
# worse. The registers moved are listed in the specification; the sign-off
# bounds the skew of the port registers and times every path in every mode.
set register_late [expr { [info exists ::env(TRIM_REGISTER_LATE_PS)] ? $::env(TRIM_REGISTER_LATE_PS) : 20.0 }]
set late_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
                  BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}

foreach endpoint [failing_paths] {
  set pin [get_pins $endpoint]
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $name]
  if { [[$inst getMaster] getName] eq "horntail_slice" || [$inst findITerm CLK] eq "NULL" } {
    continue
  }
  set clk_iterm [$inst findITerm CLK]
  set leaf [$clk_iterm getNet]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  if { ![string match clkbuf_leaf_* [$leaf_driver getName]] } {
    puts "late clock $name: already on [$leaf getName], driven by [$leaf_driver getName]"
    continue
  }
  set slack_before [endpoint_setup $pin]
  set arrival_before [get_property [get_pins $name/CLK] arrival_max_rise]
  set from_before [worst_slack max slow -from [get_pins $name/CLK]]
  set hold_before [get_property $pin slack_min]
  set ss_before [slow_hold [list $pin]]
  lassign [design_slacks] setup_before hold_design
  set clock_buffer [insert_buffer -buffer_cell [lindex $late_buffers 0] -load_pins [list [get_pins $name/CLK]] \
                      -buffer_name trim_late_clock -net_name trim_late_clock_net]
  set clock_buffer_name [get_full_name $clock_buffer]
  set best ""
  set best_key {}
  foreach master $late_buffers {
    replace_cell [get_cells $clock_buffer_name] $master
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set trial [endpoint_setup $pin]
    set from [worst_slack max slow -from [get_pins $name/CLK]]
    set hold [get_property $pin slack_min]
    lassign [design_slacks] setup hold_all
    puts [format "  late clock %s %s: arrival %.1f ps, setup %.1f, from it %.1f, hold %.1f ps" \
            $name $master $arrival $trial $from $hold]
    if { $arrival <= $arrival_before || $arrival > $arrival_before + $register_late
         || $trial <= $slack_before + 0.3 || $from < min($from_before, $slice_out_room)
         || $hold < min($hold_before, $hold_floor) - 0.1 || ![slow_hold_kept [list $pin] $ss_before]
         || $setup < min($setup_before, $trial) - 0.1 || $hold_all < min($hold_design, $hold_floor) - 0.1 } {
      continue
    }
    if { $trial >= $setup_target } {
      set key [list 1 [expr { -$arrival }]]
    } else {
      set key [list 0 $trial]
    }
    if { $best eq "" || [lindex $key 0] > [lindex $best_key 0]
         || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1]) } {
      set best $master
      set best_key $key
    }
  }
  if { $best eq "" } {
    remove_buffers [list $clock_buffer_name]
    puts "late clock $name: no buffer keeps the conditions, undone"
    continue
  }
  replace_cell [get_cells $clock_buffer_name] $best
  set new_name [string trimright trim_late_clock_[regsub -all {[^A-Za-z0-9]+} $name _] _]
  if { ![[$block findInst $clock_buffer_name] rename $new_name] } {
    error "late clock $name: $clock_buffer_name could not be named $new_name"
  }
  lappend changed $new_name
  lappend reroute_pins $name/CLK [get_full_name [get_pins -of_objects [get_cells [$leaf_driver getName]] -filter "direction==output"]]
  puts [format "late clock %s: %s as %s, arrival %.1f to %.1f ps, setup %.1f to %.1f ps, from it %.1f to %.1f ps" \
          $name $best $new_name $arrival_before [get_property [get_pins $name/CLK] arrival_max_rise] \
          $slack_before [endpoint_setup $pin] $from_before [worst_slack max slow -from [get_pins $name/CLK]]]
}

foreach endpoint [failing_paths] {
  puts [format "under target %s: %.1f ps" $endpoint [endpoint_setup [get_pins $endpoint]]]
}
report_summary "after trimming, before routing"

# ---- Placement ---------------------------------------------------------
# Only the fill next to a changed cell is taken out, so the rest of the
# fill pattern stays as it was. A cell whose master or place differs from
# the start and that no step listed is counted as changed too. Fill that
# the edits pushed aside is taken out and placed again with the rest: in
# one run three fill cells of pass 3 had moved 0.27 um onto a port buffer.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name]
       && [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]
       && [lsearch -exact $changed $name] < 0 } {
    puts "changed without a listing: $name [dict get $start_cells $name] to [[$inst getMaster] getName] [$inst getLocation]"
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      odb::dbInst_destroy $inst
    } else {
      lappend changed $name
    }
  }
}
set changed [lmap name [lsort -unique $changed] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  set inst
}]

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
foreach pin $reroute_pins {
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
  if { $net ne "NULL" && [lsearch -exact $touched $net] < 0 } {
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

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_summary after
foreach endpoint [failing_paths] {
  puts [format "under target after routing %s: %.1f ps" $endpoint [endpoint_setup [get_pins $endpoint]]]
}
check_antennas
