# ============================================================================
# clock_tree.tcl
# Insertion delay and skew of each clock of one level
# ============================================================================

# ---- Libraries and database --------------------------------------------
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if { [info exists ::env(ODB)] && $::env(ODB) ne "" } {
  read_db $::env(ODB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
}
read_sdc $::env(SDC)

# ---- Parasitics --------------------------------------------------------
# Extracted parasitics when given, else estimates from placement, which is
# all that a database before routing has
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
  set parasitics "SPEF"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# The specification sets no skew limit of its own, so skew is only recorded
# unless MAX_SKEW_PS asks for a bound
set limit [expr { [info exists ::env(MAX_SKEW_PS)] ? $::env(MAX_SKEW_PS) : 1.0e9 }]
set block [ord::get_db_block]
set misses 0

# ---- Tree built or not -------------------------------------------------
set buffers 0
foreach inst [$block getInsts] {
  if { [regexp {^(clkbuf|clkload|clkinv)} [$inst getName]] } {
    incr buffers
  }
}
puts "clock tree cells: $buffers (parasitics: $parasitics)"

# ---- Sinks -------------------------------------------------------------
# Registers and the clock pins of macros and hardened blocks. A macro's pin
# counts when a clock reaches it.
proc macro_clock_pins { block clock } {
  set pins {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [get_property $pin direction] eq "input"
           && [lsearch -exact [get_property $pin clocks] $clock] >= 0 } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# A hardened block is a sink at its clock pin, where the timer stops. Its
# own insertion delay, as its level's run of this script gives it, is added
# there (BLOCK_INSERTION: master name and picoseconds, in pairs).
set block_insertion [expr { [info exists ::env(BLOCK_INSERTION)] ? $::env(BLOCK_INSERTION) : {} }]
proc block_offset { pin } {
  global block_insertion
  set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if { [dict exists $block_insertion $master] } {
    return [dict get $block_insertion $master]
  }
  return 0.0
}

# ---- Trunk -------------------------------------------------------------
# The chain of single buffers from each clock's source to the first net
# that branches, and the branches of that net with what each one drives
proc describe_trunk { block clock } {
  set net [get_nets -quiet -of_objects [lindex [get_property $clock sources] 0]]
  if { $net eq "" } {
    return
  }
  set dbnet [$block findNet [get_full_name $net]]
  set depth 0
  while { $dbnet ne "NULL" && $depth < 20 } {
    set loads {}
    foreach iterm [$dbnet getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]] } {
      break
    }
    lassign [$inst getLocation] x y
    puts [format "trunk %-8s %-28s %-22s at (%.1f, %.1f) um" [get_name $clock] [$inst getName] \
      [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set dbnet "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set dbnet [$iterm getNet]
      }
    }
    incr depth
  }
  if { $dbnet eq "NULL" } {
    return
  }
  foreach iterm [$dbnet getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set drives [[$inst getMaster] getName]
    if { ![[$inst getMaster] isBlock] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          set names {}
          foreach load [[$out getNet] getITerms] {
            if { ![$load isOutputSignal] } {
              lappend names [[$load getInst] getName]
            }
          }
          set blocks [lsearch -all -inline -regexp $names {u_slice}]
          set drives [expr { [llength $blocks] > 0 ? "block [join $blocks {, }]" : "[llength $names] tree cells or registers" }]
        }
      }
    }
    puts [format "tap   %-8s %-28s at (%.1f, %.1f) um drives %s" [get_name $clock] [$inst getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $drives]
  }
}

foreach clock [all_clocks] {
  if { [llength [get_property $clock sources]] > 0 } {
    describe_trunk $block $clock
  }
}

set clocked {}
set skews {}
set header [format "%-10s %6s %9s %9s %9s %9s %9s  %s" \
  clock sinks "min ps" "mean ps" "max ps" "skew ps" "limit ps" "latest sink"]
