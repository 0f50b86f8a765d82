# Top copy without routing

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Take the wires off every signal net
set stripped 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "bad case: wires taken off $stripped nets"

write_db $::env(BAD_DB)
puts "bad case: written to $::env(BAD_DB)"
