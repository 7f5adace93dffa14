# Slack at each corner
# The stock report reads the extracted parasitics once. Read them for each
# corner, so that hold at the fast corner is timed on its own wires.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
