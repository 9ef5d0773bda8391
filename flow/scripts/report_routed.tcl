# ============================================================================
# report_routed.tcl
# Extracted timing of a routed stage at both corners
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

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
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ---- Summary -----------------------------------------------------------
# Setup is worst at the slow corner and hold at the fast one
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# ---- Worst paths -------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1

# ---- Named stages ------------------------------------------------------
# STAGES holds triples as in report_placed.tcl
foreach { stage from to } $::env(STAGES) {
  set ends [get_pins -quiet -hierarchical $to]
  if { [llength $ends] == 0 } {
    puts "stage $stage: nothing matches $to"
    continue
  }
  puts "stage $stage"
  if { $from eq "-" } {
    report_checks -path_delay max -corner slow -to $ends -digits 1 -fields {fanout}
  } else {
    set starts [concat [get_ports -quiet $from] [get_pins -quiet -hierarchical $from]]
    report_checks -path_delay max -corner slow -from $starts -to $ends -digits 1 -fields {fanout}
  }
}
