source flow/common.tcl
source flow/platform.tcl
read_db $build/global_place.odb
routing_layers
read_constraints $::func_sdc

# buffering of high fanout and long nets, scan enable among them
estimate_parasitics -placement
repair_design
hook repair_design
global_connect
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
global_connect
detailed_placement
check_placement
check_macros
check_supplies
check_constraints

# placed timing, slow corner
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
  > $build/reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 -sort_by_slack > $build/reports/place_endpoints.rpt
report_worst_slack -max -digits 1 > $build/reports/place_summary.rpt
report_tns -digits 1 >> $build/reports/place_summary.rpt
report_design_area >> $build/reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $build/reports/place_summary.rpt

hook place
save_stage place
