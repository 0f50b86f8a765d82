# Origin of one instance

read_db $::env(DESIGN_DB)
set inst [[ord::get_db_block] findInst $::env(INSTANCE)]
if { $inst eq "NULL" } {
  puts "FAIL  no instance $::env(INSTANCE)"
  exit 1
}
lassign [$inst getLocation] x y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set file [open $::env(OUTPUT) w]
puts $file [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
close $file
