source flow/common.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# typical corner, as for the sign-off power figure
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# routed design
read_def $build/final/wue.def
set ::clock_tree_built 1
read_constraints $::func_sdc
read_spef $build/final/wue.spef

# activity of one window of the workload
# Pins left without activity would take the tool's default rates, so a file that misses more than 5% of
# them stops the run.
read_saif -scope wue_tb/dut $::env(POWER_ACTIVITY)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "cannot read the activity annotation"
}
if {$unannotated * 20 > $annotated + $unannotated} {
  error "$unannotated of [expr {$annotated + $unannotated}] pins have no activity from $::env(POWER_ACTIVITY)"
}

# groups for the ratio
report_power -digits 4 > $::env(POWER_REPORT)
report_power -digits 4
