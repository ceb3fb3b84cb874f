lassign $argv out_dir n_trackers threads rtl_dir sdc
if {$rtl_dir eq ""} {
  set rtl_dir rtl
}
if {$sdc eq ""} {
  set sdc constraints/func.sdc
}
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
file mkdir $out_dir

# slow corner, RVT first for the units and the instantiated clock gates, then LVT and SLVT, macros last
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Flip-flops are rising-edge DFFHQN alone, since each has an SDFH scan twin for the swap after the floorplan.
# DFFHQx4 has none. Clock gates are only those that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF*}

# registers as written, so that equivalence pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

read_rtl -top wue -parameter N_TRACKERS=$n_trackers [glob $rtl_dir/*.sv]
read_sdc -read_dir /opt/signoff $sdc
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist -flat $out_dir/wue.v
