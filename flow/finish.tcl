source flow/common.tcl
source flow/corners.tcl
read_db $build/eco.odb
routing_layers
set ::clock_tree_built 1
read_constraints $::func_sdc

# fill
# Decap cells are left out, since after routing they can break the spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies

# final checks
check_antennas -report_file $build/reports/final_antennas.rpt
drt::check_drc -output_file $build/reports/final_drc.rpt

# The DEF is written ahead of extraction, which drops the router's patches.
file mkdir $build/final
write_def $build/final/wue.def
write_verilog $build/final/wue.v
write_db $build/final.odb

# timing on extracted wires
# The platform's rules hold one model, which both corners take.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/wue.spef
read_spef $build/final/wue.spef
report_corners final

hook finish
