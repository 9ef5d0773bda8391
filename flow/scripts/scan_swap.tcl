# ============================================================================
# scan_swap.tcl
# Replace plain flops with scan flops
# ============================================================================

# The platform's scan flop SDFHx<n> takes the place of DFFHQNx<n> of the same
# threshold flavour. Both have CLK, D and QN, and the scan flop adds SE and SI.
# The instance is rebuilt under its own name, because swapMaster refuses
# masters whose pins differ. SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 110 "Port scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $scan_master eq "NULL" } {
    utl::error FLW 111 "No scan flop for $master_name"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if { $status ne "NONE" } {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

utl::info FLW 112 "Swapped $swapped flops for scan flops"
