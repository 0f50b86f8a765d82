# Before detailed placement

source [file join [file dirname [info script]] region_cells.tcl]
join_regions
