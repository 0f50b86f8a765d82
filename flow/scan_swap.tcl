# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set group_size 8

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
  utl::error FLW 911 "The design has no scan_en port"
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Collect the flops that have a scan twin, in name order so that a tie
# cell serves neighbours in a bus
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^sg13g2_dfrbp} $master_name] } {
    lappend flops [list [$inst getName] $inst]
  }
}
set flops [lsort -index 0 $flops]

set swapped 0
set tie_net NULL
foreach entry $flops {
  lassign $entry name inst
  set scan_master [$db findMaster [regsub {^sg13g2_d} [[$inst getMaster] getName] sg13g2_sd]]
  if { $scan_master eq "NULL" } {
    continue
  }

  # Tie the scan data pins low in groups of eight until the chains are
  # stitched after global placement
  if { $swapped % $group_size == 0 } {
    set index [expr {$swapped / $group_size}]
    set tie_net [odb::dbNet_create $block scan_tie_$index]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$index]
    [$tie findITerm $tie_pin] connect $tie_net
  }

  # Replace the flop under its own name, so that registers still pair with
  # the RTL by name
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  [$scan_inst findITerm SCD] connect $tie_net
  incr swapped
}
puts "Scan swap: $swapped flops, [expr {($swapped + $group_size - 1) / $group_size}] tie cells"
