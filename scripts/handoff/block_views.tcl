# Block views from the final database

set started [clock milliseconds]
proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set design [$block getName]
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(WORK_DIR)
file mkdir $out_dir $work_dir
puts "Block views of $design from $::env(DESIGN_DB)"

# Write the placed and routed design
write_def $out_dir/$design.def
puts "  wrote $design.def ([elapsed])"

# Leave the cells that drive nothing (fill, decap, taps and antenna diodes)
# out of the simulation netlist. The LVS netlist keeps every cell.
proc drives_nothing { master } {
  if { [$master isBlock] } {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT} } {
      return 0
    }
  }
  return 1
}

set passive {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [drives_nothing $master] } {
      lappend passive [$master getName]
    }
  }
}
write_verilog -remove_cells $passive $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/$design.lvs.v
puts "  wrote $design.v without [llength $passive] passive masters, and $design.lvs.v with supplies ([elapsed])"

# Write the abstract with every layer in use blocked over the die. The
# supply layer's obstruction is settled afterwards.
write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
puts "  wrote the abstract ([elapsed])"

# Trace the scan chains
proc is_scan_flop { inst } {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc is_latch { master } {
  set names [lmap mterm [$master getMTerms] { $mterm getName }]
  return [expr {"D" in $names && ("GATE" in $names || "GATE_N" in $names)}]
}

# Name the one input and one output of a buffer, inverter or delay cell
proc repeater_pins { master } {
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
      default { return {} }
    }
  }
  if { [llength $inputs] == 1 && [llength $outputs] == 1 && ![$master isBlock] } {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

# Find the clock port behind a clock pin's net, through buffers and clock gates
proc clock_domain { net } {
  if { $net eq "NULL" } {
    return none
  }
  set name [$net getName]
  if { [dict exists $::domains $name] } {
    return [dict get $::domains $name]
  }
  set domain none
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set domain [$bterm getName]
    }
  }
  if { $domain eq "none" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin ne "NULL" && [$inst findITerm GCLK] ne "NULL" } {
        set domain [clock_domain [$clock_pin getNet]]
      } elseif { [llength [repeater_pins $master]] == 2 } {
        set domain [clock_domain [[$inst findITerm [lindex [repeater_pins $master] 0]] getNet]]
      }
    }
  }
  dict set ::domains $name $domain
  return $domain
}

# List the scan loads of a net through repeaters, as {kind name pin inversions}
proc scan_loads { net inversions } {
  set loads {}
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out\[*\]} [$bterm getName]] } {
      lappend loads [list port [$bterm getName] {} $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [$master isBlock] } {
      if { [string match {scan_in\[*\]} $pin] } {
        lappend loads [list partition [$inst getName] $pin $inversions]
      }
    } elseif { [is_scan_flop $inst] } {
      if { $pin eq "SCD" } {
        lappend loads [list flop [$inst getName] $pin $inversions]
      }
    } elseif { [is_latch $master] } {
      if { $pin eq "D" } {
        lappend loads [list latch [$inst getName] $pin $inversions]
      }
    } else {
      set pins [repeater_pins $master]
      if { [llength $pins] == 2 && $pin eq [lindex $pins 0] } {
        set output [[$inst findITerm [lindex $pins 1]] getNet]
        if { $output ne "NULL" } {
          set step [string match *_inv_* [$master getName]]
          lappend loads {*}[scan_loads $output [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $loads
}

# Walk each chain from its scan_in port to a scan_out port
set ::domains [dict create]
set trace [open $work_dir/scan_trace.tsv w]
puts $trace "# chain\tkind\tname\tpin\tclock\tinversions"
set chains 0
set elements 0
set bits {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] } {
    lappend bits $bit
  }
}
foreach bit [lsort -integer $bits] {
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  incr chains
  set net [$bterm getNet]
  set inversions 0
  set seen [dict create]
  while { 1 } {
    set loads [scan_loads $net $inversions]
    if { [llength $loads] != 1 } {
      puts $trace "$bit\terror\t[$net getName]\t\t\t[llength $loads] scan loads"
      puts "  FAIL  chain $bit: net [$net getName] has [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind name pin inversions
    if { [dict exists $seen $name] } {
      puts $trace "$bit\terror\t$name\t\t\tloop"
      puts "  FAIL  chain $bit loops back to $name"
      break
    }
    dict set seen $name 1
    set inst [$block findInst $name]
    switch $kind {
      port {
        puts $trace "$bit\tport\t$name\t\t\t$inversions"
        break
      }
      flop {
        puts $trace "$bit\tflop\t$name\tSCD\t[clock_domain [[$inst findITerm CLK] getNet]]\t$inversions"
        set net [[$inst findITerm Q] getNet]
      }
      latch {
        set gate [$inst findITerm GATE_N]
        if { $gate eq "NULL" } {
          set gate [$inst findITerm GATE]
        }
        puts $trace "$bit\tlatch\t$name\tD\t[clock_domain [$gate getNet]]\t$inversions"
        set net [[$inst findITerm Q] getNet]
      }
      partition {
        regexp {\[(\d+)\]} $pin -> inner
        puts $trace "$bit\tpartition\t$name\t$pin\t[clock_domain [[$inst findITerm clk] getNet]]\t$inversions"
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
    }
    incr elements
    if { $net eq "NULL" } {
      puts $trace "$bit\terror\t$name\t\t\tunconnected output"
      puts "  FAIL  chain $bit ends on the unconnected output of $name"
      break
    }
  }
}
close $trace
puts "  traced $chains scan chains through $elements elements ([elapsed])"
