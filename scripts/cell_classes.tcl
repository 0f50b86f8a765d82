# Cells of a layout by origin

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Classify by the names that synthesis, the flow's repairs and this
# project's scripts give their cells, first match wins
set classes {
  "macros"               {block}
  "taps and fill"        {master {sg13g2_(fill|decap|tap|filler)}}
  "clock tree"           {name {^(clkbuf|clkload|cts|clock_balance)|clock_match}}
  "fanout trees"         {name {^fanout_tree_}}
  "hold buffers"         {name {^hold}}
  "timing repair"        {name {^(rebuffer|split|clone|gate_clone|remap)}}
  "slew and fanout repair" {name {^(load_slew|fanout|wire|max_length|max_cap)}}
  "port buffers"         {name {^(input|output|port_buffer|scan_in_buffer|scan_out_buffer)}}
  "antenna diodes"       {name {^(ANTENNA|antenna_)}}
  "scan lockups and ties" {name {^(scan_|lockup)}}
  "synthesized logic"    {name {(\$|^_|\.|\\)}}
}
set counts [dict create]
set areas [dict create]
set others [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set found "other"
  foreach {class rule} $classes {
    lassign $rule kind pattern
    if { ($kind eq "block" && [$master isBlock])
         || ($kind eq "master" && [regexp $pattern [$master getName]])
         || ($kind eq "name" && [regexp $pattern $name]) } {
      set found $class
      break
    }
  }
  if { $found eq "other" } {
    dict incr others [regsub {[0-9_]+$} $name {}]
  }
  dict incr counts $found
  dict set areas $found [expr {([dict exists $areas $found] ? [dict get $areas $found] : 0)
                                + [$master getWidth] * [$master getHeight] / 1e6}]
}

# Print the table, cells without taps, fill and macros last
puts "Cells of [$block getName] in $::env(DESIGN_DB)"
puts [format "  %-24s %8s %12s" class cells "area um2"]
set logic 0
foreach {class rule} [concat $classes {other {}}] {
  if { ![dict exists $counts $class] } {
    continue
  }
  puts [format "  %-24s %8d %12.0f" $class [dict get $counts $class] [dict get $areas $class]]
  if { $class ni {"macros" "taps and fill"} } {
    incr logic [dict get $counts $class]
  }
}
puts [format "  %-24s %8d" "placed cells" $logic]
if { [dict size $others] > 0 } {
  puts "  FAIL  cells of no known class: [dict get [lrange $others 0 9]]"
  exit 1
}
