# Placement timing of one mode at the slow corner

foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# report setup and hold of the mode
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts [format "mode %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" \
  $::env(MODE) [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
report_checks -path_delay max -group_path_count 5 -format end
