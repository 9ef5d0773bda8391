# ============================================================================
# write_mode_sdc.tcl
# One mode's SDC with the port budgets resolved
# ============================================================================

# The mode constraints place the port budgets at the layout's mean clock
# arrival through the sign-off's helper. Here they are read on the final
# layout with its parasitics and written out as plain SDC, so that the copy
# for integration reads in any timer.
set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt { LVT RVT SLVT } {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2201*.lib* \
                     $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $file
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -digits 4 $::env(OUT)
