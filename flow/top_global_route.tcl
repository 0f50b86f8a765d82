# After the top's global routing: clock slews, then the clock's balance on
# the global routes

source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
