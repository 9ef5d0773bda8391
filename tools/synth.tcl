# ==============================================================================
# synth.tcl
# Synthesis of either level at the slow corner
# ==============================================================================

lassign $argv top out_dir sdc file_list box_lib

set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 28.0}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $out_dir
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT first, since the first library sets the units
foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Macros last
if {$top eq "horntail"} {
    read_liberty $lib_dir/fakeram_256x64.lib
    if {$box_lib ne ""} {
        read_liberty $box_lib
    }
} else {
    read_liberty $lib_dir/fakeram_256x128.lib
}

# Scan flops and clock gates are placed later or by hand. DFFHQx4 has no scan
# twin, so the scan swap could not replace it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names, bits and polarity so that the netlist pairs
# register by register with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $list_file

if {$top eq "horntail"} {
    read_rtl -top $top -blackbox horntail_slice {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay even where an enable turns out constant
set_dont_touch [get_cells -hierarchical *u_icg]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/checks.rpt
report_wns > $out_dir/wns.rpt

# Threshold flavour share, against the specification's SLVT limit
set counts [dict create LVT 0 SLVT 0 RVT 0 macro 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    switch -glob -- $name {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        default        { dict incr counts macro }
    }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / max($cells, 1)}]
set report [open $out_dir/vt_share.rpt w]
puts $report [format "%-8s %8s" flavour cells]
foreach flavour {LVT SLVT RVT macro} {
    puts $report [format "%-8s %8d" $flavour [dict get $counts $flavour]]
}
puts $report [format "%-8s %8d" total $cells]
puts $report [format "%-8s %8.1f %%" SLVT $slvt_pct]
close $report

if {$slvt_pct > $slvt_limit} {
    puts stderr [format "SLVT share %.1f%% is over the limit of %.1f%%" $slvt_pct $slvt_limit]
    exit 1
}
