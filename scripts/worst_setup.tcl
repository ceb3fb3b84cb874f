# The worst setup paths of the clk group in mode func, one for each endpoint, with the nets of each data path,
# timed from the routed DEF with sign-off's libraries and parasitics (runs/release_1.2.rst); the report is read by
# scripts/paths_before_after.py. Environment: WORST_OUT (report), WORST_COUNT, WORST_LEF, WORST_LIBERTY, WORST_DEF,
# WORST_SPEF, WORST_SDC.
foreach lef $::env(WORST_LEF) {
  read_lef $lef
}
foreach liberty $::env(WORST_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(WORST_DEF)
read_spef $::env(WORST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1
report_checks -path_delay max -path_group clk -group_path_count $::env(WORST_COUNT) -endpoint_path_count 1 \
  -fields {net} -digits 1 > $::env(WORST_OUT)
puts "worst-setup: report written to $::env(WORST_OUT)"
