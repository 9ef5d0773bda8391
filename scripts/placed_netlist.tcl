# ============================================================================
# placed_netlist.tcl
# Placed or routed DEF to a Verilog netlist
# ============================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The stitcher moves each scan output port to a new net and leaves the old
# net, which keeps the port's name and a tie cell. write_verilog would merge
# that net with the port, so it is renamed first.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if { $net ne "NULL" && [$bterm getNet] ne $net } {
    $net rename "${name}_detached"
    incr renamed
  }
}
puts "nets renamed away from port names: $renamed"

# Taps and fill carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
puts "netlist: $::env(NETLIST)"
