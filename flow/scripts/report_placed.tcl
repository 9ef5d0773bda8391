# ============================================================================
# report_placed.tcl
# Placed timing, cell counts and stage paths at SS
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# ---- Slow corner libraries ---------------------------------------------
foreach vt { LVT RVT SLVT } {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2201*.lib* \
                     $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $file
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}

read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ---- Summary -----------------------------------------------------------
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] } {
    dict incr counts $flavour
  }
  if { [string match SDFH* $master] } {
    dict incr counts scan_flops
  }
  if { [string match ICG* $master] } {
    dict incr counts clock_gates
  }
}
puts "cell counts: $counts"
if { [dict exists $counts SL] } {
  puts [format "SLVT share: %.1f%%" [expr { 100.0 * [dict get $counts SL] / [dict get $counts cells] }]]
}

# ---- Worst paths -------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# ---- Named stages ------------------------------------------------------
# STAGES holds triples: a stage name, a pattern of start pins or ports (or
# a dash for any), and a pattern of end pins.
foreach { stage from to } $::env(STAGES) {
  set ends [get_pins -quiet -hierarchical $to]
  set starts {}
  if { $from ne "-" } {
    set starts [concat [get_ports -quiet $from] [get_pins -quiet -hierarchical $from]]
  }
  if { [llength $ends] == 0 || ($from ne "-" && [llength $starts] == 0) } {
    puts "stage $stage: nothing matches $from to $to"
    continue
  }
  puts "stage $stage"
  if { $from eq "-" } {
    report_checks -path_delay max -to $ends -digits 1 -fields {fanout}
  } else {
    report_checks -path_delay max -from $starts -to $ends -digits 1 -fields {fanout}
  }
}
