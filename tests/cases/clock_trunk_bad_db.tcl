# Partition copy with broken clock trunks

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Drop the double-width rule from the root trunk
set bare [$block findNet clknet_0_clk]
$bare setNonDefaultRule NULL
puts "bad case: [$bare getName] without its rule"

# Replace a net's wire by an L from its driver to its last load at the
# layer's default width
proc reroute { name layer_name } {
  set net [$::block findNet $name]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if { [$iterm isOutputSignal] } {
      set source $center
    } else {
      set target $center
    }
  }
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[$::block getTech] findLayer $layer_name] ROUTED
  $encoder addPoint {*}$source
  $encoder addPoint [lindex $target 0] [lindex $source 1]
  $encoder addPoint {*}$target
  $encoder end
  puts "bad case: $name rerouted on $layer_name from ($source) to ($target)"
}

# Move one trunk to Metal3 and narrow another on Metal4
reroute clknet_1_0_0_clk Metal3
reroute clknet_2_0_0_clk Metal4

write_db $::env(BAD_DB)
puts "bad case: written to $::env(BAD_DB)"
