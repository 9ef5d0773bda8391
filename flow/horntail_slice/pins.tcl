# ============================================================================
# pins.tcl
# Slice ports on the spine edge
# ============================================================================

source [file join [file dirname [info script]] .. scripts pin_groups.tcl]

# Every port sits on the east edge, which faces the spine in the unflipped
# copies. Figures are heights in microns from the partition's south edge.

# ---- Lanes and results -------------------------------------------------
pin_group right  2 22 {lane_*}
pin_group right 22 34 {bank_result_*}

# ---- Back-invalidation channel -----------------------------------------
pin_group right 34 46 {inv_* credit_overflow}

# ---- Sleep, wake and status --------------------------------------------
pin_group right 46 56 {wake_request[*] group_awake[*] sleep_* init_done bank_idle
                       parity_error[*] eviction[*] reserved_opcode[*]}

# ---- MBIST and test ----------------------------------------------------
pin_group right 56 66 {mbist_* test_mode scan_en scan_in[*] scan_out[*]}

# ---- Clock and reset at mid-height -------------------------------------
pin_group right 75.4 75.8 {core_clk}
pin_group right 77 78   {core_rst_n}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
fix_pins
