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
set liberty_files [dict create]
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    dict lappend liberty_files $corner \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  dict lappend liberty_files $corner $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib
  foreach file [dict get $liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}

# both modes at both corners
# The functional constraints time the corners slow and fast, and scan shift gets two scenes of its own on the
# same libraries.
proc read_modes {} {
  set_mode func
  read_constraints $::func_sdc
  read_sdc -mode shift constraints/shift.sdc
  foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty [dict get $::liberty_files $corner]
  }
}

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}

# The fast grade's clock gates are SLVT, and no repair may swap them back, since the tree is balanced with them.
if {$::grade eq "fast"} {
  set_dont_use {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}
}

proc report_corners {stage} {
  set report $::build/reports/$stage
  file mkdir $::build/reports
  set summary [open ${report}_summary.rpt w]
  foreach scene [get_scenes] {
    set name [$scene name]
    report_checks -path_delay max -scenes $scene -group_path_count 10 -sort_by_slack -fields {fanout slew} -digits 1 \
      > ${report}_setup_$name.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -sort_by_slack -fields {fanout slew} -digits 1 \
      > ${report}_hold_$name.rpt
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 -digits 1 \
      > ${report}_worst_$name.rpt
    puts $summary [format "%s: worst setup %.1f, worst hold %.1f" $name \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  close $summary
  set summary ${report}_summary.rpt
  report_tns -max -digits 1 >> $summary
  report_tns -min -digits 1 >> $summary
  report_clock_skew -digits 1 >> $summary
  report_design_area >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout >> $summary
  puts [exec cat $summary {*}[glob ${report}_worst_*.rpt]]
}
