# ============================================================================
# pins.tcl
# Top ports on the south and west edges
# ============================================================================

source [file join [file dirname [info script]] .. scripts pin_groups.tcl]

# Figures are distances in microns along the edge from the die's south-west
# corner. The spine's centre line is at 228.096 um.

set lookup_fields     { lookup_valid 1 lookup_ready 1 lookup_addr 40 lookup_opcode 3
                        lookup_agent 3 lookup_tag 8
                        result_valid 1 result_tag 8 result_hit 1 result_presence 8 }
set invalidate_fields { invalidate_valid 1 invalidate_active 1 invalidate_credit 1
                        invalidate_done 1 invalidate_addr 40 invalidate_targets 8 }

# ---- South edge: lookup and result ports around the spine --------------
foreach port {0 1 2 3 4 5 6 7} {
  set low [expr { 148 + 20 * $port }]
  port_group bottom $low [expr { $low + 18 }] $port $lookup_fields
}

# ---- South edge: back-invalidation channels, two each side -------------
foreach { channel low } {0 108  1 128  2 308  3 328} {
  port_group bottom $low [expr { $low + 18 }] $channel $invalidate_fields
}

# ---- West edge: register bus and clocks at the west channel ------------
pin_group left 188.0 196.7 {core_clk ahb_clk ahb_h*}

# ---- West edge: scan chains by the slices they pass through ------------
# The slices' scan ports sit at their south-east corners. Chains through
# the north slices leave at the west channel and the rest, with the top's
# own chains, in the south strip.
proc chain_ports { chains } {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
pin_group left 196.9 199.7 [chain_ports {4 5 6 7 12 13 14 15}]

# ---- West edge: resets and test in the south strip ---------------------
pin_group left 3 35 [concat {core_rst_n ahb_rst_n test_mode scan_en} \
                            [chain_ports {0 1 2 3 8 9 10 11 16 17 18 19}] {mbist_*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
fix_pins
