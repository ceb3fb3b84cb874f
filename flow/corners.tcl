set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# slow corner for setup and hold, fast corner for hold
# The macros have one typical view, which both corners take.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}

proc report_corners {stage} {
  set report $::build/reports/$stage
  file mkdir $::build/reports
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -fields {fanout slew} -digits 1 \
      > ${report}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -fields {fanout slew} -digits 1 \
      > ${report}_hold_$corner.rpt
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1 \
      > ${report}_worst_$corner.rpt
  }
  set summary ${report}_summary.rpt
  report_worst_slack -max -digits 1 > $summary
  report_tns -max -digits 1 >> $summary
  report_worst_slack -min -digits 1 >> $summary
  report_tns -min -digits 1 >> $summary
  report_clock_skew -digits 1 >> $summary
  report_design_area >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout >> $summary
  puts [exec cat $summary {*}[glob ${report}_worst_*.rpt]]
}
