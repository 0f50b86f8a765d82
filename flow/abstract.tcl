# Partition views for one corner

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# Time the partition on its extracted wires, scaled to sign-off's at the
# slow and fast corners. The typical corner has no factors of its own, and
# its measured slope (1.003) is left out.
source [file join [file dirname [info script]] parasitics.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(VIEW_DIR)/nvc_channel_$::env(CORNER).spef
if { [dict exists $::rc_correlation $::env(CORNER)] } {
  read_correlated_spef $spef $::env(CORNER)
} else {
  write_spef $spef
  read_spef $spef
}

# Take out the source latency, so that the model carries the partition's own
set_clock_latency -source 0 [all_clocks]

set name [[ord::get_db_block] getName]
set view $::env(VIEW_DIR)/${name}_$::env(CORNER)
write_timing_model -library_name ${name}_$::env(CORNER) $view.lib
write_abstract_lef -bloat_occupied_layers $view.lef

# Drop the TopMetal1 blockage. The partition's only TopMetal1 shapes are its
# supply straps, which are pins, and the parent's straps must be free to run
# on over them.
set file [open $view.lef r]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_obstruction 0
set skipping 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
  } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
    set in_obstruction 0
    set skipping 0
  } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    set skipping [expr {$layer eq "TopMetal1"}]
  }
  if { !$skipping } {
    lappend kept $line
  }
}
set file [open $view.lef w]
puts -nonewline $file [join $kept "\n"]
close $file
