foreach lef $::env(CLOCK_PATHS_LEF) {
  read_lef $lef
}
foreach liberty $::env(CLOCK_PATHS_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(CLOCK_PATHS_DEF)
read_spef $::env(CLOCK_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_PATHS_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1

# worst endpoints with both clock paths
set out $::env(CLOCK_PATHS_OUT)
set count $::env(CLOCK_PATHS_COUNT)
report_checks -path_delay max -path_group clk -group_path_count $count -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $out
set pairs {}
foreach end [find_timing_paths -path_delay max -path_group clk -group_path_count $count -endpoint_path_count 1] {
  lappend pairs [get_property $end startpoint] [get_property $end endpoint]
}

# The second report takes the first one's start and end pairs rather than the worst endpoints anew, since
# without derate another endpoint can become one of the worst.
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side $kind 1.0
  }
  foreach macro {*/fakeram_256x128 */fakeregfile_64x64} {
    set_timing_derate $side -cell_delay 1.0 [get_lib_cells $macro]
  }
}
set plain [file rootname $out]_no_derate[file extension $out]
close [open $plain w]
foreach {start end} $pairs {
  report_checks -path_delay max -path_group clk -from $start -to $end -format full_clock_expanded -digits 1 >> $plain
}
puts "clock-paths: reports written to $out and $plain"
