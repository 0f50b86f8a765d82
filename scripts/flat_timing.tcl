# Flat timing across both levels

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set clock_names {clk axil_clk}
set started [clock milliseconds]
set failures 0

proc report { ok text } {
  if { $ok } {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr ::failures
  }
}

proc give_up { text } {
  puts "  FAIL  $text"
  puts "Flat timing at $::corner: FAILED, cannot go on"
  exit 1
}

proc must { args } {
  if { [catch { uplevel 1 $args } message] } {
    give_up "[lindex $args 0]: $message"
  }
}

proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc ns { value } {
  return [format "%.3f" $value]
}

# Check that every input is given and exists
puts "Flat timing of tinamou_nvc with its partitions at the $corner corner"
if { $corner ni {slow fast} } {
  give_up "CORNER must be slow or fast, not '$corner'"
}
foreach name {TOP_NETLIST TOP_SPEF CHANNEL_NETLIST CHANNEL_SPEF TOP_SDC CORNER_LIBS LEVEL_LEFS} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    give_up "$name is not set"
  }
  foreach file $::env($name) {
    if { ![file readable $file] } {
      give_up "$name: $file does not exist"
    }
  }
}

# Read the views of this corner alone
puts "Reading [llength $::env(CORNER_LIBS)] Liberty files and [llength $::env(LEVEL_LEFS)] LEF files"
foreach file $::env(LEVEL_LEFS) {
  must read_lef $file
}
set supplies [dict create]
foreach file $::env(CORNER_LIBS) {
  must read_liberty $file
  set channel [open $file r]
  set head [read $channel 20000]
  close $channel
  if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage] } {
    give_up "$file gives no nom_voltage"
  }
  dict lappend supplies [expr {double($voltage)}] [file tail $file]
}

