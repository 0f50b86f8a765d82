# Layout copy with a cell of no known origin

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Add a buffer under a name that no step of the flow gives
set master [[ord::get_db] findMaster sg13g2_buf_1]
odb::dbInst_create $block $master stray_cell
write_db $::env(BAD_DB)