puts $header
foreach clock [all_clocks] {
  set name [get_name $clock]
  if { [llength [get_property $clock sources]] == 0 } {
    continue
  }
  set macro_pins [macro_clock_pins $block $name]
  set sinks [lsort -unique [concat [all_registers -clock $clock -clock_pins] $macro_pins]]
  foreach pin $sinks {
    dict set clocked [get_full_name $pin] 1
  }
  if { [info exists ::env(CLOCKS)] && $::env(CLOCKS) ne "" && $name ni $::env(CLOCKS) } {
    puts [format "%-10s %6d sinks, not judged" $name [llength $sinks]]
    continue
  }
  if { [llength $sinks] == 0 } {
    puts "MISS  $name reaches no register or macro"
    incr misses
    continue
  }
  set least ""
  set most ""
  set total 0.0
  set count 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      puts "MISS  [get_full_name $pin] has no arrival of $name"
      incr misses
      continue
    }
    set arrival [expr { $arrival + [block_offset $pin] }]
    if { $least eq "" || $arrival < [lindex $least 0] } {
      set least [list $arrival [get_full_name $pin]]
    }
    if { $most eq "" || $arrival > [lindex $most 0] } {
      set most [list $arrival [get_full_name $pin]]
    }
    set total [expr { $total + $arrival }]
    incr count
  }
  if { $count == 0 } {
    incr misses
    continue
  }
  set skew [expr { [lindex $most 0] - [lindex $least 0] }]
  set verdict [expr { $skew <= $limit ? "pass" : "MISS" }]
  if { $verdict eq "MISS" } {
    incr misses
  }
  puts [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $name $count \
    [lindex $least 0] [expr { $total / $count }] [lindex $most 0] $skew $limit [lindex $most 1]]
  puts [format "%-10s %6s earliest sink %s, %d sinks on macros or blocks" "" "" \
    [lindex $least 1] [llength $macro_pins]]
  if { [dict size $block_insertion] > 0 } {
    puts [format "%-10s %6s block clock pins count with their own insertion delay: %s" "" "" $block_insertion]
  }
  puts [format "%-4s  %s skew %.1f ps" $verdict $name $skew]
  lappend skews [format "%s %.1f ps" $name $skew]
}

# ---- Sink groups -------------------------------------------------------
# Insertion delay and skew of named groups of one clock's sinks, each block
# clock pin as a group of its own (SINK_GROUPS: the clock, then group names
# and instance patterns in pairs, the first match taking a sink)
if { [info exists ::env(SINK_GROUPS)] && $::env(SINK_GROUPS) ne "" } {
  set groups [lassign $::env(SINK_GROUPS) group_clock]
  set clock [get_clocks $group_clock]
  set arrivals {}
  foreach pin [lsort -unique [concat [all_registers -clock $clock -clock_pins] \
                                     [macro_clock_pins $block $group_clock]]] {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if { [block_offset $pin] != 0.0 } {
      dict lappend arrivals "pin $inst" [expr { $arrival + [block_offset $pin] }]
      continue
    }
    foreach { group pattern } $groups {
      if { [string match $pattern $inst] } {
        dict lappend arrivals $group $arrival
        break
      }
    }
  }
  puts [format "%-32s %6s %9s %9s %9s %9s" group sinks "min ps" "mean ps" "max ps" "skew ps"]
  dict for { group values } $arrivals {
    set values [lsort -real $values]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    puts [format "%-32s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] [lindex $values 0] \
      $mean [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }]]
  }
}

# ---- Registers that no clock reaches -----------------------------------
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if { ![dict exists $clocked [get_full_name $pin]] } {
    lappend unclocked [get_full_name $pin]
  }
}
if { [llength $unclocked] > 0 } {
  puts "MISS  [llength $unclocked] register clock pins reached by no clock: [lrange $unclocked 0 4]"
  incr misses
}

set level [$block getName]
if { $misses > 0 } {
  puts "clock tree $level: FAIL, $misses misses ($buffers tree cells, $parasitics)"
  exit 1
}
if { [info exists ::env(MAX_SKEW_PS)] } {
  puts "clock tree $level: PASS, every judged clock within $limit ps of skew, [join $skews {, }] ($buffers tree cells, $parasitics)"
} else {
  puts "clock tree $level: PASS, every register clocked, skew [join $skews {, }] ($buffers tree cells, $parasitics)"
}
exit 0
