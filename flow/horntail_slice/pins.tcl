# ============================================================================
# pins.tcl
# Slice ports on the spine edge
# ============================================================================

source [file join [file dirname [info script]] .. scripts pin_groups.tcl]

# Every port sits on the east edge, which faces the spine in the unflipped
# copies. Figures are heights in microns from the partition's south edge.

# ---- Scan chains at the south end -------------------------------------
# The chains' ends sit at the partition's south-east corner, so that the
# top reaches them from the west channel (north copies) or the south strip
# (south copies) over a short route.
pin_group right 0.6 2 {scan_in[*] scan_out[*]}

# ---- Lanes and results -------------------------------------------------
pin_group right 2.4 22 {lane_*}
pin_group right 22 34 {bank_result_*}

# ---- Back-invalidation channel -----------------------------------------
pin_group right 34 46 {inv_* credit_overflow}

# ---- Sleep, wake and status --------------------------------------------
pin_group right 46 56 {wake_request[*] group_awake[*] sleep_* init_done bank_idle
                       parity_error[*] eviction[*] reserved_opcode[*]}

# ---- MBIST and test ----------------------------------------------------
pin_group right 56 66 {mbist_* test_mode scan_en}

# ---- Clock and reset at mid-height -------------------------------------
pin_group right 75.4 75.8 {core_clk}
pin_group right 77 78   {core_rst_n}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
fix_pins
