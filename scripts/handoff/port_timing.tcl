# Worst setup and hold slack at each port, of the block or of its model

set role $::env(ROLE)
set corner $::env(CORNER_NAME)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
if { $role eq "block" } {
  read_db $::env(DESIGN_DB)
  read_spef $::env(SPEF)
} else {
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
}
read_sdc $::env(PORT_SDC)
set design [current_design]
puts "Port timing of $design ($role) at $corner"

# Find the worst path from an input or to an output
proc worst { port side } {
  set direction [get_property $port direction]
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $ends $port -path_delay $side -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return none
  }
  set slack [get_property [lindex $paths 0] slack]
  if { $slack eq "" || [string is alpha $slack] } {
    return none
  }
  return [format %.4f $slack]
}

set out [open $::env(OUT_TSV) w]
puts $out "port\tdirection\tsetup_ns\thold_ns"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports 0
set timed 0
foreach port [concat [all_inputs] [all_outputs]] {
  if { [get_full_name $port] in $clock_ports } {
    continue
  }
  set setup [worst $port max]
  set hold [worst $port min]
  puts $out "[get_full_name $port]\t[get_property $port direction]\t$setup\t$hold"
  incr ports
  if { $setup ne "none" || $hold ne "none" } {
    incr timed
  }
}
close $out
puts "  $timed of $ports ports on timed paths; wrote [file tail $::env(OUT_TSV)]"

# Record the clock arrival at each register that the port budgets count from
if { $role eq "block" } {
  set file [open $::env(PORT_SDC) r]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
  close $file
  set out [open $::env(OUT_REFERENCES) w]
  puts $out "pin\tearly_ns\tlate_ns"
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    puts $out [format "%s\t%.4f\t%.4f" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  close $out
  puts "  clock arrival at [llength $references] reference registers in [file tail $::env(OUT_REFERENCES)]"
}
