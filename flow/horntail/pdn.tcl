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
# even. The M9 pitch divides the bump pitch, so every 16 um pad covers the
# same pattern: two whole straps of each net, VDD centred 1.5625 um east
# and 4.6875 um west of the bump column, VSS 1.5625 um west and 4.6875 um
# east. Each bump lands on the two straps of its own net, and every pad
# across a bump row covers M8 straps of both nets.

# ---- Core grid ---------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The drop at the virus power is set mostly by M8 and M9, then by M7 and
# M5. M8 and M9 may be at most 2 um wide and need 1 um of spacing beside
# long straps, so M8 runs at a 6 um pitch and M9 at 6.25 um, an eighth of
# the bump pitch. M5 runs at the slice's 2.7 um pitch, which the predictor
# macros' M4 rails need. The first strap of each pair is VSS, centred at the
# core's edge plus the offset.
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 0.5
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 9.42 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.125 -pitch 6.25 -offset 1.1075 \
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
# each slice's M6 supply pins. The sign-off draws each slice's current at
# the middle of every M6 pin, so one pair of M7 straps straddles that line
# at the closest spacing that the via arrays allow, and the rest follow at
# the same 2.7 um pitch. The offset counts from the slice's west edge to
# the VSS strap's centre, and the pins are symmetric, so it serves the
# mirrored copies too.
set slice_master [[ord::get_db] findMaster horntail_slice]
set pin_box [lindex [[lindex [[$slice_master findMTerm VDD] getMPins] 0] getGeometry] 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_middle [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
set m7_width 0.544
set m7_spacing 0.2
set m7_pitch 2.7
set m7_offset [expr { fmod($pin_middle - ($m7_width + $m7_spacing) / 2.0, $m7_pitch) }]

define_pdn_grid -name slices -voltage_domains CORE -macro -cells horntail_slice \
  -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# ---- Predictor macros --------------------------------------------------
define_pdn_grid -name predictors -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {2 2 2 2}
add_pdn_connect -grid predictors -layers {M4 M5}
