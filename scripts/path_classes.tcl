# ============================================================================
# path_classes.tcl
# Slack of each path class and port endpoint
# ============================================================================

foreach name { LEVEL MODE CORNER } {
  set [string tolower $name] [expr { [info exists ::env($name)] ? $::env($name) : "-" }]
}

proc finish { verdict } {
  puts "path classes $::level $::mode $::corner: $verdict"
  exit [expr { ![string match DONE* $verdict] }]
}

# ---- Inputs ------------------------------------------------------------
set unset {}
foreach name { LEVEL MODE CORNER SDC SLICE_RUN FLOW_HOME } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    lappend unset $name
  }
}
if { [llength $unset] > 0 } {
  finish "FAIL, [join $unset {, }] not set"
}

set slice_run $::env(SLICE_RUN)
set top_run [expr { [info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "" }]
set flat [expr { $top_run ne "" }]
if { $flat != ($level eq "horntail") } {
  finish "FAIL, level $level does not fit TOP_RUN '$top_run'"
}

set inputs [list $slice_run/layout/final.v $slice_run/parasitics/$corner.spef $::env(SDC)]
if { $flat } {
  lappend inputs $top_run/layout/final.v $top_run/parasitics/$corner.spef
}
set missing {}
foreach file $inputs {
  if { ![file readable $file] } {
    lappend missing $file
  }
}
if { [llength $missing] > 0 } {
  finish "FAIL, missing [join $missing {, }]"
}

# ---- Libraries ---------------------------------------------------------
# The same releases as the flat timing check, so the two agree
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt { LVT RVT SLVT } {
  foreach group { AO INVBUF OA SIMPLE SEQ } {
    lappend libraries {*}[glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_{2201*,211120}.lib*]
  }
}
if { [llength $libraries] != 15 } {
  finish "FAIL, [llength $libraries] of 15 cell libraries found for $corner"
}
foreach lib [concat $libraries $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib] {
  read_liberty $lib
}

# ---- Netlists and parasitics -------------------------------------------
read_verilog $slice_run/layout/final.v
set slices {}
if { $flat } {
  read_verilog $top_run/layout/final.v
  link_design horntail
  foreach cell [get_cells *] {
    if { [get_property $cell ref_name] eq "horntail_slice" } {
      lappend slices [get_full_name $cell]
      set slice_cell $cell
    }
  }
  if { [llength $slices] != 4 } {
    finish "FAIL, [llength $slices] slice instances linked, plan 4"
  }
  read_spef $top_run/parasitics/$corner.spef
  foreach slice $slices {
    read_spef -path $slice $slice_run/parasitics/$corner.spef
  }
} else {
  link_design horntail_slice
  read_spef $slice_run/parasitics/$corner.spef
}
report_parasitic_annotation

# ---- Constraints -------------------------------------------------------
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ---- Path classes ------------------------------------------------------
# A path takes the first class, in table order, that has a row matching
# it. A from row tests the startpoint and a to row the endpoint, as a port
# name or as a pin (instance/pin), both glob patterns. Each endpoint is
# classed by its own worst path, so it lands in exactly one class.
#
# Registers keep their RTL names (g_bank[1].u_bank.s4_tag[3]$_DFFE_PP_),
# and the gates between them are anonymous, so a class is told by its
# registers, macros and ports.
#
# The stitched chains are timed in every mode, so their SI and SE pins are
# classed ahead of the stages. mbist_active is a mode input of the banks and
# no collar pin, so it is left to the entry stage.

set slice_classes {
  {reset                from  port  core_rst_n}
  {{scan chain}         from  port  test_mode}
  {{scan chain}         from  port  scan_en}
  {{scan chain}         from  port  scan_in*}
  {{scan chain}         to    port  scan_out*}
  {{scan chain}         to    pin   */SI}
  {{scan chain}         to    pin   */SE}
  {{MBIST collar}       from  port  mbist_enable}
  {{MBIST collar}       from  port  mbist_write}
  {{MBIST collar}       from  port  mbist_read}
  {{MBIST collar}       from  port  mbist_addr*}
  {{MBIST collar}       from  port  mbist_data}
  {{MBIST collar}       to    port  mbist_error}
  {{MBIST collar}       from  pin   *mbist_error*/*}
  {{MBIST collar}       to    pin   *mbist_error*/*}
  {{MBIST collar}       from  pin   *.u_sram.compare_pending*/*}
  {{MBIST collar}       to    pin   *.u_sram.compare_pending*/*}
  {{MBIST collar}       from  pin   *.u_sram.expected_bit*/*}
  {{MBIST collar}       to    pin   *.u_sram.expected_bit*/*}
  {{entry stage}        from  port  *}
  {result-to-pin        to    port  *}
  {{macro to compare}   from  pin   *.g_256x128.u_macro/rd_out*}
  {{issue stage}        to    pin   *.u_bank.s4_*/*}
  {{issue stage}        to    pin   *.u_bank.lane_credit*/*}
  {{issue stage}        to    pin   *.u_group.macro_*/*}
  {{issue stage}        to    pin   *.g_256x128.u_macro/*}
}

# At the top, reset, scan chain and MBIST collar cover both levels. A path
# into or out of a slice, or inside one, that no top row takes is classed
# by the rows of the slice's own classes, with the slice's prefix removed
# and anything outside the slice standing for one of its ports.
set top_classes {
  {reset                from  port  core_rst_n}
  {reset                from  port  ahb_rst_n}
  {reset                from  pin   u_core_reset.*/*}
  {reset                from  pin   u_ahb_reset.*/*}
  {{scan chain}         from  port  test_mode}
  {{scan chain}         from  port  scan_en}
  {{scan chain}         from  port  scan_in*}
  {{scan chain}         to    port  scan_out*}
  {{scan chain}         to    pin   */SI}
  {{scan chain}         to    pin   */SE}
  {{MBIST collar}       to    port  mbist_done}
  {{MBIST collar}       to    port  mbist_fail}
  {{MBIST collar}       from  pin   u_mbist.mbist_enable*/*}
  {{MBIST collar}       from  pin   u_mbist.mbist_write*/*}
  {{MBIST collar}       from  pin   u_mbist.mbist_read*/*}
  {{MBIST collar}       from  pin   u_mbist.mbist_addr*/*}
  {{MBIST collar}       from  pin   u_mbist.mbist_data*/*}
  {{MBIST collar}       to    pin   u_mbist.*/*}
  {{MBIST collar}       from  pin   *mbist_error*/*}
  {{MBIST collar}       to    pin   *mbist_error*/*}
  {{MBIST collar}       from  pin   *.u_sram.compare_pending*/*}
  {{MBIST collar}       to    pin   *.u_sram.compare_pending*/*}
  {{MBIST collar}       from  pin   *.u_sram.expected_bit*/*}
  {{MBIST collar}       to    pin   *.u_sram.expected_bit*/*}
  {back-invalidation    from  port  invalidate_*}
  {back-invalidation    to    port  invalidate_*}
  {back-invalidation    from  pin   g_channel*/*}
  {back-invalidation    to    pin   g_channel*/*}
  {{port inputs}        from  port  *}
  {{port outputs}       to    port  *}
  {{crossbar and lanes} from  pin   u_crossbar.*/*}
  {{crossbar and lanes} to    pin   u_crossbar.*/*}
  {{result merge}       from  pin   u_result_merge.*/*}
  {{result merge}       to    pin   u_result_merge.*/*}
}

set rows [expr { $flat ? $top_classes : $slice_classes }]
set inner_classes {}
if { $flat } {
  set top_names [lmap row $top_classes { lindex $row 0 }]
  foreach row $slice_classes {
    if { [lindex $row 0] ni $top_names } {
      lappend inner_classes $row
      lappend rows [lreplace $row 0 0 "slice [lindex $row 0]"]
    }
  }
  lappend rows {{slice other}}
}
lappend rows other
set class_order {}
foreach row $rows {
  if { [lindex $row 0] ni $class_order } {
    lappend class_order [lindex $row 0]
  }
}

# ---- Patterns matched in the design ------------------------------------
# Every row must match some port or pin, so a renamed hierarchy fails here
# instead of leaving its class empty.
proc row_found { row names cells ports } {
  lassign $row class side kind pattern
  if { $kind eq "port" } {
    return [expr { [lsearch -glob $ports $pattern] >= 0 }]
  }
  set cut [string last / $pattern]
  set instance [string range $pattern 0 [expr { $cut - 1 }]]
  set pin [string range $pattern [expr { $cut + 1 }] end]
  foreach index [lsearch -all -glob $names $instance] {
    foreach object [get_pins -of_objects [lindex $cells $index]] {
      set name [get_full_name $object]
      if { [string match $pin [string range $name [string last / $name]+1 end]] } {
        return 1
      }
    }
  }
  return 0
}

set cells [get_cells -hierarchical *]
set names [lmap cell $cells { get_full_name $cell }]
set ports [lmap port [get_ports *] { get_full_name $port }]
set unmatched {}
if { $flat } {
  set prefix "[get_full_name $slice_cell]/"
  set slice_cells {}
  set slice_names {}
  foreach name $names cell $cells {
    if { [string first $prefix $name] == 0 } {
      lappend slice_names [string range $name [string length $prefix] end]
      lappend slice_cells $cell
    }
  }
  set slice_ports [lmap pin [get_pins -of_objects $slice_cell] {
    string range [get_full_name $pin] [string length $prefix] end }]
  foreach row $top_classes {
    if { ![row_found $row $names $cells $ports] } {
      lappend unmatched [format "%s row %s %s %s" {*}$row]
    }
  }
  foreach row $inner_classes {
    if { ![row_found $row $slice_names $slice_cells $slice_ports] } {
      lappend unmatched [format "slice %s row %s %s %s" {*}$row]
    }
  }
} else {
  foreach row $slice_classes {
    if { ![row_found $row $names $cells $ports] } {
      lappend unmatched [format "%s row %s %s %s" {*}$row]
    }
  }
}
foreach row $unmatched {
  puts "no match: $row"
}
if { [llength $unmatched] == 1 } {
  finish "FAIL, [lindex $unmatched 0] matches nothing"
} elseif { [llength $unmatched] > 1 } {
  finish "FAIL, [lindex $unmatched 0] and [expr { [llength $unmatched] - 1 }] more rows match nothing"
}

# ---- Classing ----------------------------------------------------------
# A pin name always holds a slash and a top port name never does
proc row_class { rows start end } {
  foreach row $rows {
    lassign $row class side kind pattern
    set name [expr { $side eq "from" ? $start : $end }]
    if { ($kind eq "port") == ([string first / $name] < 0) && [string match $pattern $name] } {
      return $class
    }
  }
  return ""
}

proc path_class { start end } {
  if { !$::flat } {
    set class [row_class $::slice_classes $start $end]
    return [expr { $class eq "" ? "other" : $class }]
  }
  set class [row_class $::top_classes $start $end]
  if { $class ne "" } {
    return $class
  }
  set inside ""
  foreach slice $::slices {
    if { [string first $slice/ $end] == 0 || [string first $slice/ $start] == 0 } {
      set inside $slice/
      break
    }
  }
  if { $inside eq "" } {
    return other
  }
  # An empty name is a port of the slice that no row names
  set length [string length $inside]
  set start [expr { [string first $inside $start] == 0 ? [string range $start $length end] : "" }]
  set end [expr { [string first $inside $end] == 0 ? [string range $end $length end] : "" }]
  set class [row_class $::inner_classes $start $end]
  return [expr { $class eq "" ? "slice other" : "slice $class" }]
}

# ---- Endpoints ---------------------------------------------------------
# Slacks come in the timer's own time unit
set unit_ps [expr { [sta::time_ui_sta 1.0] * 1e12 }]
set side_names { max setup min hold }
set endpoints {}
foreach side { max min } {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [expr { [get_property $path_end slack] * $unit_ps }]
    if { ![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0] } {
      dict set worst $end [list $slack [get_full_name [get_property $path_end startpoint]]]
    }
  }
  if { [dict size $worst] == 0 } {
    finish "FAIL, no constrained [dict get $side_names $side] path"
  }

  foreach class $class_order {
    dict set totals $side $class [list 0 1e30 0 0.0]
  }
  dict set totals $side all [list 0 1e30 0 0.0]
  dict for { end entry } $worst {
    lassign $entry slack start
    set class [path_class $start $end]
    if { $class ni $class_order } {
      finish "FAIL, endpoint $end left unclassed"
    }
    foreach group [list $class all] {
      lassign [dict get $totals $side $group] count wns failing tns
      incr count
      set wns [expr { min($wns, $slack) }]
      if { $slack < 0 } {
        incr failing
        set tns [expr { $tns + $slack }]
      }
      dict set totals $side $group [list $count $wns $failing $tns]
    }
    dict set endpoints $end 1
  }

  # The classes must add up to the timer's own failing count and TNS
  lassign [dict get $totals $side all] count wns failing tns
  set timer_failing [sta::endpoint_violation_count $side]
  set timer_tns [expr { [sta::total_negative_slack_cmd $side] * 1e12 }]
  if { $failing != $timer_failing || abs($tns - $timer_tns) > max(0.5, 1e-5 * abs($timer_tns)) } {
    finish [format "FAIL, %s classes hold %d failing endpoints and %.1f ps, the timer %d and %.1f ps" \
      [dict get $side_names $side] $failing $tns $timer_failing $timer_tns]
  }
}

