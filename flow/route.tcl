source flow/common.tcl
source flow/corners.tcl
read_db $build/cts.odb
routing_layers
set ::clock_tree_built 1
read_constraints $::func_sdc
set_wire_rc -clock -layer M5

# global route
# Pin access in the register-dense channels takes M2 and M3 tracks, so these layers are derated more.
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
file mkdir $build/reports
global_route -congestion_report_file $build/reports/route_congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
report_corners global_route

# repair against the global routes, at both corners
global_route -start_incremental
repair_design
hook repair_design
repair_timing -setup {*}$::setup_repair
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners global_route_repaired

# detailed route, signals on M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/route_drc.rpt

# The kit's technology file states no antenna rules and the cell library has no diode, so this is a check.
check_antennas -report_file $build/reports/route_antennas.rpt

global_connect
check_placement
check_supplies

hook route
save_stage route
