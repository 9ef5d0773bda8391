# ============================================================================
# pdn.tcl
# Top power grid from the bumps to cells and slices
# ============================================================================

# ---- Supply nets -------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Bumps -------------------------------------------------------------
# VDD and VSS bumps alternate on a 50 um pitch in both directions, columns
# from x = 35 um and rows from y = 26 um, with VDD where column plus row is
# even. Each bump lands on the M9 strap of its own net. One VDD and one
# VSS strap run 3 um either side of every bump column, inside a 16 um pad,
# and every 16 um pad across a bump row covers M8 straps of both nets.

# ---- Core grid ---------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The drop at the virus power is set mostly by M8 and M9, then by M7 and
# M5. M8 may be at most 2 um wide and needs 1 um of spacing over the die's
# width, so it runs at a 6 um pitch, and M9 straps are 4 um wide. M5 runs at
# the slice's 2.7 um pitch, which the predictor macros' M4 rails need.
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 0.5
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 9.42 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 4.0   -spacing 2.0   -pitch 12.5 -offset 4.92 \
  -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules, so these
# connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---- Slices ------------------------------------------------------------
# Over the slices M7 runs at twice the core grid's density and lands on
# each slice's M6 supply pins. A slice draws about 96 mA, and the sign-off
# takes it at the middle of each M6 pin, so the M6 pins and the M8 straps
# between the slice and the nearest bump column carry most of the drop.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells horntail_slice \
  -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.5
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# ---- Predictor macros --------------------------------------------------
define_pdn_grid -name predictors -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {2 2 2 2}
add_pdn_connect -grid predictors -layers {M4 M5}