# ---- Class table -------------------------------------------------------
proc slack_text { value } {
  expr { $value >= 1e29 ? "-" : [format %.1f $value] }
}

set period [expr { [get_property [get_clocks core_clk] period] * $unit_ps }]
puts ""
puts [format "Path classes of %s, %s %s, core_clk %.0f ps" $level $mode $corner $period]
puts "  slice run $slice_run"
if { $flat } {
  puts "  top run   $top_run"
}
puts "  SDC       $::env(SDC)"
puts ""
puts [format "%-26s %8s %9s %6s %11s   %8s %9s %6s %11s" \
  class setup WNS(ps) fail TNS(ps) hold WNS(ps) fail TNS(ps)]
set rule [string repeat - 103]
puts $rule
foreach class [concat $class_order $rule all] {
  if { $class eq $rule } {
    puts $rule
    continue
  }
  set line [format %-26s $class]
  foreach side { max min } {
    lassign [dict get $totals $side $class] count wns failing tns
    append line [format " %8d %9s %6d %11.1f  " $count [slack_text $wns] $failing $tns]
  }
  puts [string trimright $line]
}

# ---- Port endpoints ----------------------------------------------------
# An input is given by the worst register it reaches, an output by the
# register that launches its worst path
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

puts ""
puts "Port endpoints of $level, $mode $corner"
puts ""
puts [format "%-24s %-6s %9s %9s   %s" port dir setup(ps) hold(ps) "setup register | hold register"]
puts $rule
foreach { direction option reached } { input -from endpoint output -to startpoint } {
  set listed {}
  foreach port [get_ports *] {
    if { [get_property $port direction] eq $direction && [get_full_name $port] ni $clock_ports } {
      lappend listed [list [get_full_name $port] $port]
    }
  }
  foreach entry [lsort -dictionary -index 0 $listed] {
    lassign $entry name port
    set line [format "%-24s %-6s" $name $direction]
    set registers {}
    foreach side { max min } {
      set slack 1e30
      set register -
      foreach path_end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set value [expr { [get_property $path_end slack] * $unit_ps }]
        if { $value < $slack } {
          set slack $value
          set register [get_full_name [get_property $path_end $reached]]
        }
      }
      append line [format " %9s" [slack_text $slack]]
      lappend registers $register
    }
    puts "$line   [join $registers { | }]"
  }
}

puts ""
finish "DONE, [dict size $endpoints] endpoints classed"
