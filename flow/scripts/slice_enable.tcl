# ============================================================================
# slice_enable.tcl
# Slice port buffers and scan enable drive after repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Scan enable tree --------------------------------------------------
# The flow holds scan_en constant, so its repair leaves the buffers it put
# into the scan_en tree at any size. A BUFx2 there drove 16 loads over 70
# um and the sign-off read 366 ps of slew against 320 (g9, 1150 MHz slice).
# Every buffer or inverter of the tree whose loads lie more than 30 um from
# it is sized to the x8 cell of its function.
set tree_sized 0
set sized {}
set nets [list [get_nets -of_objects [get_ports scan_en]]]
set seen {}
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set lib_cell [get_lib_cells -of_objects $cell]
    if { [lsearch -exact $seen $name] >= 0
         || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) } {
      continue
    }
    lappend seen $name
    set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    lappend nets $out
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set far 0
    foreach load [get_pins -quiet -of_objects $out -filter "direction==input"] {
      lassign [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation] load_x load_y
      set far [expr { max($far, abs($load_x - $x) + abs($load_y - $y)) }]
    }
    if { $far <= 30 * $dbu } {
      continue
    }
    set master [expr { [get_property $lib_cell is_buffer] ? "BUFx8_ASAP7_75t_R" : "INVx8_ASAP7_75t_R" }]
    if { [get_name $lib_cell] ne $master } {
      replace_cell $cell $master
      lappend sized $name
      incr tree_sized
      puts "scan enable driver $name sized to $master, loads up to [expr { $far / $dbu }] um away"
    }
  }
}

# ---- Port buffers ------------------------------------------------------
# The repair can fold a port's input buffer into the logic behind it, and
# the sign-off wants every input port to meet a buffer or inverter alone
# (g9: lane_line[33] on an inverter and an AND gate). Each such port gets a
# buffer of its own, and the port net and buffer are kept from later repair.
set port_buffers 0
foreach port [all_inputs] {
  if { [get_name $port] eq "core_clk" } {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if { $net eq "" } {
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if { [llength $loads] == 0 } {
    continue
  }
  if { [llength $loads] == 1 } {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $loads]]
    if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      continue
    }
  }
  incr port_buffers
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $loads \
                -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers]
  set_dont_touch $net
  set_dont_touch $buffer
  puts "port buffer [get_full_name $buffer] for [get_name $port], [llength $loads] loads"
}

# ---- Clock-gate scan enables -------------------------------------------
# Each array clock gate takes scan_en from the registers it is grouped with,
# up to 100 um away at the macro. The flow holds scan_en constant, so its
# repair leaves that wire to a small driver, which the sign-off read at 337
# ps of slew against 320 (g9). A gate more than 40 um from its enable's
# driver gets a buffer of its own, placed at the driver.
set gate_buffers 0
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $cell]
  set gate [$block findInst $name]
  set enable [$gate findITerm SE]
  set net [$enable getNet]
  if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  lassign [$gate getLocation] gate_x gate_y
  if { abs($driver_x - $gate_x) + abs($driver_y - $gate_y) <= 40 * $dbu } {
    continue
  }
  incr gate_buffers
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [get_pins $name/SE]] \
                -buffer_name gate_enable_buffer_$gate_buffers -net_name gate_enable_net_$gate_buffers]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setLocation $driver_x $driver_y
  $inst setPlacementStatus PLACED
  set_dont_touch $buffer
  puts "gate enable buffer [get_full_name $buffer] for $name"
}

# The sized drivers are kept from later repair once the buffers are in
foreach name $sized {
  set_dont_touch [get_cells $name]
}

if { $port_buffers + $gate_buffers + $tree_sized > 0 } {
  detailed_placement
  estimate_parasitics -placement
}
