source flow/common.tcl
source flow/platform.tcl
read_db $build/floorplan.odb
routing_layers
read_constraints constraints/func.sdc

global_placement -timing_driven -density 0.60
source flow/scan_stitch.tcl

# a buffer at each port, the scan ports included now that they have loads
buffer_ports
global_connect
check_supplies unplaced
check_constraints

hook global_place
save_stage global_place
