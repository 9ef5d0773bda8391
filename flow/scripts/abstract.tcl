# ============================================================================
# abstract.tcl
# A level's LEF and one corner's Liberty
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER_NAME)
set views    $::env(VIEWS)
set design   [expr { [info exists ::env(DESIGN)] ? $::env(DESIGN) : "horntail_slice" }]
set macros   [expr { [info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : "$platform/lib/NLDM/fakeram_256x128.lib" }]

# ---- One corner's libraries --------------------------------------------
set tags { slow SS  typ TT  fast FF }
set tag  [dict get $tags $corner]
foreach vt { L R SL } {
  set vt_name [dict get { L LVT R RVT SL SLVT } $vt]
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt_name}_${tag}_nldm_2201*.lib* \
                     $platform/lib/NLDM/asap7sc7p5t_*_${vt_name}_${tag}_nldm_211120.lib.gz] {
    read_liberty $file
  }
}
# Macros and hardened blocks, with this corner's view where it has one
foreach lib $macros {
  read_liberty $lib
}

read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# ---- Timing view -------------------------------------------------------
# The clock's source latency stays out of the model; the top's tree
# balances to the arrivals inside.
regexp {^([0-9])_} [file tail $::env(ODB)] -> stage
if { $stage >= 5 } {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(ODB)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# ---- Physical view -----------------------------------------------------
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
