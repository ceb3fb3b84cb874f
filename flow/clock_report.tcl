source flow/common.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)

# one corner a session, as sign-off times it
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $build/final.odb
read_spef $build/final/wue.spef
set ::clock_tree_built 1
read_constraints $::func_sdc

# every pin of each clock's tree, from the port through buffers, inverters and clock gates
# Each line gives the corner, the clock, the kind of pin, its name, its slew and its late arrival in ps.
set report [open $::env(CLOCK_REPORT) w]
puts $report "corner\tclock\tkind\tpin\tslew_ps\tarrival_ps"
set block [ord::get_db_block]
foreach clock {clk ring_clk} {
  set pending [list [[$block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]/[[$term getMTerm] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isBlock]} {
        set kind macro
      } else {
        set kind register
      }
      set pin [get_pins $name]
      puts $report [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $corner $clock $kind [get_full_name $pin] \
        [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
    }
  }
}
close $report
