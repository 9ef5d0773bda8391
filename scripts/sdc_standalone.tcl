# ============================================================================
# sdc_standalone.tcl
# One hand-off SDC file read in plain sta
# ============================================================================

foreach name { LIBS NETLIST DESIGN SDC } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "handoff sdc: FAIL, $name is not set"
    exit 1
  }
}
set sdc [file tail $::env(SDC)]

# ---- Design ------------------------------------------------------------
foreach file [concat $::env(LIBS) $::env(NETLIST) $::env(SDC)] {
  if { ![file exists $file] } {
    puts "handoff sdc $sdc: FAIL, missing $file"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
if { [catch { link_design $::env(DESIGN) } message] } {
  puts "handoff sdc $sdc: FAIL, link: $message"
  exit 1
}

# ---- Constraints -------------------------------------------------------
# The file must stand alone, so a source command fails, and so does every
# warning, such as an object that matches nothing.
rename source tcl_source
proc source { args } {
  error "sources [join $args]"
}

sta::redirect_string_begin
set status [catch { read_sdc $::env(SDC) } message]
set output [sta::redirect_string_end]

set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
if { $status } {
  puts "handoff sdc $sdc: FAIL, $message"
  exit 1
}
if { [llength $warnings] } {
  puts "handoff sdc $sdc: FAIL, [llength $warnings] warnings, the first: [lindex $warnings 0]"
  exit 1
}
if { [llength [all_clocks]] == 0 } {
  puts "handoff sdc $sdc: FAIL, no clock defined"
  exit 1
}
puts "handoff sdc $sdc: PASS, [llength [all_clocks]] clocks, read without sourcing any file"
