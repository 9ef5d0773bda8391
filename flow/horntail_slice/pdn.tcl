# ============================================================================
# pdn.tcl
# Slice power grid up to its M6 pins
# ============================================================================

# ---- Supply nets -------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid ---------------------------------------------------------
# The M6 straps are the partition's supply pins. The top lands its M7
# straps on them, so they run the full width at a steady pitch. Most of the
# virus drop inside the slice lies in the 18 nm followpin rails between two
# stacks, so M5 runs at 1.35 um, which halves the longest rail run. M6 at
# 2.7 um halves each pin's current against 5.4 um.
define_pdn_grid -name slice -voltage_domains CORE -pins M6

add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# ---- Array macros ------------------------------------------------------
# Their M4 rails take vias straight from the M5 straps that cross them.
define_pdn_grid -name arrays -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2 2 2 2}
add_pdn_connect -grid arrays -layers {M4 M5}
