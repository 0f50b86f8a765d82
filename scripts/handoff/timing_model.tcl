# Timing model of a level at one corner

set corner $::env(CORNER_NAME)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set design [[ord::get_db_block] getName]
puts "Timing model of $design at $corner"

read_spef $::env(SPEF)
read_sdc $::env(MODEL_SDC)

# Time the block once, so that the log shows what the model was made from.
# The inputs have no driving cells here, which leaves less hold at them.
puts [format "  setup WNS %.3f ns, hold WNS %.3f ns with ideal input drivers" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model -library_name ${design}_$corner $::env(OUT_LIB)
puts "  wrote [file tail $::env(OUT_LIB)]"
