# ============================================================================
# liberty_check.tcl
# Port arcs of the slice, from its layout or its view
# ============================================================================

set side    $::env(SIDE)
set period  952.0
set load_ff $::env(LOAD_FF)

# ---- Design ------------------------------------------------------------
if { $side eq "layout" } {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set tag [dict get { slow SS typ TT fast FF } $::env(CORNER)]
  foreach vt { LVT RVT SLVT } {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2201*.lib* \
                       $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty $file
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_verilog $::env(NETLIST)
  link_design horntail_slice
  read_spef $::env(SPEF)
} else {
  read_liberty $::env(VIEW)
  read_verilog $::env(WRAPPER)
  link_design liberty_check_top
}

# ---- Constraints -------------------------------------------------------
# The views are written from the functional mode with the tree built and no
# source latency. The layout side carries the slice's own derates. The view
# side carries the global derates that the top's constraints put on every
# cell, the slice's view included, because that is how the top times it.
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
if { $side eq "layout" } {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]
}

set skipped { core_clk test_mode scan_en }
set inputs  {}
set outputs {}
foreach port [get_ports *] {
  if { [get_name $port] in $skipped } {
    continue
  }
  if { [get_property $port direction] eq "input" } {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set_input_delay  0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk $outputs
set_load $load_ff $outputs

# ---- Arcs --------------------------------------------------------------
# With zero external delays and no uncertainty each slack gives one arc:
# setup = period - slack and hold = -slack at an input, the latest and
# earliest clock-to-output = period - slack and slack at an output.
proc arc { kind port edge args } {
  set ends [find_timing_paths {*}$args]
  if { [llength $ends] == 0 } {
    puts "arc $kind [get_name $port] $edge none"
    return
  }
  set slack [get_property [lindex $ends 0] slack]
  switch $kind {
    setup - output_max { set value [expr { $::period - $slack }] }
    hold               { set value [expr { -$slack }] }
    output_min         { set value $slack }
  }
  puts [format "arc %s %s %s %.3f" $kind [get_name $port] $edge $value]
}

set count 0
foreach port $inputs {
  foreach edge { rise fall } {
    arc setup $port $edge -${edge}_from $port -path_delay max
    arc hold  $port $edge -${edge}_from $port -path_delay min
    incr count 2
  }
}
foreach port $outputs {
  foreach edge { rise fall } {
    arc output_max $port $edge -${edge}_to $port -path_delay max
    arc output_min $port $edge -${edge}_to $port -path_delay min
    incr count 2
  }
}
puts "arcs $count"