# Check that the Liberty files share one supply and define each cell once.
# A cell read from two files takes its delays and pin loads from the last
# one, so a library of another supply would time the whole design at it.
if { [dict size $supplies] > 1 } {
  set groups {}
  dict for {voltage files} $supplies {
    lappend groups "$voltage V ([join $files {, }])"
  }
  give_up "Liberty files at [dict size $supplies] supplies: [join $groups {; }]"
}
set copies [dict create]
foreach cell [get_lib_cells */*] {
  dict incr copies [get_name $cell]
}
set doubled [dict keys [dict filter $copies script {name count} {expr {$count > 1}}]]
if { [llength $doubled] > 0 } {
  set first [lindex $doubled 0]
  give_up "cells defined more than once: [llength $doubled], first $first ([dict get $copies $first] times)"
}
report 1 "[dict size $copies] cells in [llength $::env(CORNER_LIBS)] Liberty files at [dict keys $supplies] V, each defined once"

# Link the top with the partition's netlist in place of its timing view
puts "Linking the final netlists ([elapsed])"
must read_verilog $::env(CHANNEL_NETLIST)
must read_verilog $::env(TOP_NETLIST)
must link_design -hier tinamou_nvc

# Find the partitions. Linking gives each instance its own copy of the
# module (nvc_channel_u_channel1 and so on).
set partitions {}
foreach cell [get_cells *] {
  if { [string match nvc_channel* [get_property $cell ref_name]] } {
    lappend partitions [get_full_name $cell]
    if { ![get_property $cell is_hierarchical] } {
      give_up "[get_full_name $cell] is a leaf cell, so a timing view was read instead of the partition's netlist"
    }
  }
}
report [expr {[llength $partitions] == 4}] "[llength $partitions] partition instances ([join $partitions {, }]), 4 expected"

# Annotate the top's wires, then each partition's under its instance
puts "Reading parasitics ([elapsed])"
puts "  note  each level's own extraction of the $::env(CORNER) corner"
# CHANNEL_SPEF gives one extraction for every partition, or one for each in
# the order of their names (an extraction of the merged layout differs by
# what the top runs over each partition)
set channel_spefs $::env(CHANNEL_SPEF)
set partitions [lsort $partitions]
if { [llength $channel_spefs] == 1 } {
  set channel_spefs [lrepeat [llength $partitions] $channel_spefs]
} elseif { [llength $channel_spefs] != [llength $partitions] } {
  give_up "CHANNEL_SPEF gives [llength $channel_spefs] files for [llength $partitions] partitions"
}
must read_spef $::env(TOP_SPEF)
foreach partition $partitions spef $channel_spefs {
  must read_spef -path $partition $spef
}

# Count drivers left without parasitics. Unused SRAM read ports drive
# dangling nets, which the extraction leaves out, so only drivers with
# loads count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
set dangling 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    lappend bare $name
  } else {
    incr dangling
  }
}
report [expr {[llength $bare] == 0}] \
  [join [list "[llength $bare] loaded drivers without parasitics" {*}[lrange $bare 0 4] "($dangling dangling ones left out)"]]

# Read the functional constraints on the built tree. The port budgets then
# count from the mean clock arrival over the flops of both levels.
puts "Reading $::env(TOP_SDC) ([elapsed])"
set ::clock_tree_built 1
must source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Time the asynchronous inputs from the ideal clock edge. The top's constraints
# count them from the flops' mean clock arrival, which holds back the time that
# a partition's timing view credits to its own clock tree; timed flat, the
# whole 7.5 ns belongs to the wire from the pin to the first synchronizer stage.
set async_ports [get_ports -quiet {power_fail ch*_rb_n* rst_n axil_rst_n}]
if { [llength $async_ports] > 0 } {
  set_input_delay -clock clk 0.0 $async_ports
  puts "  note  [llength $async_ports] asynchronous inputs timed from the ideal clock edge"
}

# Check the clocks: each one defined, propagated and reaching flops, and
# no flop left without a clock
puts "Clocks"
set clocked 0
foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  if { $clock eq "" } {
    report 0 "clock $name is not defined"
    continue
  }
  set count [llength [all_registers -clock $name -edge_triggered -clock_pins]]
  incr clocked $count
  report [expr {$count > 0 && [get_property $clock is_propagated]}] \
    "clock $name is propagated and reaches $count clock pins"
}
set all_pins [all_registers -edge_triggered -clock_pins]
set unclocked [expr {[llength $all_pins] - $clocked}]
report [expr {$unclocked == 0 && [llength $all_pins] > 0}] \
  "$unclocked of [llength $all_pins] register clock pins take no clock"

# Take each register's clock arrival midway between early and late, as
# sign-off does, and sort it by level and kind
proc arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2}]
}

set groups [dict create]
set table {}
foreach name $clock_names {
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    set level top
    regexp {^(u_channel[0-9]+)/} $pin_name -> level
    set kind [expr {[get_property [$pin instance] is_memory] ? "sram" : "flop"}]
    set time [arrival $pin]
    dict lappend groups [list $name $level $kind] $time
    lappend table [list $name $level $kind $pin_name $time]
  }
}

proc group_times { name levels kinds } {
  set times {}
  dict for {key values} $::groups {
    lassign $key clock level kind
    if { $clock ne $name || $kind ni $kinds } {
      continue
    }
    foreach pattern $levels {
      if { [string match $pattern $level] } {
        lappend times {*}$values
        break
      }
    }
  }
  return $times
}

proc spread { times } {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# Report insertion delay by clock, level and kind
puts "Insertion delay at $corner, midway between early and late"
set rows [list \
  clk "top flops" top flop 1 \
  clk "partition flops" u_channel* flop 1 \
  clk "top SRAMs" top sram 1 \
  clk "partition SRAMs" u_channel* sram 1 \
  axil_clk "top flops" top flop 1 \
  axil_clk "partition flops" u_channel* flop 0]
foreach partition $partitions {
  lappend rows clk "$partition flops" $partition flop 1
}
foreach {name label levels kind needed} $rows {
  set times [group_times $name $levels $kind]
  if { [llength $times] == 0 } {
    if { $needed } {
      report 0 "$name $label: none found"
    } else {
      puts [format "  %-8s %-22s none" $name $label]
    }
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "  %-8s %-22s %6d pins  min %s  max %s  mean %s ns" $name $label [llength $times] \
    [ns [tcl::mathfunc::min {*}$times]] [ns [tcl::mathfunc::max {*}$times]] [ns $mean]]
}

# Check the skew of clk across both levels, at the flops and with the SRAM
# clock pins added
puts "Skew of clk across both levels"
set flop_times [group_times clk {top u_channel*} flop]
set all_times [group_times clk {top u_channel*} {flop sram}]
if { [llength $flop_times] == 0 } {
  give_up "no flop on clk"
}
set flop_skew [spread $flop_times]
set all_skew [spread $all_times]
report [expr {$flop_skew <= $skew_limit}] \
  "skew at the flops [ns $flop_skew] ns over [llength $flop_times] pins, at most $skew_limit ns"
report [expr {$all_skew <= $skew_limit}] \
  "skew at the flops and SRAM clock pins [ns $all_skew] ns over [llength $all_times] pins, at most $skew_limit ns"
set ranked [lsort -real -index 4 [lsearch -all -inline -index 0 $table clk]]
puts "  earliest [lindex $ranked 0 3] at [ns [lindex $ranked 0 4]] ns"
puts "  latest   [lindex $ranked end 3] at [ns [lindex $ranked end 4]] ns"

# Time setup and hold
puts "Slack at $corner ([elapsed])"
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_text "setup WNS [ns $setup_wns] ns, TNS [ns $setup_tns] ns"
if { $corner eq "slow" } {
  report [expr {$setup_wns >= 0}] "$setup_text, at least 0"
} else {
  puts "  note  $setup_text, checked at slow only"
}
report [expr {$hold_wns >= 0}] "hold WNS [ns $hold_wns] ns, at least 0"

# List the worst endpoints of each check
set sides [expr {$corner eq "slow" ? {max setup min hold} : {min hold}}]
foreach {side word} $sides {
  set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 4] {
    puts [format "    %-5s %8s ns  %s to %s" $word [ns [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Write the worst paths and every clock arrival
if { [info exists ::env(REPORT_DIR)] } {
  file mkdir $::env(REPORT_DIR)
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 3 > $::env(REPORT_DIR)/setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 3 > $::env(REPORT_DIR)/hold.rpt
  set file [open $::env(REPORT_DIR)/clock_arrivals.tsv w]
  puts $file "clock\tlevel\tkind\tpin\tarrival_ns"
  foreach row $table {
    puts $file [join [lreplace $row 4 4 [ns [lindex $row 4]]] "\t"]
  }
  close $file
  puts "Reports in $::env(REPORT_DIR)"
}

if { $failures > 0 } {
  puts "Flat timing at $corner: FAILED, $failures failures ([elapsed])"
  exit 1
}
puts "Flat timing at $corner: passed ([elapsed])"
