# Typical-corner parasitics of a level

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set design [[ord::get_db_block] getName]
puts "Extracting $design at the typical corner"

# Extract with the flow's rules and the kit's via resistance. Only the slow
# and fast corners have correlation factors, so the result is not scaled.
source $::env(PROJECT_DIR)/flow/parasitics.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
puts "  wrote [file tail $::env(SPEF)]"
