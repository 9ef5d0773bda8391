# ============================================================================
# eco_irq.tcl
# Error interrupt patched into the released routed top
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)

# ---- Corners -----------------------------------------------------------
define_corners slow fast
foreach { corner tag } { slow SS fast FF } {
  foreach vt { LVT RVT SLVT } {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2201*.lib* \
                       $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $file
    }
  }
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ODB)
source $platform/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# The global router follows every net that the edits below change, and
# routes them again at the end
global_route -start_incremental

set block [ord::get_db_block]
set db    [ord::get_db]

# Cells and nets of the release, which the repair below must leave alone
set release_insts [$block getInsts]
foreach inst $release_insts {
  set in_release([$inst getName]) 1
}

# The cones of the changed registers, written by scripts/eco_cones.py
source $::env(ECO_CELLS)

# ---- Port --------------------------------------------------------------
# The pin joins the AHB-Lite group on the west edge, below the clock pins
# at its foot.
set port_nets {}
foreach name $eco_new_ports {
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  dict set port_nets $name $net
}

set ahb_low ""
foreach bterm [$block getBTerms] {
  if { [string match ahb_h* [$bterm getName]] || [$bterm getName] in { core_clk ahb_clk } } {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if { $ahb_low eq "" || [$box yMin] < $ahb_low } {
      set ahb_low [$box yMin]
      set pin_size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
      set pin_x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set pin_y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
}

# Two M4 pitches below the lowest pin of the group, as the pins are spaced
set pitch [ord::dbu_to_microns [[[$db getTech] findLayer M4] getPitch]]
foreach name $eco_new_ports {
  set pin_y [expr { $pin_y - 2 * $pitch }]
  place_pin -pin_name $name -layer M4 -location [list $pin_x $pin_y] -pin_size $pin_size
  puts "pin $name on M4 at x $pin_x um, y $pin_y um, [join $pin_size { by }] um"
}

# ---- Nets of the patched netlist ---------------------------------------
set created    {}
set new_nets   {}
set touched    {}
set tie_nets   {}
set taps       {}
set preplaced  {}
set cell_count 0

# The database keeps the brackets of a flat netlist's names escaped, as
# the netlist reader does, so that they are not taken for bus bits
proc db_name { name } {
  return [string map { [ \\[ ] \\] } $name]
}

proc touch { net } {
  global touched
  if { $net ne "NULL" && [lsearch -exact $touched $net] < 0 } {
    lappend touched $net
  }
}

proc new_net { name } {
  global block new_nets
  if { ![dict exists $new_nets $name] } {
    dict set new_nets $name [odb::dbNet_create $block "eco_irq_net$name"]
  }
  return [dict get $new_nets $name]
}

# An input port's net after its buffers, so that no new load hangs on a port
proc port_net { name } {
  global block
  set net [[$block findBTerm $name] getNet]
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc tie_net { value } {
  global block db tie_nets created cell_count
  if { ![dict exists $tie_nets $value] } {
    set master [$db findMaster [expr { $value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R" }]]
    set inst [odb::dbInst_create $block $master "eco_irq_tie$value"]
    set net [odb::dbNet_create $block "eco_irq_tie_net$value"]
    [$inst findITerm [expr { $value ? "H" : "L" }]] connect $net
    lappend created $inst
    incr cell_count
    dict set tie_nets $value $net
  }
  return [dict get $tie_nets $value]
}

# A release net that the new logic reads gets one buffer of its own beside
# its driver, so that it carries one short new branch and the new loads can
# be repaired apart. In trials without it the reset net of the fabric side
# took 45 new loads, and new branches of release nets reached 432 ps of slew.
proc tap { net } {
  global block db taps created preplaced cell_count in_release
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || ![info exists in_release([$driver getName])] } {
    return $net
  }
  if { ![dict exists $taps [$net getName]] } {
    set count [dict size $taps]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_irq_tap$count"]
    set output [odb::dbNet_create $block "eco_irq_tap_net$count"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    lappend created $buffer
    lappend preplaced $buffer
    incr cell_count
    dict set taps [$net getName] $output
    touch $net
  }
  return [dict get $taps [$net getName]]
}

proc resolve { reference } {
  global block
  lassign $reference kind first second
  switch $kind {
    new  { return [new_net $first] }
    port { return [tap [port_net $first]] }
    net  {
      set net [$block findNet $first]
      if { $net eq "NULL" } {
        error "net $first of the release is not in the database"
      }
      return [tap $net]
    }
    tie  { return [tie_net $first] }
    pin  {
      set iterm [$block findITerm "[db_name $first]/$second"]
      if { $iterm eq "NULL" } {
        error "pin $first/$second is not in the database"
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "eco_irq_net_[$iterm getInst]_$second"]
        $iterm connect $net
      }
      return [tap $net]
    }
  }
  error "unknown reference $reference"
}

# ---- Clock leaf --------------------------------------------------------
# The new registers get a leaf buffer of their own, a copy of the one that
# clocks the fabric side, on the same parent net. Hanging them on the
# existing leaf would delay the clock of its release registers.
set reference_flop {u_register_block.u_fabric.command_write$_DFFE_PP_}
set release_leaf   [[[$block findITerm "$reference_flop/CLK"] getNet] getITerms]
foreach iterm $release_leaf {
  if { [$iterm isOutputSignal] } {
    set release_leaf [$iterm getInst]
    break
  }
}
set clock_leaf [odb::dbInst_create $block [$release_leaf getMaster] eco_irq_clock_leaf]
[$clock_leaf findITerm A] connect [[$release_leaf findITerm A] getNet]
set clock_net [odb::dbNet_create $block eco_irq_clock]
$clock_net setSigType CLOCK
[$clock_leaf findITerm Y] connect $clock_net
lappend created $clock_leaf
incr cell_count
set scan_net [[$block findITerm "$reference_flop/SE"] getNet]
puts "clock leaf [$clock_leaf getName]: [[$release_leaf getMaster] getName] beside [$release_leaf getName]"

# ---- Registers ---------------------------------------------------------
# The new registers are scan flops, as every register of the release. Their
# outputs are made first, so that the cones can reach them.
set registers {}
foreach entry $eco_registers {
  lassign $entry name master pins
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name $name]]
  lappend created $inst
  lappend registers $inst
  incr cell_count
  foreach item $pins {
    lassign $item pin reference
    if { [lindex $reference 0] eq "out" } {
      [$inst findITerm $pin] connect [new_net [lindex $reference 1]]
    }
  }
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $scan_net
}
touch $clock_net
touch [[$clock_leaf findITerm A] getNet]
touch $scan_net

# ---- Cones -------------------------------------------------------------
set serial 0
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_irq_[incr serial]"]
  lappend created $inst
  incr cell_count
  foreach item $pins {
    lassign $item pin reference
    if { [lindex $reference 0] eq "out" } {
      [$inst findITerm $pin] connect [new_net [lindex $reference 1]]
    }
  }
}

set serial 0
foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master pins
  set inst [expr { [string match DFF* $master] ? [$block findInst [db_name $name]] : [$block findInst "eco_irq_[incr serial]"] }]
  foreach item $pins {
    lassign $item pin reference
    if { [lindex $reference 0] in { out } || $pin eq "CLK" && [string match DFF* $master] } {
      continue
    }
    set net [resolve $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# ---- Changed inputs ----------------------------------------------------
# A changed register input leaves its old net for the copied cone. The old
# cone stays in place, since no cell of the release is removed.
set rewired 0
foreach entry $eco_rewired {
  lassign $entry name pin reference
  set net [resolve $reference]
  if { $name eq "" } {
    # A new output port is driven by a buffer of its own
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "eco_irq_${pin}_buffer"]
    lappend created $buffer
    incr cell_count
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [dict get $port_nets $pin]
    touch $net
    touch [dict get $port_nets $pin]
    continue
  }
  set iterm [$block findITerm "[db_name $name]/$pin"]
  if { $iterm eq "NULL" } {
    error "pin $name/$pin is not in the database"
  }
  set old [$iterm getNet]
  if { $old eq $net } {
    continue
  }
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  incr rewired
}
puts "eco cells created: $cell_count, register inputs rewired: $rewired"

# ---- Scan chain 19 -----------------------------------------------------
# The new registers are stitched at the end of chain 19, the chain of their
# clock, right after its last flop: the buffers from there to the output pin
# then carry the chain as before. A synchronizer's first stage is never
# last. The last flop reaches the new registers through a tap of its own,
# because in release 1.3's layout it sits 300 um from them, and its output
# net, a release net, read 0.71 ns of slew at the first new register (r14).
set feed  [[[$block findBTerm {scan_out[19]}] getNet] getITerms]
set feed  [lindex $feed 0]
while { 1 } {
  set source ""
  foreach iterm [[$feed getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set source [$iterm getInst]
    }
  }
  if { [string match SDFH* [[$source getMaster] getName]] } {
    break
  }
  set feed [$source findITerm A]
}
set tail_flop $source
set tail_net  [[$tail_flop findITerm QN] getNet]
set ordered [lsort -command { apply { { a b } {
  set first_a [string match *first_stage* [$a getName]]
  set first_b [string match *first_stage* [$b getName]]
  if { $first_a != $first_b } { return [expr { $first_b - $first_a }] }
  return [string compare [$a getName] [$b getName]]
} } } $registers]
$feed disconnect
set previous [tap $tail_net]
foreach inst $ordered {
  [$inst findITerm SI] connect $previous
  touch $previous
  set previous [[$inst findITerm QN] getNet]
}
$feed connect $previous
touch $previous
puts "chain 19: [llength $ordered] registers added after [$tail_flop getName], the last [[lindex $ordered end] getName]"

# ---- Placement ---------------------------------------------------------
# The new cells start at the middle of the register block's fabric side and
# are legalised into the free sites around it, with every release cell
# locked. Fill is taken out of that area and put back afterwards.
set sum_x 0
set sum_y 0
set count 0
foreach inst $release_insts {
  if { [string match u_register_block.u_fabric.* [$inst getName]] } {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set centre_x [expr { $sum_x / $count }]
set centre_y [expr { $sum_y / $count }]
foreach inst $created {
  if { [lsearch -exact $preplaced $inst] < 0 } {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
  }
}

set spacers {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "CORE_SPACER" } {
      lappend spacers [$master getName]
    }
  }
}
# Fill beside a new cell, so that the legaliser finds a site next to it
set margin_x [ord::microns_to_dbu 3.0]
set margin_y [ord::microns_to_dbu 0.54]
proc clear_fill { inst } {
  global block margin_x margin_y removed_fill
  set box [$inst getBBox]
  foreach filler [$block getInsts] {
    if { [[$filler getMaster] getType] ne "CORE_SPACER" } {
      continue
    }
    set fill_box [$filler getBBox]
    if { [$fill_box xMax] > [$box xMin] - $margin_x && [$fill_box xMin] < [$box xMax] + $margin_x
         && [$fill_box yMax] > [$box yMin] - $margin_y && [$fill_box yMin] < [$box yMax] + $margin_y } {
      $filler setDoNotTouch 0
      odb::dbInst_destroy $filler
      incr removed_fill
    }
  }
}

set reach [ord::microns_to_dbu 25.0]
set removed_fill 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
    continue
  }
  lassign [$inst getLocation] x y
  if { abs($x - $centre_x) < $reach && abs($y - $centre_y) < $reach } {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "fill cells taken out around the register block: $removed_fill"
foreach inst $preplaced {
  clear_fill $inst
}

# Release cells stay locked until the results are written
set locked {}
foreach inst [$block getInsts] {
  if { [info exists in_release([$inst getName])] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose

# ---- Timing repair on the new nets -------------------------------------
# Release cells and nets are dont_touch, so that buffering and sizing reach
# only the new logic. A release net that gained loads keeps its driver.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $results/6_final.sdc
estimate_parasitics -placement
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $created {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
  if { [string match eco_irq* [$net getName]] || [lsearch -exact $eco_new_ports [$net getName]] >= 0 } {
    unset_dont_touch [get_nets [$net getName]]
  }
}
repair_design
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]

# The repair's buffers lie along the new nets, over fill, which is taken out
# under each of them before they are legalised
foreach supply { VDD VSS } {
  [$block findNet $supply] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if { ![info exists in_release([$inst getName])] && [lsearch -exact $created $inst] < 0 } {
    clear_fill $inst
  }
}
detailed_placement
check_placement -verbose

set added {}
foreach inst [$block getInsts] {
  if { ![info exists in_release([$inst getName])] } {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts "cells added in all: [llength $added]"

# ---- Routing -----------------------------------------------------------
# The router leaves dont_touch nets alone, and every net that changed must
# be routed again
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
foreach net $touched {
  if { $net ne "NULL" && ![$net isSpecial] } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1
puts "nets rerouted: [llength $touched]"

# ---- Fill and supply ---------------------------------------------------
filler_placement $spacers
check_placement
global_connect
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
puts "fill cells taken out: $removed_fill"

# ---- Results -----------------------------------------------------------
write_db $results/6_final.odb
write_def $results/6_final.def

set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in { CORE_SPACER CORE_WELLTAP } } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef

# ---- Checks ------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
foreach name $eco_new_ports {
  report_checks -to [get_ports $name] -path_delay max -format end
}
check_antennas
