# ============================================================================
# flat_timing.tcl
# Flat timing of the top with every slice's parasitics
# ============================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
set top_run   $::env(TOP_RUN)
set slice_run $::env(SLICE_RUN)

# ---- Inputs ------------------------------------------------------------
set inputs [list \
  $slice_run/layout/final.v $top_run/layout/final.v \
  $top_run/parasitics/$corner.spef $slice_run/parasitics/$corner.spef \
  $::env(SDC)]
set missing {}
foreach file $inputs {
  if { ![file readable $file] } {
    lappend missing $file
  }
}
if { [llength $missing] > 0 } {
  puts "flat timing $mode $corner: FAIL, missing [join $missing {, }]"
  exit 1
}

# ---- Libraries ---------------------------------------------------------
# The macros have one view, used at both corners. The kit ships a second,
# later SIMPLE_RVT view at FF, so the releases that the layout used are
# named.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt { LVT RVT SLVT } {
  foreach group { AO INVBUF OA SIMPLE SEQ } {
    lappend libraries {*}[glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_{2201*,211120}.lib*]
  }
}
if { [llength $libraries] != 15 } {
  puts "flat timing $mode $corner: FAIL, [llength $libraries] of 15 cell libraries found for $corner"
  exit 1
}
foreach lib [concat $libraries $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib] {
  read_liberty $lib
}

# ---- Netlists and parasitics -------------------------------------------
read_verilog $slice_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design horntail

set slices {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] eq "horntail_slice" } {
    lappend slices [get_full_name $cell]
  }
}
if { [llength $slices] != 4 } {
  puts "flat timing $mode $corner: FAIL, [llength $slices] slice instances linked, plan 4"
  exit 1
}

read_spef $top_run/parasitics/$corner.spef
foreach slice $slices {
  read_spef -path $slice $slice_run/parasitics/$corner.spef
}

# ---- Constraints -------------------------------------------------------
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ---- Reports -----------------------------------------------------------
report_parasitic_annotation
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# The timer answers in seconds, and with 1e30 where nothing is constrained
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
if { $setup >= 1e29 || $hold >= 1e29 } {
  puts "flat timing $mode $corner: FAIL, no constrained setup or hold path"
  exit 1
}
set setup [expr { $setup * 1e12 }]
set hold  [expr { $hold * 1e12 }]
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if { $setup < 0 || $hold < 0 } {
  puts [format "flat timing %s %s: FAIL, setup %.1f ps, hold %.1f ps over %d slices" \
    $mode $corner $setup $hold [llength $slices]]
  exit 1
}
puts [format "flat timing %s %s: PASS, setup %.1f ps, hold %.1f ps over %d slices" \
  $mode $corner $setup $hold [llength $slices]]
exit 0
